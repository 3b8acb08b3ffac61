#!/usr/bin/env python3
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=640)
parser.add_argument("--routing", action="store_true", help="show the signal wires of M2 to M7 too")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]

# cells as LEF outlines, so the picture shows placement and macros
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.max_hier()
view.add_missing_layers()

# cell and macro outlines, blockages and the SRAM obstructions only, because
# the power grid and the M7 reservation would cover everything else
shown = {(31, 0), (32, 0), (18, 3)}
wires = {"M2": 0x90caf9, "M3": 0xa5d6a7, "M4": 0xffab91, "M5": 0xce93d8, "M6": 0xfff59d, "M7": 0xef5350}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info else None
    wire = args.routing and info is not None and info.name in wires
    # with fill cells in the rows the cell outlines would hide the wires
    properties.visible = (key in shown and not (args.routing and key == (31, 0))) or wire
    properties.fill_color = wires[info.name] if wire else {
        (31, 0): 0x2e7d32, (32, 0): 0xffcc80, (18, 3): 0x1565c0}.get(key, 0x000000)
    properties.frame_color = properties.fill_color
    layer.next()
view.zoom_fit()
width = args.size
height = int(width * layout.top_cell().bbox().height() / max(1, layout.top_cell().bbox().width())) + 1
view.save_image(args.png, width, height)
print(f"wrote {args.png} ({width} x {height})")
