# Clock skew and insertion delay at the registers of each clock, at the
# registers that face the block's ports and behind each clock gate, for the
# one corner that is loaded.
#
# Run inside the flow's environment on a database after the clock tree:
#   make clock-report   (both corners, one session each)
# Reads DDRS_CLOCK_STAGE (odb and sdc stem, e.g. 4_cts or 6_final),
# DDRS_CLOCK_SPEF (optional; placement parasitics otherwise) and writes
# DDRS_CLOCK_REPORT. Fails when no register clock pin has an arrival.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DDRS_CLOCK_STAGE).odb $::env(DDRS_CLOCK_STAGE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DDRS_CLOCK_SPEF)] && $::env(DDRS_CLOCK_SPEF) ne ""} {
  read_spef $::env(DDRS_CLOCK_SPEF)
  set parasitics "extracted ($::env(DDRS_CLOCK_SPEF))"
} else {
  # clock wires as the tree was sized for them (cts_prepare.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
  error "clock_report: load one corner per session, found [llength $scenes]"
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  return [lsort -real $values]
}

proc summary {report label values} {
  set n [llength $values]
  if {$n == 0} {
    error "clock_report: no pins in group $label"
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  set median [lindex $values [expr {$n / 2}]]
  puts $report [format "%-34s %6d  insertion min %7.1f  median %7.1f  max %7.1f  skew %6.1f ps" \
    $label $n $low $median $high [expr {$high - $low}]]
}

set report [open $::env(DDRS_CLOCK_REPORT) w]
puts $report "corner $::env(CORNERS), parasitics: $parasitics"
# the port registers: those whose data pin an input port reaches, and those
# whose output reaches an output port, through buffers and inverters only;
# the clock and scan ports are left out
proc is_buffer {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}
proc port_loads {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      set out [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[port_loads [get_nets -of_objects $out]]
    } else {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}
proc port_driver {net} {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      set in [get_pins -of_objects $cell -filter "direction == input"]
      return [port_driver [get_nets -of_objects $in]]
    }
    return [list [get_full_name $cell]]
  }
  return {}
}
set port_cells {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_cells {*}[port_loads [get_nets [get_full_name $port]]]
  }
}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_cells {*}[port_driver [get_nets [get_full_name $port]]]
  }
}
set port_cells [lsort -unique $port_cells]

foreach clock {clk axil_clk} {
  set registers [all_registers -clock $clock -edge_triggered]
  set pins [get_pins -of_objects $registers -filter "is_register_clock"]
  summary $report "$clock registers" [arrivals $pins]
  if {$clock eq "clk"} {
    set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
    set sram_pins {}
    foreach cell $srams {
      lappend sram_pins [get_pins -of_objects $cell -filter "name == clk"]
    }
    summary $report "clk SRAM clock pins" [arrivals $sram_pins]
  }
  # registers of this clock that take an input port or drive an output port
  set names {}
  foreach cell $registers {
    dict set names [get_full_name $cell] 1
  }
  set port_pins {}
  foreach name $port_cells {
    if {[dict exists $names $name]} {
      lappend port_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    }
  }
  if {[llength $port_pins]} {
    summary $report "$clock port registers" [arrivals [lsort -unique $port_pins]]
  } else {
    puts $report "$clock port registers: none"
  }
}

# Gated branches: the registers behind each clock gate against the ungated
# registers of the same clock, with the three earliest and latest branches.
proc branch_arrivals {clock} {
  set groups [dict create]
  set queue [list [list [get_nets $clock] ungated]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set below [expr {[string match ICG* $master] ? [get_full_name $cell] : $gate}]
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$next ne ""} {
          lappend queue [list $next $below]
        }
      } elseif {[get_property $pin is_register_clock] && ![string match fakeram* $master]} {
        dict lappend groups $gate $pin
      }
    }
  }
  return $groups
}
foreach clock {clk axil_clk} {
  set groups [branch_arrivals $clock]
  set ungated [arrivals [dict get $groups ungated]]
  summary $report "$clock ungated registers" $ungated
  set target [lindex $ungated [expr {[llength $ungated] / 2}]]
  set rows {}
  dict for {gate pins} $groups {
    if {$gate ne "ungated"} {
      set values [arrivals $pins]
      lappend rows [list [expr {[lindex $values [expr {[llength $values] / 2}]] - $target}] [llength $values] \
        [lindex $values 0] [lindex $values end] $gate]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set outside 0
  foreach row $rows {
    if {abs([lindex $row 0]) > 10.0} {
      incr outside
    }
  }
  puts $report [format "%s gated branches %d, %d with a median more than 10 ps from the ungated median" \
    $clock [llength $rows] $outside]
  set shown [lsort -unique -integer [list 0 1 2 [expr {[llength $rows] - 3}] [expr {[llength $rows] - 2}] [expr {[llength $rows] - 1}]]]
  foreach index $shown {
    if {$index < 0 || $index >= [llength $rows]} {
      continue
    }
    lassign [lindex $rows $index] offset count low high gate
    puts $report [format "  %+6.1f ps  %4d registers  %7.1f to %7.1f  %s" $offset $count $low $high $gate]
  }
}

close $report
puts "clock_report: wrote $::env(DDRS_CLOCK_REPORT)"
