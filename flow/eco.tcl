# Slack of the routed database with extracted parasitics, before the final
# steps. The repair round of a timing ECO (hold buffers, incremental global
# route, detailed route of the changed nets) is not part of this stage: in R06
# the detailed router, run on the loaded routed database, rerouted nets over
# their kept wires and left about 900,000 violations, so the database passes
# through unchanged and a remaining miss stays open.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DDRS_ECO_FROM)/5_route.odb
read_sdc $::env(DDRS_ECO_FROM)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(DDRS_FLOW_DIR)/slack_report.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set report [open $::env(REPORTS_DIR)/ddrs_eco.rpt w]
puts $report "routed database, extracted parasitics"
write_slack_summary $report
close $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $::env(REPORTS_DIR)/ddrs_eco.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_eco.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_eco.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
