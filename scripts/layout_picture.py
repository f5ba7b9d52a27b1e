"""Draws a PNG of a placed or routed database: openroad writes a DEF, and
KLayout reads it with the kit's LEFs and renders it without a display.

Usage: layout_picture.py DATABASE.odb OUTPUT.png [WIDTH_PIXELS]
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, output = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF from the database
work = tempfile.mkdtemp(prefix="layout_picture_")
def_path = os.path.join(work, "design.def")
script = os.path.join(work, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {def_path}\nexit\n")
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
               stdout=subprocess.DEVNULL)

# LEF and DEF into a layout
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
layout = db.Layout()
layout.read(def_path, options)

# Render with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
print(f"wrote {output} ({width} x {height})")
