read_db $::env(DDRS_ODB)

# the writer's output goes to a side file, so that a failed rewrite leaves no abstract behind
set bloated $::env(DDRS_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# M7 obstruction: the die less a strip on every reserved track
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# a strip of width plus twice the spacing (0.096 um) holds one minimum wire clear of the block's own M7
set half_strip [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set edges [list [$die xMin]]
set index 0
foreach track [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    lappend edges [expr {$track - $half_strip}] [expr {$track + $half_strip}]
  }
  incr index
}
lappend edges [$die xMax]

# the obstruction is given the width of the blocked wires, because the kit's
# spacing table asks 0.072 um from any shape wider than 0.032 um
set y_low [expr {double([$die yMin]) / $dbu}]
set y_high [expr {double([$die yMax]) / $dbu}]
set obstruction "    LAYER M7 DESIGNRULEWIDTH [expr {double([$m7 getWidth]) / $dbu}] ;\n"
foreach {left right} $edges {
  if {$right > $left} {
    append obstruction "     RECT  [expr {double($left) / $dbu}] $y_low [expr {double($right) / $dbu}] $y_high ;\n"
  }
}

# the writer covers every occupied layer with one rectangle, so exactly one M7
# entry is expected after the single OBS statement
set channel [open $bloated]
set lef [read $channel]
close $channel
set start [string first "\n  OBS\n" $lef]
if {$start < 0 || [string last "\n  OBS\n" $lef] != $start
    || [regexp -all -start $start {\n    LAYER M7 ;\n} $lef] != 1} {
  error "write_abstract: no single M7 obstruction in $bloated"
}
regexp -indices -start $start {\n    LAYER M7 ;\n(?: +RECT [^\n]*\n)+} $lef range
set lef [string replace $lef [expr {[lindex $range 0] + 1}] [lindex $range 1] $obstruction]

# M8 and M9 pin shapes
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc outside_pins {pins layer rect} {
  if {![dict exists $pins $layer]} {
    return 1
  }
  lassign $rect x_low y_low x_high y_high
  foreach pin [dict get $pins $layer] {
    lassign $pin pin_x_low pin_y_low pin_x_high pin_y_high
    if {$x_low >= $pin_x_low && $y_low >= $pin_y_low && $x_high <= $pin_x_high && $y_high <= $pin_y_high} {
      return 0
    }
  }
  return 1
}

# signals stop at M7 and the cells and SRAMs at M4, so the grid's straps and
# via pads are all that can stand on M8 and M9
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
        error "write_abstract: [$master getName] has an obstruction on [$layer getName]"
      }
    }
  }
}

# the writer covers M8 and M9 whole, over the power pins, which would keep the
# top's vias off the mesh; only grid shapes outside every pin stay obstructed
set outside {M8 {} M9 {}}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        set shapes {}
        foreach box [$via getBoxes] {
          lappend shapes [$box getTechLayer] [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                                                   [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      } else {
        set shapes [list [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach {layer rect} $shapes {
        set name [$layer getName]
        if {[dict exists $outside $name] && [outside_pins $pins $name $rect]} {
          dict lappend outside $name $rect
        }
      }
    }
  }
}

foreach name {M8 M9} {
  if {![dict exists $pins $name]} {
    error "write_abstract: no power pin on $name"
  }
  if {[regexp -all -start $start "\n    LAYER $name ;\n" $lef] != 1} {
    error "write_abstract: no single $name obstruction in $bloated"
  }
  set entry ""
  foreach rect [lsort -unique [dict get $outside $name]] {
    if {$entry eq ""} {
      set entry "    LAYER $name ;\n"
    }
    append entry "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}]] ;\n"
  }
  regexp -indices -start $start "\n    LAYER $name ;\n(?: +RECT \[^\n\]*\n)+" $lef range
  set lef [string replace $lef [expr {[lindex $range 0] + 1}] [lindex $range 1] $entry]
  puts "write_abstract: $name has [llength [dict get $pins $name]] power pin shapes and [llength [lsort -unique [dict get $outside $name]]] grid shapes outside them"
}
set channel [open $::env(DDRS_LEF) w]
puts -nonewline $channel $lef
close $channel
file delete $bloated
puts "write_abstract: [expr {[llength $edges] / 2 - 1}] reserved M7 tracks left open in $::env(DDRS_LEF)"
