# Liberty timing view of the routed block for the one corner that is loaded.
# Run inside the flow's environment in the final variant: make views
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "write_views: load one corner per session, found $::env(CORNERS)"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The final constraints without the input driving cell, because the view
# would count that cell's delay into every arc from an input.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [open $::env(RESULTS_DIR)/ddrs_view.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
  } else {
    puts $constraints $line
  }
}
close $source
close $constraints
if {$dropped == 0} {
  error "write_views: 6_final.sdc sets no driving cell; the constraints have changed"
}
read_sdc $::env(RESULTS_DIR)/ddrs_view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
write_timing_model -library_name ddrs_$corner -cell_name ddrs $::env(RESULTS_DIR)/ddrs_$corner.lib
puts "write_views: wrote ddrs_$corner.lib"
