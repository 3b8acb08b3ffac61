#!/usr/bin/env python3
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=640)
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
view.zoom_fit()
width = args.size
height = int(width * layout.top_cell().bbox().height() / max(1, layout.top_cell().bbox().width())) + 1
view.save_image(args.png, width, height)
print(f"wrote {args.png} ({width} x {height})")
