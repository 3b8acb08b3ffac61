# port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before the repair
set ::clock_tree_built 1
read_sdc $::env(DDRS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold is repaired with 15 ps of margin over both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DDRS_FLOW_DIR)/slack_report.tcl
set report [open $::env(REPORTS_DIR)/ddrs_cts.rpt w]
write_slack_summary $report
close $report
report_clock_skew >> $::env(REPORTS_DIR)/ddrs_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_cts.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_cts.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_cts.rpt
