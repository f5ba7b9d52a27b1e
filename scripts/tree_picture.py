"""Draws the core clock tree over the floorplan: SRAMs, the trunk, the
distribution levels, the nodes and the test clock taps, each level in its own
colour, with the leaf wires left out.

Usage: tree_picture.py DATABASE.odb OUTPUT.png [WIDTH_PIXELS]
The edges are read in an OpenROAD session and drawn with KLayout.
"""
import os
import subprocess
import sys
import tempfile

EDGES_TCL = r"""
set db [ord::get_db]
odb::read_db $db $::env(TREE_DB)
set block [$db getChip]
set block [$block getBlock]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TREE_EDGES) w]
proc centre { iterm dbu } {
    set box [$iterm getBBox]
    return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $out [format "sram %.1f %.1f %.1f %.1f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set name [$inst getName]
    if {[regexp {^clock_(trunk|tree|trim|tap|pix)_} $name] || [regexp {^pad_core_clk$} $name]
        || ([regexp {lgcp} [$master getName]] && [regexp {^u_core} $name])} {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[[$output getNet] getSigType] in {POWER GROUND}} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set load_name [[$load getInst] getName]
                if {[regexp {^clock_leaf_|^clock_pix_leaf_} $load_name]} continue
                if {![regexp {^clock_|lgcp|mux2} "$load_name [[[$load getInst] getMaster] getName]"]} continue
                puts $out "edge $name $load_name [centre $output $dbu] [centre $load $dbu]"
            }
        }
    }
}
set core [$block getCoreArea]
puts $out [format "core %.1f %.1f %.1f %.1f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
close $out
"""

# Edge classes by the driver's name, in drawing order
CLASSES = [
    ("pix_clk tree", "#9467bd", lambda name: name.startswith("clock_pix_")),
    ("level 1 to the nodes", "#bbbbbb", lambda name: name.startswith("clock_tree_1_") or name.startswith("clock_trim_")),
    ("level 2 to level 1", "#2ca02c", lambda name: name.startswith("clock_tree_2_")),
    ("level 3 to level 2", "#ff7f0e", lambda name: name.startswith("clock_tree_3_")),
    ("test clock taps", "#17becf", lambda name: name.startswith("clock_tap_")),
    ("trunk and its branch to level 3", "#d62728", lambda name: name.startswith("clock_trunk_") or name == "pad_core_clk"),
]


def main():
    database, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    work = tempfile.mkdtemp(prefix="tree_picture_")
    script = os.path.join(work, "edges.tcl")
    edges = os.path.join(work, "edges.txt")
    with open(script, "w") as handle:
        handle.write(EDGES_TCL)
    environment = dict(os.environ, TREE_DB=os.path.abspath(database), TREE_EDGES=edges)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment, check=True,
                   stdout=subprocess.DEVNULL)

    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tree")
    sram_layer = layout.layer(100, 0)
    core_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    class_layers = [layout.layer(index, 0) for index in range(len(CLASSES))]
    counts = [0] * len(CLASSES)
    right = top_edge = 0.0
    with open(edges) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "sram":
                top.shapes(sram_layer).insert(db.DBox(*map(float, fields[1:5])))
            elif fields[0] == "core":
                x1, y1, x2, y2 = map(float, fields[1:5])
                right, top_edge = x2, y2
                top.shapes(core_layer).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                        db.DPoint(x1, y2), db.DPoint(x1, y1)], 3.0))
            elif fields[0] == "edge":
                driver = fields[1]
                x1, y1, x2, y2 = map(float, fields[3:7])
                for index, (_, _, matches) in enumerate(CLASSES):
                    if matches(driver):
                        wide = 12.0 if CLASSES[index][0].startswith("trunk") else 4.0
                        top.shapes(class_layers[index]).insert(
                            db.DPath([db.DPoint(x1, y1), db.DPoint(x1, y2), db.DPoint(x2, y2)], wide))
                        counts[index] += 1
                        break

    swatch = 40.0
    for index, (label, _, _) in enumerate(CLASSES):
        x = right + 60.0
        y = top_edge - (index + 1) * 2.0 * swatch
        top.shapes(class_layers[index]).insert(db.DBox(x, y, x + swatch, y + swatch))
        top.shapes(text_layer).insert(db.DText(f"{label} ({counts[index]})", db.DTrans(x + 1.5 * swatch, y)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "30")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for source, colour, dither in [("100/0", 0xdddddd, 0), ("101/0", 0x404040, 0)] + \
            [(f"{index}/0", int(colour[1:], 16), 0) for index, (_, colour, _) in enumerate(CLASSES)] + \
            [("102/0", 0x000000, 1)]:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = top.dbbox().enlarged(20.0, 20.0)
    box.right = box.right + 950.0
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(output, width, height)
    print(f"wrote {output} ({width} x {height})")


if __name__ == "__main__":
    main()
