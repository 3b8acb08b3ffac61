include = ["signoff/ddrs.limits.toml", "signoff/ddrs_common.toml"]
design = "design.json"

# the flow's work folder, variant and final stage, as make signoff builds them
[vars]
work = "build/flow"
variant = "eco"
final = "6_final"

[files]
synth = "$work/results/asap7/ddrs/base/1_2_yosys.v"
odb = "$work/results/asap7/ddrs/$variant/$final.odb"
gds = "$work/results/asap7/ddrs/$variant/$final.gds"
