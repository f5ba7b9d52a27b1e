"""Standard-cell utilization of the core area that the SRAMs and their halos leave free.

    openroad -python -exit scripts/check_utilization.py DATABASE.odb

Cells are the placed CORE instances less fill, decap (both CORE SPACER) and
taps, and the free area is the core less the union of each SRAM box grown by
its 10 um halo and clipped to the core. The figure passes when it rounds to the
specification's 52%. The outline that 52% would give keeps the core's width,
as the plan does, and takes each die side as the larger of the core bound (the
core and its present margins to the die edge) and the pad bound.
"""

import os
import sys

import odb

UTILIZATION = 0.52
HALO_UM = 10.0

# Pad bound of an edge: its pads, two corner cells, bond pad and seal-ring
# offset at both ends, and the plan's allowance for fillers
BOND_PAD_AND_SEAL_UM = 140.0
FILLER_ALLOWANCE_UM = {"west": 70.0, "east": 70.0, "north": 70.0, "south": 120.0}


def union_area(boxes):
    """Area covered by a few rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 1:
    sys.exit("usage: check_utilization.py DATABASE.odb")
database = odb.dbDatabase.create()
if not os.path.isfile(arguments[0]) or odb.read_db(database, arguments[0]) is None or database.getChip() is None:
    print(f"utilization: FAIL no figure, can't read {arguments[0]}")
    sys.exit(2)
block = database.getChip().getBlock()
um = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# Cells and SRAMs
cells = []
srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        srams.append(inst)
    elif master.isCore() and not master.isFiller() and master.getType() != "CORE_WELLTAP" and inst.isPlaced():
        cells.append(inst)
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
if not cells or not srams:
    print(f"utilization: FAIL no figure, {len(cells)} cells and {len(srams)} SRAMs found")
    sys.exit(2)

# Free area
halo = int(HALO_UM * um)
keep_outs = []
for sram in srams:
    box = sram.getBBox()
    keep_outs.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                      min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    print(f"SRAM {sram.getName()}: {box.xMin() / um:.2f} {box.yMin() / um:.2f} {box.xMax() / um:.2f} "
          f"{box.yMax() / um:.2f} um with a {HALO_UM:g} um halo")
kept_out = union_area(keep_outs)
free = core.dx() * core.dy() - kept_out
utilization = cell_area / free
print(f"core {core.dx() / um:.2f} x {core.dy() / um:.2f} um, die {die.dx() / um:.2f} x {die.dy() / um:.2f} um")
print(f"cells: {len(cells)} of {cell_area / um**2:,.0f} um2 over {free / um**2:,.0f} um2 free "
      f"({kept_out / um**2:,.0f} um2 of SRAMs and halos)")


# Outline at 52%: the core keeps its width and takes the height that the rule gives
def edge_of(box):
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    return "south" if box.yMax() <= core.yMin() else "north"


pads = {"west": 0, "east": 0, "south": 0, "north": 0}
pad_width = 0
corner = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "PAD_SPACER" and master.getWidth() == master.getHeight():
        corner = master.getWidth()
    elif master.isPad() and master.getType() != "PAD_SPACER":
        pads[edge_of(inst.getBBox())] += 1
        pad_width = min(master.getWidth(), master.getHeight())
pad_bound = {edge: (count * pad_width + 2 * corner) / um + 2 * BOND_PAD_AND_SEAL_UM + FILLER_ALLOWANCE_UM[edge]
             for edge, count in pads.items()}
core_height = (cell_area / UTILIZATION + kept_out) / core.dx()
width = max(die.dx(), pad_bound["south"] * um, pad_bound["north"] * um)
height = max(die.dy() - core.dy() + core_height, pad_bound["west"] * um, pad_bound["east"] * um)
print("pad bounds: " + ", ".join(f"{edge} {count} pads {pad_bound[edge]:,.0f} um" for edge, count in pads.items()))
print(f"at 52%: core {core.dx() / um:.2f} x {core_height / um:.2f} um, die {width / um:.2f} x {height / um:.2f} um")

passed = round(100 * utilization) == round(100 * UTILIZATION)
print(f"utilization: {'PASS' if passed else 'FAIL'} {100 * utilization:.1f}%"
      f"{'' if passed else ' does not round to the 52% rule'}")
sys.exit(0 if passed else 1)
