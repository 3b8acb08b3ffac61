source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_edit.odb

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/ddrs_eco1_route.rpt w]

# The first route drew the clock wires at the cells' pins to the default rule
# and marked those segments as taper. A session that reads the database back
# checks them against the net's non-default rule instead: with nothing routed,
# it gave 685 markers on M1 and M2, all on clock nets, 18 to 27 nm from a rail
# against the rule's 36 nm (R11). On M1 and M2, which the clock reaches only
# at the pins, the rules take the layer's own spacing for the route and get
# theirs back before the database is written.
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

# The router writes every clock wire back without its taper marks, so a copy
# of each routed clock wire is put back after the route.
set saved {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend saved $net $copy
  }
}

file delete $::env(REPORTS_DIR)/5_5_route_drc.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 2 -verbose 1
foreach {layer_rule spacing} $spacings {
  $layer_rule setSpacing $spacing
}
foreach {net copy} $saved {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
puts $report "routed clock wires put back as they were: [expr {[llength $saved] / 2}]"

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
