"""Draws placed cores side by side, each cell coloured by its unit, and prints
the placement report of scripts/unit_placement.tcl for each.

Usage: unit_picture.py OUTPUT.png WIDTH_PIXELS TITLE=DATABASE.odb...
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

output, width = sys.argv[1], int(sys.argv[2])
panels = [argument.split("=", 1) for argument in sys.argv[3:]]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
work = tempfile.mkdtemp(prefix="unit_picture_")

# Legend entries in drawing order, each with the units it covers
groups = [
    ("pix_rx", "#8c564b", ["u_pix_rx"]),
    ("frame_seq", "#bcbd22", ["u_frame_seq"]),
    ("ring_if, regs", "#17becf", ["u_ring_if", "u_regs"]),
    ("mbist", "#e377c2", ["u_mbist"]),
    ("res_fifo", "#9467bd", ["u_res_fifo", "u_result_window"]),
    ("res_tx", "#d62728", ["u_res_tx"]),
    ("bank ports", "#1f77b4", [f"u_bank_{side}{bank}" for side in "ab" for bank in range(4)]),
    ("acc_lane", "#ff7f0e", ["u_acc_lane0", "u_acc_lane1"]),
    ("dec_lane 0", "#2ca02c", ["u_dec_lane0"]),
    ("dec_lane 1", "#98df8a", ["u_dec_lane1"]),
    ("other", "#7f7f7f", []),
]
group_of_unit = {unit: index for index, (_, _, units) in enumerate(groups) for unit in units}
other_group = len(groups) - 1

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
sram_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
group_layers = [layout.layer(index, 0) for index in range(len(groups))]

# Cells and units from each database, side by side
offset = 0.0
right = 0.0
top_edge = 0.0
for number, (title, database) in enumerate(panels):
    cells_path = os.path.join(work, f"cells_{number}.tsv")
    environment = dict(os.environ, LAAGER_DB=os.path.abspath(database), LAAGER_CELLS=cells_path)
    print(f"== {title}: {database}", flush=True)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/unit_placement.tcl"],
                   cwd=root, env=environment, check=True)
    left = float("inf")
    with open(cells_path) as handle:
        for line in handle:
            unit, *corners = line.split("\t")
            x1, y1, x2, y2 = (float(value) for value in corners)
            box = db.DBox(x1 + offset, y1, x2 + offset, y2)
            if unit == "SRAM":
                top.shapes(sram_layer).insert(box)
            else:
                top.shapes(group_layers[group_of_unit.get(unit, other_group)]).insert(box)
            left = min(left, x1)
            right = max(right, x2 + offset)
            top_edge = max(top_edge, y2)
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(left + offset, top_edge + 60.0)))
    offset = right - left + 200.0

# Legend beside the core
swatch = 40.0
for index, (label, _, _) in enumerate(groups):
    x = right + 60.0
    y = top_edge - (index + 1) * 2.0 * swatch
    top.shapes(group_layers[index]).insert(db.DBox(x, y, x + swatch, y + swatch))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 1.5 * swatch, y)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "30")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for index, (_, colour, _) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, colour in (("100/0", 0x404040), ("101/0", 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# The legend's text is not part of the extent that zoom_fit sees
box = top.dbbox().enlarged(20.0, 20.0)
box.right = box.right + 650.0
box.top = box.top + 120.0
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
print(f"wrote {output} ({width} x {height})")
