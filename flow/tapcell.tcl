set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(DDRS_SRAM_HALO) * $dbu)}]

# sram halos
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# clock gap, the widest space between neighbours of the south row
set south_row {}
foreach inst $srams {
  if {[[$inst getBBox] yMin] == [$core yMin]} {
    lappend south_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
set gap {}
set widest 0
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  set space [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$space > $widest} {
    set widest $space
    set gap [list [expr {[lindex $left 1] + $halo}] [$core yMin] \
      [expr {[lindex $right 0] - $halo}] [expr {[lindex $left 2] + $halo}]]
  }
}
if {$gap eq ""} {
  error "tapcell: no south SRAM row found"
}
odb::dbBlockage_create $block {*}$gap
puts [format "tapcell: clock gap %.3f um wide" [expr {([lindex $gap 2] - [lindex $gap 0]) / double($dbu)}]]

cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(DDRS_SRAM_HALO) \
  -halo_width_y $::env(DDRS_SRAM_HALO)

# rows in the clock gap go, and so does any stack of row pieces under 14 um
# high, because such rows beside a macro get no tap
set columns [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [lindex $gap 2] && [$box xMax] > [lindex $gap 0] && [$box yMax] <= [lindex $gap 3]} {
    odb::dbRow_destroy $row
    continue
  }
  dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $row]
}
set minimum_height [expr {14.0 * $dbu}]
set removed 0
dict for {span pieces} $columns {
  set stack {}
  set top ""
  foreach piece [concat [lsort -integer -index 0 $pieces] {{end end {}}}] {
    if {$top ne "" && [lindex $piece 0] ne $top} {
      if {[lindex $stack end 1] - [lindex $stack 0 0] < $minimum_height} {
        foreach short $stack {
          odb::dbRow_destroy [lindex $short 2]
          incr removed
        }
      }
      set stack {}
    }
    lappend stack $piece
    set top [lindex $piece 1]
  }
}
puts "tapcell: $removed rows in short stacks removed"

tapcell -distance $::env(DDRS_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(DDRS_SRAM_HALO) \
  -halo_width_y $::env(DDRS_SRAM_HALO)
