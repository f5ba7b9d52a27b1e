"""Spare cell groups and the CHIP_ID tie cells of a placed or routed database.

    openroad -python -exit scripts/check_spares.py DATABASE.odb [--reach UM] [--used NAME,...] [--chip-id VALUE]
        [--power INSTANCES.tsv]

--power takes sign-off's power table by instance and gives the spare
registers' clock power from it.
"""

import os
import re
import sys

import odb

# Largest Manhattan distance from any register to the nearest spare of each type
REACH_UM = 350.0

# Cells of every group by type
GROUP_MIX = {
    "flop": ("sg13g2_dfrbpq_1", 1),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "mux2": ("sg13g2_mux2_1", 1),
    "inv": ("sg13g2_inv_1", 2),
    "buf": ("sg13g2_buf_2", 1),
    "tiehi": ("sg13g2_tiehi", 2),
    "tielo": ("sg13g2_tielo", 2),
}
TIES = {"tiehi", "tielo"}

# Liberty's fanout limit
TIE_FANOUT = 8

# The spare flop holds Q at 0, and its clock pin is tied low until the tree
# stage joins it to an ungated core clock leaf
FLOP_LOW_PINS = ("RESET_B", "D")

CHIP_ID_TIES = 16
CHIP_ID = 0x51D2
CHIP_ID_SCOPE = "u_chip_id."
HALO_UM = 10.0
LISTED = 20

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


def fail_unread(reason):
    print(f"spare_cells: FAIL no figure, {reason}")
    print(f"chip_id_ties: FAIL no figure, {reason}")
    sys.exit(2)


arguments = [argument for argument in sys.argv[1:] if argument != "--"]
reach_um = REACH_UM
if "--reach" in arguments:
    index = arguments.index("--reach")
    reach_um = float(arguments[index + 1])
    del arguments[index:index + 2]
used = set()
if "--used" in arguments:
    index = arguments.index("--used")
    used = set(filter(None, arguments[index + 1].split(",")))
    del arguments[index:index + 2]
chip_id = CHIP_ID
if "--chip-id" in arguments:
    index = arguments.index("--chip-id")
    chip_id = int(arguments[index + 1], 0)
    del arguments[index:index + 2]
power_table = None
if "--power" in arguments:
    index = arguments.index("--power")
    power_table = arguments[index + 1]
    del arguments[index:index + 2]
if len(arguments) != 1:
    sys.exit("usage: check_spares.py DATABASE.odb [--reach UM] [--used NAME,...] [--chip-id VALUE] "
             "[--power INSTANCES.tsv]")
if not os.path.isfile(arguments[0]):
    fail_unread(f"no database {arguments[0]}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, arguments[0])
except Exception as error:
    fail_unread(f"can't read {arguments[0]}: {error}")
if database.getChip() is None:
    fail_unread(f"can't read {arguments[0]}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def pin_loads(net, own):
    """Input pins on a net other than the given pin."""
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm != own]


def net_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 and not net.getBTerms() else None


instances = list(block.getInsts())
halo = int(HALO_UM * units)
keep_outs = []
for inst in instances:
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

# Spares by group and type
groups = {}
spares = []
faults = []
for inst in instances:
    match = SPARE_NAME.fullmatch(inst.getName())
    if not match:
        continue
    group, kind = int(match.group(1)), match.group(2)
    if kind not in GROUP_MIX:
        faults.append(f"{inst.getName()} is of no spare type")
        continue
    if inst.getMaster().getName() != GROUP_MIX[kind][0]:
        faults.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not a {GROUP_MIX[kind][0]}")
    groups.setdefault(group, {}).setdefault(kind, []).append(inst)
    spares.append((group, kind, inst))

for group, kinds in sorted(groups.items()):
    for kind, (master, count) in GROUP_MIX.items():
        found = len(kinds.get(kind, []))
        if found != count:
            faults.append(f"group {group} has {found} {kind} of {count}")

counts = {kind: sum(len(kinds.get(kind, [])) for kinds in groups.values()) for kind in GROUP_MIX}
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for _, _, inst in spares) / units ** 2
print(f"spare groups {len(groups)}, cells {len(spares)} of {area:,.0f} um2")
print("by type      " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

# Placed and fixed in the standard-cell area, dont_touch
for group, kind, inst in spares:
    name = inst.getName()
    box = inst.getBBox()
    if not inst.isPlaced():
        faults.append(f"{name} is not placed")
        continue
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        faults.append(f"{name} lies outside the core")
    if any(box.xMin() < k[2] and k[0] < box.xMax() and box.yMin() < k[3] and k[1] < box.yMax() for k in keep_outs):
        faults.append(f"{name} lies in an SRAM or its halo")
    if not inst.isDoNotTouch() and name not in used:
        faults.append(f"{name} is not dont_touch")

# Inputs on the group's own ties, the flop's inputs low, outputs open, and
# no tie over its fanout
clock_tree = any(inst.getName().startswith("clock_leaf_") for inst in instances)
for group, kind, inst in spares:
    name = inst.getName()
    if name in used:
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if kind == "flop" and pin == "CLK" and clock_tree:
            continue
        if iterm.isInputSignal():
            driver = net_driver(net) if net is not None else None
            match = SPARE_NAME.fullmatch(driver.getName()) if driver is not None else None
            if match is None or int(match.group(1)) != group or match.group(2) not in TIES:
                faults.append(f"{name}/{pin} is not tied by its group")
            elif kind == "flop" and pin in FLOP_LOW_PINS and match.group(2) != "tielo":
                faults.append(f"{name}/{pin} is not tied low")
        elif kind in TIES:
            loads = pin_loads(net, iterm) if net is not None else []
            if len(loads) > TIE_FANOUT:
                faults.append(f"{name} drives {len(loads)} inputs, over {TIE_FANOUT}")
        elif net is not None and (pin_loads(net, iterm) or net.getBTerms()):
            faults.append(f"{name}/{pin} drives {net.getName()}")

# Largest distance from a register to the nearest spare of each type
registers = [inst for inst in instances
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and "lgcp" not in inst.getMaster().getName() and not SPARE_NAME.fullmatch(inst.getName())]
spots = {kind: [centre(inst) for _, spare_kind, inst in spares if spare_kind == kind] for kind in GROUP_MIX}
largest = {}
for kind, points in spots.items():
    if not points or not registers:
        continue
    worst = (0.0, None)
    for register in registers:
        x, y = centre(register)
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        if distance > worst[0]:
            worst = (distance, register)
    largest[kind] = worst
    print(f"reach {kind:6s} {worst[0]:6.1f} um, from {worst[1].getName() if worst[1] else '-'}")
faults += [f"{kind} {distance:.0f} um from {register.getName()}" for kind, (distance, register) in largest.items()
           if distance > reach_um]
if not registers:
    faults.append("no registers")
if not groups:
    faults.append("no spare cells")

# Each spare register on an ungated core clock leaf, the leaf's own
# distance from it, and no clock gate between the leaf and the pad
def clock_path(leaf):
    """Cells from a leaf up to the clock's input pad, or None where a gate or a break lies between."""
    path = [leaf]
    inst = leaf
    while len(path) < 32:
        input_pin = inst.findITerm("A")
        net = input_pin.getNet() if input_pin is not None else None
        driver = net_driver(net) if net is not None else None
        if driver is None or "lgcp" in driver.getMaster().getName():
            return None
        path.append(driver)
        if driver.getMaster().getName().startswith("sg13g2_IOPad"):
            return path
        inst = driver
    return None


flop_leaves = []
if clock_tree:
    for group, kind, inst in spares:
        if kind != "flop":
            continue
        net = inst.findITerm("CLK").getNet()
        leaf = net_driver(net) if net is not None else None
        path = clock_path(leaf) if leaf is not None and leaf.getName().startswith("clock_leaf_") else None
        if path is None or path[-1].getName() != "pad_core_clk":
            faults.append(f"{inst.getName()}/CLK is not on an ungated core clock leaf")
            continue
        lx, ly = centre(leaf)
        fx, fy = centre(inst)
        flop_leaves.append((abs(lx - fx) + abs(ly - fy), inst.getName(), leaf.getName(), len(path) - 1))
    for distance, name, leaf, stages in sorted(flop_leaves, key=lambda item: item[1]):
        print(f"spare register {name} on {leaf}, {distance:.1f} um away, {stages} cells below the pad")
    if flop_leaves:
        farthest = max(flop_leaves)
        print(f"spare registers on ungated core clock leaves: {len(flop_leaves)}, "
              f"the farthest leaf {farthest[0]:.1f} um from {farthest[1]}")
else:
    print("spare registers: CLK tied low, no core clock tree in this database yet")


# Clock power of the spare registers: the registers themselves and the
# clock cells whose sinks are all spare registers
def clock_sinks(inst, depth=0):
    output = inst.findITerm("X") or inst.findITerm("GCLK")
    net = output.getNet() if output is not None else None
    if net is None or depth > 32:
        return []
    sinks = []
    for load in pin_loads(net, output):
        if load.getInst().getName().startswith("clock_"):
            sinks += clock_sinks(load.getInst(), depth + 1)
        else:
            sinks.append(load.getInst().getName())
    return sinks


if power_table is not None and flop_leaves:
    try:
        with open(power_table) as table:
            rows = [line.rstrip("\n").split("\t") for line in table]
        header = rows[0]
        power = {row[0]: float(row[header.index("total_w")]) for row in rows[1:] if len(row) == len(header)}
    except (OSError, ValueError, IndexError) as error:
        power = None
        faults.append(f"sign-off's power table {power_table} can't be read: {error}")
    if power is not None:
        spare_names = {name for _, name, _, _ in flop_leaves}
        own_cells = [inst.getName() for inst in instances if inst.getName().startswith("clock_")
                     and (sinks := clock_sinks(inst)) and set(sinks) <= spare_names]
        missing = [name for name in sorted(spare_names) + own_cells if name not in power]
        if missing:
            faults.append(f"{len(missing)} spare clock cells missing from {power_table}, first {missing[0]}")
        else:
            registers_w = sum(power[name] for name in spare_names)
            cells_w = sum(power[name] for name in own_cells)
            print(f"spare register clock power: {registers_w * 1e6:.1f} uW in the {len(spare_names)} registers, "
                  f"{cells_w * 1e6:.1f} uW in the {len(own_cells)} clock cells that serve only them "
                  f"({(registers_w + cells_w) * 1e3:.3f} mW in all, sign-off's power table)")
elif power_table is None and flop_leaves:
    print("spare register clock power: no figure, no sign-off power table given")

worst_kind = max(largest, key=lambda kind: largest[kind][0]) if largest else None
summary = f"{len(groups)} groups, {len(spares)} cells of {area:,.0f} um2"
if worst_kind:
    summary += f", largest register distance {largest[worst_kind][0]:.0f} um ({worst_kind}) of {reach_um:g} um"
if flop_leaves:
    summary += f", {len(flop_leaves)} spare registers on ungated leaves up to {max(flop_leaves)[0]:.0f} um away"
for fault in faults[:LISTED]:
    print(f"  {fault}")
print(f"spare_cells: {'PASS' if not faults else 'FAIL'} {summary}"
      + (f", {len(faults)} faults, first: {faults[0]}" if faults else ""))
spares_passed = not faults

# CHIP_ID: one kept tie cell for each bit, each on one read-logic input
faults = []
ties = [inst for inst in instances if CHIP_ID_SCOPE in inst.getName() and inst.getMaster().getName() in
        ("sg13g2_tiehi", "sg13g2_tielo")]
farthest = 0.0
read_inputs = [0, 0]
for inst in sorted(ties, key=lambda inst: inst.getName()):
    name = inst.getName()
    output = inst.findITerm("L_HI" if inst.getMaster().getName() == "sg13g2_tiehi" else "L_LO")
    net = output.getNet()
    loads = pin_loads(net, output) if net is not None else []
    if not inst.isDoNotTouch():
        faults.append(f"{name} is not dont_touch")
    if len(loads) > TIE_FANOUT or (net is not None and net.getBTerms()):
        faults.append(f"{name} drives {len(loads)} inputs, over {TIE_FANOUT}")
        continue
    value = 1 if inst.getMaster().getName() == "sg13g2_tiehi" else 0
    read_inputs[value] += len(loads)
    if not loads:
        print(f"CHIP_ID {name} drives no input")
        continue
    load = loads[0].getInst()
    if SPARE_NAME.fullmatch(load.getName()) or CHIP_ID_SCOPE in load.getName():
        faults.append(f"{name} drives {load.getName()}, no read logic")
    x, y = centre(inst)
    load_x, load_y = centre(load)
    distance = abs(x - load_x) + abs(y - load_y)
    farthest = max(farthest, distance)
    print(f"CHIP_ID {name} ({inst.getMaster().getName()}) at ({x:.1f}, {y:.1f}) um, "
          f"{distance:.1f} um from {load.getName()}/{loads[0].getMTerm().getName()}")
# The read logic sees as many ones and zeros as the specified value has
ones = bin(chip_id).count("1")
if read_inputs != [CHIP_ID_TIES - ones, ones]:
    faults.append(f"read inputs on tie-low and tie-high {read_inputs[0]} and {read_inputs[1]}, "
                  f"not {CHIP_ID_TIES - ones} and {ones} for 0x{chip_id:04X}")
if len(ties) != CHIP_ID_TIES:
    faults.append(f"{len(ties)} tie cells in {CHIP_ID_SCOPE.rstrip('.')}, not {CHIP_ID_TIES}")
for fault in faults[:LISTED]:
    print(f"  {fault}")
if faults:
    print(f"chip_id_ties: FAIL {len(ties)} tie cells, {len(faults)} faults, first: {faults[0]}")
else:
    print(f"chip_id_ties: PASS {len(ties)} tie cells, dont_touch, {read_inputs[1]} read-logic inputs high "
          f"and {read_inputs[0]} low for 0x{chip_id:04X}, the farthest {farthest:.1f} um from its input")

sys.exit(0 if spares_passed and not faults else 1)
