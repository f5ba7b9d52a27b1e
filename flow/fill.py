"""Density fill of the sealed chip on the filler datatype (22): Activ and
GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2.

    klayout -zz -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds [-rd threads=4]
"""

import time

import pya

FILLER = 22
GRID = 5
THREADS = min(int(globals().get("threads", 4)), 4)

# No fill of any layer over these cells
KEEPOUT_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
KEEPOUT_CLEARANCE = 1000

EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
PR_BOUNDARY = (189, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
SEAL_CLEARANCE = 5000

# Activ and GatPoly fill stays off every cell that has front-end shapes.
# The margin covers the largest filler spacing, 1.5 um to PWell:block.
FRONT_END = [(1, 0), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 0), (7, 21),
             (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 0), (46, 21)]
FRONT_END_MARGIN = 1500

# Tiles of an Activ square crossed by GatPoly stripes that overhang it by
# 0.25 um, as in the kit's pattern, so one area counts for both densities
FRONT_END_TILES = [
    (6000, [(1, (700, 700, 5300, 5300)), (5, (450, 1000, 5550, 2550)), (5, (450, 3450, 5550, 5000))]),
    (3000, [(1, (700, 700, 2300, 2300)), (5, (450, 1000, 2550, 2000))]),
]

# Metal1 to Metal5 fill is the free area cut into squares by a grid of gaps,
# keeping the pieces at least 1 um wide. A wider gap or a finer pitch thins
# the fill in open areas more than in the channels between wires, which keeps
# Metal3 to Metal5 under the 60 % global limit.
# name, layer, clearance to drawn metal, pitch, gap
METALS = [
    ("Metal1", 8, 450, 5000, 600),
    ("Metal2", 10, 450, 5000, 600),
    ("Metal3", 30, 450, 5000, 1000),
    ("Metal4", 50, 450, 3000, 1000),
    ("Metal5", 67, 450, 3000, 1000),
]
METAL_MIN_WIDTH = 1000
OPENING = METAL_MIN_WIDTH // 2 - GRID
METAL_TRANS_CLEARANCE = 1000

# TopMetal fill as the kit draws it, 5 x 10 um with 3.1 um gaps
# name, layer, clearance, gap, shapes in turn
TOP_METALS = [
    ("TopMetal1", 126, 3100, 3100, [(5000, 10000), (10000, 5000), (5000, 5000)]),
    ("TopMetal2", 134, 3100, 3100, [(5000, 10000), (10000, 5000), (5000, 5000)]),
]
TOP_METAL_TRANS_CLEARANCE = 4900


def flat_region(layout, cell, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(pya.Box(*box))
    return cell


def fill_in_passes(top, region, passes, margin):
    """Fills with each (cell, box, step) in turn. The first pass keeps a
    raster at the origin, the later ones fill the rest per polygon."""
    remaining = region
    for number, (cell, box, step) in enumerate(passes):
        left = pya.Region()
        origin = pya.Point(0, 0) if number == 0 else None
        top.fill_region(remaining, cell.cell_index(), box, pya.Vector(step[0], 0), pya.Vector(0, step[1]),
                        origin, left, pya.Vector(margin, margin), None)
        remaining = left


def piece_key(polygon):
    """Orders fill pieces by their lower left corner, then by their points."""
    box = polygon.bbox()
    return (box.bottom, box.left, box.top, box.right, polygon.to_s())


def snap_to_grid(top, cells):
    """Per-polygon fill can place a cell off the 5 nm grid. It is moved by at
    most 2.5 nm in x and y, which the clearances above leave room for."""
    indexes = set(cell.cell_index() for cell in cells)
    for instance in top.each_inst():
        if instance.cell_index in indexes:
            displacement = instance.trans.disp
            x = round(displacement.x / GRID) * GRID
            y = round(displacement.y / GRID) * GRID
            if x != displacement.x or y != displacement.y:
                instance.trans = pya.Trans(x, y)


def blocking_inputs(processor, layout, top, layer, clearance, gap, trans_clearance):
    """Registers the shapes that keep fill away and returns the expression
    that sizes them by their clearance and adds the keep-out areas."""
    terms = ["keepout"]
    inputs = [((layer, 0), clearance), ((layer, 2), clearance), ((layer, FILLER), gap),
              ((layer, 23), 0), ((layer, 24), clearance),
              (TRANS, trans_clearance), (NO_METAL_FILLER, 0)]
    for number, (pair, size) in enumerate(inputs):
        index = layout.find_layer(*pair)
        if index is None:
            continue
        processor.input(f"blocking{number}", layout, top.cell_index(), index)
        terms.append(f"blocking{number}.sized({size + GRID})" if size else f"blocking{number}")
    return " + ".join(terms)


start = time.time()

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
if layout.dbu != 0.001:
    raise RuntimeError(f"database unit {layout.dbu} um, 0.001 expected")
print(f"read {input}, top cell {top.name}")  # noqa: F821

# Frame inside the seal ring
seal = flat_region(layout, top, EDGESEAL)
seal.merge()
frame = seal.holes().sized(-SEAL_CLEARANCE)
if frame.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) with an inner opening in the input")

chip = flat_region(layout, top, PR_BOUNDARY)
if chip.is_empty():
    chip = flat_region(layout, top, EDGESEAL_BOUNDARY)
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_area = chip.area()

# Keep-out areas and cell outlines
seal_index = layout.find_layer(*EDGESEAL)
front_end_indexes = [layout.find_layer(*pair) for pair in FRONT_END]
front_end_indexes = [index for index in front_end_indexes if index is not None]
has_front_end = {}
keepout = pya.Region()
outlines = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(seal_index).empty():
        continue
    if cell.name.startswith(KEEPOUT_CELLS):
        keepout.insert(instance.bbox())
    if cell.cell_index() not in has_front_end:
        has_front_end[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty()
                                               for index in front_end_indexes)
    if has_front_end[cell.cell_index()]:
        outlines.insert(instance.bbox())
for index in front_end_indexes:
    outlines.insert(top.shapes(index))
keepout.merge()
outlines.merge()
keepout = keepout.sized(KEEPOUT_CLEARANCE)

# Activ and GatPoly
front_end_area = frame - keepout - outlines.sized(FRONT_END_MARGIN)
front_end_cells = []
front_end_passes = []
for size, shapes in FRONT_END_TILES:
    cell = fill_cell(layout, f"fill_activ_gatpoly_{size}", shapes)
    front_end_cells.append(cell)
    front_end_passes += [(cell, pya.Box(0, 0, size, size), (size, size))] * 2
fill_in_passes(top, front_end_area, front_end_passes, 0)
snap_to_grid(top, front_end_cells)
print(f"Activ and GatPoly filled at {time.time() - start:.0f} s")

# Metal1 to Metal5
bbox = top.bbox()
for name, layer, clearance, pitch, gap in METALS:
    left = (bbox.left // pitch) * pitch
    bottom = (bbox.bottom // pitch) * pitch
    columns = (bbox.right - left) // pitch + 1
    rows = (bbox.top - bottom) // pitch + 1
    squares = pya.Region()
    for column in range(columns):
        for row in range(rows):
            x = left + column * pitch
            y = bottom + row * pitch
            squares.insert(pya.Box(x + gap, y + gap, x + pitch, y + pitch))

    # Tiles are whole multiples of the pitch, so no piece crosses a tile edge
    tile = 50 * pitch
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(left * layout.dbu, bottom * layout.dbu)
    processor.tiles((bbox.right - left) // tile + 1, (bbox.top - bottom) // tile + 1)
    border = (max(clearance, METAL_TRANS_CLEARANCE) + 2 * GRID) * layout.dbu
    processor.tile_border(border, border)
    processor.input("frame", frame)
    processor.input("keepout", keepout)
    processor.input("squares", squares)
    blocking = blocking_inputs(processor, layout, top, layer, clearance, gap, METAL_TRANS_CLEARANCE)
    pieces = pya.Region()
    processor.output("pieces", pieces)

    # Opening the pieces can leave two parts closer than the gap or a part
    # with a narrow waist, and any such piece is dropped whole.
    processor.queue(f"""
        var free = (frame & squares) - ({blocking});
        var opened = free.sized({-OPENING}).sized({OPENING});
        var faults = opened.space_check({gap}) + opened.width_check({METAL_MIN_WIDTH});
        _output(pieces, opened.not_interacting(faults.polygons(1)).rectilinear)
    """)
    processor.execute(f"{name} fill")
    # Tiles finish in any order when threads share them, so the pieces are
    # put in order of position before they go into the layout: the GDS then
    # comes out the same at every run.
    shapes = top.shapes(layout.layer(layer, FILLER))
    for piece in sorted(pieces.each(), key=piece_key):
        shapes.insert(piece)
    print(f"{name} filled at {time.time() - start:.0f} s")

# TopMetal1 and TopMetal2
for name, layer, clearance, gap, shapes in TOP_METALS:
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(500.0, 500.0)
    border = (TOP_METAL_TRANS_CLEARANCE + 2 * GRID) * layout.dbu
    processor.tile_border(border, border)
    processor.input("frame", frame)
    processor.input("keepout", keepout)
    blocking = blocking_inputs(processor, layout, top, layer, clearance, gap, TOP_METAL_TRANS_CLEARANCE)
    free = pya.Region()
    processor.output("free", free)
    processor.queue(f"_output(free, frame - ({blocking}))")
    processor.execute(f"{name} fill area")
    free.merge()

    cells = []
    passes = []
    for width, height in shapes:
        cell = fill_cell(layout, f"fill_{name.lower()}_{width}x{height}", [(layer, (0, 0, width, height))])
        cells.append(cell)
        passes.append((cell, pya.Box(0, 0, width, height), (width + gap, height + gap)))
    fill_in_passes(top, free, passes, gap)
    snap_to_grid(top, cells)
    print(f"{name} filled at {time.time() - start:.0f} s")

# Fill per layer
print(f"{'layer':10} {'shapes':>8} {'fill um2':>10} {'of chip %':>10}")
empty = []
for name, layer in [("Activ", 1), ("GatPoly", 5)] + [(row[0], row[1]) for row in METALS + TOP_METALS]:
    fill = flat_region(layout, top, (layer, FILLER))
    print(f"{name:10} {fill.count():8d} {fill.area() * layout.dbu ** 2:10.0f} {100.0 * fill.area() / chip_area:10.2f}")
    if fill.is_empty():
        empty.append(name)
if empty:
    raise RuntimeError(f"no fill placed on {', '.join(empty)}")

# Without write dates, equal layouts give equal files
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)  # noqa: F821
print(f"wrote {output} in {time.time() - start:.0f} s")  # noqa: F821
