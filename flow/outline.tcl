set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # a flop counts at the size of the scan flop that replaces it after the
  # floorplan, so that the starting utilization holds for the scan design
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_target [expr {($cell_area + $macro_area) / ($::env(DDRS_UTILIZATION) / 100.0)}]
puts [format "outline: %d cells of %.1f um2 and %d macros of %.1f um2 need a core of %.1f um2 at %s%%" \
  $cell_count $cell_area $macro_count $macro_area $core_target $::env(DDRS_UTILIZATION)]

# die of the given aspect around a core of that area, margins of m on every side
set aspect $::env(DDRS_ASPECT)
set margin $::env(DDRS_CORE_MARGIN)
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect)}]

# the core bottom sits at the margin (1.08 um, 0.024 um off the M4 grid) and the
# core top on a multiple of 2.16 um, on both the row and the M4 grid, so that
# the SRAM rows are flush with both edges and still have their M4 pins on track
# (the south row is mirrored). The top margin takes up the rounding and the die
# keeps its aspect exactly.
set row_grid 2.16
set column_grid 0.27
set core_top [expr {floor(($height - $margin) / $row_grid) * $row_grid}]
while {1} {
  set core_height [expr {$core_top - $margin}]
  set core_width [expr {round($core_target / $core_height / $column_grid) * $column_grid}]
  set width [expr {$core_width + 2.0 * $margin}]
  set height [expr {$width / $aspect}]
  if {$core_top + $margin <= $height + 1e-6} {
    break
  }
  set core_top [expr {$core_top - $row_grid}]
}
set core_right [expr {$margin + $core_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
puts [format "outline: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, %.2f%% utilization" \
  $width $height [expr {$width / $height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
