# global routing layers and capacity
#
# Signals use M2 to M7; M1 holds only the cells' pins and rails. The clock uses
# M4 to M7: M4 and M5 have the same resistance (20 and 19 mOhm/um in the
# platform's layer table), the tree was sized with M5's figures
# (cts_prepare.tcl), and keeping the clock off M2 and M3 leaves those layers
# to the dense local wiring of the datapath. Every layer keeps a quarter of its
# capacity back for detailed routing.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
