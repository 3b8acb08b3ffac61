# worst and total slack of both corners, one line each
proc write_slack_summary {report} {
  foreach scene {slow fast} {
    puts $report [format "setup %-8s WNS %8.1f ps  TNS %10.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
  }
  foreach scene {slow fast} {
    puts $report [format "hold  %-8s WNS %8.1f ps  TNS %10.1f ps" $scene \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}
