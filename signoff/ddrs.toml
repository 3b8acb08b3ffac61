include = "signoff/ddrs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ddrs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ddrs/base/6_final.odb"
gds = "build/flow/results/asap7/ddrs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddrs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis; in the RTL scan_in is unread and scan_out is tied low, and scan_en reaches only the clock gates' test enables"

# the fakeram Liberty gives each SRAM 2.69 mW of clock power at 1 GHz and
# 0.13 mW of leakage; this brings each to the 3 mW that the IR-drop target assumes
[power.macro_mw]
fakeram_256x64 = 0.18
