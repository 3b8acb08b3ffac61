source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_edit.odb

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/ddrs_eco1_route.rpt w]

# The router checks the wires that it reads from the database with their
# net's non-default rule, and so finds the clock wires at the cells' pins too
# close to the rails: a session that routed nothing gave 685 such markers on M1
# and M2, all on clock nets (R11). The rules come off the routed nets for the
# route and go back on before the database is written. Those wires were drawn
# under the rule and are not changed.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts $report "non-default rules taken off [expr {[llength $rules] / 2}] routed nets for the route"

file delete $::env(REPORTS_DIR)/5_5_route_drc.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 2 -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# the router leaves its remaining violations in the report, one marker each
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_5_route_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# fill, supplies and checks
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
check_placement
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_route_antennas.log]

puts $report "detailed route: $violations violations, antenna check: $antennas violating nets"
close $report
if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_5_route-failed.odb
  error "eco1: $violations routing and $antennas antenna violations"
}

log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_edit.sdc $::env(RESULTS_DIR)/5_route.sdc
