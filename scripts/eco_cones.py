"""Fan-in cones of the registers that an ECO changes, in two synthesized netlists.

    python3 scripts/eco_cones.py OLD.v NEW.v REGISTERS.txt [--liberty LIB ...]

REGISTERS.txt lists one register per line by its RTL name (as synthesis
names the flip-flop, without the $_ suffix); a line starting with '+' is a
register that only the new netlist has. A cone runs back from the register's
D pin through logic cells to flip-flops, latches, macros and ports. The
report gives each netlist's cells, the cells of the cones, and the cells
whose type the two netlists count differently. It fails on a register that
is missing or on a cell type without Liberty.
"""

import argparse
import collections
import glob
import os
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp)")


def liberty_outputs(paths):
    outputs = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module laager_chip"):]
    cells = {}
    for match in re.finditer(r"\n\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, ports = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", ports))
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pins.items()})
    return cells


def cones(cells, outputs, registers):
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            raise SystemExit(f"eco_cones: no Liberty for {master}")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                driver[net] = name
    by_register = {}
    for name in cells:
        base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
        by_register.setdefault(base, name)
    found = set()
    missing = []
    for register in registers:
        if register not in by_register:
            missing.append(register)
            continue
        master, pins = cells[by_register[register]]
        stack = [pins.get("D", "")]
        seen_nets = set()
        while stack:
            net = stack.pop()
            if not net or net in seen_nets or net not in driver:
                continue
            seen_nets.add(net)
            cell = driver[net]
            cell_master, cell_pins = cells[cell]
            if SEQUENTIAL.match(cell_master) or cell_master.startswith("RM_") or "IOPad" in cell_master:
                continue
            if cell in found:
                continue
            found.add(cell)
            stack.extend(net for pin, net in cell_pins.items() if pin not in outputs[cell_master])
    return found, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("registers")
    parser.add_argument("--liberty", nargs="*")
    arguments = parser.parse_args()
    libraries = arguments.liberty or glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib/*typ_1p20V_25C.lib"))
    libraries += glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                        "platforms/ihp-sg13g2/lib/sg13g2_io_typ*.lib"))
    outputs = liberty_outputs(libraries)

    changed = []
    added = []
    for line in open(arguments.registers):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("+"):
            added.append(line[1:].strip())
        else:
            changed.append(line)

    old_cells = read_netlist(arguments.old)
    new_cells = read_netlist(arguments.new)
    old_cone, old_missing = cones(old_cells, outputs, changed)
    new_cone, new_missing = cones(new_cells, outputs, changed + added)
    status = 0
    for register in old_missing:
        print(f"eco_cones: FAIL {register} is not in {arguments.old}")
        status = 1
    for register in new_missing:
        print(f"eco_cones: FAIL {register} is not in {arguments.new}")
        status = 1

    old_types = collections.Counter(master for master, _ in old_cells.values())
    new_types = collections.Counter(master for master, _ in new_cells.values())
    differing = sum(abs(new_types[master] - old_types[master]) for master in set(old_types) | set(new_types))
    print(f"registers changed: {len(changed)}, added: {len(added)}")
    print(f"cells: {len(old_cells)} before, {len(new_cells)} after, {len(new_cells) - len(old_cells):+d}")
    print(f"cells counted differently by type: {differing}")
    print(f"cone cells of the changed registers before: {len(old_cone)}")
    print(f"cone cells of the changed and added registers after: {len(new_cone)}")
    print(f"eco_cones: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
