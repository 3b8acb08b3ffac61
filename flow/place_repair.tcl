set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# setup is repaired over both corners once the cells are legal; hold waits for
# the clock tree, since with ideal clocks it means little yet
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# every legal cell on the rails
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# cell count, area and vt mix
set cells 0
set cell_area 0.0
set macro_area 0.0
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      incr flavours($flavour)
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $::env(REPORTS_DIR)/ddrs_place.rpt w]
puts $report [format "die            %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "core           %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells          %d (taps aside)" $cells]
puts $report [format "cell area      %.1f um2" $cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach flavour {R L SL} {
  puts $report [format "vt %-11s %.1f%%" ${flavour}VT [expr {100.0 * $flavours($flavour) / max($cells, 1)}]]
}
source $::env(DDRS_FLOW_DIR)/slack_report.tcl
write_slack_summary $report
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_place.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_place.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_place.rpt
report_checks -path_delay min -scenes fast >> $::env(REPORTS_DIR)/ddrs_place.rpt
puts [exec head -16 $::env(REPORTS_DIR)/ddrs_place.rpt]
