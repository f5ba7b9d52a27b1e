"""Draws the core of a placed or routed database with its spare cells marked by type.

Usage: spare_picture.py DATABASE.odb OUTPUT.png [WIDTH_PIXELS]
"""
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, output = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
work = tempfile.mkdtemp(prefix="spare_picture_")

DUMP = """read_db {database}
set block [ord::get_db_block]
set out [open {path} w]
set core [$block getCoreArea]
puts $out [join [list CORE core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "\\t"]
foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\\t"]
}}
close $out
"""

# Legend entries in drawing order
TYPES = [
    ("flop", "register", "#d62728"),
    ("a21oi", "a21oi", "#ff7f0e"),
    ("o21ai", "o21ai", "#bcbd22"),
    ("xor2", "xor2", "#8c564b"),
    ("nand2", "nand2", "#1f77b4"),
    ("nor2", "nor2", "#17becf"),
    ("mux2", "mux2", "#9467bd"),
    ("inv", "inv", "#2ca02c"),
    ("buf", "buf", "#e377c2"),
    ("tiehi", "tie high", "#000000"),
    ("tielo", "tie low", "#7f7f7f"),
]
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_\d+$")

# A group is tiny beside the core, so it is drawn this many times its size
# round its own centre
MAGNIFY = 4.0

path = os.path.join(work, "cells.tsv")
script = os.path.join(work, "cells.tcl")
with open(script, "w") as handle:
    handle.write(DUMP.format(database=os.path.abspath(database), path=path))
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
cell_layer = layout.layer(100, 0)
sram_layer = layout.layer(101, 0)
core_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
type_layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(TYPES)}

core = None
counts = {kind: 0 for kind, _, _ in TYPES}
groups = {}
with open(path) as handle:
    for line in handle:
        name, master, *corners = line.rstrip("\n").split("\t")
        box = db.DBox(*[int(value) / 1000.0 for value in corners])
        if name == "CORE":
            core = box
            continue
        match = SPARE_NAME.fullmatch(name)
        if match and match.group(2) in type_layers:
            groups.setdefault(int(match.group(1)), []).append((match.group(2), box))
            counts[match.group(2)] += 1
        elif master.startswith("RM_"):
            top.shapes(sram_layer).insert(box)
        elif core is not None and box.inside(core) and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            top.shapes(cell_layer).insert(box)
if core is None or not groups:
    sys.exit(f"spare_picture: no core or no spare cells in {database}")
top.shapes(core_layer).insert(db.DPolygon(core))
for cells in groups.values():
    extent = db.DBox()
    for _, box in cells:
        extent += box
    centre = extent.center()
    for kind, box in cells:
        corner = centre + (box.p1 - centre) * MAGNIFY
        top.shapes(type_layers[kind]).insert(db.DBox(corner, corner + (box.p2 - box.p1) * MAGNIFY))

# Legend beside the core
swatch = 40.0
x = core.right + 60.0
for index, (kind, label, _) in enumerate(TYPES):
    y = core.top - (index + 1) * 2.0 * swatch
    top.shapes(type_layers[kind]).insert(db.DBox(x, y, x + swatch, y + swatch))
    top.shapes(text_layer).insert(db.DText(f"{label} {counts[kind]}", db.DTrans(x + 1.5 * swatch, y)))
top.shapes(text_layer).insert(db.DText(f"{len(groups)} spare groups, drawn {MAGNIFY:g} times their size",
                                       db.DTrans(core.left, core.top + 40.0)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "30")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for source, colour, dither in (("100/0", 0xdddddd, 0), ("101/0", 0xa0a0a0, 0), ("102/0", 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.transparent = source == "102/0"
    view.insert_layer(view.end_layers(), properties)
for index, (_, _, colour) in enumerate(TYPES):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "103/0"
view.insert_layer(view.end_layers(), properties)
view.max_hier()

# The legend's text is not part of the extent that zoom_fit sees
box = top.dbbox().enlarged(20.0, 20.0)
box.right = box.right + 350.0
box.top = box.top + 80.0
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
print(f"{len(groups)} groups, " + ", ".join(f"{label} {counts[kind]}" for kind, label, _ in TYPES))
print(f"wrote {output} ({width} x {height})")
