# Leakage recovery on the routed database: SLVT and LVT cells move to a higher
# Vt where every path through them keeps the setup margin at SS in the flow's
# constraints and in both sign-off modes. swapMaster keeps every wire, so the
# database needs no new routing. Parasitics come from the SPEF that the eco
# stage wrote, because extraction in a session that writes the database drops
# the router's patch wires.

set setup_margin [expr {[info exists ::env(DDRS_VT_SETUP_MARGIN)] ? $::env(DDRS_VT_SETUP_MARGIN) : 15.0}]
set slvt_limit [expr {[info exists ::env(DDRS_VT_SLVT_PCT)] ? $::env(DDRS_VT_SLVT_PCT) : 31.0}]
set rvt_floor [expr {[info exists ::env(DDRS_VT_RVT_PCT)] ? $::env(DDRS_VT_RVT_PCT) : 31.0}]
set max_rounds 8
set spef [expr {[info exists ::env(DDRS_VT_SPEF)] ? $::env(DDRS_VT_SPEF) : "$::env(RESULTS_DIR)/5_4_eco.spef"}]
set report_file $::env(REPORTS_DIR)/ddrs_vt.rpt
set start_time [clock seconds]

proc note {text} {
  puts "vt_recover: $text"
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}
close [open $report_file w]

# libraries
# The slow views are read first, so that the netlist links to them as the
# earlier stages do.
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set read_libs {}
foreach lib [concat $slow_libs $fast_libs $typical_libs] {
  if {$lib ni $read_libs} {
    read_liberty $lib
    lappend read_libs $lib
  }
}

read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_spef -name routed $spef

# modes and scenes
# flow is the implementation's own union of the modes (with its extra hold on
# scan_in), which the final reports read; func and shift are the sign-off modes,
# read without the flow's additions as sign-off reads them. The typical scene
# serves the power report only.
#
# The port-budget helper that the sign-off constraints source remembers every
# port that got an input delay with a reference pin and refuses a second one,
# across modes too, so its list is emptied before each mode. Shift is read
# first: read after another mode, it lost its port delays (setup WNS 9.08 ns at
# SS against 5.58 ns with shift read first).
set ::clock_tree_built 1
set constraints [file normalize $::env(DDRS_FLOW_DIR)/../constraints]
set flow_sdc_variable $::env(DDRS_FLOW_SDC)
unset ::env(DDRS_FLOW_SDC)
foreach mode {shift func flow} {
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef routed
  if {$mode eq "flow"} {
    read_sdc -mode flow $::env(RESULTS_DIR)/5_4_eco.sdc
  } else {
    read_sdc -mode $mode $constraints/ddrs_$mode.sdc
  }
  set_propagated_clock [all_clocks]
}
set ::env(DDRS_FLOW_SDC) $flow_sdc_variable
define_scene func_typical -mode func -liberty $typical_libs -spef routed
set_mode flow

set timing_scenes {flow_slow flow_fast func_slow func_fast shift_slow shift_fast}
set slow_scenes {flow_slow func_slow shift_slow}

# mix over the same cells as the project's Vt-mix script
set physical {^(TAPCELL|FILLER|FILLERxp5|DECAP)}
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::physical [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      error "vt_recover: [$inst getName] has no known Vt ([$master getName])"
    }
    dict incr counts $flavour
  }
  return $counts
}

proc write_mix {label} {
  set counts [vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  note [format "%s: %d logic cells, SLVT %d (%.2f%%), LVT %d (%.2f%%), RVT %d (%.2f%%)" $label $total \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]]
}

proc scene_figures {} {
  set figures {}
  foreach scene $::timing_scenes {
    dict set figures $scene [list \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  return $figures
}

proc write_timing {label} {
  note "$label: timing with the routed parasitics"
  dict for {scene values} [scene_figures] {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    note [format "  %-11s setup WNS %8.1f ps  TNS %9.1f ps   hold WNS %7.1f ps  TNS %8.1f ps" \
      $scene $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  foreach scene $::timing_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end >> $::report_file
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end >> $::report_file
  }
}

# power at TT with the flow's activity: no VCD or SAIF is read and no
# set_power_activity is given, so OpenSTA's default input activity applies, as
# in the flow's final report
proc write_power {label} {
  note "$label: power at TT (scene func_typical, default activity)"
  report_power -scene func_typical -digits 5 >> $::report_file
}

note "Vt recovery on $::env(RESULTS_DIR)/5_4_eco.odb with parasitics from $::spef"
note "setup margin kept at SS: $setup_margin ps; stop at SLVT <= $slvt_limit% and RVT >= $rvt_floor%"
write_mix before
write_timing before
write_power before
set before [scene_figures]

# twin masters
# A swap is allowed only between masters of one footprint: same size and
# site, same pins, and the same shapes per layer in every pin and obstruction.
# The Vt implant layers in the obstructions are the one expected difference.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort $pins] [lsort $obstructions]]
}

# The FF view of the RVT XOR2, XNOR2 and HAxp5 cells has arcs that their SS
# view lacks (STA-1111 when the libraries are read), so their slow timing in a
# session with both corners is in doubt; they are never a swap target.
set db [ord::get_db]
set checked_twins {}
proc twin {master_name flavour} {
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base
  set twin_name ${base}_ASAP7_75t_$flavour
  if {[dict exists $::checked_twins $master_name,$flavour]} {
    return [dict get $::checked_twins $master_name,$flavour]
  }
  if {$flavour eq "R" && [regexp {^(XOR2|XNOR2|HAxp5)} $base]} {
    dict set ::checked_twins $master_name,$flavour ""
    return ""
  }
  set old [$::db findMaster $master_name]
  set new [$::db findMaster $twin_name]
  if {$new eq "NULL"} {
    dict set ::checked_twins $master_name,$flavour ""
    return ""
  }
  if {[footprint $old] ne [footprint $new]} {
    error "vt_recover: $master_name and $twin_name differ in size, pins or pin shapes"
  }
  if {[get_lib_cells -quiet */$twin_name] eq ""} {
    error "vt_recover: $twin_name has no Liberty view"
  }
  dict set ::checked_twins $master_name,$flavour $twin_name
  return $twin_name
}

# candidates
# Clock-tree cells, clock gates and every cell with a pin on a clock net stay
# as they are; a register's own clock pin is the one exception, so flops can
# move.
set register_pattern {^(DFF|SDF|DHL|DLL)}
set candidates {}
set kept [dict create clock 0 physical 0]
set ordered {}
foreach cell [get_cells *] {
  lappend ordered [list [get_full_name $cell] $cell]
}
foreach entry [lsort -index 0 $ordered] {
  set cell [lindex $entry 1]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp $physical $name] || [regexp {^TIE} $name]} {
    dict incr kept physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L)$} $name]} {
    continue
  }
  if {[regexp {^ICG} $name]} {
    dict incr kept clock
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" &&
        ([$iterm isOutputSignal] || ![regexp $register_pattern $name])} {
      set on_clock 1
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock] && [sta::is_clock $pin]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    dict incr kept clock
    continue
  }
  lappend candidates [list $cell $inst]
}
note "candidates: [llength $candidates] SLVT and LVT cells; kept: [dict get $kept clock] on clock nets, [dict get $kept physical] physical, tie or macro"

# worst setup slack through a cell over every scene, and its largest delay
proc pin_number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc cell_slack {cell property} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [pin_number $pin $property]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_delay {cell} {
  set latest_in 0.0
  set latest_out ""
  foreach pin [get_pins -of_objects $cell] {
    foreach edge {rise fall} {
      set arrival [pin_number $pin arrival_max_$edge]
      if {$arrival eq ""} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        if {$latest_out eq "" || $arrival > $latest_out} {
          set latest_out $arrival
        }
      } elseif {$arrival > $latest_in} {
        set latest_in $arrival
      }
    }
  }
  if {$latest_out eq ""} {
    return 0.0
  }
  return [expr {max($latest_out - $latest_in, 0.0)}]
}

proc swap {inst master_name} {
  if {![$inst swapMaster [$::db findMaster $master_name]]} {
    error "vt_recover: swapMaster of [$inst getName] to $master_name failed"
  }
}

# rounds
# Each round takes the cells with the most setup slack first, sequential cells
# after combinational ones, and estimates the added delay from the cell's own
# delay (RVT about twice SLVT at SS). The round is then timed in full: a cell
# whose path falls under the margin, or whose hold slack turns negative and
# worse, goes back to its old master.
set rejected {}
set swapped_total 0
set stop_reason "round limit"
for {set round 1} {$round <= $max_rounds} {incr round} {
  set counts [vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set slvt_excess [expr {[dict get $counts SL] - int(floor($slvt_limit * $total / 100.0))}]
  set rvt_short [expr {int(ceil($rvt_floor * $total / 100.0)) - [dict get $counts R]}]
  if {$slvt_excess <= 0 && $rvt_short <= 0} {
    set stop_reason "mix reached"
    break
  }

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate cell inst
    if {[dict exists $rejected [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $name -> flavour]} {
      continue
    }
    if {$flavour eq "L" && $rvt_short <= 0} {
      continue
    }
    if {$flavour eq "SL" && $slvt_excess <= 0 && $rvt_short <= 0} {
      continue
    }
    set slack [cell_slack $cell slack_max]
    if {$slack eq "" || $slack < $setup_margin} {
      continue
    }
    set delay [cell_delay $cell]
    set target ""
    if {$slack >= $setup_margin + 1.0 * $delay} {
      set target [twin $name R]
    }
    if {$target eq "" && $flavour eq "SL" && $slack >= $setup_margin + 0.5 * $delay} {
      set target [twin $name L]
    }
    if {$target eq ""} {
      continue
    }
    set sequential [regexp $::register_pattern $name]
    lappend ranked [list $sequential $slack $cell $inst $target]
  }
  set ranked [lsort -integer -index 0 [lsort -real -decreasing -index 1 $ranked]]
  set wanted [expr {max($slvt_excess, $rvt_short)}]
  set batch [lrange $ranked 0 [expr {int(ceil($wanted * 1.1)) + 20 - 1}]]
  if {![llength $batch]} {
    set stop_reason "no cell left with slack"
    break
  }

  set changes {}
  foreach entry $batch {
    lassign $entry sequential slack cell inst target
    lappend changes [list $cell $inst [[$inst getMaster] getName] $target [cell_slack $cell slack_min]]
  }
  foreach change $changes {
    lassign $change cell inst old_master target
    swap $inst $target
  }

  set undone 0
  foreach change $changes {
    lassign $change cell inst old_master target hold_before
    set setup_after [cell_slack $cell slack_max]
    set hold_after [cell_slack $cell slack_min]
    set bad_setup [expr {$setup_after ne "" && $setup_after < $setup_margin}]
    set bad_hold [expr {$hold_after ne "" && $hold_after < 0.0 && ($hold_before eq "" || $hold_after < $hold_before)}]
    if {$bad_setup || $bad_hold} {
      swap $inst $old_master
      dict set rejected [$inst getName] 1
      incr undone
    }
  }

  # a round that leaves any scene worse than before in hold, or below the
  # margin in setup where it was above, is undone as a whole
  set figures [scene_figures]
  set worse {}
  foreach scene $timing_scenes {
    lassign [dict get $before $scene] setup_wns setup_tns hold_wns hold_tns
    lassign [dict get $figures $scene] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
    if {$new_hold_wns < min($hold_wns, 0.0) - 0.05 || $new_hold_tns < $hold_tns - 0.05} {
      lappend worse "$scene hold"
    }
    if {$scene in $slow_scenes && $new_setup_wns < min($setup_wns, $setup_margin) - 0.05} {
      lappend worse "$scene setup"
    }
  }
  if {[llength $worse]} {
    foreach change $changes {
      lassign $change cell inst old_master
      if {[[$inst getMaster] getName] ne $old_master} {
        swap $inst $old_master
        dict set rejected [$inst getName] 1
      }
    }
    note "round $round: [llength $changes] swaps undone as a whole ([join $worse {, }])"
    continue
  }
  set kept_swaps [expr {[llength $changes] - $undone}]
  incr swapped_total $kept_swaps
  set to_rvt 0
  foreach change $changes {
    lassign $change cell inst old_master target
    if {[[$inst getMaster] getName] eq $target && [string match *_R $target]} {
      incr to_rvt
    }
  }
  note "round $round: [llength $changes] swaps tried, $undone undone, $kept_swaps kept ($to_rvt to RVT)"
}
set compared [llength [lsearch -all -not -exact [dict values $checked_twins] ""]]
note "stopped: $stop_reason after $swapped_total swaps; $compared master pairs compared in the LEF, all equal"

write_mix after
write_timing after
write_power after

# final check against the limits and the starting timing
set counts [vt_counts]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set figures [scene_figures]
set failures {}

# a mix short of its target is left to the Vt-mix script to fail, so that the
# final steps and checks still run
if {100.0 * [dict get $counts SL] / $total > $slvt_limit || 100.0 * [dict get $counts R] / $total < $rvt_floor} {
  note "mix short of its target"
}
foreach scene $timing_scenes {
  lassign [dict get $before $scene] setup_wns setup_tns hold_wns hold_tns
  lassign [dict get $figures $scene] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
  if {$new_setup_wns < min($setup_wns, 0.0) || $new_setup_tns < $setup_tns - 0.05} {
    lappend failures "new setup violation in $scene"
  }
  if {$new_hold_wns < min($hold_wns, 0.0) - 0.05 || $new_hold_tns < $hold_tns - 0.05} {
    lappend failures "new hold violation in $scene"
  }
}
note [format "run time %d s" [expr {[clock seconds] - $start_time}]]
if {[llength $failures]} {
  note "FAIL: [join $failures {; }]"
  error "vt_recover: [join $failures {; }]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
note "wrote $::env(RESULTS_DIR)/5_route.odb and 5_route.sdc"
