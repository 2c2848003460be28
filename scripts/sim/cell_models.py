#!/usr/bin/env python3
import argparse
import os
import re

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--q-delay", default=None, help="delay on every flop and latch output, in ns")
    args = parser.parse_args()

    # The kit's models take their inputs through the delayed_ nets of the timing
    # checks. Neither simulator drives those without the specify block, so the
    # copy ties each one to its pin and drops the timing.
    source = os.path.join(netlist.CELL_DIR, "sg13g2_stdcell.v")
    cells = netlist.read_cells(source)
    lines = []
    kind = None
    in_specify = False
    for line in open(source):
        module = re.match(r"\s*module\s+(\w+)", line)
        if module:
            kind = cells[module.group(1)].kind
        if re.match(r"\s*specify\b", line):
            in_specify = True
        if in_specify:
            if re.match(r"\s*endspecify\b", line):
                in_specify = False
            continue
        delayed = re.match(r"\s*wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;", line)
        if delayed:
            lines.append(line)
            for name in re.split(r"\s*,\s*", delayed.group(1)):
                lines.append(f"\tassign {name} = {name[len('delayed_'):]};\n")
            continue
        output = re.match(r"(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", line)
        if output and args.q_delay and kind in ("flop", "latch"):
            line = line.replace(output.group(2), f"{output.group(2)} #({args.q_delay})", 1)
        lines.append(line)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
