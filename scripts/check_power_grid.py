"""Static IR drop of VDD and VSS at 1.25 times the decode-pass power, supply current density, and the power-grid report.

    openroad -python -exit scripts/check_power_grid.py DATABASE.odb ACTIVITY.vcd [WORK_FOLDER]

Power is OpenSTA's at the typical corner in mode func, with the toggle density
and duty of every bit that the RTL dump of the testbench's decode pass shares
with the netlist, propagated to the rest; each cell and SRAM then draws 1.25
times its own power and the pads draw none from the core grid. Each rail is fed
only where the straps of its five supply pads meet the pads, and
analyze_power_grid solves it with the technology LEF's resistances. Every grid
wire and via from those straps to the Metal1 rails and the SRAMs' Metal4 pins
is held to 60% of the LEF's DCCURRENTDENSITY, a wire by the narrow side of its
shape (mA per um) and a via by its share of the array's cuts (mA per cut).

The solver's currents on Metal1 are not used: its rail segments carry
currents that break Kirchhoff's current law (a lone 0.22 mA load showed
0.35 mA on its rail). A rail and its via stacks are judged instead from the
cells' own currents, split between the two stacks on either side by distance,
plus the current that neighbouring stacks at different potential pass along
the rail.

WORK_FOLDER receives report.txt and ir_map.png. Sign-off's power and IR
figures are quoted from LAAGER_SIGNOFF (default build/signoff/laager).
"""
import collections
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import odb
from openroad import Design, Tech, Timing

POWER_SCALE = 1.25
IR_LIMIT_PCT = 2.0
EM_DERATE = 0.6
SUPPLY_V = 1.2
RAILS = {"VDD": ("sg13g2_IOPadVdd", SUPPLY_V), "VSS": ("sg13g2_IOPadVss", 0.0)}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
LIBRARIES = ["sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C",
             "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C"]
TECH_LEF = os.path.join(PLATFORM, "lef/sg13g2_tech.lef")
DUT_SCOPE = ["power_window", "bench", "dut"]
BUCKET = 20000
SIGNOFF = os.environ.get("LAAGER_SIGNOFF", "build/signoff/laager")
RAIL_STACK_CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")


def fail(reason):
    print(f"ir_drop_125: FAIL no figure, {reason}", flush=True)
    print(f"supply_em: FAIL no figure, {reason}", flush=True)
    sys.exit(2)


arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) not in (2, 3):
    sys.exit("usage: check_power_grid.py DATABASE.odb ACTIVITY.vcd [WORK_FOLDER]")
database_path, vcd_path = arguments[:2]
work = arguments[2] if len(arguments) == 3 else "build/own-checks/power_grid"
for path in (database_path, vcd_path, TECH_LEF):
    if not os.path.isfile(path):
        fail(f"no file {path}")
os.makedirs(work, exist_ok=True)

tech = Tech()
design = Design(tech)


def tcl(command):
    """Evaluates a Tcl command and raises on an error, which evalTclString alone hides."""
    design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
    if design.evalTclString("set ::check_status") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


# Shapes of a supply net by layer, in buckets of BUCKET database units
def index(boxes):
    buckets = collections.defaultdict(list)
    for box in boxes:
        for i in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for j in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets[(i, j)].append(box)
    return buckets


def containing(buckets, x, y):
    return [box for box in buckets.get((x // BUCKET, y // BUCKET), ())
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def touching(buckets, first, second):
    """Boxes that touch the rectangle between two points; the solver's via nodes can lie beside the via."""
    x0, x1 = sorted((first[1], second[1]))
    y0, y1 = sorted((first[2], second[2]))
    found = set()
    for i in range(x0 // BUCKET, x1 // BUCKET + 1):
        for j in range(y0 // BUCKET, y1 // BUCKET + 1):
            found.update(box for box in buckets.get((i, j), ())
                         if box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3])
    return found


def via_cuts(box):
    via = box.getTechVia() or box.getBlockVia()
    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
    return via, cuts[0].getTechLayer().getName(), len(cuts)


def rail_model(block, net, milliamps):
    """Current of each Metal1 rail into its via stacks. A cell's current goes
    to the stacks on either side in inverse ratio to its distance from them,
    as on a uniform rail whose stacks hold one potential, and all of it to
    the end stack where it lies beyond the last one."""
    spans = collections.defaultdict(list)
    stacks = collections.defaultdict(list)
    cuts = collections.defaultdict(dict)
    for swire in net.getSWires():
        for box in swire.getWires():
            middle = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if box.isVia():
                via, cut_layer, count = via_cuts(box)
                cuts[middle][cut_layer] = count
                if via.getBottomLayer().getName() == "Metal1":
                    stacks[middle[1]].append(middle[0])
            elif box.getTechLayer().getName() == "Metal1" and box.getDX() > box.getDY():
                spans[middle[1]].append([box.xMin(), box.xMax(), box.getDY()])

    # Abutting rail shapes form one rail
    rails = []
    for y, pieces in spans.items():
        pieces.sort()
        merged = [pieces[0]]
        for piece in pieces[1:]:
            if piece[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], piece[1])
                merged[-1][2] = min(merged[-1][2], piece[2])
            else:
                merged.append(piece)
        rails += [(y, x0, x1, width) for x0, x1, width in merged]

    loads = collections.defaultdict(list)
    for inst in block.getInsts():
        if not inst.getMaster().isCore() or inst.getName() not in milliamps:
            continue
        box = inst.getBBox()
        y = box.yMin() if box.yMin() in spans else box.yMax() if box.yMax() in spans else None
        if y is None:
            raise RuntimeError(f"{inst.getName()} touches no {net.getName()} rail")
        loads[y].append(((box.xMin() + box.xMax()) // 2, milliamps[inst.getName()]))

    segments = []
    spacings = []
    into_stack = collections.Counter()
    for y, x0, x1, width in rails:
        points = sorted(x for x in stacks.get(y, ()) if x0 <= x <= x1)
        cells = [(x, current) for x, current in loads.get(y, ()) if x0 <= x <= x1]
        if not points:
            if any(current > 0 for _, current in cells):
                raise RuntimeError(f"{net.getName()} rail at y {y / 1000:.2f} um from x {x0 / 1000:.1f} um has no via stack")
            continue
        sides = collections.defaultdict(lambda: [0.0, 0.0])
        for x, current in cells:
            k = next((k for k, point in enumerate(points) if point >= x), len(points))
            if k == 0:
                sides[points[0]][0] += current
            elif k == len(points):
                sides[points[-1]][1] += current
            else:
                left, right = points[k - 1], points[k]
                sides[left][1] += current * (right - x) / (right - left)
                sides[right][0] += current * (x - left) / (right - left)
        for point, (from_left, from_right) in sides.items():
            segments.append((max(from_left, from_right), width, point, y))
            into_stack[(point, y)] += from_left + from_right
        spacings += [b - a for a, b in zip(points, points[1:]) if b > a]
    stack_cuts = {point: cuts[point] for point in into_stack}
    return segments, into_stack, stack_cuts, spacings


def signoff_figures(database_path):
    """Sign-off's power and IR figures, and whether they are of this database."""
    report_path = os.path.join(SIGNOFF, "report.json")
    if not os.path.isfile(report_path):
        return None
    with open(report_path) as stream:
        report = json.load(stream)
    power = report.get("checks", {}).get("power", {})
    ir = report.get("checks", {}).get("ir", {})
    figures = {name: value.get("value") for name, value in power.get("figures", {}).items()}
    rails = {}
    for rail in RAILS:
        log = os.path.join(SIGNOFF, "ir", f"{rail}.log")
        if os.path.isfile(log):
            with open(log) as stream:
                match = re.search(r"Total power\s*:\s*([\d.eE+-]+)", stream.read())
                if match:
                    rails[rail] = 1000 * float(match.group(1))
    with open(database_path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    measured = [path for path, value in report.get("inputs", {}).items()
                if path.endswith(".odb") and value == digest]
    others = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    return {"figures": figures, "rails": rails, "notes": power.get("notes", []) + ir.get("notes", []),
            "items": [item.get("text", "") for item in ir.get("items", [])], "status": ir.get("status"),
            "database": measured[0] if measured else (others[0] if others else "unknown"),
            "same": bool(measured), "verdict": report.get("verdict")}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red; white past the limit."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 200)), (0.6, (90, 200, 70)), (0.8, (240, 210, 40)),
             (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def ir_map(path, die, drops, pads):
    """Worst drop in each 10 um square of each rail, VDD left and VSS right, against the limit."""
    step = 10000
    columns = die.xMax() // step + 1
    rows = die.yMax() // step + 1
    gap = 12
    bar = 14
    width = 2 * columns + gap
    height = rows + gap + bar
    pixels = bytearray([255, 255, 255] * width * height)
    for panel, rail in enumerate(RAILS):
        grid = {}
        for x, y, drop in drops[rail]:
            key = (x // step, y // step)
            grid[key] = max(grid.get(key, 0.0), drop)
        left = panel * (columns + gap)
        for row in range(rows):
            for column in range(columns):
                offset = 3 * ((rows - 1 - row) * width + left + column)
                pixels[offset:offset + 3] = bytes((190, 190, 190))
        for (column, row), drop in grid.items():
            offset = 3 * ((rows - 1 - row) * width + left + column)
            pixels[offset:offset + 3] = bytes(colour(drop / IR_LIMIT_PCT))
        for name, side, x, y, _ in pads[rail]:
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    column, row = x // step + dx, y // step + dy
                    if 0 <= column < columns and 0 <= row < rows:
                        offset = 3 * ((rows - 1 - row) * width + left + column)
                        pixels[offset:offset + 3] = bytes((0, 0, 0))
    for column in range(width):
        shade = colour(column / (width - 1))
        for row in range(rows + gap, height):
            offset = 3 * (row * width + column)
            pixels[offset:offset + 3] = bytes(shade)
    write_png(path, width, height, pixels)


def write_report(path, report, results, limits, below, drop_line, em_line):
    power = report["power"]
    scaled = POWER_SCALE * report["core_mw"]
    start_ns, end_ns = report["window"]
    lines = [
        "Power grid of laager_chip at 1.25 times the decode-pass power",
        "",
        f"Database: {database_path}",
        f"Activity: {vcd_path}",
        "",
        "Workload",
        "--------",
        f"The testbench's sustained run (+test=sustained), its last decode pass: {start_ns:,.0f} to {end_ns:,.0f} ns "
        f"({end_ns - start_ns:,.0f} ns).",
        f"{report['annotated']} output pins take their toggle density and duty from the dump, "
        f"{report['flop_outputs']} of them on {report['flops']} registers, and OpenSTA propagates the rest "
        f"(typical corner, mode func, parasitics {report['parasitics']}).",
        f"Power at 1.0x: cells {1000 * power['cell']:.2f} mW, SRAMs {1000 * power['SRAM']:.2f} mW, "
        f"core {report['core_mw']:.2f} mW; pads {1000 * power['pad']:.2f} mW, drawn from IOVDD and not from the core grid.",
        f"Analysed at {POWER_SCALE}x: {scaled:.2f} mW, {scaled / SUPPLY_V:.1f} mA into VDD and out of VSS.",
    ]
    signoff = signoff_figures(database_path)
    if signoff is None:
        lines.append(f"Sign-off's power: no report in {SIGNOFF}.")
    else:
        figures = signoff["figures"]
        whose = "this database" if signoff["same"] else f"{signoff['database']}, not this database"
        rails = ", ".join(f"{rail} {milliwatts:.1f} mW" for rail, milliwatts in signoff["rails"].items())
        lines += [
            f"Sign-off's power ({SIGNOFF}, of {whose}): {figures.get('power_mw', 0):.1f} mW in all over "
            f"{figures.get('workload_ns', 0):,.0f} ns, SRAMs {figures.get('macro_power_mw', 0):.1f} mW, "
            f"pads {figures.get('pad_power_mw', 0):.1f} mW; on each core rail at 1.0x: {rails or 'not found'}.",
        ]
        lines += [f"  sign-off note: {note}" for note in signoff["notes"]]
        lines += [f"  sign-off IR at 1.0x: {item}" for item in signoff["items"]]
    lines += ["", "Supply pads", "-----------",
              f"{'rail':5} {'pad':18} {'edge':6} {'x um':>8} {'y um':>8} {'current mA':>11}"]
    for rail in RAILS:
        for name, side, x, y, total in report["rails"][rail]["pads"]:
            lines.append(f"{rail:5} {name:18} {side:6} {x:8.1f} {y:8.1f} {total:11.1f}")
    for rail in RAILS:
        total = sum(pad[4] for pad in report["rails"][rail]["pads"])
        lines.append(f"{rail} straps together: {total:.1f} mA against the rail's {scaled / SUPPLY_V:.1f} mA.")
    lines += ["A pad's current is the sum over the solver's resistors that cross its strap halfway between the pad",
              "and the core ring. The sums do not add up to the rail's current, so they show how the pads share",
              "the load and are not judged; the straps themselves are judged with every other TopMetal wire.", "",
              "Static IR drop", "--------------",
              f"Limit {IR_LIMIT_PCT}% of {SUPPLY_V} V ({10 * IR_LIMIT_PCT * SUPPLY_V:.0f} mV) on each rail."]
    for rail in RAILS:
        drop, where, x, y = report["rails"][rail]["worst"]
        lines.append(f"{rail}: {1000 * drop:.2f} mV, {results[rail]:.3f}%, at {where} ({x:.1f}, {y:.1f} um)")
    lines += ["", "Current density", "---------------",
              f"Limit {100 * EM_DERATE:.0f}% of the technology LEF's DCCURRENTDENSITY AVERAGE, on every segment "
              "and via from the pad straps to the Metal1 rails and to the SRAMs' Metal4 pins.",
              f"{'rail':5} {'layer':10} {'worst':>9} {'unit':11} {'mA':>8} {'x um':>8} {'y um':>8} "
              f"{'derated':>8} {'of derated':>10} {'of LEF':>7}  from"]
    for rail in RAILS:
        for layer_name, (ratio, density, milliamps, x, y, source) in sorted(report["rails"][rail]["layers"].items()):
            unit = "mA per cut" if layer_name in below else "mA/um"
            lines.append(f"{rail:5} {layer_name:10} {density:9.4f} {unit:11} {milliamps:8.3f} {x:8.1f} {y:8.1f} "
                         f"{EM_DERATE * limits[layer_name]:8.3g} {100 * ratio:9.1f}% {100 * EM_DERATE * ratio:6.1f}%  {source}")
    lines.append("")
    for rail in RAILS:
        model = report["rails"][rail]
        lines.append(f"{rail} rails: stacks up to {model['spacing']:.1f} um apart along a rail, "
                     f"{', '.join(f'{count} {cut}' for cut, count in model['stack'])} a stack; "
                     f"{model['between']:.3f} mA added to every rail and stack for neighbouring stacks at different "
                     f"potential (steepest TopMetal2 mesh strap {model['steepest']:.2f} mA/um).")
        density, milliamps, x, y = model["solver_metal1"]
        lines.append(f"{rail} solver's Metal1 figure, not judged: {density:.4f} mA/um ({milliamps:.3f} mA) "
                     f"at ({x:.1f}, {y:.1f} um).")
    lines += ["'solver' rows come from analyze_power_grid; 'rail' and 'rail stack' rows from the cells' own currents",
              "on each Metal1 rail, split between the via stacks on either side by distance.", "",
              "Verdicts", "--------", drop_line, em_line, "",
              "ir_map.png: worst drop in each 10 um square, VDD left and VSS right, from 0 (blue) to the limit (red),",
              "white beyond it; black squares are the rail's supply pads, grey is the core and pad area without a pin,",
              "and the strip below is the colour scale from 0 to the limit."]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def analyse():
    # Design at the typical corner
    for library in LIBRARIES:
        tcl(f"read_liberty {PLATFORM}/lib/{library}.lib")
    tcl(f"read_db {database_path}")
    tcl("read_sdc constraints/laager_func.sdc")
    block = design.getBlock()
    if any(net.getWire() is not None for net in block.getNets()):
        tcl("define_process_corner -ext_model_index 0 nominal")
        tcl(f"extract_parasitics -ext_model_file {PLATFORM}/IHP_rcx_patterns.rules")
        tcl(f"write_spef {work}/nominal.spef")
        tcl(f"read_spef {work}/nominal.spef")
        parasitics = "extracted"
    else:
        # Only the platform's wire RC: its set_layer_rc would also replace the
        # resistances that the grid solver uses
        with open(f"{PLATFORM}/setRC.tcl") as settings:
            for line in settings:
                if line.startswith("set_wire_rc"):
                    tcl(line.strip())
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement"

    # Activity: toggles and time high of each bit under the chip in the dump
    variables = collections.defaultdict(list)
    scope = []
    tick_ns = None
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line.strip())
            if match:
                tick_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                                 "fs": 1e-6}[match.group(2)]
            elif words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and scope[:len(DUT_SCOPE)] == DUT_SCOPE and words[1] != "real":
                width = int(words[2])
                low = 0
                if width > 1 and re.fullmatch(r"\[\d+:\d+\]", words[5]):
                    low = min(map(int, words[5][1:-1].split(":")))
                variables[words[3]].append((".".join(scope[len(DUT_SCOPE):] + [words[4]]), width, low))
            elif words[:1] == ["$enddefinitions"]:
                break

        values = {}
        toggles = collections.Counter()
        high = collections.Counter()
        rose = {}
        start = end = None
        for line in vcd:
            if line[0] == "#":
                end = int(line[1:])
                start = end if start is None else start
                continue
            if line[0] in "01xz":
                value, code = line[0], line[1:].strip()
            elif line[0] == "b":
                value, code = line[1:].split()
            else:
                continue
            if code not in variables:
                continue
            width = variables[code][0][1]
            value = value.rjust(width, "0")
            old = values.get(code)
            for bit in range(width):
                level = value[width - 1 - bit]
                if old is not None and old[width - 1 - bit] != level:
                    toggles[(code, bit)] += 1
                    if old[width - 1 - bit] == "1":
                        high[(code, bit)] += end - rose[(code, bit)]
                if level == "1" and (old is None or old[width - 1 - bit] != "1"):
                    rose[(code, bit)] = end
            values[code] = value
    if not variables or start is None or end <= start or tick_ns is None:
        fail(f"no timescale or no activity of {'.'.join(DUT_SCOPE)} in {vcd_path}")
    window_ns = (end - start) * tick_ns

    # Bits to the output pins that drive the same nets in the netlist
    annotated = {}
    for code, entries in variables.items():
        width = entries[0][1]
        for bit in range(width):
            ones = high[(code, bit)]
            if values[code][width - 1 - bit] == "1":
                ones += end - rose[(code, bit)]
            for name, _, low in entries:
                full = name if width == 1 else f"{name}[{low + bit}]"
                net = block.findNet(full.replace("[", "\\[").replace("]", "\\]"))
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
                if drivers:
                    pin = f"{drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()}"
                    annotated[pin] = (toggles[(code, bit)] / window_ns, ones / (end - start))
    for pin, (density, duty) in annotated.items():
        tcl(f"set_power_activity -pins [get_pins {{{pin}}}] -density {density:.6g} -duty {duty:.4f}")
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    flop_outputs = sum(1 for inst in flops for iterm in inst.getITerms()
                       if iterm.isOutputSignal() and f"{inst.getName()}/{iterm.getMTerm().getName()}" in annotated)
    print(f"activity: {vcd_path}, {window_ns:,.0f} ns from {start * tick_ns:,.0f} ns, {len(annotated)} output pins "
          f"annotated, {flop_outputs} of them on {len(flops)} registers; OpenSTA propagates the rest; "
          f"parasitics {parasitics}")

    # Power of every cell and SRAM, scaled
    timing = Timing(design)
    corner = timing.getCorners()[0]
    power = collections.Counter()
    cell_milliamps = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        watts = timing.staticPower(inst, corner) + timing.dynamicPower(inst, corner)
        kind = "SRAM" if master.isBlock() else "cell" if master.isCore() else "pad"
        power[kind] += watts
        scaled = POWER_SCALE * watts if kind != "pad" else 0.0
        tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {scaled:.6g}")
        if kind == "cell":
            cell_milliamps[inst.getName()] = 1000 * scaled / SUPPLY_V
    core_mw = 1000 * (power["cell"] + power["SRAM"])
    print(f"power at 1.0x: cells {1000 * power['cell']:.2f} mW, SRAMs {1000 * power['SRAM']:.2f} mW "
          f"(pads {1000 * power['pad']:.2f} mW, not on the core grid); analysed at {POWER_SCALE}x, "
          f"{POWER_SCALE * core_mw:.2f} mW")
    report = {"window": (start * tick_ns, end * tick_ns), "annotated": len(annotated), "flops": len(flops),
              "flop_outputs": flop_outputs, "parasitics": parasitics, "power": power, "core_mw": core_mw,
              "rails": {}}

    # Resistance and current limit of each layer in the technology LEF. The
    # flow's set_layer_rc has overwritten some resistances in the database
    # (Metal1, Via1 to TopVia2), so the LEF's are put back before solving.
    resistances = {}
    limits = {}
    with open(TECH_LEF) as lef:
        layer = None
        for line in lef:
            if re.match(r"LAYER\s+\S+\s*$", line):
                layer = line.split()[1]
            elif re.match(r"END\s", line):
                layer = None
            elif layer:
                match = re.match(r"\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.]+)\s*;", line)
                if match:
                    resistances[layer] = float(match.group(1))
                match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)
                if match:
                    limits[layer] = float(match.group(1))
    for layer in block.getTech().getLayers():
        if layer.getName() in resistances:
            layer.setResistance(resistances[layer.getName()])
    print("resistance from the technology LEF: " + ", ".join(
        f"{name} {value:g}" for name, value in resistances.items() if name in limits)
        + " (ohm per square, or per cut)")

    tech = block.getTech()
    below = {layer.getName(): layer.getLowerLayer().getName() for layer in tech.getLayers()
             if layer.getType() == "CUT" and layer.getLowerLayer()}
    via_layer = {(lower, tech.findLayer(cut).getUpperLayer().getName()): cut for cut, lower in below.items()}
    core = block.getCoreArea()
    results = {}
    drops = {}
    feeds = {}
    for rail, (pad_master, volts) in RAILS.items():
        net = block.findNet(rail)
        wires = collections.defaultdict(list)
        vias = collections.defaultdict(list)
        stripes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    _, cut_layer, count = via_cuts(box)
                    vias[cut_layer].append(rectangle + (count,))
                else:
                    wires[box.getTechLayer().getName()].append(rectangle)
                    if (box.getTechLayer().getName() == "TopMetal2" and box.getWireShapeType() == "STRIPE"
                            and min(box.getDX(), box.getDY()) <= 5000 and box.xMin() < core.xMax()
                            and core.xMin() < box.xMax() and box.yMin() < core.yMax() and core.yMin() < box.yMax()):
                        stripes.append(rectangle)

        # Sources: where each supply pad's strap overlaps the pad
        sources = []
        for inst in block.getInsts():
            if inst.getMaster().getName() != pad_master:
                continue
            pad = inst.getBBox()
            side = ("west" if pad.xMax() <= core.xMin() else "east" if pad.xMin() >= core.xMax()
                    else "south" if pad.yMax() <= core.yMin() else "north")
            for layer_name in ("TopMetal2", "TopMetal1"):
                for box in wires[layer_name]:
                    x0, y0 = max(box[0], pad.xMin()), max(box[1], pad.yMin())
                    x1, y1 = min(box[2], pad.xMax()), min(box[3], pad.yMax())
                    if x1 > x0 and y1 > y0:
                        # The strap's part between the pad and the ring
                        outside = {"west": (pad.xMax(), box[2]), "east": (box[0], pad.xMin()),
                                   "south": (pad.yMax(), box[3]), "north": (box[1], pad.yMin())}[side]
                        sources.append((inst.getName(), layer_name, (x0 + x1) / 2000, (y0 + y1) / 2000,
                                        min(x1 - x0, y1 - y0) / 1000, side, box + outside))
        if len(sources) != 5:
            fail(f"{len(sources)} strap feeds on {rail}, not one on each of its five pads")
        vsrc = os.path.join(work, f"{rail}.vsrc")
        with open(vsrc, "w") as output:
            for _, _, x, y, size, _, _ in sources:
                output.write(f"{x:.3f},{y:.3f},{size:.3f},{volts}\n")
        print(f"{rail} fed at " + ", ".join(f"{name} ({layer_name} strap at {x:.1f} {y:.1f} um)"
                                            for name, layer_name, x, y, _, _, _ in sources))

        # Solve
        voltages = os.path.join(work, f"{rail}.voltage.csv")
        currents = os.path.join(work, f"{rail}.current.csv")
        tcl(f"set_pdnsim_net_voltage -net {rail} -voltage {volts}")
        tcl(f"analyze_power_grid -net {rail} -vsrc {vsrc} -voltage_file {voltages} -enable_em -em_outfile {currents}")
        worst = (0.0, "", 0.0, 0.0)
        drops[rail] = []
        with open(voltages) as table:
            for row in list(table)[1:]:
                instance, terminal, layer_name, x, y, voltage = row.strip().split(",")
                drop = abs(float(voltage) - volts)
                drops[rail].append((round(1000 * float(x)), round(1000 * float(y)), 100 * drop / SUPPLY_V))
                if drop > worst[0]:
                    worst = (drop, f"{instance}/{terminal}", float(x), float(y))
        if not worst[1]:
            fail(f"no voltages in {voltages}")
        results[rail] = 100 * worst[0] / SUPPLY_V
        print(f"{rail}: worst drop {1000 * worst[0]:.2f} mV, {results[rail]:.3f}% of {SUPPLY_V} V, "
              f"at {worst[1]} at {worst[2]:.1f} {worst[3]:.1f} um")

        # Current density of each segment and via
        wire_index = {layer_name: index(boxes) for layer_name, boxes in wires.items()}
        via_index = {layer_name: index(boxes) for layer_name, boxes in vias.items()}
        connections = collections.Counter()
        segments = []
        with open(currents) as table:
            for row in list(table)[1:]:
                fields = row.strip().split(",")
                first = (fields[0], round(1000 * float(fields[1])), round(1000 * float(fields[2])))
                second = (fields[3], round(1000 * float(fields[4])), round(1000 * float(fields[5])))
                segments.append((first, second, 1000 * abs(float(fields[6]))))
        if not segments:
            fail(f"no currents in {currents}")

        # Current through each pad: the sum over the solver's resistors that
        # cross the strap halfway between the pad and the ring
        pad_currents = []
        for name, layer_name, x, y, size, side, strap in sources:
            along = 1 if side in ("south", "north") else 0
            middle = (strap[4] + strap[5]) // 2
            total = 0.0
            for first, second, milliamps in segments:
                if first[0] != layer_name or second[0] != layer_name:
                    continue
                if not all(strap[1 - along] <= node[2 - along] <= strap[3 - along] for node in (first, second)):
                    continue
                low, high = sorted((first[1 + along], second[1 + along]))
                if low <= middle < high:
                    total += milliamps
            pad_currents.append((name, side, x, y, total))
        feeds[rail] = [(name, side, round(1000 * x), round(1000 * y), total)
                       for name, side, x, y, total in pad_currents]

        # A via array that the solver splits shares its cuts among its connections,
        # and arrays that overlap count as the larger one
        for first, second, _ in segments:
            cut = via_layer.get((first[0], second[0])) or via_layer.get((second[0], first[0]))
            if cut:
                for box in touching(via_index.get(cut, {}), first, second):
                    connections[(cut, box)] += 1

        worst_by_layer = {}
        skipped = collections.defaultdict(lambda: [0, 0.0])
        solver_metal1 = (0.0, 0.0, 0.0, 0.0)
        for first, second, milliamps in segments:
            x, y = (first[1] + second[1]) // 2, (first[2] + second[2]) // 2
            if first[0] == second[0]:
                boxes = [box for box in containing(wire_index.get(first[0], {}), first[1], first[2])
                         if box[0] <= second[1] <= box[2] and box[1] <= second[2] <= box[3]]
                if not boxes:
                    skipped[first[0]][0] += 1
                    skipped[first[0]][1] = max(skipped[first[0]][1], milliamps)
                    continue
                layer_name = first[0]
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes) / 1000
                density = milliamps / width
                if layer_name == "Metal1":
                    solver_metal1 = max(solver_metal1, (density, milliamps, x / 1000, y / 1000))
                    continue
            else:
                layer_name = via_layer.get((first[0], second[0])) or via_layer.get((second[0], first[0]))
                boxes = touching(via_index.get(layer_name, {}), first, second) if layer_name else []
                if not boxes:
                    skipped[f"{first[0]} to {second[0]}"][0] += 1
                    skipped[f"{first[0]} to {second[0]}"][1] = max(skipped[f"{first[0]} to {second[0]}"][1], milliamps)
                    continue
                share = max(box[4] for box in boxes) / max(connections[(layer_name, box)] for box in boxes)
                density = milliamps / share
            ratio = density / (EM_DERATE * limits[layer_name])
            if ratio > worst_by_layer.get(layer_name, (0.0,))[0]:
                worst_by_layer[layer_name] = (ratio, density, milliamps, x / 1000, y / 1000, "solver")

        # Rails and their via stacks from the cells' own currents. Neighbouring
        # stacks differ by the voltage that the steepest TopMetal2 mesh strap
        # drops between them, which drives a current along the rail through
        # both stacks; that current is added to every rail and stack.
        rail_segments, into_stack, stack_cuts, spacings = rail_model(block, net, cell_milliamps)
        if not rail_segments:
            fail(f"no {rail} rail reaches a via stack")
        spacing = max(spacings) / 1000 if spacings else 0.0
        strap_width = min((min(box[2] - box[0], box[3] - box[1]) for box in stripes), default=4000) / 1000
        stripe_index = index(stripes)
        steepest = max((milliamps / (min(box[2] - box[0], box[3] - box[1]) / 1000)
                        for first, second, milliamps in segments if first[0] == second[0] == "TopMetal2"
                        for box in containing(stripe_index, first[1], first[2])
                        if box[0] <= second[1] <= box[2] and box[1] <= second[2] <= box[3]), default=0.0)
        typical = collections.Counter(tuple(sorted(cuts.items())) for cuts in stack_cuts.values()).most_common(1)[0][0]
        stack_ohms = sum(resistances[cut] / count for cut, count in typical)
        rail_width = min(width for _, width, _, _ in rail_segments) / 1000
        rail_ohms = resistances["Metal1"] * spacing / rail_width
        volts_apart = steepest * resistances["TopMetal2"] * spacing / 1000
        between = volts_apart / (2 * stack_ohms + rail_ohms) * 1000 if spacing else 0.0
        print(f"{rail} rails: stacks of each rail up to {spacing:.1f} um apart, {stack_ohms:.1f} ohm a stack "
              f"({', '.join(f'{count} {cut}' for cut, count in typical)}); the steepest TopMetal2 mesh strap "
              f"carries {steepest:.2f} mA/um, {1000 * volts_apart:.2f} mV between neighbouring stacks, "
              f"which adds {between:.3f} mA to each rail and stack")
        rail_worst = max(rail_segments)
        milliamps = rail_worst[0] + between
        density = milliamps / (rail_worst[1] / 1000)
        worst_by_layer["Metal1"] = (density / (EM_DERATE * limits["Metal1"]), density, milliamps,
                                    rail_worst[2] / 1000, rail_worst[3] / 1000, "rail")
        for (x, y), stack_milliamps in into_stack.items():
            for cut, count in stack_cuts[(x, y)].items():
                if cut not in RAIL_STACK_CUTS:
                    continue
                milliamps = stack_milliamps + between
                density = milliamps / count
                ratio = density / (EM_DERATE * limits[cut])
                if ratio > worst_by_layer.get(cut, (0.0,))[0]:
                    worst_by_layer[cut] = (ratio, density, milliamps, x / 1000, y / 1000, "rail stack")

        for layer_name, (ratio, density, milliamps, x, y, source) in sorted(worst_by_layer.items()):
            unit = "mA per cut" if layer_name in below else "mA/um"
            print(f"{rail} {layer_name}: {density:.4f} {unit} ({milliamps:.3f} mA) at {x:.1f} {y:.1f} um, "
                  f"{100 * ratio:.1f}% of the derated limit {EM_DERATE * limits[layer_name]:.3g} ({source})")
        print(f"{rail}: the solver's own Metal1 figure, not judged: {solver_metal1[0]:.4f} mA/um "
              f"({solver_metal1[1]:.3f} mA) at {solver_metal1[2]:.1f} {solver_metal1[3]:.1f} um")
        if skipped:
            print(f"{rail}: not judged, in the pin metal of cells, pads and SRAMs or joining a pin to the grid: "
                  + ", ".join(f"{count} on {name} (up to {most:.3f} mA)" for name, (count, most) in sorted(skipped.items())))
        print(f"{rail} pads: " + ", ".join(f"{name} {side} {total:.1f} mA" for name, side, _, _, total in pad_currents))
        results[f"{rail} em"] = max((value[0], layer_name, value[3], value[4]) for layer_name, value in worst_by_layer.items())
        report["rails"][rail] = {"worst": worst, "layers": worst_by_layer, "pads": pad_currents,
                                 "solver_metal1": solver_metal1, "between": between, "spacing": spacing,
                                 "stack": typical, "steepest": steepest, "skipped": dict(skipped)}

    worst_drop = max(results[rail] for rail in RAILS)
    drop_ok = worst_drop <= IR_LIMIT_PCT
    drop_line = (f"ir_drop_125: {'PASS' if drop_ok else 'FAIL'} {worst_drop:.3f}% (VDD {results['VDD']:.3f}%, "
                 f"VSS {results['VSS']:.3f}%) {'within' if drop_ok else 'over'} the limit of {IR_LIMIT_PCT}% of {SUPPLY_V} V")
    ratio, layer_name, x, y = max(results[f"{rail} em"] for rail in RAILS)
    em_ok = ratio <= 1.0
    em_line = (f"supply_em: {'PASS' if em_ok else 'FAIL'} {100 * EM_DERATE * ratio:.1f}% of the LEF limit on {layer_name} "
               f"at {x:.1f} {y:.1f} um, {'within' if em_ok else 'over'} the derated {100 * EM_DERATE:.0f}%")

    ir_map(os.path.join(work, "ir_map.png"), block.getDieArea(), drops, feeds)
    write_report(os.path.join(work, "report.txt"), report, results, limits, below, drop_line, em_line)
    print(drop_line)
    print(em_line)
    return drop_ok and em_ok


try:
    passed = analyse()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
sys.exit(0 if passed else 1)
