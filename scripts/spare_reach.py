#!/usr/bin/env python3
"""Count the spare cells that an ECO patch leaves, by kind, and their reach from the registers"""

import argparse
import collections
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--patch", help="ECO patch whose [[spare]] cells are no longer spare")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--report", required=True, help="report to write")
    arguments = parser.parse_args()

    used = set()
    if arguments.patch:
        with open(arguments.patch, "rb") as handle:
            used = {entry["instance"] for entry in tomllib.load(handle).get("spare", [])}

    # Read the placed components
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    units = None
    spares = collections.defaultdict(list)
    registers = []
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = component.match(line)
                if not found:
                    continue
                name, master, x, y = found.groups()
                name = name.replace("\\", "")
                point = (int(x) / units, int(y) / units)
                if name.startswith(arguments.spare_prefix):
                    if name in used:
                        continue
                    kind = re.sub(r"\d+$", "", name.rsplit("_", 1)[1])
                    spares[kind].append(point)
                elif master.startswith(("SDFH", "DFF")):
                    registers.append(point)
    if units is None or not registers or not spares:
        sys.exit("spare_reach: %s has no units, registers or spare cells" % arguments.def_file)
    print("spare_reach: %d registers, %d spare cells left, %d used" % (
        len(registers), sum(len(points) for points in spares.values()), len(used)))

    # Find, for each kind, the farthest register from its nearest spare of that kind
    lines = ["Spare cells left by kind, and their reach from the registers (Manhattan, cell origins)",
             "written by scripts/spare_reach.py from %s" % arguments.def_file, "",
             "%-8s %6s %10s %10s" % ("kind", "left", "reach_um", "mean_um")]
    for kind in sorted(spares):
        points = spares[kind]
        distances = [min(abs(x - sx) + abs(y - sy) for sx, sy in points) for x, y in registers]
        lines.append("%-8s %6d %10.1f %10.1f" % (kind, len(points), max(distances), sum(distances) / len(distances)))
    lines += ["", "%d spare cells left of %d, %d used by %s" % (
        sum(len(points) for points in spares.values()), sum(len(points) for points in spares.values()) + len(used),
        len(used), arguments.patch or "no patch")]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
