# Scan chains reordered on the built tree. Each chain keeps its flops, its
# first and its last flop; in between, the flops that share a leaf clock net
# follow one another, the leaves in the order in which the placement-ordered
# chain first reaches them. A shift path between two flops of one leaf sees
# almost no skew, so hold repair needs buffers only where a chain changes leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_reorder: no scan_in ports"
}

proc ddrs_port_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the input pins that a net reaches, through the buffers that repair added
proc ddrs_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match scan_out_*_buffer [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend sinks {*}[ddrs_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ddrs_trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set next {}
    set out_buffer ""
    foreach iterm [ddrs_sinks $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      } elseif {[[$iterm getInst] getName] eq "scan_out_${index}_buffer"} {
        set out_buffer [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_reorder: chain $index forks after [llength $chain] flops"
    }
    set inst [lindex $next 0]
    if {[info exists ::ddrs_seen($inst)]} {
      error "scan_reorder: chain $index runs through [$inst getName] twice"
    }
    set ::ddrs_seen($inst) $index
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$out_buffer eq ""} {
    error "scan_reorder: chain $index does not end at scan_out\[$index\]"
  }
  return $chain
}

# each chain's clock, from the record that placement's stitching wrote
set placed_record [open [file join $::env(RESULTS_DIR) scan_chains.json]]
set text [read $placed_record]
close $placed_record
foreach {match index clock} [regexp -all -inline {"index": (\d+), "clock": "([^"]+)"} $text] {
  set chain_clock($index) $clock
}

# buffers that repair put on the old shift paths and that now drive nothing
proc ddrs_remove_idle_buffers {block} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match scan_out_*_buffer [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

set total 0
set changes_before 0
set changes_after 0
set record [open [file join $::env(RESULTS_DIR) scan_chains_cts.json] w]
puts $record "\{\n  \"chains\": \["
for {set index 0} {$index < $chain_count} {incr index} {
  array unset ::ddrs_seen
  set chain [ddrs_trace_chain $block $index]
  set length [llength $chain]
  if {$length < 3} {
    error "scan_reorder: chain $index has $length flops"
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  array unset group
  set leaves {}
  set previous ""
  foreach inst [lrange $chain 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![info exists group($leaf)]} {
      set group($leaf) {}
      lappend leaves $leaf
    }
    lappend group($leaf) $inst
  }
  set ordered [list $first]
  foreach leaf $leaves {
    lappend ordered {*}$group($leaf)
  }
  lappend ordered $last
  if {[llength $ordered] != $length} {
    error "scan_reorder: chain $index lost flops"
  }
  foreach list [list $chain $ordered] name {before after} {
    set changes 0
    for {set i 1} {$i < $length} {incr i} {
      if {[[[lindex $list $i] findITerm CLK] getNet] ne [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr changes
      }
    }
    incr changes_$name $changes
  }
  # SI of each flop after the first from the QN of the one before it; the
  # first keeps its path from the scan_in port buffer
  set previous [[$first findITerm QN] getNet]
  foreach inst [lrange $ordered 1 end] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  array unset ::ddrs_seen
  if {[ddrs_trace_chain $block $index] ne $ordered} {
    error "scan_reorder: chain $index does not trace as ordered"
  }
  incr total $length
  set names {}
  foreach inst $ordered {
    lappend names "\"[string map {\\ \\\\ \" \\\"} [$inst getName]]\""
  }
  if {![info exists chain_clock($index)]} {
    error "scan_reorder: chain $index is not in the placement's record"
  }
  puts $record "    \{\"index\": $index, \"clock\": \"$chain_clock($index)\", \"length\": $length, \"inverted\": [expr {$length % 2}],"
  puts $record "     \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\","
  puts $record "     \"flops\": \[[join $names {, }]\]\}[expr {$index == $chain_count - 1 ? {} : {,}}]"
}
puts $record "  \]\n\}"
close $record
set removed [ddrs_remove_idle_buffers $block]

# A scan_in port that reaches a flop with no buffer between gets one, because
# the ports are unread in the RTL and so got no input buffer from the flow.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set inner [odb::dbNet_create $block "scan_in_${index}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_${index}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [ddrs_port_centre $port] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
detailed_placement
puts "scan_reorder: $total flops in $chain_count chains; leaf changes along the chains $changes_before before, $changes_after after; $removed idle buffers removed, $port_buffers scan_in port buffers added"
