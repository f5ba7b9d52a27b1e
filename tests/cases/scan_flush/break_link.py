"""Copy of the chip netlist with the scan input of one register in the middle of a chain tied low.

    python3 tests/cases/scan_flush/break_link.py RESULTS_DIR REPORTS_DIR OUTPUT.v [CHAIN]
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_scan_flush import final_netlist  # noqa: E402


def main():
    results, reports, output = sys.argv[1:4]
    chain = sys.argv[4] if len(sys.argv) > 4 else "5"
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    netlist = final_netlist(results, os.path.dirname(os.path.abspath(output)))

    with open(os.path.join(reports, "scan_chain_order.txt")) as order:
        registers = [line.split()[1] for line in order if line.split()[0] == chain]
    registers = [name for name in registers if not name.startswith("scan_lockup_")]
    victim = registers[len(registers) // 2]

    with open(netlist) as source:
        text = source.read()
    instance = re.compile(r"(\\" + re.escape(victim) + r"\s+\([^;]*?\.SCD\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"break_link: {victim} not found once in {netlist}")
    with open(output, "w") as target:
        target.write(text)
    print(f"break_link: chain {chain}, register {len(registers) // 2} of {len(registers)} ({victim}) "
          f"has its scan input tied low in {output}")


if __name__ == "__main__":
    main()
