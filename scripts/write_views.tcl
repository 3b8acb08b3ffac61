# Hand-off views of the routed block, run inside the flow's environment in the
# final variant. Each run writes either the Liberty view of its one corner or,
# with DDRS_VIEW_MODE set, the constraints of that sign-off mode.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set project [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(RESULTS_DIR)/6_final.odb

if {[info exists ::env(DDRS_VIEW_MODE)]} {
  set mode $::env(DDRS_VIEW_MODE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }

  # The flow's settings would add the flow's own scan_en exceptions, which no
  # sign-off mode has. The port budgets count from the mean clock arrival, so
  # the tree counts as built.
  unset -nocomplain ::env(DDRS_FLOW_SDC)
  set ::clock_tree_built 1
  read_sdc $project/constraints/ddrs_$mode.sdc
  write_sdc -no_timestamp $::env(RESULTS_DIR)/ddrs_$mode.sdc
  puts "write_views: wrote ddrs_$mode.sdc for the corners $::env(CORNERS)"
} else {
  if {[llength $::env(CORNERS)] != 1} {
    error "write_views: load one corner per run, found $::env(CORNERS)"
  }
  set corner $::env(CORNERS)

  # The final constraints without any driving cell, the clock ports' included,
  # because the view would count that cell's delay into every arc.
  set source [open $::env(RESULTS_DIR)/6_final.sdc]
  set constraints [open $::env(RESULTS_DIR)/ddrs_view.sdc w]
  set dropped 0
  set derates {}
  foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    if {[string match set_timing_derate* $line] && $line ni $derates} {
      lappend derates $line
    }
    puts $constraints $line
  }
  close $source
  close $constraints
  if {$dropped == 0} {
    error "write_views: 6_final.sdc sets no driving cell; the constraints have changed"
  }
  read_sdc $::env(RESULTS_DIR)/ddrs_view.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef

  set view $::env(RESULTS_DIR)/ddrs_$corner.lib
  write_timing_model -library_name ddrs_$corner -cell_name ddrs $view

  # ports whose data or clock paths reach an SRAM
  set sram fakeram_256x64
  set estimated {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -only_cells]
    }
    foreach cell $cells {
      if {[get_property $cell ref_name] eq $sram} {
        lappend estimated [get_full_name $port]
        break
      }
    }
  }

  # where the view comes from
  set libraries [set ::env([string toupper $corner]_LIB_FILES)]
  set channel [open [lsearch -inline -glob $libraries */$sram.lib]]
  set sram_text [read $channel]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $sram_text -> sram_voltage
  regexp {nom_temperature\s*:\s*([0-9.-]+)} $sram_text -> sram_temperature
  set channel [open $view]
  set text [read $channel]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> temperature
  set rules [file tail $::env(RCX_RULES)]
  set summary "ddrs at the $corner corner ($voltage V, $temperature C), parasitics 6_final.spef\
    from $rules, the single RC corner of the kit; $sram has a typical view only, so every\
    timing group with an estimate attribute is an estimate"
  set header "/*\n$summary.\n\nLibraries of the corner:\n"
  foreach library $libraries {
    append header "  [file tail $library]\n"
  }
  append header "\nThe same extraction serves the slow and the fast view. The constraints are\
    6_final.sdc without set_driving_cell. $sram is timed from its typical view ($sram_voltage V,\
    $sram_temperature C) at every corner, with these derates:\n"
  foreach line $derates {
    append header "  $line\n"
  }
  append header "\nPorts whose arcs reach an SRAM: [expr {[llength $estimated] ? [join $estimated {, }] : {none}}].\n*/\n"

  # estimate attribute on every arc of those ports
  set lines {}
  set pin ""
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*library \(} $line]} {
      lappend lines "  define (estimate, timing, string);"
    } elseif {[regexp {^\s*timing\(\) \{} $line] && $pin in $estimated} {
      lappend lines "        estimate : \"$sram typical view\";"
    }
  }
  set text [join $lines \n]
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$summary\";" text]} {
    error "write_views: no empty comment in $view"
  }
  set channel [open $view w]
  puts -nonewline $channel $header$text
  close $channel
  puts "write_views: wrote ddrs_$corner.lib, estimates on the arcs of [llength $estimated] ports"
}
