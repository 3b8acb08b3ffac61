# port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before the repair
set ::clock_tree_built 1
read_sdc $::env(DDRS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clocks on the register tree, axil_clk balanced to clk, chains by leaf
source $::env(DDRS_FLOW_DIR)/clock_balance.tcl
source $::env(DDRS_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# hold misses before repair, scan inputs apart from the rest
proc ddrs_hold_misses {} {
  set scan 0
  set other 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < 0} {
      if {[get_property $pin name] eq "SI"} {
        incr scan
      } else {
        incr other
      }
    }
  }
  return [list $scan $other]
}
lassign [ddrs_hold_misses] scan_misses other_misses
set ::ddrs_hold_before "register inputs missing hold before repair: $scan_misses scan inputs, $other_misses others (path pessimism removal [sta::crpr_enabled])"
puts "cts_repair: $::ddrs_hold_before"

# hold is repaired with 5 ps of margin over both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DDRS_FLOW_DIR)/slack_report.tcl
set report [open $::env(REPORTS_DIR)/ddrs_cts.rpt w]
write_slack_summary $report
puts $report $::ddrs_hold_before
close $report
report_clock_skew >> $::env(REPORTS_DIR)/ddrs_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_cts.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/ddrs_cts.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/ddrs_cts.rpt
