set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer
}

# the clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  set start [$net getName]
  if {[info exists ::scan_clock_port($start)]} {
    return $::scan_clock_port($start)
  }
  while {1} {
    set port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net $start is driven through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set ::scan_clock_port($start) $port
  return $port
}

# names with * as the only wildcard, hierarchy by / or .
proc name_pattern {pattern} {
  set expression [string map {\\* .*} [regsub -all {[][\\^$.|?+(){}*]} [string map {\\ "" . /} $pattern] {\\&}]]
  return "^$expression\$"
}

proc plain_name {name} {
  string map {\\ "" . /} $name
}

# scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan_stitch: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch: no scan_in ports"
}

# scan flops by clock port
array unset ::scan_clock_port
set flop_count 0
array unset domain
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    error "scan_stitch: register [$inst getName] is a [$master getName], not a scan flop"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lappend domain([clock_port $clock_net]) $inst
  incr flop_count
}
set clocks {}
foreach item [lsort -integer -decreasing -index 0 [lmap clock [array names domain] {list [llength $domain($clock)] $clock}]] {
  lappend clocks [lindex $item 1]
}
if {[llength $clocks] > $chain_count} {
  error "scan_stitch: [llength $clocks] clocks for $chain_count chains"
}

# chains shared in proportion to flops, at least one for each clock
foreach clock $clocks {
  set chains($clock) 1
}
for {set spare [expr {$chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set longest [lindex $clocks 0]
  foreach clock $clocks {
    if {double([llength $domain($clock)]) / $chains($clock) > double([llength $domain($longest)]) / $chains($longest)} {
      set longest $clock
    }
  }
  incr chains($longest)
}

# flops that must not end a chain
set end_excluded {}
if {[info exists ::env(DDRS_SCAN_END_EXCLUDE)]} {
  set end_excluded $::env(DDRS_SCAN_END_EXCLUDE)
}
array unset never_last
foreach pattern $end_excluded {
  set expression [name_pattern $pattern]
  set matched 0
  foreach clock $clocks {
    foreach inst $domain($clock) {
      if {[regexp $expression [plain_name [$inst getName]]]} {
        set never_last([$inst getName]) 1
        incr matched
      }
    }
  }
  if {!$matched} {
    error "scan_stitch: end exclusion '$pattern' matches no scan flop"
  }
  puts "scan_stitch: $matched flops may not end a chain ($pattern)"
}

# order each clock's flops by a serpentine over horizontal stripes
# A stripe of sqrt(3 A / N) balances the run along a stripe against the zigzag
# across it for flops spread over an area A.
set index 0
set order {}
foreach clock $clocks {
  foreach inst $domain($clock) {
    set box [$inst getBBox]
    set centre($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $centre([lindex $domain($clock) 0]) x0 y0
  lassign [list $x0 $y0] x1 y1
  foreach inst $domain($clock) {
    lassign $centre($inst) x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set flops [llength $domain($clock)]
  set stripe [expr {max(1, int(sqrt(3.0 * max($x1 - $x0, 1) * max($y1 - $y0, 1) / $flops)))}]
  set keyed {}
  foreach inst $domain($clock) {
    lassign $centre($inst) x y
    set row [expr {($y - $y0) / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set serpentine {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend serpentine [lindex $item 2]
  }
  puts [format "scan_stitch: %s, %d flops in %d chains, stripes of %.2f um" \
    $clock $flops $chains($clock) [expr {double($stripe) / $dbu}]]

  set first 0
  for {set part 0} {$part < $chains($clock)} {incr part} {
    set length [expr {$flops / $chains($clock) + ($part < $flops % $chains($clock))}]
    set chain [lrange $serpentine $first [expr {$first + $length - 1}]]
    incr first $length

    # end the chain at its flop nearer the scan_out pin, because the output
    # budget in the functional mode is tighter than the input budget
    set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign $centre([lindex $chain 0]) head_x head_y
    lassign $centre([lindex $chain end]) tail_x tail_y
    if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
      set chain [lreverse $chain]
    }

    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [info exists never_last([[lindex $chain $last] getName])]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch: chain $index has no flop that may end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set chain_clock($index) $clock
    set chain_flops($index) $chain
    lappend order $index
    incr index
  }
}

# scan_in to the first SI, each QN to the next SI, the last QN to scan_out
# The tie that the RTL puts on scan_out is replaced by a buffer on its net, so
# a port buffer that the flow added stays in place and the last flop's
# functional net does not carry the port load.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach index $order {
  set chain $chain_flops($index)
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $previous
  }
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port_out getNet]
  while {1} {
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$index\] has no driver"
    }
    set tie [$driver getInst]
    if {![is_buffer $tie]} {
      break
    }
    set tie_net [[$tie findITerm A] getNet]
  }
  if {![string match TIELO* [[$tie getMaster] getName]] || [$tie_net getITermCount] + [$tie_net getBTermCount] != 2} {
    error "scan_stitch: scan_out\[$index\] is driven by [$tie getName] ([[$tie getMaster] getName]), not by a tie of its own"
  }
  set location [$tie getLocation]
  set status [$tie getPlacementStatus]
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $tie_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus $status
}

# every chain traced back from its scan_in, every flop once
set traced 0
array unset seen
foreach index $order {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[info exists seen($inst)]} {
      error "scan_stitch: chain $index runs through [$inst getName] twice"
    }
    set seen($inst) $index
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    error "scan_stitch: chain $index forks after $length flops"
  }
  set buffer [$block findInst "scan_out_${index}_buffer"]
  if {[[$buffer findITerm A] getNet] ne $net || $length != [llength $chain_flops($index)]} {
    error "scan_stitch: chain $index traces to $length flops, not to scan_out\[$index\]"
  }
  incr traced $length
}
if {$traced != $flop_count} {
  error "scan_stitch: [expr {$flop_count - $traced}] of $flop_count scan flops are in no chain"
}

# chain record for the shift check
# SDFH has only QN, so every stage inverts and a chain of odd length delivers
# the complement of what entered it.
set record [open [file join $::env(RESULTS_DIR) scan_chains.json] w]
puts $record "\{\n  \"chains\": \["
foreach index $order {
  set chain $chain_flops($index)
  set wire 0
  set port_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  foreach inst $chain {
    set box [$inst getBBox]
    set next_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set next_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  set names {}
  foreach inst $chain {
    lappend names "\"[string map {\\ \\\\ \" \\\"} [$inst getName]]\""
  }
  set length [llength $chain]
  puts [format "scan_stitch: chain %2d  %-8s %5d flops  %7.1f um from scan_in to the last flop" \
    $index $chain_clock($index) $length [expr {double($wire) / $dbu}]]
  puts $record "    \{\"index\": $index, \"clock\": \"$chain_clock($index)\", \"length\": $length, \"inverted\": [expr {$length % 2}],"
  puts $record "     \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\","
  puts $record "     \"flops\": \[[join $names {, }]\]\}[expr {$index == [lindex $order end] ? {} : {,}}]"
}
puts $record "  \]\n\}"
close $record
puts "scan_stitch: $flop_count flops in $chain_count chains, record in [file join $::env(RESULTS_DIR) scan_chains.json]"
