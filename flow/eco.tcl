# Slack of the routed database with extracted parasitics, before the final
# steps. A repair round (hold buffers, incremental global route, detailed
# route of the changed nets) is not part of this stage: both tries in R06 left
# the detailed router with about 900,000 violations, and both had extracted
# the database in memory first, which drops the router's patch wires. The
# database therefore passes through as routing left it.
source $::env(SCRIPTS_DIR)/load.tcl

# the database is copied as the router left it, because extraction drops the
# router's patch wires from the database in memory
file copy -force $::env(DDRS_ECO_FROM)/5_route.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(DDRS_ECO_FROM)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DDRS_ECO_FROM)/5_route.odb
read_sdc $::env(DDRS_ECO_FROM)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(DDRS_FLOW_DIR)/slack_report.tcl
source $::env(DDRS_FLOW_DIR)/axil_balance.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set report [open $::env(REPORTS_DIR)/ddrs_eco.rpt w]
puts $report "routed database, extracted parasitics"
write_slack_summary $report
puts $report [format "clk median arrival less axil_clk's at the latest corner: %.1f ps" [ddrs_axil_gap]]
close $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $::env(REPORTS_DIR)/ddrs_eco.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_eco.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_eco.rpt
