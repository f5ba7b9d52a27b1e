"""Holds a placed database and the flow settings to the floorplan and scan chain rules.

    openroad -python -exit scripts/check_floorplan.py DATABASE.odb flow/config.mk [--placed PLACED.odb]

With --placed, DATABASE is routed: utilization is read on PLACED, which
sized the outline, and the clock trunk's nets may use TopMetal1.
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
CHAIN_COUNT = 16
SCAN_INPUTS = [f"pix_d0[{bit}]" for bit in range(8)] + [f"pix_d1[{bit}]" for bit in range(8)]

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
placed_path = None
if "--placed" in arguments:
    index = arguments.index("--placed")
    placed_path = arguments[index + 1]
    del arguments[index:index + 2]
if len(arguments) != 2:
    sys.exit("usage: check_floorplan.py DATABASE.odb CONFIG.mk [--placed PLACED.odb]")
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
def utilization_of(placed_block):
    placed_core = placed_block.getCoreArea()
    placed_core_box = (placed_core.xMin(), placed_core.yMin(), placed_core.xMax(), placed_core.yMax())
    placed = list(placed_block.getInsts())
    macros = [inst for inst in placed if inst.getMaster().getName() == settings.get("SRAM_MACRO")]
    logic = [inst for inst in placed
             if inst.getMaster().isCore() and not inst.getMaster().isFiller() and inst.isPlaced()]
    halo = int(HALO_UM * units)
    keep_outs = [clip((x0 - halo, y0 - halo, x1 + halo, y1 + halo), placed_core_box)
                 for x0, y0, x1, y1 in map(box_of, macros)]
    free = area(placed_core_box) - sum(area(box) for box in keep_outs)
    cell_area = sum(area(box_of(inst)) for inst in logic)
    return (cell_area / free if free > 0 else 0.0), free, len(logic), cell_area


utilization_block = block
if placed_path is not None:
    placed_database = odb.dbDatabase.create()
    odb.read_db(placed_database, placed_path)
    utilization_block = placed_database.getChip().getBlock()
utilization, free, cell_count, cell_area = utilization_of(utilization_block)
report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{100 * utilization:.1f}% of {square_microns(free):.0f} um2 free, {cell_count} cells of "
       f"{square_microns(cell_area):.0f} um2, target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%"
       + (f", read on {placed_path}" if placed_path else ""))

# Halos kept clear
halo = int(HALO_UM * units)
keep_outs = [clip((x0 - halo, y0 - halo, x1 + halo, y1 + halo), core_box)
             for x0, y0, x1, y1 in map(box_of, srams)]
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
top_routing_layer = "TopMetal1" if placed_path else SIGNAL_LAYERS[-1]
if block.getMaxRoutingLayer() > tech.findLayer(top_routing_layer).getRoutingLevel():
    faults.append(f"the database routes signals up to routing level {block.getMaxRoutingLayer()}")
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    allowed = set(SIGNAL_LAYERS)
    if placed_path and net.getNonDefaultRule() is not None:
        allowed.add("TopMetal1")
    above = wire_layers(net.getWire()) - allowed
    if above:
        faults.append(f"{net.getName()} on {', '.join(sorted(above))}")
report("routing layers", not faults,
       f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, {routed} routed nets", faults)


# Scan chains, traced from each scan input pad through the SCD pins and
# lockup latches to a test mux. Repair buffers on a link are followed.
def plain(name):
    return name.replace("\\", "")


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def is_first_stage(inst):
    return re.search(r"\.stage1\$", inst.getName()) is not None


def loads(net):
    found = []
    nets = [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    nets.append(output)
            else:
                found.append(iterm)
    return found


def source(net):
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return net, drivers
        upstream = drivers[0].getInst().findITerm("A").getNet()
        if upstream is None:
            return net, drivers
        net = upstream


registers = [inst for inst in instances if inst.findITerm("SCD") is not None]
lockups = [inst for inst in instances if re.fullmatch(r"scan_lockup_\d+_\d+", inst.getName())]
test_muxes = {}
for inst in instances:
    match = re.fullmatch(r"result_select\[(\d+)\]\.u_res_d0\.u_cell", plain(inst.getName()))
    if match:
        test_muxes[inst.getName()] = int(match.group(1))
link_pins = {inst.getName(): "SCD" for inst in registers}
link_pins.update({inst.getName(): "D" for inst in lockups})
link_pins.update({name: "A1" for name in test_muxes})


def links(net):
    return [iterm for iterm in loads(net)
            if link_pins.get(iterm.getInst().getName()) == iterm.getMTerm().getName()]


# A chain starts where a link is driven by neither a scan register nor a
# lockup latch. Before stitching, every SCD takes its own register's Q.
chain_cells = {inst.getName() for inst in registers + lockups}
heads = {}
open_links = []
for inst in registers + lockups:
    pin = inst.findITerm(link_pins[inst.getName()])
    if pin.getNet() is None:
        open_links.append(f"{plain(inst.getName())} {pin.getMTerm().getName()} open")
        continue
    net, drivers = source(pin.getNet())
    if not any(driver.getInst().getName() in chain_cells for driver in drivers):
        heads[net.getName()] = net

scan_input_nets = {}
for index, port_name in enumerate(SCAN_INPUTS):
    port = block.findBTerm(port_name)
    for iterm in port.getNet().getITerms() if port and port.getNet() else []:
        core_side = iterm.getInst().findITerm("p2c")
        if core_side is not None and core_side.getNet() is not None:
            scan_input_nets[core_side.getNet().getName()] = index

chains = []
visits = {}
for name, net in sorted(heads.items(), key=lambda item: scan_input_nets.get(item[0], CHAIN_COUNT)):
    chain = {"head": name, "registers": [], "lockups": [], "end": None, "faults": []}
    while True:
        following = links(net)
        if len(following) != 1:
            after = plain(chain["registers"][-1].getName()) if chain["registers"] else plain(name)
            targets = ", ".join(sorted(plain(iterm.getInst().getName()) for iterm in following))
            chain["faults"].append(f"forks after {after} to {targets}" if following else
                                   f"stops after {after}")
            break
        inst = following[0].getInst()
        if inst.getName() in test_muxes:
            chain["end"] = test_muxes[inst.getName()]
            break
        visits[inst.getName()] = visits.get(inst.getName(), 0) + 1
        if visits[inst.getName()] > 1:
            chain["faults"].append(f"reaches {plain(inst.getName())} again")
            break
        chain["lockups" if link_pins[inst.getName()] == "D" else "registers"].append(inst)
        net = inst.findITerm("Q").getNet()
        if net is None:
            chain["faults"].append(f"stops at {plain(inst.getName())}, whose Q is open")
            break
    chains.append(chain)


def chain_name(chain):
    index = scan_input_nets.get(chain["head"])
    return f"the chain from {SCAN_INPUTS[index] if index is not None else plain(chain['head'])}"


lengths = [len(chain["registers"]) for chain in chains]
lockup_count = sum(len(chain["lockups"]) for chain in chains)
faults = []
if len(chains) != CHAIN_COUNT:
    faults.append(f"{len(chains)} chains where {CHAIN_COUNT} are planned")
faults += [f"a chain without registers starts at {plain(chain['head'])}" for chain in chains
           if not chain["registers"]]
span = f" of {min(lengths)} to {max(lengths)} registers" if lengths else ""
report("scan chain count", not faults,
       f"{len(chains)} chains{span}, {lockup_count} lockup latches, {len(registers)} scan registers", faults)

# Scan input on a pixel pad, scan output on its own test mux
faults = []
started = {}
for chain in chains:
    index = scan_input_nets.get(chain["head"])
    if index is None:
        faults.append(f"a chain starts on {plain(chain['head'])}, not on a scan input pad")
        continue
    started[index] = chain
    if chain["end"] is None:
        faults.append(f"{chain_name(chain)} {'; '.join(chain['faults'])}")
    elif chain["end"] != index:
        faults.append(f"{chain_name(chain)} ends on res_d0[{chain['end']}]")
faults += [f"{port_name} starts no chain" for index, port_name in enumerate(SCAN_INPUTS)
           if index not in started]
report("scan chain ends", not faults and len(started) == CHAIN_COUNT,
       f"{len(started)} chains from pix_d0[7:0] and pix_d1[7:0] to the res_d0[15:0] test muxes", faults)

# Every scan register and lockup latch on exactly one chain
faults = []
missing = [inst for inst in registers + lockups if inst.getName() not in visits]
if missing:
    faults.append(f"{len(missing)} off every chain, first {plain(missing[0].getName())}")
faults += open_links
faults += [f"{plain(name)} reached {count} times" for name, count in visits.items() if count > 1]
for index, chain in started.items():
    faults += [f"{lockup.getName()} on chain {index}" for lockup in chain["lockups"]
               if not lockup.getName().startswith(f"scan_lockup_{index}_")]
report("scan chain coverage", not faults and bool(registers),
       f"{len([inst for inst in registers if inst.getName() in visits])} of {len(registers)} scan registers "
       f"and {len([inst for inst in lockups if inst.getName() in visits])} of {len(lockups)} lockup latches "
       f"on one chain each", faults)

# Registers without a scan input are the spare flops, which sit in no chain
# and hold Q at 0 with RESET_B and D tied low. Their CLK is tied low too until
# the tree stage joins it to the core clock. Lockup latches, which the chain
# rules above count, and clock gates are left out.
def tied_low(iterm):
    net = iterm.getNet()
    drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()] if net else []
    return len(drivers) == 1 and drivers[0].getMaster().getName() == "sg13g2_tielo"


lockup_names = {inst.getName() for inst in lockups}
unscanned = [inst for inst in instances
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and inst.findITerm("SCD") is None and inst.getName() not in lockup_names
             and "lgcp" not in inst.getMaster().getName()]
spare_flops = [inst for inst in unscanned if re.fullmatch(r"spare_\d+_flop_\d+", inst.getName())]
faults = [f"{plain(inst.getName())} ({inst.getMaster().getName()}) is in no chain and no spare"
          for inst in unscanned if inst not in spare_flops]
clock_tree = any(inst.getName().startswith("clock_leaf_") for inst in instances)
spare_low_pins = ("RESET_B", "D") if clock_tree else ("CLK", "RESET_B", "D")
for inst in spare_flops:
    low = [pin for pin in spare_low_pins if inst.findITerm(pin) and tied_low(inst.findITerm(pin))]
    if len(low) != len(spare_low_pins):
        faults.append(f"{inst.getName()} has {', '.join(sorted(set(spare_low_pins) - set(low)))} not tied low")
    if inst.getName() in visits:
        faults.append(f"{inst.getName()} is on a chain")
report("registers outside the chains", not faults,
       f"{len(spare_flops)} spare flops, counted apart, in no chain and held at 0 by "
       f"{', '.join(spare_low_pins[:-1])} and {spare_low_pins[-1]} tied low; "
       f"{len(unscanned) - len(spare_flops)} other registers without a scan input", faults)

# No chain ends on a synchronizer's first stage
faults = [f"{chain_name(chain)} ends on {plain(chain['registers'][-1].getName())}"
          for chain in chains if chain["registers"] and is_first_stage(chain["registers"][-1])]
if not chains:
    faults.append("no chains")
report("scan chain last registers", not faults,
       f"the last register of each of {len(chains)} chains", faults)

# A first stage feeds the D and SCD of its second stage and nothing else
first_stages = [inst for inst in registers if is_first_stage(inst)]
faults = []
for inst in first_stages:
    net = inst.findITerm("Q").getNet()
    pins = sorted((plain(iterm.getInst().getName()), iterm.getMTerm().getName())
                  for iterm in (loads(net) if net else []))
    if len(pins) != 2 or pins[0][0] != pins[1][0] or [pin for _, pin in pins] != ["D", "SCD"]:
        feeds = ", ".join(" ".join(pin) for pin in pins) or "nothing"
        faults.append(f"{plain(inst.getName())} feeds {feeds}")
if not chains:
    faults.append("no chains")
report("synchronizer first stages", not faults and bool(first_stages),
       f"loads of {len(first_stages)} first stages, only the D and SCD of their second stage", faults)

sys.exit(0 if all(results) else 1)
