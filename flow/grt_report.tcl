# slack and routing figures after global routing and its repairs, with the
# global router's parasitics
source $::env(DDRS_FLOW_DIR)/slack_report.tcl
source $::env(DDRS_FLOW_DIR)/axil_balance.tcl
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/ddrs_grt.rpt w]
write_slack_summary $report
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
puts $report [format "clk median arrival less axil_clk's at the latest corner: %.1f ps" [ddrs_axil_gap]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_grt.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_grt.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_grt.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_grt.rpt
