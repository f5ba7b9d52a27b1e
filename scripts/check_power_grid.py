"""Static IR drop of VDD and VSS at 1.25 times the decode-pass power, and supply current density.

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
"""

import collections
import os
import re
import sys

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


def fail(reason):
    print(f"ir_drop_125: FAIL no figure, {reason}")
    print(f"supply_em: FAIL no figure, {reason}")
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
    for inst in block.getInsts():
        master = inst.getMaster()
        watts = timing.staticPower(inst, corner) + timing.dynamicPower(inst, corner)
        kind = "SRAM" if master.isBlock() else "cell" if master.isCore() else "pad"
        power[kind] += watts
        scaled = POWER_SCALE * watts if kind != "pad" else 0.0
        tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {scaled:.6g}")
    print(f"power at 1.0x: cells {1000 * power['cell']:.2f} mW, SRAMs {1000 * power['SRAM']:.2f} mW "
          f"(pads {1000 * power['pad']:.2f} mW, not on the core grid); analysed at {POWER_SCALE}x, "
          f"{1000 * POWER_SCALE * (power['cell'] + power['SRAM']):.2f} mW")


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

    results = {}
    for rail, (pad_master, volts) in RAILS.items():
        net = block.findNet(rail)
        wires = collections.defaultdict(list)
        vias = collections.defaultdict(list)
        for swire in net.getSWires():
            for box in swire.getWires():
                rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    vias[cuts[0].getTechLayer().getName()].append(rectangle + (len(cuts),))
                else:
                    wires[box.getTechLayer().getName()].append(rectangle)

        # Sources: where each supply pad's strap overlaps the pad
        sources = []
        for inst in block.getInsts():
            if inst.getMaster().getName() != pad_master:
                continue
            pad = inst.getBBox()
            for layer_name in ("TopMetal2", "TopMetal1"):
                for box in wires[layer_name]:
                    x0, y0 = max(box[0], pad.xMin()), max(box[1], pad.yMin())
                    x1, y1 = min(box[2], pad.xMax()), min(box[3], pad.yMax())
                    if x1 > x0 and y1 > y0:
                        sources.append((inst.getName(), layer_name, (x0 + x1) / 2000, (y0 + y1) / 2000,
                                        min(x1 - x0, y1 - y0) / 1000))
        if len(sources) != 5:
            fail(f"{len(sources)} strap feeds on {rail}, not one on each of its five pads")
        vsrc = os.path.join(work, f"{rail}.vsrc")
        with open(vsrc, "w") as output:
            for _, _, x, y, size in sources:
                output.write(f"{x:.3f},{y:.3f},{size:.3f},{volts}\n")
        print(f"{rail} fed at " + ", ".join(f"{name} ({layer_name} strap at {x:.1f} {y:.1f} um)"
                                            for name, layer_name, x, y, _ in sources))

        # Solve
        voltages = os.path.join(work, f"{rail}.voltage.csv")
        currents = os.path.join(work, f"{rail}.current.csv")
        tcl(f"set_pdnsim_net_voltage -net {rail} -voltage {volts}")
        tcl(f"analyze_power_grid -net {rail} -vsrc {vsrc} -voltage_file {voltages} -enable_em -em_outfile {currents}")
        worst = (0.0, "")
        with open(voltages) as table:
            for row in list(table)[1:]:
                instance, terminal, layer_name, x, y, voltage = row.strip().split(",")
                drop = abs(float(voltage) - volts)
                if drop > worst[0]:
                    worst = (drop, f"{instance}/{terminal} at {float(x):.1f} {float(y):.1f} um")
        if not worst[1]:
            fail(f"no voltages in {voltages}")
        results[rail] = 100 * worst[0] / SUPPLY_V
        print(f"{rail}: worst drop {1000 * worst[0]:.2f} mV, {results[rail]:.3f}% of {SUPPLY_V} V, at {worst[1]}")

        # Current density of each segment and via
        wire_index = {layer_name: index(boxes) for layer_name, boxes in wires.items()}
        via_index = {layer_name: index(boxes) for layer_name, boxes in vias.items()}
        below = {layer.getName(): layer.getLowerLayer().getName() for layer in block.getTech().getLayers()
                 if layer.getType() == "CUT" and layer.getLowerLayer()}
        via_layer = {(lower, block.getTech().findLayer(cut).getUpperLayer().getName()): cut
                     for cut, lower in below.items()}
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

        # A via array that the solver splits shares its cuts among its connections,
        # and arrays that overlap count as the larger one
        for first, second, _ in segments:
            cut = via_layer.get((first[0], second[0])) or via_layer.get((second[0], first[0]))
            if cut:
                for box in touching(via_index.get(cut, {}), first, second):
                    connections[(cut, box)] += 1

        worst_by_layer = {}
        skipped = collections.defaultdict(lambda: [0, 0.0])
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
                worst_by_layer[layer_name] = (ratio, density, milliamps, x / 1000, y / 1000)
        for layer_name, (ratio, density, milliamps, x, y) in sorted(worst_by_layer.items()):
            unit = "mA per cut" if layer_name in below else "mA/um"
            print(f"{rail} {layer_name}: {density:.4f} {unit} ({milliamps:.3f} mA) at {x:.1f} {y:.1f} um, "
                  f"{100 * ratio:.1f}% of the derated limit {EM_DERATE * limits[layer_name]:.3g}")
        if skipped:
            print(f"{rail}: not judged, in the pin metal of cells, pads and SRAMs or joining a pin to the grid: "
                  + ", ".join(f"{count} on {name} (up to {most:.3f} mA)" for name, (count, most) in sorted(skipped.items())))
        results[f"{rail} em"] = max((value[0], layer_name, value[3], value[4]) for layer_name, value in worst_by_layer.items())

    worst_drop = max(results[rail] for rail in RAILS)
    drop_ok = worst_drop <= IR_LIMIT_PCT
    print(f"ir_drop_125: {'PASS' if drop_ok else 'FAIL'} {worst_drop:.3f}% (VDD {results['VDD']:.3f}%, "
          f"VSS {results['VSS']:.3f}%) {'within' if drop_ok else 'over'} the limit of {IR_LIMIT_PCT}% of {SUPPLY_V} V")
    ratio, layer_name, x, y = max(results[f"{rail} em"] for rail in RAILS)
    em_ok = ratio <= 1.0
    print(f"supply_em: {'PASS' if em_ok else 'FAIL'} {100 * EM_DERATE * ratio:.1f}% of the LEF limit on {layer_name} "
          f"at {x:.1f} {y:.1f} um, {'within' if em_ok else 'over'} the derated {100 * EM_DERATE:.0f}%")
    return drop_ok and em_ok


try:
    passed = analyse()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
sys.exit(0 if passed else 1)
