set block [ord::get_db_block]
set db [ord::get_db]

# scan enable, behind its port buffer once buffer_ports has run
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap: the scan_en port or its net is missing"
}
set scan_enable [$scan_en_port getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[get_property [lindex [get_lib_cells [[$port_buffer getMaster] getName]] 0] is_buffer]} {
    set scan_enable [[$port_buffer findITerm Y] getNet]
  }
}

# DFFHQNxN to SDFHxN of the same vt, in place
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name and module. Until the chains are stitched after global placement,
# SI takes the flop's own QN: an open SI is an unconstrained endpoint, which
# check_design rejects, and a shared tie net on 13,000 pins would pull the
# flops together in global placement.
array set swapped {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$old_master getName] -> drive flavour]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$new_master eq "NULL"} {
    error "scan_swap: SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getModNet] ne "NULL"} {
      error "scan_swap: $name/[[$iterm getMTerm] getName] is on a hierarchical net, which this swap does not carry over"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  set keep [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name 0 $module]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "$name/QN"]
  }
  [$flop findITerm SI] connect [$output getNet]
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setOrigin $x $y
    $flop setPlacementStatus $status
  }
  $flop setDoNotTouch $keep
  set pair "[$old_master getName] -> [$new_master getName]"
  incr swapped($pair)
}

foreach pair [lsort [array names swapped]] {
  puts [format "scan_swap: %-46s %6d" $pair $swapped($pair)]
}

# every register a scan flop
set others {}
foreach register [all_registers -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    lappend others "[get_full_name $register] ([$master getName])"
  }
}
if {[llength $others]} {
  puts "scan_swap: registers that are not scan flops:"
  foreach other [lrange $others 0 19] {
    puts "  $other"
  }
  error "scan_swap: [llength $others] registers left without scan"
}
if {![array size swapped]} {
  error "scan_swap: no DFFHQN flop found to swap"
}
