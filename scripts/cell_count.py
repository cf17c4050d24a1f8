#!/usr/bin/env python3
# Placed cell count against the plan

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_spares  # noqa: E402
from def_reader import Def, ParseError  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")
GROUPS = (("clock gate", "ICG"), ("flip-flop", "SDF"), ("flip-flop", "DFF"), ("latch", "DLL"), ("latch", "DHL"),
          ("buffer", "BUF"), ("buffer", "HB"), ("inverter", "INV"), ("inverter", "CKINV"), ("tie", "TIE"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--planned", type=int, required=True)
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--eco-patch", help="ECO patch whose [[spare]] cells count as placed cells")
    arguments = parser.parse_args()

    used = {}
    if arguments.eco_patch:
        used = eco_spares.load(arguments.eco_patch, arguments.spare_prefix, "cell_count")
        if used is None:
            return 1

    print("cell_count: reading %s" % arguments.def_file)
    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
    except OSError as error:
        print("cell_count: FAIL, %s" % error)
        return 1
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print("cell_count: FAIL, no COMPONENTS section")
        return 1
    declared = int(section.group(1))
    counts = collections.Counter()
    spares = collections.Counter()
    used_spares = collections.Counter()
    loose_spares = []
    unplaced = 0
    total = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M):
        total += 1
        name, master = match.group(1), match.group(2)
        if not re.search(r"\+\s+(PLACED|FIXED)", match.group(3)):
            unplaced += 1
        if name.startswith(arguments.spare_prefix):
            if not re.search(r"\+\s+FIXED", match.group(3)):
                loose_spares.append(name)
            if name.replace("\\", "") not in used:
                spares[master] += 1
                continue
            used_spares[master] += 1
        if PHYSICAL.match(master):
            counts["tap and filler"] += 1
        elif MACRO.match(master):
            counts["macro"] += 1
        else:
            group = next((name for name, prefix in GROUPS if master.startswith(prefix)), "logic")
            counts[group] += 1
    if total != declared:
        print("cell_count: FAIL, %d components read of %d declared" % (total, declared))
        return 1
    if unplaced:
        print("cell_count: FAIL, %d components are not placed" % unplaced)
        return 1
    if loose_spares:
        print("cell_count: FAIL, %d spare cells are not fixed, first %s" % (len(loose_spares), loose_spares[0]))
        return 1
    if arguments.eco_patch:
        failures = check_spares(arguments.def_file, used, arguments.spare_prefix)
        if failures:
            for failure in failures:
                print("cell_count: FAIL %s" % failure)
            print("cell_count: FAIL, %d spare cells do not match %s" % (len(failures), arguments.eco_patch))
            return 1

    cells = sum(number for group, number in counts.items() if group not in ("tap and filler", "macro"))
    for group, number in sorted(counts.items(), key=lambda item: -item[1]):
        print("cell_count: %-16s %7d" % (group, number))
    if arguments.eco_patch:
        for master, number in sorted(used_spares.items()):
            print("cell_count: used spare %-21s %5d" % (master, number))
        print("cell_count: %d placed standard cells without taps, fillers and unused spares, %d of them used spares, "
              "%.0f%% of the %d planned (%+d)" % (cells, sum(used_spares.values()), 100.0 * cells / arguments.planned,
                                                arguments.planned, cells - arguments.planned))
    else:
        print("cell_count: %d placed standard cells without taps, fillers and spares, %.0f%% of the %d planned (%+d)"
              % (cells, 100.0 * cells / arguments.planned, arguments.planned, cells - arguments.planned))
    spare_count = sum(spares.values())
    for master, number in sorted(spares.items()):
        print("cell_count: spare %-26s %5d" % (master, number))
    print("cell_count: %d %sspare cells, all fixed, %.2f%% of the placed cells with them"
          % (spare_count, "unused " if arguments.eco_patch else "",
             100.0 * spare_count / (cells + spare_count) if cells + spare_count else 0.0))
    print("cell_count: reported only, the size limit itself is judged by the sign-off run")
    return 0


def check_spares(path, used, prefix):
    # Read the spare and tie cells' pins from the nets, and hold them to the patch
    try:
        design = Def(path)
    except (OSError, ParseError) as error:
        return ["cannot read the nets of %s: %s" % (path, error)]
    wanted = {name for name, (master, *_) in design.components.items()
              if name.startswith(prefix) or master.startswith("TIE")}
    pins = collections.defaultdict(dict)
    for net, content in design.nets.items():
        for instance, pin in content["connections"]:
            if instance in wanted:
                pins[instance][pin] = net
    return eco_spares.check(((name, design.components[name][0], pins[name]) for name in wanted), used, prefix)


if __name__ == "__main__":
    sys.exit(main())
