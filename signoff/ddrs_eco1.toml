include = ["signoff/ddrs.limits.toml", "signoff/ddrs_common.toml"]
design = "$eco/design.json"

# ECO 1 on the routed database of release 1.0; eco/prepare.py writes the
# patched RTL, bench and design description to $eco
[vars]
work = "build/flow"
eco = "build/eco"
variant = "eco1"
final = "6_final"

[files]
synth = "$work/results/asap7/ddrs/$variant/1_2_yosys.v"
odb = "$work/results/asap7/ddrs/$variant/$final.odb"
gds = "$work/results/asap7/ddrs/$variant/$final.gds"

[frozen]
start = "$work/results/asap7/ddrs/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds the reset mask of m_axis_tvalid to the routed database of release 1.0; every start cell stays where it is"

# ECO 1's plan: two gates and at most four repeaters on the 339 um from the
# rst_n buffer to the output register, no hold buffer. The routed nets are the
# four start nets that gain or lose a pin (rst_n behind its buffer, rst_n_q,
# the synthesis reset and out_valid) and one new net for each new cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 10
