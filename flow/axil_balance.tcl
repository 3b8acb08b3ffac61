# Balance of the axil_clk tree to the clk tree at its root. axil_clk is clk
# divided by two outside the block, so the two clocks are synchronous and their
# registers exchange data both ways; the axil_clk registers should see the
# clock when the clk registers do. The root of axil_clk gets a chain of BUFx4f
# between the port and the tree, one buffer more or less at a time, until the
# gap between the two median arrivals is as small as one buffer allows.
#
# The tree stage balances with placement parasitics and clock wires estimated
# on M5. After routing, the clk registers saw the clock 50 ps earlier at SS
# than that estimate and the axil_clk registers only 8 ps earlier, since the
# axil_clk root is mostly buffer delay (R07: 43 ps late at SS). Global routing
# balances again with the router's parasitics, which follow the layers that
# the clock wires take (grt_prepare.tcl).

# median clock arrival over a clock's registers, at the latest corner
proc ddrs_median_arrival {clock step} {
  set values {}
  set index 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if {$index % $step == 0} {
      lappend values [get_property $pin arrival_max_rise]
    }
    incr index
  }
  if {![llength $values]} {
    error "axil_balance: no register clock pin of $clock"
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# clk median arrival less axil_clk's: positive while axil_clk is early
proc ddrs_axil_gap {} {
  set target [ddrs_median_arrival clk 10]
  set arrival [ddrs_median_arrival axil_clk 1]
  set gap [expr {$target - $arrival}]
  puts [format "axil_balance: axil_clk median %.1f ps, clk median %.1f ps, gap %.1f ps" $arrival $target $gap]
  return $gap
}

# the balance buffer that the port drives, or NULL
proc ddrs_axil_root_buffer {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm axil_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match "axil_clk_balance_buffer_*" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# one buffer more between the port and everything that it drives
proc ddrs_axil_add_buffer {} {
  set block [ord::get_db_block]
  set port [$block findBTerm axil_clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set index 0
  while {[$block findInst "axil_clk_balance_buffer_$index"] ne "NULL" ||
         [$block findNet "axil_clk_balance_$index"] ne "NULL"} {
    incr index
  }
  set port_net [$port getNet]
  set tree_net [odb::dbNet_create $block "axil_clk_balance_$index"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] \
    "axil_clk_balance_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation \
    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
}

# one buffer fewer: the one that the port drives goes, its loads move to the port
proc ddrs_axil_remove_buffer {} {
  set block [ord::get_db_block]
  set buffer [ddrs_axil_root_buffer]
  set port_net [[$block findBTerm axil_clk] getNet]
  set tree_net [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [$tree_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tree_net
}

# Adds buffers while axil_clk is early and removes them while it is late, and
# undoes the last step if it widened the gap. before and after are scripts run
# around each change (parasitics, incremental routing).
proc ddrs_balance_axil {before after} {
  set gap [ddrs_axil_gap]
  for {set round 0} {$round < 20} {incr round} {
    if {$gap > 0} {
      set change add
      set undo remove
    } elseif {$gap < 0 && [ddrs_axil_root_buffer] ne "NULL"} {
      set change remove
      set undo add
    } else {
      break
    }
    uplevel #0 $before
    ddrs_axil_${change}_buffer
    uplevel #0 $after
    set new_gap [ddrs_axil_gap]
    puts "axil_balance: one buffer [expr {$change eq "add" ? "added" : "removed"}]"
    if {abs($new_gap) >= abs($gap)} {
      uplevel #0 $before
      ddrs_axil_${undo}_buffer
      uplevel #0 $after
      puts "axil_balance: the gap widened, one buffer [expr {$undo eq "add" ? "added" : "removed"}] again"
      set gap [ddrs_axil_gap]
      break
    }
    set gap $new_gap
  }
  set count 0
  set inst [ddrs_axil_root_buffer]
  while {$inst ne "NULL"} {
    incr count
    set next NULL
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" &&
          [string match "axil_clk_balance_buffer_*" [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    set inst $next
  }
  puts [format "axil_balance: %d buffers at the axil_clk root, gap %.1f ps" $count $gap]
  return $gap
}
