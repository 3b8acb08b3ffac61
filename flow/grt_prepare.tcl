# Before the repairs of global routing: the axil_clk root is balanced to clk
# again, now with the global router's parasitics, which put each clock wire on
# the layer that it takes (axil_balance.tcl gives the reason). The flow's
# global routing step calls repair_design_helper right after the first global
# route and its parasitic estimate; the balance runs there, with an
# incremental global route around each change, and the hold repair that
# follows sees the balanced clocks.
source $::env(DDRS_FLOW_DIR)/axil_balance.tcl

if {[info procs ::ddrs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::ddrs_repair_design_helper
  proc ::repair_design_helper {} {
    puts "grt_prepare: axil_clk balance with global routing parasitics"
    set ::ddrs_axil_gap_grt [ddrs_balance_axil {global_route -start_incremental} {
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
    }]
    ::ddrs_repair_design_helper
  }
}
