"""Scan shift through every chain of the gate-level chip, in Icarus Verilog.

    python3 scripts/check_scan_flush.py [--results DIR] [--reports DIR] [--netlist FILE] [--work DIR]
"""

import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16
PLATFORM_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/verilog")
SRAM_CORE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
SRAM_MODEL = os.path.join(PLATFORM_VERILOG, "RM_IHPSG13_1P_512x64_c2_bm_bist.v")
PAD_MODEL = os.path.join(PLATFORM_VERILOG, "sg13g2_io.v")
CELL_MODEL = os.path.join(PLATFORM_VERILOG, "sg13g2_stdcell.v")
HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_flush_tb.sv")
WRITE_NETLIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "write_netlist.tcl")

# A latch open while its launching clock is low passes the bit in the same
# cycle, so such a lockup adds no shift stage
LOCKUP_STAGES = {"sg13g2_dllrq_1": 0, "sg13g2_dllr_1": 0}

# The kit's register models switch Q in the same time step as the clock, so
# a register whose clock passes more buffers or a clock gate than its
# neighbour's would take the neighbour's new value. Q gets a delay far below
# the period.
Q_DELAY_NS = 0.1

# Spare flops for metal-only changes sit in no chain and hold Q at 0 with
# these pins tied low, while their CLK is on the core clock
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")
SPARE_LOW_PINS = ("RESET_B", "D")

PATTERN = "0011"
MARKER_AT = 16
MARKER_LENGTH = 12


class CheckError(Exception):
    pass


def kit_models(work):
    """Copy of the kit's cell models with a delay on every register and latch output."""
    path = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(CELL_MODEL) as source:
        lines = source.read().splitlines(keepends=True)
    delayed = set()
    module = None
    sequential = False
    body = []
    output = []
    for line in lines:
        start = re.match(r"\s*module\s+(\w+)", line)
        if start:
            module = start.group(1)
            sequential = False
            body = []
        if module is None:
            output.append(line)
            continue
        body.append(line)
        if re.match(r"\s*ihp_(dff|latch)", line):
            sequential = True
        if re.match(r"\s*endmodule", line):
            for body_line in body:
                changed = re.sub(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({Q_DELAY_NS}) (\2, ", body_line)
                if changed != body_line and sequential:
                    delayed.add(module)
                    body_line = changed
                output.append(body_line)
            module = None
    for needed in ("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1", "sg13g2_dllrq_1"):
        if needed not in delayed:
            raise CheckError(f"no delay given to {needed} in {CELL_MODEL}")
    with open(path, "w") as target:
        target.write("".join(output))
    return path


def icarus_version():
    """Version of the Icarus on the path. Under Icarus 12 every register of the kit's models stays unknown."""
    try:
        result = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"iverilog cannot run: {error}")
    found = re.search(r"Icarus Verilog version (\d+)\.(\d+)", result.stdout)
    if not found:
        raise CheckError(f"iverilog -V gives no version: {result.stdout[:80]}{result.stderr[:80]}")
    if int(found.group(1)) < 13:
        raise CheckError(f"Icarus {found.group(1)}.{found.group(2)} found, the kit's models need Icarus 13")
    return f"Icarus {found.group(1)}.{found.group(2)}"


def simulation_sources():
    for path in (CELL_MODEL, PAD_MODEL, SRAM_MODEL, SRAM_CORE):
        if not os.path.isfile(path):
            raise CheckError(f"missing kit model {path}")
    return [PAD_MODEL, SRAM_MODEL, SRAM_CORE]


def run(command, log, what):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"{what} cannot run: {error}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log}: " + " | ".join(tail))
    return time.monotonic() - started


def final_netlist(results, work):
    """The newest netlist of the flow, written from its database where the stage left none."""
    candidates = [os.path.join(results, f"{stage}.{kind}") for stage in ("6_final", "5_route", "4_cts", "3_place")
                  for kind in ("v", "odb")]
    present = [path for path in candidates if os.path.isfile(path)]
    if not present:
        raise CheckError(f"no final, routed, tree or placed netlist or database in {results}")
    newest = max(present, key=lambda path: (os.path.getmtime(path), path.endswith(".v")))
    if not newest.endswith(".odb"):
        return newest
    netlist = os.path.join(work, os.path.basename(newest)[:-len("odb")] + "v")
    environment = dict(os.environ, SCAN_FLUSH_DB=newest, SCAN_FLUSH_NETLIST=netlist)
    started = time.monotonic()
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", WRITE_NETLIST],
                                env=environment, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"openroad cannot run: {error}")
    if result.returncode != 0 or not os.path.isfile(netlist) or os.path.getmtime(netlist) < started - 1:
        raise CheckError(f"openroad could not write a netlist from {newest}: {result.stdout[-400:]}{result.stderr[-400:]}")
    print(f"netlist      written from {newest} in {time.monotonic() - started:.0f} s")
    return netlist


def read_chain_report(reports):
    path = os.path.join(reports, "scan_chains.txt")
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:5] != ["chain", "length", "scan_in", "scan_out", "lockups"]:
            raise CheckError(f"unexpected header in {path}: {' '.join(header)}")
        for line in report:
            if not line.strip():
                continue
            fields = re.match(r"(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+), (\S+)$", line.strip())
            if not fields:
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
            chain = int(fields.group(1))
            chains[chain] = {
                "length": int(fields.group(2)),
                "scan_in": fields.group(3),
                "scan_out": fields.group(4),
                "lockups": int(fields.group(5)),
                "first": fields.group(6),
                "last": fields.group(7),
            }
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, entry in chains.items():
        scan_in = f"pix_d0[{chain}]" if chain < 8 else f"pix_d1[{chain - 8}]"
        if entry["scan_in"] != scan_in or entry["scan_out"] != f"res_d0[{chain}]":
            raise CheckError(f"chain {chain} runs from {entry['scan_in']} to {entry['scan_out']}, "
                             f"not from {scan_in} to res_d0[{chain}]")
    return path, chains


def netlist_instances(netlist):
    """Instance name to cell name, for the registers and latches of the netlist."""
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_(?:s?dfr\w+|dl\w+))\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def spare_flop_faults(netlist, spares):
    """Spare flops with a pin that no tie-low cell drives."""
    with open(netlist) as source:
        text = source.read()
    low_nets = set(re.findall(r"\bsg13g2_tielo\s+(?:\\\S+|\w+)\s*\(\s*\.L_LO\(([^()]*)\)", text))
    faults = []
    for name in spares:
        match = re.search(r"\bsg13g2_dfr\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))) if match else {}
        untied = [pin for pin in SPARE_LOW_PINS if pins.get(pin, "").strip() not in low_nets]
        if untied:
            faults.append(f"{name} {', '.join(untied)}")
    return faults


def stimulus_bits(chain, cycles):
    """0011 repeated, with a marker of four ones, the chain number and four zeros."""
    bits = [PATTERN[cycle % len(PATTERN)] for cycle in range(cycles)]
    marker = "1111" + format(chain, "04b") + "0000"
    bits[MARKER_AT:MARKER_AT + len(marker)] = list(marker)
    return "".join(bits)


def seen_length(sent, received):
    """Smallest delay at which the received stream equals the sent one with no unknown bit."""
    marker = sent[MARKER_AT:MARKER_AT + MARKER_LENGTH]
    for delay in range(len(received) - MARKER_AT - MARKER_LENGTH):
        if received[delay:] == sent[:len(received) - delay]:
            return delay, None
    found = received.find(marker)
    if found < 0:
        known = [sample for sample, value in enumerate(received) if value in "01"]
        if not known:
            return None, "marker never seen, every sample unknown"
        return None, f"marker never seen, known from sample {known[0]} on, " \
                     f"{len(received) - len(known)} of {len(received)} samples unknown"
    delay = found - MARKER_AT
    if delay < 0:
        return None, f"marker {-delay} samples before it was sent"
    sample = next(sample for sample in range(delay, len(received)) if received[sample] != sent[sample - delay])
    return None, f"marker after {delay} samples, but sample {sample} reads {received[sample]} for {sent[sample - delay]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/laager/results/ihp-sg13g2/laager/base")
    parser.add_argument("--reports", default="build/laager/reports/ihp-sg13g2/laager/base")
    parser.add_argument("--netlist", help="gate-level netlist in place of the flow's newest")
    parser.add_argument("--work", default="build/gate-checks/scan_flush")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    started = time.monotonic()

    try:
        report, chains = read_chain_report(arguments.reports)
        netlist = arguments.netlist or final_netlist(arguments.results, arguments.work)
        if not os.path.isfile(netlist):
            raise CheckError(f"no netlist {netlist}")
        print(f"netlist      {netlist}")
        print(f"chain report {report}")

        # Chain ends and lockup latches as the netlist has them
        instances = netlist_instances(netlist)
        for chain, entry in chains.items():
            for end in ("first", "last"):
                if entry[end] not in instances:
                    raise CheckError(f"chain {chain}: {end} register {entry[end]} is not in the netlist")
            entry["expected"] = entry["length"]
            lockups = [name for name in instances if re.fullmatch(rf"scan_lockup_{chain}_\d+", name)]
            if len(lockups) != entry["lockups"]:
                raise CheckError(f"chain {chain}: report names {entry['lockups']} lockups, netlist has {len(lockups)}")
            for lockup in lockups:
                if instances[lockup] not in LOCKUP_STAGES:
                    raise CheckError(f"chain {chain}: lockup {lockup} is a {instances[lockup]}, "
                                     "not a latch open on the low clock phase")
                entry["expected"] += LOCKUP_STAGES[instances[lockup]]

        # Every register is on a chain of the report or is a spare flop,
        # which is counted apart and must hold Q at 0
        scan_registers = [name for name, cell in instances.items() if cell.startswith("sg13g2_sdf")]
        spares = sorted(name for name in instances if SPARE_FLOP.fullmatch(name))
        others = [name for name, cell in instances.items()
                  if cell.startswith("sg13g2_df") and name not in spares]
        chained = sum(entry["length"] for entry in chains.values())
        if len(scan_registers) != chained:
            raise CheckError(f"{len(scan_registers)} scan registers in the netlist, {chained} on the report's chains")
        if others:
            raise CheckError(f"{len(others)} registers without a scan input that are no spare, first {others[0]}")
        untied = spare_flop_faults(netlist, spares)
        if untied:
            raise CheckError(f"{len(untied)} spare flops not held at 0, first {untied[0]} not tied low")
        print(f"registers    {len(scan_registers)} on the chains, {len(spares)} spare flops in no chain with "
              f"{', '.join(SPARE_LOW_PINS)} tied low")

        # Stimulus, one line of sixteen scan inputs per shift cycle
        cycles = max(entry["expected"] for entry in chains.values()) + 96
        sent = {chain: stimulus_bits(chain, cycles) for chain in chains}
        stimulus = os.path.join(arguments.work, "stimulus.txt")
        with open(stimulus, "w") as output:
            for cycle in range(cycles):
                output.write("".join(sent[chain][cycle] for chain in reversed(range(CHAIN_COUNT))) + "\n")

        # Icarus build and run
        version = icarus_version()
        models = kit_models(arguments.work)
        executable = os.path.join(arguments.work, "scan_flush.vvp")
        compile_time = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", executable,
                            HARNESS, netlist, models] + simulation_sources(),
                           os.path.join(arguments.work, "compile.log"), "iverilog")
        trace = os.path.join(arguments.work, "trace.txt")
        run_time = run(["vvp", "-n", executable, f"+stimulus={stimulus}", f"+trace={trace}", f"+cycles={cycles}"],
                       os.path.join(arguments.work, "run.log"), "vvp")
        with open(trace) as source:
            samples = [line.split() for line in source if line.strip()]
        if len(samples) != cycles or any(len(sample) != 3 for sample in samples):
            raise CheckError(f"trace {trace} holds {len(samples)} samples of {cycles}")
        print(f"simulation   {cycles} shift cycles at 25 MHz, {version} build {compile_time:.0f} s, run {run_time:.0f} s")
    except CheckError as error:
        print(f"scan_flush: FAIL {error}")
        return 1

    # Each chain against the report
    failures = []
    registers = 0
    for chain in range(CHAIN_COUNT):
        entry = chains[chain]
        received = "".join(sample[0][17 - chain] for sample in samples)
        delay, problem = seen_length(sent[chain], received)
        registers += entry["length"]
        expected = entry["expected"]
        verdict = "PASS" if delay == expected else "FAIL"
        seen = str(delay) if delay is not None else "none"
        detail = "" if problem is None else f" ({problem})"
        if delay is not None and delay != expected:
            detail = f" (shifted by {delay} samples, {delay - expected:+d} against the report)"
        print(f"chain {chain:2d}  {entry['scan_in']:9s} -> {entry['scan_out']:10s} registers {entry['length']:4d} "
              f"lockups {entry['lockups']}  expected {expected:4d}  seen {seen:>4s}  {verdict}{detail}")
        if verdict == "FAIL":
            failures.append(f"chain {chain}")

    # Result outputs that scan does not use stay at 0
    held = [(f"res_d0[{bit}]", sample[0][17 - bit]) for sample in samples for bit in (16, 17)]
    held += [(f"res_d1[{bit}]", sample[1][17 - bit]) for sample in samples for bit in range(18)]
    held += [("res_valid", sample[2]) for sample in samples]
    wrong = sorted({name for name, value in held if value != "0"})
    print(f"held at 0    res_d0[17:16], res_d1, res_valid over {cycles} samples: "
          + ("PASS" if not wrong else f"FAIL ({', '.join(wrong)})"))
    if wrong:
        failures.append("held outputs")

    elapsed = time.monotonic() - started
    if failures:
        print(f"scan_flush: FAIL {', '.join(failures)} ({os.path.basename(netlist)}, {elapsed:.0f} s)")
        return 1
    print(f"scan_flush: PASS {CHAIN_COUNT} chains, {registers} registers, every chain shifts its length "
          f"with no unknown bit ({os.path.basename(netlist)}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_flush: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
