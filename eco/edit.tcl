source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(DDRS_ECO_START)/6_final.odb
log_cmd read_sdc $::env(DDRS_ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/ddrs_eco1_edit.rpt w]

proc fail {message} {
  puts $::report "FAILED: $message"
  close $::report
  error "eco1: $message"
}

# objects of the change, found by their RTL register names
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "${name}\$_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

set tvalid_reg [register m_axis_tvalid]
set port_reg [register rst_n_q]
set synthesis_reg [register synthesis_rst]

# Each register is a scan flop with QN only, storing D: the port register's QN
# is core_rst, and the synthesis reset register's QN is the inverse of
# synthesis_rst. rst_n is taken behind the buffer at the port, ahead of the
# port register's hold buffers, because the new path crosses the die within
# the port's input budget.
set out_valid [pin_net $tvalid_reg D]
set port_net [[$block findBTerm rst_n] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match "BUF*" [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  fail "rst_n does not end in one buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set rst_n [pin_net $port_buffer Y]
set core_rst [pin_net $port_reg QN]
set synthesis_run [pin_net $synthesis_reg QN]

# rst_n_q itself is the output of an inverter on core_rst in the frame lock
set port_q NULL
foreach iterm [$core_rst getITerms] {
  if {[$iterm isInputSignal] && [string match "INV*" [[[$iterm getInst] getMaster] getName]]} {
    set port_q [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {$port_q eq "NULL"} {
  fail "no inverter on [$core_rst getName]"
}
foreach net [list $out_valid $rst_n $port_q $synthesis_run] {
  puts $report "tap [$net getName]"
}

# connections before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set placement([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set status([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

source $::env(DDRS_FLOW_DIR)/fastroute.tcl
log_cmd global_route -start_incremental
log_cmd remove_fillers

# the change: m_axis_tvalid <= out_valid & rst_n & rst_n_q & !synthesis_rst
#   reset_mask = AND3(rst_n, rst_n_q, !synthesis_rst) beside the rst_n buffer
#   D = AND2(out_valid, reset_mask) at the output register
proc new_cell {name master location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name ($master)"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set mask_gate [new_cell eco1_reset_gate AND3x2_ASAP7_75t_SL [$port_buffer getLocation]]
set gate [new_cell eco1_tvalid_and AND2x2_ASAP7_75t_SL [$tvalid_reg getLocation]]
set reset_mask [odb::dbNet_create $block eco1_reset_mask]
set tvalid_next [odb::dbNet_create $block eco1_tvalid_next]

connect $mask_gate A $rst_n
connect $mask_gate B $port_q
connect $mask_gate C $synthesis_run
connect $mask_gate Y $reset_mask
[$tvalid_reg findITerm D] disconnect
connect $gate A $out_valid
connect $gate B $reset_mask
connect $gate Y $tvalid_next
connect $tvalid_reg D $tvalid_next
foreach inst [list $mask_gate $gate] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "VDD"} {
      $iterm connect [$block findNet VDD]
    } elseif {$name eq "VSS"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# Only the new cells move in legalization. Every other cell is locked, so
# that no routed net loses its pins.
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[info exists ::placement([$inst getName])] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  log_cmd detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::status($name)] && [$inst getPlacementStatus] ne $::status($name)} {
      $inst setPlacementStatus $::status($name)
    }
  }
}
legalize

# The mask crosses the die from the rst_n buffer at the south-west corner to
# the output register at the east edge. Only the new nets may be buffered.
estimate_parasitics -placement
set_dont_touch [get_nets *]
foreach net [list $reset_mask $tvalid_next] {
  unset_dont_touch [get_nets [$net getName]]
}
log_cmd repair_design -verbose
unset_dont_touch [get_nets *]

# The path from rst_n has about 500 ps at SS, so every new cell is SLVT, with
# the same footprint as the flavour that the repair chose.
foreach inst [$block getInsts] {
  if {![info exists placement([$inst getName])]} {
    set master [[$inst getMaster] getName]
    set fast [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $master _SL]]
    if {$fast eq "NULL"} {
      fail "no SLVT cell for $master"
    }
    $inst swapMaster $fast
  }
}
legalize
check_placement -verbose

# new cells and their distance from the loads they serve
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placement($name)]} {
    lappend added $inst
  } elseif {$placement($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "$name was moved or resized"
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  set far 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lassign [[$load getInst] getLocation] lx ly
          set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
        }
      }
    }
  }
  puts $report [format "added %s %s at (%.3f, %.3f), furthest load %.1f um" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$far / 1000.0}]]
}

# hold and setup of the new paths by placement estimates; sign-off extracts the
# routed layout
estimate_parasitics -placement
foreach scene {slow fast} {
  foreach min_max {min max} {
    set path [lindex [find_timing_paths -to [get_pins [$tvalid_reg getName]/D] -path_delay $min_max -scenes $scene] 0]
    puts $report [format "m_axis_tvalid register D, %s %s: slack %.1f ps from %s" $scene $min_max \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    set path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_pins [$tvalid_reg getName]/D] \
                        -path_delay $min_max -scenes $scene] 0]
    puts $report [format "m_axis_tvalid register D, %s %s: slack %.1f ps from rst_n" $scene $min_max \
      [get_property $path slack]]
  }
}

set paths $::env(REPORTS_DIR)/ddrs_eco1_edit_paths.rpt
report_checks -to [get_pins [$tvalid_reg getName]/D] -path_delay max -scenes slow -fields {slew cap} -digits 1 > $paths
report_checks -to [get_pins [$tvalid_reg getName]/D] -path_delay min -scenes fast -fields {slew cap} -digits 1 >> $paths

# wires of every net whose pins changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts $report "[llength $added] cells added, [llength $changed] nets to route: [lsort $changed]"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
close $report
log_cmd write_db $::env(RESULTS_DIR)/5_4_edit.odb
file copy -force $::env(DDRS_ECO_START)/6_final.sdc $::env(RESULTS_DIR)/5_4_edit.sdc
