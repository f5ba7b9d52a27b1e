"""Core clock insertion delay, skew and trunk rule.

    python3 scripts/check_clock.py DATABASE.odb [WORK_FOLDER]

Each corner and mode is timed in an OpenROAD session of its own, with the
mode's SDC and propagated clocks, on nominal parasitics extracted once by
OpenRCX (the kit's rules hold one RC model), or on placement estimates where
the database has no routing. A sink is a register clock pin or an SRAM clock
pin that core_clk reaches, and its arrival is the late arrival of a rising edge
with the SDC's derates, counted from the pad pin of the core_clk pad. The trunk
is the chain of single-load nets from that pad, each of which must have a
non-default rule wider than the default width and stay off TopMetal2.
"""

import concurrent.futures
import json
import os
import subprocess
import sys

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
CLOCK = "core_clk"
MODES = {"func": "constraints/laager_func.sdc", "shift": "constraints/laager_shift.sdc"}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", f"{SRAM}_slow_1p08V_125C"],
    "typical": ["sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C", f"{SRAM}_typ_1p20V_25C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", f"{SRAM}_fast_1p32V_m55C"],
}
RCX_RULES = os.path.join(PLATFORM, "IHP_rcx_patterns.rules")
TRUNK_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}


def tcl(design, command):
    """Evaluates a Tcl command and raises on an error, which evalTclString alone hides."""
    design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
    if design.evalTclString("set ::check_status") != "0":
        raise RuntimeError(f"{command.splitlines()[0]}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


def routed(block):
    return any(net.getWire() is not None for net in block.getNets())


def clock_pad(block):
    """The pad cell on the core_clk port, and its core-side output net."""
    for iterm in block.findBTerm(CLOCK).getNet().getITerms():
        outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
        if iterm.getInst().getMaster().isPad() and outputs:
            return iterm.getInst(), outputs[0].getNet()
    raise RuntimeError(f"no pad cell on port {CLOCK}")


def wire_layers(net):
    layers = set()
    if net.getWire() is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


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

    # Sinks: register clock pins, and SRAM inputs that the clock reaches
    block = design.getBlock()
    pad, _ = clock_pad(block)
    tcl(design, f"""
        set ::sinks {{}}
        set macros [get_cells -quiet -hierarchical -filter "ref_name == {SRAM}"]
        set candidates [concat [get_pins -hierarchical * -filter is_register_clock] \\
            [get_pins -quiet -of_objects $macros -filter "direction == input"]]
        foreach pin $candidates {{
            if {{[lsearch -exact [lmap clock [get_property $pin clocks] {{get_full_name $clock}}] {CLOCK}] >= 0}} {{
                lappend ::sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
            }}
        }}
    """)
    sinks = [entry.rsplit(" ", 1) for entry in tcl(design, "join [lmap sink $::sinks {join $sink}] \\n").splitlines()]
    origin = float(tcl(design, f"get_property [get_pins {{{pad.getName()}/pad}}] arrival_max_rise"))
    arrivals = {name.strip("{}"): float(value) - origin for name, value in sinks}
    sram_pins = [name for name in arrivals if name.endswith(("/A_CLK", "/A_BIST_CLK"))]
    with open(result_path, "w") as result:
        json.dump({"arrivals": arrivals, "sram_pins": len(sram_pins), "pad": pad.getName(),
                   "parasitics": "extracted" if spef else "estimated"}, result)


def trunk(block):
    """The nets from the clock pad to the first net that branches, with their rules and layers."""
    lines = []
    faults = []
    pad, net = clock_pad(block)
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        rule = net.getNonDefaultRule()
        layers = wire_layers(net)
        widths = []
        wide = rule is not None
        for layer in block.getTech().getLayers():
            if layer.getType() != "ROUTING" or (layers and layer.getName() not in layers):
                continue
            layer_rule = rule.getLayerRule(layer) if rule else None
            width = layer_rule.getWidth() if layer_rule else layer.getWidth()
            widths.append(f"{layer.getName()} {width / 1000:g}")
            wide = wide and width > layer.getWidth()
        rule_name = rule.getName() if rule else "no rule"
        lines.append(f"trunk net {net.getName()}: {len(loads)} loads, {rule_name}, widths "
                     f"{', '.join(widths)} um, routed on {', '.join(sorted(layers)) or 'nothing yet'}")
        if len(loads) != 1:
            break
        if not wide:
            faults.append(f"{net.getName()} has no wide rule")
        if layers - TRUNK_LAYERS:
            faults.append(f"{net.getName()} on {', '.join(sorted(layers - TRUNK_LAYERS))}")
        outputs = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()
    if len(lines) == 1:
        faults.append(f"the pad drives {net.getName()}, which branches at once")
    return lines, faults


def main(database, work):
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

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for corner in CORNERS:
            for mode in MODES:
                path = os.path.join(work, f"{corner}_{mode}.json")
                jobs[(corner, mode)] = (path, pool.submit(openroad, corner, mode, database, spef, path))
    worst_insertion = (0.0, "")
    worst_skew = (0.0, "")
    for (corner, mode), (path, job) in jobs.items():
        job.result()
        with open(path) as result:
            measured = json.load(result)
        arrivals = measured["arrivals"]
        if not arrivals or measured["sram_pins"] == 0:
            raise RuntimeError(f"{corner} {mode}: {len(arrivals)} sinks, {measured['sram_pins']} SRAM clock pins")
        early = min(arrivals, key=arrivals.get)
        late = max(arrivals, key=arrivals.get)
        skew = arrivals[late] - arrivals[early]
        print(f"{corner} {mode}: {len(arrivals)} sinks ({measured['sram_pins']} SRAM clock pins), "
              f"{measured['parasitics']} parasitics, from {measured['pad']}/pad: "
              f"earliest {arrivals[early]:.3f} ns at {early}, latest {arrivals[late]:.3f} ns at {late}, "
              f"skew {skew:.3f} ns")
        worst_insertion = max(worst_insertion, (arrivals[late], f"{corner} {mode}"))
        worst_skew = max(worst_skew, (skew, f"{corner} {mode}"))

    for line in trunk_report["lines"]:
        print(line)
    insertion_ok = worst_insertion[0] <= INSERTION_LIMIT_NS
    skew_ok = worst_skew[0] <= SKEW_LIMIT_NS
    print(f"clock_insertion: {'PASS' if insertion_ok else 'FAIL'} {worst_insertion[0]:.3f} ns"
          f"{'' if insertion_ok else ' over the limit'} ({worst_insertion[1]}, limit {INSERTION_LIMIT_NS} ns)")
    print(f"clock_skew: {'PASS' if skew_ok else 'FAIL'} {worst_skew[0]:.3f} ns"
          f"{'' if skew_ok else ' over the limit'} ({worst_skew[1]}, limit {SKEW_LIMIT_NS} ns)")
    faults = trunk_report["faults"]
    print(f"clock_trunk: {'PASS' if not faults else 'FAIL'} {len(trunk_report['lines']) - 1} trunk nets"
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
            lines, faults = trunk(block)
            with open(arguments[2], "w") as result:
                json.dump({"routed": routed(block), "lines": lines, "faults": faults}, result)
        else:
            session(*arguments)
        sys.exit(0)
    if len(arguments) not in (1, 2) or not os.path.isfile(arguments[0]):
        sys.exit("usage: check_clock.py DATABASE.odb [WORK_FOLDER]")
    try:
        passed = main(arguments[0], arguments[1] if len(arguments) == 2 else "build/own-checks/clock")
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"clock_insertion: FAIL no figure, {error}")
        print(f"clock_skew: FAIL no figure, {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)
