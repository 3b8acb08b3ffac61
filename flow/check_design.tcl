set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

# cells added since the grid was built join the supplies; a supply pin that no
# rule connects stays open and fails below
global_connect

# constraints that match nothing; the flow's SDC is read once more, which
# changes nothing before the clock tree
utl::redirectStringBegin
read_sdc $::env(DDRS_FLOW_SDC)
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

# ports without delays, unclocked registers, unconstrained endpoints, loops
sta::worst_slack -max
foreach {kind flags} {
  "no input delay" {1 0 0 0 0 0 0}
  "no output delay" {0 1 0 0 0 0 0}
  "no clock" {0 0 0 1 0 0 0}
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "loop" {0 0 0 0 0 1 0}
  "generated clock" {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      lappend failures "$kind: $name"
    }
  }
}

# ports fixed where the floorplan put them
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  lappend failures "[llength $loose] ports not fixed in place, first [lindex $loose 0]"
}

# macros placed inside the core, on the grid and on M4 tracks, apart
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set grid [expr {round([$tech getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      if {[expr {([$pin yMin] + [$pin yMax]) / 2}] ni $m4_tracks} {
        lappend failures "macro pin $name/[[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
}
if {![llength $boxes]} {
  lappend failures "no macros found"
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "$open_supplies supply pins unconnected in all"
}

# the grid in one piece; cells are not yet on their rows
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend failures "supply net $net_name is missing"
  } elseif {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply net $net_name: $message"
  }
}

# power via pads on M7 keep a spacing off the reserved tracks
set m7 [$tech findLayer M7]
set keep_off [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer $reserved]
set pads 0
if {[llength $reserved] < 2} {
  lappend failures "the M7 reservation is missing"
  set reserved {}
}
set first_reserved [lindex $reserved 0]
foreach net_name [expr {[llength $reserved] ? {VDD VSS} : {}}] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m7} {
          # pdngen lengthens the M7 pad of a one-cut via stack by a short
          # patch (DRCFILL) for the V7 end enclosure; such a patch stays off
          # the reserved tracks like a pad. Any other M7 wire fails.
          if {[$sbox getWireShapeType] ne "DRCFILL" ||
              [$sbox getDX] > [$m7 getWidth] || [$sbox getDY] > 4 * [$m7 getWidth]} {
            lappend failures "$net_name has an M7 wire at [$sbox xMin]"
            continue
          }
          incr pads
          set left [expr {[$sbox xMin] - $keep_off}]
          set right [expr {[$sbox xMax] + $keep_off}]
          set reservation_pitch [expr {[lindex $reserved 1] - $first_reserved}]
          set track [expr {$first_reserved + (int(floor(double($left - $first_reserved) / $reservation_pitch)) + 1) * $reservation_pitch}]
          if {$track < $right} {
            lappend failures [format "%s M7 patch at (%.3f, %.3f) is on a reserved track" \
              $net_name [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}]]
          }
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m7} {
          continue
        }
        incr pads
        set left [expr {$via_x + [$shape xMin] - $keep_off}]
        set right [expr {$via_x + [$shape xMax] + $keep_off}]
        set reservation_pitch [expr {[lindex $reserved 1] - $first_reserved}]
        set track [expr {$first_reserved + (int(floor(double($left - $first_reserved) / $reservation_pitch)) + 1) * $reservation_pitch}]
        if {$track < $right} {
          lappend failures [format "%s M7 via pad at (%.3f, %.3f) is on a reserved track" \
            $net_name [expr {double($via_x) / $dbu}] [expr {double($via_y) / $dbu}]]
        }
      }
    }
  }
}
puts "check_design: $pads M7 via pads and patches of the power grid checked against [llength $reserved] reserved tracks"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "check_design: $failure"
  }
  error "check_design: [llength $failures] failures"
}
puts "check_design: constraints, macros, supplies and the M7 reservation are clean"
