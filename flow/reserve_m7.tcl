set block [ord::get_db_block]
set die [$block getDieArea]

# every third M7 track across the block, counted from the die's west edge, is
# kept for the top's buses; a track-wide obstruction keeps the block's own wires
# off it while the tracks beside it stay free. The LEF abstract must invert this
# on M7, with the free tracks obstructed and the reserved ones open.
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set index 0
set reserved 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "reserve_m7: $reserved of $index M7 tracks reserved"

source $::env(DDRS_FLOW_DIR)/check_design.tcl
