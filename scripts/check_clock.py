"""Core clock insertion delay, skew and trunk, with the clock report.

    python3 scripts/check_clock.py [-j JOBS] DATABASE.odb [WORK_FOLDER]

Each corner and mode is timed in an OpenROAD session of its own, with the
mode's SDC and propagated clocks, on nominal parasitics extracted once by
OpenRCX (the kit's rules hold one RC model), or on placement estimates where
the database has no routing. A sink is a register clock pin or an SRAM clock
pin that the clock reaches, and its arrival is the late arrival of a rising
edge with the SDC's derates, counted from the pad pin of the clock's pad. The
trunk is the chain of nets from the core_clk pad along the load that carries most of
the sinks, up to the first net where no load does. Each must have a
non-default rule wider than the default width and run on TopMetal1 or Metal5,
apart from the via stacks within END_ZONE_UM of its own pins. A trunk that is
not routed yet fails, since its layers can't be judged. The report goes to
WORK_FOLDER/clock_report.txt.
"""

import concurrent.futures
import json
import os
import subprocess
import sys

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
CLOCK = "core_clk"
OTHER_CLOCKS = ["pix_clk", "ring_clk"]
FORWARDED_CLOCK = "res_clk"
RESULT_REGISTERS = "u_core.u_res_tx.res_"
MODES = {"func": "constraints/laager_func.sdc", "shift": "constraints/laager_shift.sdc"}
MODE_CLOCKS = {"func": [CLOCK, *OTHER_CLOCKS], "shift": [CLOCK]}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", f"{SRAM}_slow_1p08V_125C"],
    "typical": ["sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C", f"{SRAM}_typ_1p20V_25C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", f"{SRAM}_fast_1p32V_m55C"],
}
RCX_RULES = os.path.join(PLATFORM, "IHP_rcx_patterns.rules")
TRUNK_LAYERS = {"Metal5", "TopMetal1"}
END_ZONE_UM = 10.0


def tcl(design, command):
    """Evaluates a Tcl command and raises on an error, which evalTclString alone hides."""
    design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
    if design.evalTclString("set ::check_status") != "0":
        raise RuntimeError(f"{command.splitlines()[0]}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


def routed(block):
    return any(net.getWire() is not None for net in block.getNets())


def port_pad(block, port):
    """The pad cell on a port, with its core-side signal pin."""
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        raise RuntimeError(f"no port {port}")
    for iterm in term.getNet().getITerms():
        inst = iterm.getInst()
        core_side = [pin for pin in inst.getITerms()
                     if pin.getMTerm().getName() in ("p2c", "c2p") and pin.getNet() is not None]
        if inst.getMaster().isPad() and core_side:
            return inst, core_side[0]
    raise RuntimeError(f"no pad cell on port {port}")


def clock_pad(block):
    """The pad cell on the core_clk port, and its core-side output net."""
    pad, pin = port_pad(block, CLOCK)
    return pad, pin.getNet()


def wire_shapes(net, units):
    """Wire segments and vias of a routed net as (kind, layers, box in um)."""
    shapes = []
    if net.getWire() is None:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    points = {}
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return shapes
        if opcode == odb.dbWireDecoder.PATH:
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = (point[0] / units, point[1] / units)
            points[decoder.getJunctionId()] = point
            if previous is not None:
                box = (min(previous[0], point[0]), min(previous[1], point[1]),
                       max(previous[0], point[0]), max(previous[1], point[1]))
                shapes.append(("wire", (decoder.getLayer().getName(),), box))
            previous = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if previous is not None:
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                shapes.append(("via", layers, (*previous, *previous)))
        elif opcode == odb.dbWireDecoder.RECT and previous is not None:
            # A patch, taken as lying at the last point
            shapes.append(("patch", (decoder.getLayer().getName(),), (*previous, *previous)))


def extract(database, spef):
    """Runs inside OpenROAD: extracts a routed database into a SPEF file."""
    tech = Tech()
    design = Design(tech)
    tcl(design, f"read_db {database}")
    tcl(design, "define_process_corner -ext_model_index 0 nominal")
    tcl(design, f"extract_parasitics -ext_model_file {RCX_RULES}")
    tcl(design, f"write_spef {spef}")


def session(corner, mode, database, spef, result_path):
    """Runs inside OpenROAD: times one corner and mode and writes the sinks' arrivals."""
    tech = Tech()
    design = Design(tech)
    for library in CORNERS[corner]:
        tcl(design, f"read_liberty {PLATFORM}/lib/{library}.lib")
    tcl(design, f"read_db {database}")
    tcl(design, f"read_sdc {MODES[mode]}")
    tcl(design, "set_propagated_clock [all_clocks]")
    if spef:
        tcl(design, f"read_spef {spef}")
    else:
        tcl(design, f"source {PLATFORM}/setRC.tcl")
        tcl(design, "estimate_parasitics -placement")

    # Sinks: register clock pins, and SRAM inputs that a clock reaches
    block = design.getBlock()
    clocks = MODE_CLOCKS[mode]
    tcl(design, f"""
        set ::sinks {{}}
        set macros [get_cells -quiet -hierarchical -filter "ref_name == {SRAM}"]
        set candidates [concat [get_pins -hierarchical * -filter is_register_clock] \\
            [get_pins -quiet -of_objects $macros -filter "direction == input"]]
        foreach pin $candidates {{
            foreach clock [get_property $pin clocks] {{
                if {{[get_full_name $clock] in {{{' '.join(clocks)}}}}} {{
                    lappend ::sinks "[get_full_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]"
                }}
            }}
        }}
    """)

    def arrival(pin):
        return float(tcl(design, f"get_property [get_pins {{{pin}}}] arrival_max_rise"))

    origins = {clock: arrival(f"{port_pad(block, clock)[0].getName()}/pad") for clock in clocks}
    arrivals = {clock: {} for clock in clocks}
    for line in tcl(design, "join $::sinks \\n").splitlines():
        clock, name, value = line.split()
        arrivals[clock][name.strip("{}")] = float(value) - origins[clock]
    measured = {"clocks": arrivals, "pad": port_pad(block, CLOCK)[0].getName(),
                "parasitics": "extracted" if spef else "estimated"}

    # The forwarded clock at its output pad, from the pix_clk pad
    if mode == "func":
        pad, core_side = port_pad(block, FORWARDED_CLOCK)
        measured["forwarded"] = {
            "pad": pad.getName(),
            "core_side": arrival(f"{pad.getName()}/{core_side.getMTerm().getName()}") - origins["pix_clk"],
            "pin": arrival(f"{pad.getName()}/pad") - origins["pix_clk"],
        }
    with open(result_path, "w") as result:
        json.dump(measured, result)


def sinks_below(iterm, memo):
    """Clock sinks at or below an input pin, through every cell with one output."""
    key = (iterm.getInst().getName(), iterm.getMTerm().getName())
    if key in memo:
        return memo[key]
    outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
    count = 1
    if len(outputs) == 1 and outputs[0].getNet() is not None and not iterm.getInst().getMaster().isBlock():
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_mux", "sg13g2_slgcp", "sg13g2_lgcp")):
            count = sum(sinks_below(load, memo) for load in outputs[0].getNet().getITerms() if load.isInputSignal())
    memo[key] = count
    return count


def trunk_load(loads, memo):
    """The load that carries most of a net's sinks, or None where the net branches."""
    counts = [(sinks_below(load, memo), load) for load in loads]
    total = sum(count for count, _ in counts)
    count, load = max(counts, key=lambda item: item[0]) if counts else (0, None)
    if load is None or 2 * count <= total:
        return None
    return load


def trunk(block):
    """The nets from the clock pad to the first net that branches, with their rules, layers and faults.
    A net whose loads include a small side branch (the test clock muxes' tap) continues along the
    load that carries most of its sinks."""
    units = block.getDbUnitsPerMicron()
    nets = []
    faults = []
    memo = {}
    pad, net = clock_pad(block)
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        main = trunk_load(loads, memo)
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        rule = net.getNonDefaultRule()
        shapes = wire_shapes(net, units)
        layers = {layer for _, names, _ in shapes for layer in names}

        # Via stacks may run down to the pins at either end
        zones = []
        for iterm in driver + loads:
            box = iterm.getBBox()
            zones.append((box.xMin() / units - END_ZONE_UM, box.yMin() / units - END_ZONE_UM,
                          box.xMax() / units + END_ZONE_UM, box.yMax() / units + END_ZONE_UM))
        lengths = {}
        stray = {}
        stray_vias = 0
        for kind, names, box in shapes:
            length = max(box[2] - box[0], box[3] - box[1])
            if kind == "wire":
                lengths[names[0]] = lengths.get(names[0], 0.0) + length
            if set(names) <= TRUNK_LAYERS:
                continue
            if any(zone[0] <= box[0] and zone[1] <= box[1] and box[2] <= zone[2] and box[3] <= zone[3]
                   for zone in zones):
                continue
            if kind == "via":
                stray_vias += 1
            for layer in set(names) - TRUNK_LAYERS:
                stray[layer] = stray.get(layer, 0.0) + (length if kind == "wire" else 0.0)

        widths = []
        wide = rule is not None
        for layer in block.getTech().getLayers():
            if layer.getType() != "ROUTING" or (layers and layer.getName() not in layers):
                continue
            layer_rule = rule.getLayerRule(layer) if rule else None
            width = layer_rule.getWidth() if layer_rule else layer.getWidth()
            spacing = layer_rule.getSpacing() if layer_rule else layer.getSpacing()
            widths.append({"layer": layer.getName(), "width": width / units, "spacing": spacing / units,
                           "default_width": layer.getWidth() / units,
                           "default_spacing": layer.getSpacing() / units,
                           "length": lengths.get(layer.getName(), 0.0),
                           "away": stray.get(layer.getName(), 0.0)})
            wide = wide and width > layer.getWidth()

        def place(iterm):
            box = iterm.getBBox()
            return [(box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units]

        nets.append({"net": net.getName(), "rule": rule.getName() if rule else "",
                     "driver": [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in driver],
                     "driver_at": [place(iterm) for iterm in driver],
                     "loads": [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads],
                     "loads_at": [place(iterm) for iterm in loads],
                     "layers": sorted(layers), "widths": widths, "branches": main is None})
        if main is None:
            break
        if not wide:
            faults.append(f"{net.getName()} has no wide rule")
        if not shapes:
            faults.append(f"{net.getName()} is not routed, so its layers can't be judged")
        if stray:
            parts = [f"{stray[layer]:.0f} um on {layer}" for layer in sorted(stray)]
            faults.append(f"{net.getName()} runs {', '.join(parts)} away from its ends, with {stray_vias} "
                          f"via{'s' if stray_vias != 1 else ''} there")
        outputs = [iterm for iterm in main.getInst().getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()
    if len(nets) == 1:
        faults.append(f"the pad drives {net.getName()}, which branches at once")
    return nets, faults


def spread(arrivals):
    early = min(arrivals, key=arrivals.get)
    late = max(arrivals, key=arrivals.get)
    return early, late, arrivals[late] - arrivals[early]


def write_report(path, database, results, trunk_report):
    lines = [f"Clock report of {database}", ""]
    first = next(iter(results.values()))
    parasitics = "extracted parasitics at nominal RC" if first["parasitics"] == "extracted" else "placement estimates"
    lines += [f"Arrivals are late arrivals of a rising edge with the SDC's derates, on {parasitics},",
              "counted from each clock's own pad pin. A sink is a register clock pin or an SRAM clock pin.", ""]

    # core_clk by corner and mode
    lines += [f"{CLOCK} from {first['pad']}/pad", ""]
    lines.append(f"{'corner':8} {'mode':6} {'sinks':>6} {'SRAM':>5} {'earliest':>9} {'latest':>9} {'skew':>7}"
                 "   latest sink")
    for (corner, mode), measured in results.items():
        arrivals = measured["clocks"][CLOCK]
        early, late, skew = spread(arrivals)
        sram = [name for name in arrivals if name.endswith(("/A_CLK", "/A_BIST_CLK"))]
        lines.append(f"{corner:8} {mode:6} {len(arrivals):6} {len(sram):5} {arrivals[early]:9.3f} "
                     f"{arrivals[late]:9.3f} {skew:7.3f}   {late}")
    lines.append("")
    lines.append("Earliest sinks:")
    for (corner, mode), measured in results.items():
        early, _, _ = spread(measured["clocks"][CLOCK])
        lines.append(f"  {corner} {mode}: {early}")
    lines.append("")

    # SRAM clock pins
    columns = list(results)
    sram = sorted({name for measured in results.values() for name in measured["clocks"][CLOCK]
                   if name.endswith(("/A_CLK", "/A_BIST_CLK"))})
    width = max(len(name) for name in sram) if sram else 10
    lines.append(f"SRAM clock pins, ns from the {CLOCK} pad")
    lines.append("")
    lines.append(f"{'pin':{width}} " + " ".join(f"{corner + ' ' + mode:>13}" for corner, mode in columns))
    for name in sram:
        values = [results[column]["clocks"][CLOCK].get(name) for column in columns]
        lines.append(f"{name:{width}} " + " ".join(f"{value:13.3f}" if value is not None else f"{'-':>13}"
                                                   for value in values))
    lines.append("")

    # Other clocks, in function
    lines.append("Other clocks in func, from their own pads")
    lines.append("")
    lines.append(f"{'clock':9} {'corner':8} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}   latest sink")
    for clock in OTHER_CLOCKS:
        for (corner, mode), measured in results.items():
            if mode != "func":
                continue
            arrivals = measured["clocks"][clock]
            if not arrivals:
                lines.append(f"{clock:9} {corner:8} {0:6}")
                continue
            early, late, skew = spread(arrivals)
            lines.append(f"{clock:9} {corner:8} {len(arrivals):6} {arrivals[early]:9.3f} {arrivals[late]:9.3f} "
                         f"{skew:7.3f}   {late}")
    lines.append("")

    # Forwarded clock against the result registers
    lines.append(f"{FORWARDED_CLOCK} against the result registers ({RESULT_REGISTERS}*) in func, ns from the "
                 "pix_clk pad")
    lines.append("")
    lines.append(f"{'corner':8} {'pad input':>10} {'pad pin':>8} {'registers':>10} {'earliest':>9} {'latest':>9}"
                 f" {'lead':>7}")
    for (corner, mode), measured in results.items():
        if mode != "func":
            continue
        forwarded = measured["forwarded"]
        registers = {name: value for name, value in measured["clocks"]["pix_clk"].items()
                     if name.startswith(RESULT_REGISTERS)}
        if not registers:
            lines.append(f"{corner:8} {forwarded['core_side']:10.3f} {forwarded['pin']:8.3f} {0:10}")
            continue
        early, late, _ = spread(registers)
        lines.append(f"{corner:8} {forwarded['core_side']:10.3f} {forwarded['pin']:8.3f} {len(registers):10} "
                     f"{registers[early]:9.3f} {registers[late]:9.3f} "
                     f"{registers[early] - forwarded['core_side']:7.3f}")
    forwarded_pad = next(measured["forwarded"]["pad"] for measured in results.values() if "forwarded" in measured)
    lines.append(f"The lead is the earliest register's arrival less the arrival at the input of {forwarded_pad}.")
    lines.append("")

    # Trunk
    lines.append(f"{CLOCK} trunk from the pad to the first branch, on {' and '.join(sorted(TRUNK_LAYERS))} "
                 f"apart from via stacks within {END_ZONE_UM:g} um of its pins")
    lines.append("")
    for net in trunk_report["nets"]:
        role = "first branch, beyond the trunk," if net["branches"] else "trunk"
        lines.append(f"{role} net {net['net']}, rule {net['rule'] or 'none'}, "
                     f"routed on {', '.join(net['layers']) or 'nothing yet'}")
        for name, (x, y) in zip(net["driver"], net["driver_at"]):
            lines.append(f"  driver {name} at ({x:.1f}, {y:.1f}) um")
        for name, (x, y) in list(zip(net["loads"], net["loads_at"]))[:8]:
            lines.append(f"  load {name} at ({x:.1f}, {y:.1f}) um")
        if len(net["loads"]) > 8:
            lines.append(f"  and {len(net['loads']) - 8} more loads")
        lines.append(f"  {'layer':10} {'width':>6} {'spacing':>8} {'default':>8} {'wire um':>8} {'away um':>8}")
        for entry in net["widths"]:
            lines.append(f"  {entry['layer']:10} {entry['width']:6.2f} {entry['spacing']:8.2f} "
                         f"{entry['default_width']:8.2f} {entry['length']:8.1f} {entry['away']:8.1f}")
        lines.append("")
    lines.append("Width and spacing are the rule's, default is the layer's own width, and away is the wire")
    lines.append("length outside the via-stack zones at the net's pins.")
    lines.append("")
    with open(path, "w") as report:
        report.write("\n".join(lines))


def main(database, work, jobs):
    os.makedirs(work, exist_ok=True)
    database = os.path.abspath(database)
    me = os.path.abspath(__file__)

    def openroad(*arguments):
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python", me, "--", *arguments]
        log = os.path.join(work, "_".join(os.path.basename(argument) for argument in arguments[:2]) + ".log")
        with open(log, "w") as output:
            if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
                raise RuntimeError(f"OpenROAD failed, see {log}")

    # Parasitics of a routed database
    openroad("trunk", database, os.path.join(work, "trunk.json"))
    with open(os.path.join(work, "trunk.json")) as result:
        trunk_report = json.load(result)
    spef = ""
    if trunk_report["routed"]:
        spef = os.path.join(work, "nominal.spef")
        openroad("extract", database, spef)

    jobs_by_run = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for corner in CORNERS:
            for mode in MODES:
                path = os.path.join(work, f"{corner}_{mode}.json")
                jobs_by_run[(corner, mode)] = (path, pool.submit(openroad, corner, mode, database, spef, path))
    results = {}
    worst_insertion = (0.0, "")
    worst_skew = (0.0, "")
    for (corner, mode), (path, job) in jobs_by_run.items():
        job.result()
        with open(path) as result:
            measured = json.load(result)
        results[(corner, mode)] = measured
        arrivals = measured["clocks"][CLOCK]
        sram_pins = [name for name in arrivals if name.endswith(("/A_CLK", "/A_BIST_CLK"))]
        if not arrivals or not sram_pins:
            raise RuntimeError(f"{corner} {mode}: {len(arrivals)} sinks, {len(sram_pins)} SRAM clock pins")
        for clock in MODE_CLOCKS[mode]:
            if not measured["clocks"][clock]:
                raise RuntimeError(f"{corner} {mode}: no sinks of {clock}")
        early, late, skew = spread(arrivals)
        print(f"{corner} {mode}: {len(arrivals)} sinks ({len(sram_pins)} SRAM clock pins), "
              f"{measured['parasitics']} parasitics, from {measured['pad']}/pad: "
              f"earliest {arrivals[early]:.3f} ns at {early}, latest {arrivals[late]:.3f} ns at {late}, "
              f"skew {skew:.3f} ns")
        worst_insertion = max(worst_insertion, (arrivals[late], f"{corner} {mode}"))
        worst_skew = max(worst_skew, (skew, f"{corner} {mode}"))

    report_path = os.path.join(work, "clock_report.txt")
    write_report(report_path, database, results, trunk_report)
    print(f"clock report: {report_path}")

    for net in trunk_report["nets"]:
        widths = ", ".join(f"{entry['layer']} {entry['width']:g}" for entry in net["widths"])
        print(f"trunk net {net['net']}: {len(net['loads'])} loads, {net['rule'] or 'no rule'}, widths {widths} um, "
              f"routed on {', '.join(net['layers']) or 'nothing yet'}")
    insertion_ok = worst_insertion[0] <= INSERTION_LIMIT_NS
    skew_ok = worst_skew[0] <= SKEW_LIMIT_NS
    print(f"clock_insertion: {'PASS' if insertion_ok else 'FAIL'} {worst_insertion[0]:.3f} ns"
          f"{'' if insertion_ok else ' over the limit'} ({worst_insertion[1]}, limit {INSERTION_LIMIT_NS} ns)")
    print(f"clock_skew: {'PASS' if skew_ok else 'FAIL'} {worst_skew[0]:.3f} ns"
          f"{'' if skew_ok else ' over the limit'} ({worst_skew[1]}, limit {SKEW_LIMIT_NS} ns)")
    faults = trunk_report["faults"]
    print(f"clock_trunk: {'PASS' if not faults else 'FAIL'} {len(trunk_report['nets']) - 1} trunk nets"
          f"{' ' + '; '.join(faults) if faults else ''}")
    return insertion_ok and skew_ok and not faults


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    if arguments and arguments[0] in ("trunk", "extract", *CORNERS):
        import odb
        from openroad import Design, Tech
        if arguments[0] == "extract":
            extract(*arguments[1:])
        elif arguments[0] == "trunk":
            database = odb.dbDatabase.create()
            odb.read_db(database, arguments[1])
            block = database.getChip().getBlock()
            nets, faults = trunk(block)
            with open(arguments[2], "w") as result:
                json.dump({"routed": routed(block), "nets": nets, "faults": faults}, result)
        else:
            session(*arguments)
        sys.exit(0)
    jobs = 4
    if len(arguments) >= 2 and arguments[0] == "-j" and arguments[1].isdigit():
        jobs = max(1, int(arguments[1]))
        arguments = arguments[2:]
    if len(arguments) not in (1, 2) or not os.path.isfile(arguments[0]):
        sys.exit("usage: check_clock.py [-j JOBS] DATABASE.odb [WORK_FOLDER]")
    try:
        passed = main(arguments[0], arguments[1] if len(arguments) == 2 else "build/own-checks/clock", jobs)
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"clock_insertion: FAIL no figure, {error}")
        print(f"clock_skew: FAIL no figure, {error}")
        print(f"clock_trunk: FAIL no figure, {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)
