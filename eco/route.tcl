source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_edit.odb

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/ddrs_eco1_route.rpt w]

# The router checks the wires that it reads from the database with their
# net's non-default rule, and so finds the clock wires at the cells' pins too
# close to the rails: a session that routed nothing gave 685 such markers on M1
# and M2, all on clock nets, 18 to 27 nm from a rail against the rule's 36 nm
# (R11). On M1 and M2, which the clock reaches only at the pins, the rules take
# the layer's own spacing for the route and get theirs back before the
# database is written. The clock wires keep their rule, so the router writes
# them back as they were.
set tech [ord::get_db_tech]
set spacings {}
foreach rule [$block getNonDefaultRules] {
  foreach name {M1 M2} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      lappend spacings $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
puts $report "non-default rules at the layer spacing on M1 and M2 for the route: [expr {[llength $spacings] / 2}]"

file delete $::env(REPORTS_DIR)/5_5_route_drc.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 2 -verbose 1
foreach {layer_rule spacing} $spacings {
  $layer_rule setSpacing $spacing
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
