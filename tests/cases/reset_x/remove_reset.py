"""Copy of the synthesized netlist with the reset pin of one control register tied inactive.

    python3 tests/cases/reset_x/remove_reset.py NETLIST OUTPUT.v [REGISTER]
"""

import os
import re
import sys


def main():
    netlist, output = sys.argv[1:3]
    register = sys.argv[3] if len(sys.argv) > 3 else "u_core.u_res_tx.res_valid"
    with open(netlist) as source:
        text = source.read()

    instance = re.compile(r"(\\" + re.escape(register) + r"\$\S*\s+\([^;]*?\.RESET_B\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b1\g<3>", text)
    if count != 1:
        sys.exit(f"remove_reset: {register} not found once in {netlist}")

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as target:
        target.write(text)
    print(f"remove_reset: {register} has its reset pin tied high in {output}")


if __name__ == "__main__":
    main()
