#!/usr/bin/env python3
# Cell count by type and threshold flavour
"""Count the cells of a gate netlist by type and by threshold flavour.

Standard cells are told apart by the suffix of the kit's names (_R, _L, _SL,
_SRAM). Other instances (macros) and the spare cells, by their name prefix,
are counted apart and left out of the shares. The run fails if the SLVT share of standard cells exceeds the limit,
or if the netlist holds no standard cell. Spare cells that an ECO patch puts to
use count as standard cells, and the run then also fails when a spare's pins do
not match the patch.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_spares  # noqa: E402
from clock_gating import Failure, read_netlist  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


def read_cells(path, spare_prefix, used=()):
    counts = collections.Counter()
    spares = collections.Counter()
    used_spares = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2).lstrip("\\")
                if name in used:
                    used_spares[match.group(1)] += 1
                    counts[match.group(1)] += 1
                elif spare_prefix and name.startswith(spare_prefix):
                    spares[match.group(1)] += 1
                else:
                    counts[match.group(1)] += 1
    return counts, spares, used_spares


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return FLAVOURS[match.group(1)] if match else None


def group_of(kind):
    for prefix, group in (("ICG", "clock gate"), ("DFF", "flip-flop"), ("SDF", "flip-flop"), ("DHL", "latch"),
                          ("DLL", "latch"), ("TIE", "tie"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                          ("FA", "adder"), ("HA", "adder"), ("TAP", "physical"), ("FILL", "physical"), ("DECAP", "physical")):
        if kind.startswith(prefix):
            return group
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=28.0)
    parser.add_argument("--report", help="file for the tables, besides standard output")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="instance name prefix of the spare cells, which are counted apart and left out of the shares")
    parser.add_argument("--eco-patch", help="ECO patch whose [[spare]] cells count as standard cells")
    parser.add_argument("--top", default="wou", help="module that holds the spare cells, read with --eco-patch")
    arguments = parser.parse_args()

    used = {}
    failures = []
    if arguments.eco_patch:
        used = eco_spares.load(arguments.eco_patch, arguments.spare_prefix, "slvt_share", sys.stderr)
        if used is None:
            return 1
        try:
            instances = read_netlist(arguments.netlist, arguments.top)[0]
        except (OSError, Failure) as error:
            print(f"slvt_share: FAIL, {error}", file=sys.stderr)
            return 1
        failures = eco_spares.check(((name, master, pins) for master, name, pins in instances),
                                    used, arguments.spare_prefix)

    print(f"slvt_share: reading {arguments.netlist}", file=sys.stderr)
    counts, spares, used_spares = read_cells(arguments.netlist, arguments.spare_prefix, used)
    by_flavour = collections.Counter()
    by_kind = collections.defaultdict(collections.Counter)
    by_group = collections.Counter()
    others = collections.Counter()
    for cell, number in counts.items():
        flavour = flavour_of(cell)
        if flavour is None:
            others[cell] += number
            continue
        by_flavour[flavour] += number
        kind = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)
        by_kind[kind][flavour] += number
        by_group[group_of(kind)] += number

    standard = sum(by_flavour.values())
    order = ("LVT", "RVT", "SLVT", "SRAM")
    lines = [f"{'flavour':10} {'cells':>8} {'share':>7}"]
    for flavour in order:
        share = 100.0 * by_flavour[flavour] / standard if standard else 0.0
        lines.append(f"{flavour:10} {by_flavour[flavour]:8d} {share:6.1f}%")
    lines.append(f"{'standard':10} {standard:8d}")
    lines.append("")
    lines.append(f"{'kind':16} {'cells':>8}")
    for kind, number in sorted(by_group.items(), key=lambda item: -item[1]):
        lines.append(f"{kind:16} {number:8d}")
    lines.append("")
    lines.append(f"{'cell':24}" + "".join(f" {flavour:>7}" for flavour in order) + f" {'total':>8}")
    for kind, flavours in sorted(by_kind.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        lines.append(f"{kind:24}" + "".join(f" {flavours[flavour]:7d}" for flavour in order) + f" {sum(flavours.values()):8d}")
    lines.append("")
    spare_flavours = collections.Counter()
    for cell, number in spares.items():
        spare_flavours[flavour_of(cell) or "other"] += number
    lines.append(f"{'spare cell':24} {'count':>8}")
    for cell, number in sorted(spares.items()):
        lines.append(f"{cell:24} {number:8d}")
    lines.append(f"{'spares':24} {sum(spares.values()):8d}  " + ", ".join(
        f"{flavour} {number}" for flavour, number in sorted(spare_flavours.items())))
    if arguments.eco_patch:
        lines.append("")
        lines.append(f"{'used spare cell':24} {'count':>8}")
        for cell, number in sorted(used_spares.items()):
            lines.append(f"{cell:24} {number:8d}")
        lines.append(f"{'used spares':24} {sum(used_spares.values()):8d}  counted above as standard cells")
    lines.append("")
    lines.append(f"{'other instance':24} {'count':>8}")
    for cell, number in sorted(others.items()):
        lines.append(f"{cell:24} {number:8d}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)

    if standard == 0:
        print("slvt_share: FAIL, no standard cell found", file=sys.stderr)
        return 1
    for failure in failures:
        print(f"slvt_share: FAIL {failure}", file=sys.stderr)
    if failures:
        print(f"slvt_share: FAIL, {len(failures)} spare cells do not match {arguments.eco_patch}", file=sys.stderr)
        return 1
    share = 100.0 * by_flavour["SLVT"] / standard
    if share > arguments.max_pct:
        print(f"slvt_share: FAIL, SLVT is {share:.1f}% of {standard} cells, over {arguments.max_pct:g}%", file=sys.stderr)
        return 1
    used_note = ""
    if arguments.eco_patch:
        used_note = f", {sum(used_spares.values())} used spare cells among the standard cells"
    print(f"slvt_share: pass, SLVT is {share:.1f}% of {standard} cells (limit {arguments.max_pct:g}%), "
          f"{sum(spares.values())} spare cells apart{used_note}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
