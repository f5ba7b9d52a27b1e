"""TopMetal2 spacing where one line is wider than 5 um and the two run side by side for over 50 um (TM2.bR).

    $PYTHON_EXE scripts/check_tm2_spacing.py LAYOUT.gds

All TopMetal2 drawing (134/0) of the flattened top cell is merged, straps,
rings and the pad cells' own metal included; fill (134/22) is not. The parts
wider than 5 um are what survives shrinking by 2.5 um and growing back. A pair
is two facing edges with a projected run over 50 um, one of which lies along a
wide part for over 50 um. Pairs up to 20 um apart are listed, so that a passing
layout still shows its closest pair.
"""

import os
import sys

import klayout.db as db

LAYER = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 20.0
LISTED = 10

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 1:
    sys.exit("usage: check_tm2_spacing.py LAYOUT.gds")
if not os.path.isfile(arguments[0]):
    print(f"tm2_spacing: FAIL no figure, no layout {arguments[0]}")
    sys.exit(2)
layout = db.Layout()
try:
    layout.read(arguments[0])
except RuntimeError as error:
    print(f"tm2_spacing: FAIL no figure, {error}")
    sys.exit(2)
tops = layout.top_cells()
layer = layout.find_layer(*LAYER)
if len(tops) != 1 or layer is None:
    print(f"tm2_spacing: FAIL no figure, {len(tops)} top cells and layer {LAYER[0]}/{LAYER[1]} "
          f"{'missing' if layer is None else 'present'} in {arguments[0]}")
    sys.exit(2)


def microns(value):
    return value * layout.dbu


metal = db.Region(tops[0].begin_shapes_rec(layer))
metal.merge()
half = round(WIDE_UM / 2 / layout.dbu)
wide = metal.sized(-half).sized(half)
run = round(RUN_UM / layout.dbu)
wide_edges = wide.edges()
pairs = metal.space_check(round(SEARCH_UM / layout.dbu), False, db.Metrics.Euclidian, None, run + 1)
print(f"{tops[0].name}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM:g} um")


def along_wide(edge):
    return (db.Edges([edge]) & wide_edges).length() > run


found = sorted((pair for pair in pairs if along_wide(pair.first) or along_wide(pair.second)),
               key=lambda pair: pair.distance())
for pair in found[:LISTED]:
    box = pair.bbox()
    print(f"pair {microns(pair.distance()):.2f} um apart, edges of {microns(pair.first.length()):.1f} and "
          f"{microns(pair.second.length()):.1f} um, at {microns(box.left):.2f} {microns(box.bottom):.2f} "
          f"{microns(box.right):.2f} {microns(box.top):.2f} um")
if len(found) > LISTED:
    print(f"... {len(found) - LISTED} more pairs within {SEARCH_UM:g} um")

if not found:
    print(f"tm2_spacing: PASS no such pair within {SEARCH_UM:g} um")
    sys.exit(0)
closest = microns(found[0].distance())
misses = sum(1 for pair in found if pair.distance() < round(SPACE_UM / layout.dbu))
if misses:
    print(f"tm2_spacing: FAIL {closest:.2f} um, {misses} pairs closer than {SPACE_UM:g} um")
    sys.exit(1)
print(f"tm2_spacing: PASS {closest:.2f} um, closest pair")
