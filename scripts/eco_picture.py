"""Draws the cells that an ECO added (red) among the cells that it kept (grey),
around the added cells, and prints their count and spread.

Usage: eco_picture.py START.odb ECO.odb OUTPUT.png [WIDTH_PIXELS]
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

start, eco, output = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
work = tempfile.mkdtemp(prefix="eco_picture_")

DUMP = """read_db {database}
set out [open {path} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\\t"]
}}
close $out
"""


def cells(database, name):
    path = os.path.join(work, f"{name}.tsv")
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP.format(database=os.path.abspath(database), path=path))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)
    found = {}
    with open(path) as handle:
        for line in handle:
            inst, master, *corners = line.rstrip("\n").split("\t")
            found[inst] = (master, [int(value) / 1000.0 for value in corners])
    return found


before = cells(start, "start")
after = cells(eco, "eco")
added = {name: value for name, value in after.items()
         if name not in before and not value[0].startswith(("sg13g2_fill", "sg13g2_decap"))}
if not added:
    sys.exit("eco_picture: the ECO database adds no cell")
xs = [value[1][0] for value in added.values()] + [value[1][2] for value in added.values()]
ys = [value[1][1] for value in added.values()] + [value[1][3] for value in added.values()]
area = db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(40.0, 40.0)
print(f"{len(added)} cells added, within {area.width():.0f} x {area.height():.0f} um "
      f"at ({area.left:.0f}, {area.bottom:.0f})")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kept_layer = layout.layer(1, 0)
added_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
for name, (master, corners) in after.items():
    box = db.DBox(*corners)
    if not box.overlaps(area) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if name in added:
        top.shapes(added_layer).insert(box)
    elif master.startswith(("RM_", "sg13g2_IOPad", "bondpad")):
        top.shapes(macro_layer).insert(box & area)
    else:
        top.shapes(kept_layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for source, colour, dither in (("1/0", 0xb0b0b0, 0), ("3/0", 0x404040, 1), ("2/0", 0xd62728, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image(output, width, height)
print(f"wrote {output} ({width} x {height})")
