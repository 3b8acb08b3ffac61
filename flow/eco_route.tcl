source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
set block [ord::get_db_block]

# DDRS_ECO_OPEN_PINS lists the pins that an earlier detailed route found
# without access point (DRT-1231). Those pins belong to nets that the repair
# did not touch, and their wires are routed again as well.
if {[info exists ::env(DDRS_ECO_OPEN_PINS)]} {
  foreach pin $::env(DDRS_ECO_OPEN_PINS) {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: wires of [$net getName] removed for $pin"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One pass only: each pass sweeps every tile of the die (26 minutes with 8
# threads), and on R08's database the second pass left the 646 spacing markers
# of the first as they were (R09). A repair that does not route clean in one
# pass is not used.
file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 1 -verbose 1

# the router leaves its remaining violations in the report, one marker each
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# fill, supplies and checks
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
check_placement
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

set report [open $::env(REPORTS_DIR)/ddrs_eco_repair.rpt a]
puts $report "detailed route: $violations violations, antenna check: $antennas violating nets"
close $report
if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco: $violations routing and $antennas antenna violations after repair"
}

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(DDRS_ECO_FROM)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
