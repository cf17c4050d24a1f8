#!/usr/bin/env python3
# Clock gate test enables to scan_en
"""Connect the test enable (SE) of every clock gate in a flat netlist to the
scan enable port.

Synthesis ties the test enable of the clock gates that it infers to a tie-low
cell. In shift mode every gate must open, so each SE pin that is tied low is
moved to scan_en. A pin already on scan_en is left alone. Any other net on an
SE pin is an error, since it would mean a gate that scan can't open.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", default="ICGx1_ASAP7_75t_R", help="clock gate cell name")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    tie_low = set(re.findall(r"\bTIELOx\w+\s+\S+\s*\(\s*\.L\(\s*([^\s)]+)\s*\)\s*\)", text))
    if not re.search(r"\binput\s+(?:wire\s+)?" + re.escape(arguments.port) + r"\s*[;,)]", text):
        print(f"connect_gate_test: FAIL, no input port {arguments.port}", file=sys.stderr)
        return 1

    instance = re.compile(r"\b(ICG\w+)\s+(\S+)\s*\((.*?)\);", re.S)
    moved = kept = 0
    faults = []

    def rewrite(match):
        nonlocal moved, kept
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        test = re.search(r"\.SE\(\s*([^\s)]+)\s*\)", pins)
        if cell != arguments.cell:
            faults.append(f"{name} is a {cell}, not a {arguments.cell}")
            return match.group(0)
        if test is None:
            faults.append(f"{name} has no SE connection")
            return match.group(0)
        net = test.group(1)
        if net == arguments.port:
            kept += 1
            return match.group(0)
        if net in tie_low or net in ("1'b0", "1'h0"):
            moved += 1
            pins = pins[: test.start()] + f".SE({arguments.port})" + pins[test.end():]
            return f"{cell} {name} ({pins});"
        faults.append(f"{name} has SE on {net}, which is neither tied low nor {arguments.port}")
        return match.group(0)

    text = instance.sub(rewrite, text)
    for fault in faults:
        print(f"connect_gate_test: {fault}", file=sys.stderr)
    if faults:
        print(f"connect_gate_test: FAIL, {len(faults)} clock gates can't be connected", file=sys.stderr)
        return 1
    if moved + kept == 0:
        print("connect_gate_test: FAIL, no clock gate found", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"connect_gate_test: {moved} gates moved to {arguments.port}, {kept} already on it", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
