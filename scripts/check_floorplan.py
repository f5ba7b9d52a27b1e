"""Holds a placed database and the flow settings to the floorplan rules.

    openroad -python -exit scripts/check_floorplan.py DATABASE.odb flow/config.mk
"""

import re
import sys

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
HALO_UM = 10.0
PADS_PER_EDGE = {"west": 21, "south": 18, "east": 23, "north": 22}
SUPPLY_PADS_PER_EDGE = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1},
    "north": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVss": 1},
}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
PORT_EDGES = [
    (r"pix_.*", {"west", "south"}),
    (r"res_clk|res_d0\[.*|res_valid", {"east"}),
    (r"res_d1\[.*|res_ready", {"north"}),
    (r"core_clk|ring_.*|rst_n|test_mode|scan_en", {"south"}),
]
# SRAM rows from the bottom, bank index and orientation. Pins lie along the
# bottom edge in R0, so banks 0 and 3 face up and banks 2 and 1 face down.
SRAM_ROWS = [("0", "MX"), ("2", "R0"), ("3", "MX"), ("1", "R0")]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

results = []


def report(rule, passed, detail, faults=()):
    results.append(passed)
    text = f"{detail}; {'; '.join(faults[:6])}" if faults else detail
    print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    sys.exit("usage: check_floorplan.py DATABASE.odb CONFIG.mk")
database_path, config_path = arguments

settings = read_settings(config_path)
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    sys.exit(f"can't read {database_path}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def square_microns(value):
    return value / units / units


instances = list(block.getInsts())
srams = [inst for inst in instances if inst.getMaster().getName() == settings.get("SRAM_MACRO")]
cells = [inst for inst in instances
         if inst.getMaster().isCore() and not inst.getMaster().isFiller() and inst.isPlaced()]

# Utilization of the area that the SRAMs and their halos leave free
halo = int(HALO_UM * units)
keep_outs = [clip((x0 - halo, y0 - halo, x1 + halo, y1 + halo), core_box)
             for x0, y0, x1, y1 in map(box_of, srams)]
free = area(core_box) - sum(area(box) for box in keep_outs)
cell_area = sum(area(box_of(inst)) for inst in cells)
utilization = cell_area / free if free > 0 else 0.0
report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{100 * utilization:.1f}% of {square_microns(free):.0f} um2 free, {len(cells)} cells of "
       f"{square_microns(cell_area):.0f} um2, target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")

# Halos kept clear
faults = []
if len(srams) != 8:
    faults.append(f"{len(srams)} SRAMs")
if min(map(float, settings.get("MACRO_PLACE_HALO", "0").split())) < HALO_UM:
    faults.append(f"MACRO_PLACE_HALO is {settings.get('MACRO_PLACE_HALO', 'unset')}")
faults += [f"{inst.getName()} in a halo" for inst in cells
           if any(overlaps(box_of(inst), keep_out) for keep_out in keep_outs)]
report("halos", not faults, f"{HALO_UM:.0f} um around {len(srams)} SRAMs", faults)


# Pads on their edges
def edge_of(inst):
    x0, y0, x1, y1 = box_of(inst)
    if x1 <= core.xMin():
        return "west"
    if x0 >= core.xMax():
        return "east"
    if y1 <= core.yMin():
        return "south"
    return "north"


pads = [inst for inst in instances if inst.getMaster().getName().startswith("sg13g2_IOPad")]
counts = {edge: 0 for edge in PADS_PER_EDGE}
supplies = {edge: {} for edge in PADS_PER_EDGE}
for pad in pads:
    edge = edge_of(pad)
    counts[edge] += 1
    master = pad.getMaster().getName()
    if master in SUPPLY_MASTERS:
        supplies[edge][master] = supplies[edge].get(master, 0) + 1
report("pad counts", counts == PADS_PER_EDGE and supplies == SUPPLY_PADS_PER_EDGE,
       ", ".join(f"{edge} {counts[edge]} with {sum(supplies[edge].values())} supply" for edge in counts))


# The pad of a port is the pad cell whose pad pin is on the port's net
def pad_of(port):
    net = port.getNet()
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "pad" and inst.getMaster().getName().startswith("sg13g2_IOPad"):
            return inst
    return None


faults = []
port_of_pad = {}
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    name = port.getName()
    pad = pad_of(port)
    if pad is None:
        faults.append(f"{name} has no pad")
        continue
    port_of_pad[pad.getName()] = name
    for pattern, edges in PORT_EDGES:
        if re.fullmatch(pattern, name) and edge_of(pad) not in edges:
            faults.append(f"{name} on the {edge_of(pad)} edge")

south = sorted((pad for pad in pads if edge_of(pad) == "south"), key=lambda pad: pad.getBBox().xMin())
south_ports = [port_of_pad.get(pad.getName(), "") for pad in south]
if not south_ports or south_ports[0] != "core_clk":
    faults.append("core_clk is not the first pad from the south-west corner")
pixel_south = [index for index, name in enumerate(south_ports) if name.startswith("pix_")]
if pixel_south != list(range(1, len(pixel_south) + 1)):
    faults.append("the south pixel pads do not follow core_clk at the west end")
report("pad sides", not faults,
       f"{len(port_of_pad)} signal pads found by port, {len(pixel_south)} pixel pads at the west end of the south edge",
       faults)

# SRAM rows: A west, B east, each row's pins facing its channel
rows = sorted(srams, key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
faults = []
for index, (bank, orientation) in enumerate(SRAM_ROWS):
    for side, inst in zip("ab", rows[2 * index:2 * index + 2]):
        if f"u_bank_{side}{bank}" not in inst.getName():
            faults.append(f"{inst.getName()} where bank {side}{bank} belongs")
        if inst.getOrient() != orientation:
            faults.append(f"{inst.getName()} in {inst.getOrient()}, not {orientation}")
report("SRAM orientation", not faults and len(rows) == 8,
       "rows from the bottom " + ", ".join(f"{bank} {orientation}" for bank, orientation in SRAM_ROWS), faults)


# Signal routing layers, in the settings and in any routed wire
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


tech = database.getTech()
faults = []
if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
    faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER', 'unset')}")
if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
    faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER', 'unset')}")
if block.getMaxRoutingLayer() > tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel():
    faults.append(f"the database routes signals up to routing level {block.getMaxRoutingLayer()}")
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    above = wire_layers(net.getWire()) - set(SIGNAL_LAYERS)
    if above:
        faults.append(f"{net.getName()} on {', '.join(sorted(above))}")
report("routing layers", not faults,
       f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, {routed} routed nets", faults)

sys.exit(0 if all(results) else 1)
