# Timing repair on the routed database. Each step runs in an OpenROAD session
# of its own, because extraction drops the detailed router's patch wires from
# the database in memory (R06): the repair session reads the routed database
# afresh with the parasitics that the first session extracted.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
foreach name {5_4_eco.odb 5_4_eco.sdc 5_4_eco.spef 5_4_eco_before.spef 5_4_eco_unrouted.odb
              5_4_eco-failed.odb} {
  file delete $results/$name
}
foreach name {ddrs_eco.rpt ddrs_eco_routed.rpt ddrs_eco_routed_paths.rpt ddrs_eco_repair.rpt
              ddrs_eco_repaired.rpt ddrs_eco_repaired_paths.rpt} {
  file delete $reports/$name
}

proc run_step {script log {step ""}} {
  set ::env(DDRS_ECO_STEP) $step
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash \
    $::env(DDRS_FLOW_DIR)/$script |& tee $::env(LOG_DIR)/$log.log >@ stdout
}

proc read_report {name} {
  set file [open $::env(REPORTS_DIR)/$name]
  set text [read $file]
  close $file
  return $text
}

# extraction of the routed database and repair
run_step eco_extract.tcl 5_4_eco_extract routed
run_step eco_repair.tcl 5_4_eco_repair

# Detailed route of the changed nets, then extraction of the repaired
# database. The router can stop on a pin without access point (DRT-1231) of
# a net that the repair did not touch: that net is then routed again too, in
# a second try.
proc route_repair {} {
  if {[catch {run_step eco_route.tcl 5_4_eco_route} message]} {
    set file [open $::env(LOG_DIR)/5_4_eco_route.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
      error $message
    }
    set ::env(DDRS_ECO_OPEN_PINS) [lsort -unique [dict values $pins]]
    run_step eco_route.tcl 5_4_eco_route_again
  }
}

# A repair that fails to route leaves the routed database unrepaired for the
# final steps and a marker that fails make signoff, so that the checks after
# the flow still run on a whole layout.
set last routed
file delete $results/5_4_eco.failed
if {![string match "*no repair needed*" [read_report ddrs_eco_repair.rpt]]} {
  if {[catch route_repair message]} {
    set marker [open $results/5_4_eco.failed w]
    puts $marker "eco: repair not routed ($message); the routed database passes through unrepaired"
    close $marker
    set report [open $reports/ddrs_eco_repair.rpt a]
    puts $report "repair FAILED: $message; the routed database passes through unrepaired"
    close $report
    file copy -force $::env(DDRS_ECO_FROM)/5_route.odb $results/5_4_eco.odb
    file copy -force $::env(DDRS_ECO_FROM)/5_route.sdc $results/5_4_eco.sdc
    file copy -force $results/5_4_eco_before.spef $results/5_4_eco.spef
  } else {
    run_step eco_extract.tcl 5_4_eco_report repaired
    set last repaired
  }
} else {
  file copy -force $results/5_4_eco_before.spef $results/5_4_eco.spef
}
set repair [read_report ddrs_eco_repair.rpt]

set report [open $reports/ddrs_eco.rpt w]
puts -nonewline $report [read_report ddrs_eco_routed.rpt]
puts -nonewline $report $repair
if {$last eq "repaired"} {
  puts -nonewline $report [read_report ddrs_eco_repaired.rpt]
}
puts -nonewline $report [read_report ddrs_eco_${last}_paths.rpt]
close $report
