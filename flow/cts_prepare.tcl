# clock wires are routed on M4 to M7 (fastroute.tcl), whose resistance is well
# below the platform's clock estimate, so the tree is sized for M5
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a macro tree of their own, clocked apart
# from the registers that face them. Their clock pins leave the clock net while
# the tree is built; cts_repair.tcl hangs each on the nearest leaf of the
# register tree.
set ::ddrs_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_prepare: SRAM [$inst getName] has no clock"
    }
    lappend ::ddrs_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::ddrs_sram_clocks] != 8} {
  error "cts_prepare: found [llength $::ddrs_sram_clocks] SRAMs, not 8"
}
puts "cts_prepare: [llength $::ddrs_sram_clocks] SRAM clock pins held off the tree"
