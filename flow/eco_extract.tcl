# DDRS_ECO_STEP names the database: routed (the base variant's, before
# repair) or repaired (this stage's own)
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(DDRS_ECO_STEP) eq "routed"} {
  set design $::env(DDRS_ECO_FROM)/5_route
  set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  set title "routed database, extracted parasitics"
} else {
  set design $::env(RESULTS_DIR)/5_4_eco
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  set title "after repair, extracted parasitics"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $design.odb
log_cmd read_sdc $design.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(DDRS_FLOW_DIR)/slack_report.tcl
source $::env(DDRS_FLOW_DIR)/axil_balance.tcl

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/ddrs_eco_$::env(DDRS_ECO_STEP).rpt w]
puts $report $title
write_slack_summary $report
puts $report [format "clk median arrival less axil_clk's at the latest corner: %.1f ps" [ddrs_axil_gap]]
puts $report [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report

set paths $::env(REPORTS_DIR)/ddrs_eco_$::env(DDRS_ECO_STEP)_paths.rpt
file delete $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $paths
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $paths
