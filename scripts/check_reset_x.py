"""No unknown control state after reset, in a four-state Icarus simulation of the synthesized chip.

    python3 scripts/check_reset_x.py [--netlist FILE] [--work DIR]
"""

import argparse
import concurrent.futures
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_flush import SPARE_FLOP, CheckError, icarus_version, kit_models, run, simulation_sources  # noqa: E402

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "reset_x", "reset_x_tb.sv")

RESET_AT_NS = 1.0
PERIODS_NS = {"core_clk": 8.695, "pix_clk": 10.0, "ring_clk": 50.0}

# The specification's minimum, and a reset of ten ring_clk periods
RESETS_NS = {"minimum": 60.0, "long": 500.0}

# Every domain runs this many cycles of its own clock after its release
CHECKED_CYCLES = 300
RELEASE_EDGES = 2

# A register that the RTL resets carries its reset type in its name, and the
# kit's only register resets to 0 (a register that resets to 1 has inverters
# around it), so each of their Q pins reads 0 during reset
RESET_NAME = re.compile(r"\$_DFFE?_[PN][PN][01][PN]?_$")

# The SRAM contents, the FIFO entry words and the lanes' data pipelines have
# no reset and stay unknown until written, which is allowed and only counted.
# So may the reset result outputs, which take the result buffer's entry words
# on every pix_clk edge: res_d0 and res_d1 may be unknown while res_valid is 0.
DATA_REGISTERS = [
    re.compile(r"^u_core\.u_res_tx\.res_d[01]\["),
]

# Registers without a reset that steer the pixel port: they capture the
# frame and start inputs, and the restart that resets the pixel FIFO
UNRESET_CONTROL = re.compile(r"^u_core\.u_pix_rx\.(restart_registered|(fval|lval|sstart)_(captured|previous))\$")

# Reset synchronizers, each of which must release its domain two edges of its
# own clock after rst_n rises
SYNCHRONIZERS = {
    "u_core.u_core_reset.stage2": "core_clk",
    "u_core.u_pix_reset.stage2": "pix_clk",
    "u_core.u_ring_reset.stage2": "ring_clk",
    "u_core.u_pix_rx.u_core_reset.stage2": "core_clk",
    "u_core.u_pix_rx.u_pix_reset.stage2": "pix_clk",
}

# The ring's guard, which opens after 32 idle bits of ring_in
RING_GUARD = "u_core.u_ring_if.listening"
RING_GUARD_BITS = 32

# Control state that the pins show only once traffic runs, reported by group
CONTROL_GROUPS = [
    ("result port valid flag", r"^u_core\.u_res_tx\.res_valid\$"),
    ("result port ready synchronizer", r"^u_core\.u_res_tx\.u_ready_sync\."),
    ("ring guard and frame state", r"^u_core\.u_ring_if\."),
    ("reset synchronizers", r"^u_core\.(u_pix_rx\.)?u_(core|pix|ring)_reset\."),
    ("pixel port inputs without reset", UNRESET_CONTROL.pattern),
    ("pixel receiver and FIFO pointers", r"^u_core\.u_pix_rx\."),
    ("result buffer pointers", r"^u_core\.u_res_fifo\."),
    ("result windows owed", r"^u_core\.u_result_window\."),
    ("frame sequencer", r"^u_core\.u_frame_seq\."),
    ("memory BIST", r"^u_core\.u_mbist\."),
    ("bank pipelines", r"^u_core\.u_bank_"),
    ("accumulation lanes", r"^u_core\.u_acc_lane"),
    ("decode lanes", r"^u_core\.g_\w+\.u_dec_lane"),
    ("registers and their crossings", r"^u_core\.u_regs\."),
    ("other", r""),
]


def netlist_registers(netlist):
    """Register instance names with their cell and pin connections."""
    registers = {}
    instance = re.compile(r"^\s*(sg13g2_s?dfr\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    with open(netlist) as source:
        text = source.read()
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        registers[match.group(2).lstrip("\\")] = {"cell": match.group(1), "pins": pins}
    return registers


def hierarchical(name):
    return f"reset_x_tb.dut.\\{name} .Q"


def read_vcd(path):
    """Value changes of every dumped signal, as lists of (time, value) in ps."""
    codes = {}
    scope = []
    changes = {}
    with open(path) as source:
        for line in source:
            if line.startswith("$enddefinitions"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                # A register's Q pin goes by the register's instance name
                name = ".".join(scope[2:]) if len(scope) > 2 else fields[4]
                codes.setdefault(fields[3], []).append(name)
                changes[name] = []
        now = 0
        for line in source:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                now = int(line[1:])
            elif line[0] in "01xzXZ":
                for name in codes.get(line[1:], []):
                    changes[name].append((now, line[0].lower()))
            elif line[0] == "b":
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    changes[name].append((now, value.lower()))
    return changes


class Trace:
    def __init__(self, changes):
        self.changes = changes

    def sampler(self, name):
        """Values of a signal at rising times, which must come in order."""
        changes = self.changes[name]
        position = 0
        value = "x"

        def sample(time_ps):
            nonlocal position, value
            while position < len(changes) and changes[position][0] <= time_ps:
                value = changes[position][1]
                position += 1
            return value
        return sample

    def rises(self, name):
        """Times at which a signal rises from 0."""
        times = []
        previous = "x"
        for when, value in self.changes[name]:
            if value == "1" and previous == "0":
                times.append(when)
            previous = value
        return times


def simulate(executable, work, label, reset_ns):
    release_ns = RESET_AT_NS + reset_ns
    end_ns = release_ns + (RELEASE_EDGES + CHECKED_CYCLES + 2) * max(PERIODS_NS.values())
    dump = os.path.join(work, f"{label}.vcd")
    seconds = run(["vvp", "-n", executable, f"+dump={dump}", f"+reset_ns={reset_ns}", f"+end_ns={end_ns}"],
                  os.path.join(work, f"{label}.log"), f"vvp ({label} reset)")
    return dump, seconds


def check_run(label, reset_ns, dump, seconds, all_registers, registers, instances, control, spares):
    """Prints one line per item, returns the failed items."""
    trace = Trace(read_vcd(dump))
    missing = [name for name in list(all_registers) + list(PERIODS_NS) + ["res_valid", "ring_out", "res_clk"]
               if name not in trace.changes]
    if missing:
        raise CheckError(f"{label}: {len(missing)} signals missing from {dump}, for example {missing[0]}")
    failures = []
    reset_ps = round(RESET_AT_NS * 1000)
    release_ps = round((RESET_AT_NS + reset_ns) * 1000)
    # Edges of each clock, and the cycles each domain runs after its release
    edges = {clock: trace.rises(clock) for clock in PERIODS_NS}
    cycles = {}
    for clock, times in edges.items():
        cycles[clock] = sum(1 for time_ps in times if time_ps > release_ps) - RELEASE_EDGES
        if cycles[clock] < CHECKED_CYCLES:
            raise CheckError(f"{label}: {clock} runs {cycles[clock]} cycles after its domain's release")
    print(f"{label} reset: rst_n low from {RESET_AT_NS:.0f} to {RESET_AT_NS + reset_ns:.0f} ns, then "
          + ", ".join(f"{count} {clock} cycles" for clock, count in cycles.items())
          + f" out of reset, Icarus run {seconds:.0f} s")
    every_edge = sorted({time_ps for times in edges.values() for time_ps in times if time_ps > reset_ps}
                        | {reset_ps + 500})
    in_reset = [time_ps for time_ps in every_edge if time_ps < release_ps]
    released = [time_ps for time_ps in every_edge if time_ps >= release_ps]

    # Reset registers read 0 from the assertion of rst_n, ahead of any clock edge
    late = []
    for name in registers:
        sample = trace.sampler(name)
        if any(sample(time_ps) != "0" for time_ps in in_reset):
            late.append(name)
    line = f"  reset state       {len(registers)} reset registers at 0 at {len(in_reset)} samples in reset"
    if late:
        print(f"{line}: FAIL, {len(late)} not, for example {', '.join(late[:3])}")
        failures.append(f"{label} reset state")
    else:
        print(f"{line}: PASS")

    # Control outputs: 0 in reset, known after
    for pin in ("res_valid", "ring_out", "res_clk"):
        sample = trace.sampler(pin)
        during = [sample(time_ps) for time_ps in in_reset]
        after = [sample(time_ps) for time_ps in released]
        unknown = sum(value not in "01" for value in during + after)
        if pin == "res_clk":
            good = unknown == 0
            summary = f"{unknown} unknown of {len(during) + len(after)} samples"
        else:
            busy = sum(value == "1" for value in during + after)
            good = unknown == 0 and busy == 0
            summary = f"{unknown} unknown and {busy} high of {len(during) + len(after)} samples (idle inputs)"
        print(f"  pin {pin:13s} {summary}: {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"{label} {pin}")

    # Release of each domain
    rst_n_rise = release_ps
    for name, clock in SYNCHRONIZERS.items():
        rises = [when for when in trace.rises(instances[name]) if when >= rst_n_rise]
        clock_edges = [when for when in edges[clock] if when > rst_n_rise]
        if not rises:
            print(f"  release {name} never rises: FAIL")
            failures.append(f"{label} {name}")
            continue
        count = sum(1 for when in clock_edges if when <= rises[0])
        good = count == RELEASE_EDGES
        print(f"  release {name:36s} {count} {clock} edges after rst_n rises: {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"{label} {name}")

    # Ring guard opens after 32 idle bits of the released ring domain
    guard_rises = trace.rises(instances[RING_GUARD])
    ring_release = [when for when in trace.rises(instances["u_core.u_ring_reset.stage2"]) if when >= rst_n_rise]
    if not guard_rises or not ring_release:
        print(f"  ring guard {RING_GUARD} never opens: FAIL")
        failures.append(f"{label} ring guard")
    else:
        bits = sum(1 for when in edges["ring_clk"] if ring_release[0] < when <= guard_rises[0])
        good = bits == RING_GUARD_BITS
        print(f"  ring guard {RING_GUARD} opens after {bits} idle ring_clk cycles "
              f"(specification {RING_GUARD_BITS}): {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"{label} ring guard")

    # Control state known at every clock edge after the release
    for group, names in control:
        unknown = []
        for name in names:
            sample = trace.sampler(name)
            if any(sample(time_ps) not in "01" for time_ps in released):
                unknown.append(name)
        line = f"  known {group:32s} {len(names):4d} registers at {len(released)} edges after release"
        if unknown:
            print(f"{line}: FAIL, {len(unknown)} unknown, for example {', '.join(unknown[:3])}")
            failures.append(f"{label} {group}")
        else:
            print(f"{line}: PASS")

    # Spare flops, placed after synthesis, hold Q at 0 from the start, since
    # their reset is tied low
    if spares:
        moved = [name for name in spares
                 if any(value != "0" for value in map(trace.sampler(name), in_reset + released))]
        line = f"  spare flops       {len(spares)} held at 0 at {len(in_reset) + len(released)} samples"
        if moved:
            print(f"{line}: FAIL, {len(moved)} not, for example {', '.join(moved[:3])}")
            failures.append(f"{label} spare flops")
        else:
            print(f"{line}: PASS")
    else:
        print("  spare flops       none in this netlist")

    # Data that may stay unknown, reported only
    for bus in ("res_d0", "res_d1"):
        sample = trace.sampler(bus)
        unknown = sum("x" in sample(time_ps) or "z" in sample(time_ps) for time_ps in released)
        print(f"  not checked {bus} unknown at {unknown} of {len(released)} edges while res_valid is 0, "
              "as the specification allows")
    groups = {}
    for name in all_registers:
        changes = trace.changes[name]
        if name not in registers and name not in spares and (not changes or changes[-1][1] not in "01"):
            group = ".".join(name.split(".")[:2 if name.split(".")[1].startswith("u_") else 3])
            groups[group] = groups.get(group, 0) + 1
    print(f"  not checked {sum(groups.values())} data registers without a reset unknown at the end: "
          + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/laager/results/ihp-sg13g2/laager/base/1_2_yosys.v")
    parser.add_argument("--work", default="build/gate-checks/reset_x")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    started = time.monotonic()

    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"no synthesized netlist {arguments.netlist}")
        print(f"netlist      {arguments.netlist}")
        registers = netlist_registers(arguments.netlist)
        if not registers:
            raise CheckError(f"no registers found in {arguments.netlist}")
        reset_registers = sorted(name for name in registers if RESET_NAME.search(name))
        data = [name for name in reset_registers if any(pattern.search(name) for pattern in DATA_REGISTERS)]
        unreset_control = sorted(name for name in registers if UNRESET_CONTROL.search(name))
        checked = [name for name in reset_registers if name not in data] + unreset_control
        spares = sorted(name for name in registers if SPARE_FLOP.fullmatch(name))
        print(f"registers    {len(registers)}, {len(reset_registers)} with a reset, of which {len(data)} "
              f"data registers are not held to be known after the release, {len(unreset_control)} "
              f"control registers without a reset, and {len(spares)} spare flops")

        # Control registers by group, each in the first group that it matches
        control = []
        remaining = list(checked)
        for group, pattern in CONTROL_GROUPS:
            members = [name for name in remaining if re.search(pattern, name)]
            remaining = [name for name in remaining if name not in set(members)]
            if members:
                control.append((group, members))

        # Named registers by their instance names
        instances = {}
        for name in list(SYNCHRONIZERS) + [RING_GUARD]:
            matches = [register for register in reset_registers if register.startswith(name + "$")]
            if len(matches) != 1:
                raise CheckError(f"{name} is not one reset register of the netlist")
            instances[name] = matches[0]

        # Watch list for the harness: every register's Q pin
        watch_include = os.path.join(arguments.work, "watch_list.svh")
        with open(watch_include, "w") as output:
            output.write("// Generated by scripts/check_reset_x.py\n")
            for name in sorted(registers):
                output.write(f"        $dumpvars(0, {hierarchical(name)});\n")

        version = icarus_version()
        models = kit_models(arguments.work)
        executable = os.path.join(arguments.work, "reset_x.vvp")
        compile_time = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-I", arguments.work,
                            "-o", executable, HARNESS, arguments.netlist, models] + simulation_sources(),
                           os.path.join(arguments.work, "compile.log"), "iverilog")
        print(f"simulation   {version} build {compile_time:.0f} s, clocks {', '.join(f'{clock} {period} ns' for clock, period in PERIODS_NS.items())}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(RESETS_NS)) as pool:
            runs = {label: pool.submit(simulate, executable, arguments.work, label, reset_ns)
                    for label, reset_ns in RESETS_NS.items()}
            results = {label: future.result() for label, future in runs.items()}
    except CheckError as error:
        print(f"reset_x: FAIL {error}")
        return 1

    failures = []
    try:
        for label, reset_ns in RESETS_NS.items():
            dump, seconds = results[label]
            failures += check_run(label, reset_ns, dump, seconds, registers, reset_registers, instances, control,
                                  spares)
    except CheckError as error:
        print(f"reset_x: FAIL {error}")
        return 1

    elapsed = time.monotonic() - started
    if failures:
        print(f"reset_x: FAIL {', '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"reset_x: PASS no control output or control register unknown after resets of "
          f"{' and '.join(f'{value:.0f}' for value in RESETS_NS.values())} ns ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset_x: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
