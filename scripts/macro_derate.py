#!/usr/bin/env python3
# Slow-to-typical cell delay ratio
"""Measure the ratio of cell delays at the kit's SS (or FF) and TT corners.

The SRAM macros have a typical view only, so their delays at the slow corner
are scaled by this ratio in constraints/grade.tcl. Each timing arc that the
two Liberty files share is compared point by point over its delay table, and
the ratio of an arc is the mean over the table points whose input slew and
load lie in the range that the 80 ps transition limit allows.

Usage: scripts/macro_derate.py [--vt RVT] [--corner SS] [--platform DIR]
"""

import argparse
import gzip
import os
import re
import statistics
import sys

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
SLEW_LIMIT_PS = 80.0
LOAD_LIMIT_FF = 12.0


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def find_library(folder, family, vt, corner):
    pattern = re.compile(rf"asap7sc7p5t_{family}_{vt}_{corner}_nldm_\d+\.lib(\.gz)?$")
    names = sorted(name for name in os.listdir(folder) if pattern.match(name))
    if not names:
        raise FileNotFoundError(f"no {family} {vt} {corner} Liberty in {folder}")
    # Take the oldest release, which every corner has.
    return os.path.join(folder, names[0])


def numbers(text):
    return [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def read_tables(path):
    """Return {(cell, pin, related_pin, kind): (index_1, index_2, values)}."""
    with open_text(path) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(
        r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S
    ):
        body = match.group(2)
        index_1 = re.search(r'index_1\s*\("([^"]*)"\)', body)
        index_2 = re.search(r'index_2\s*\("([^"]*)"\)', body)
        templates[match.group(1)] = (
            numbers(index_1.group(1)) if index_1 else [],
            numbers(index_2.group(1)) if index_2 else [],
        )

    tables = {}
    cell = pin = related = None
    for match in re.finditer(
        r'\bcell\s*\(\s*"?(\w+)"?\s*\)'
        r'|\bpin\s*\(\s*"?(\w+)"?\s*\)'
        r'|related_pin\s*:\s*"?(\w+)"?'
        r'|\b(cell_rise|cell_fall)\s*\((\w+)\)\s*\{(.*?)\}',
        text,
        re.S,
    ):
        if match.group(1):
            cell = match.group(1)
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3):
            related = match.group(3)
        else:
            kind, template, body = match.group(4), match.group(5), match.group(6)
            index_1, index_2 = templates.get(template, ([], []))
            found = re.search(r'index_1\s*\("([^"]*)"\)', body)
            if found:
                index_1 = numbers(found.group(1))
            found = re.search(r'index_2\s*\("([^"]*)"\)', body)
            if found:
                index_2 = numbers(found.group(1))
            values = numbers(re.search(r"values\s*\((.*)\)", body, re.S).group(1))
            tables[(cell, pin, related, kind)] = (index_1, index_2, values)
    return tables


def arc_ratio(slow, typical):
    index_1, index_2, slow_values = slow
    typical_index_1, typical_index_2, typical_values = typical
    if index_1 != typical_index_1 or index_2 != typical_index_2:
        return None
    if len(slow_values) != len(index_1) * len(index_2) or len(slow_values) != len(typical_values):
        return None
    ratios = []
    for row, slew in enumerate(index_1):
        for column, load in enumerate(index_2):
            if slew > SLEW_LIMIT_PS or load > LOAD_LIMIT_FF:
                continue
            at = row * len(index_2) + column
            if typical_values[at] > 0:
                ratios.append(slow_values[at] / typical_values[at])
    return statistics.fmean(ratios) if ratios else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vt", default="RVT")
    parser.add_argument("--corner", default="SS", help="corner compared with TT (SS or FF)")
    parser.add_argument(
        "--platform",
        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"),
    )
    arguments = parser.parse_args()
    folder = os.path.join(arguments.platform, "lib", "NLDM")

    every = []
    print(f"{'family':8} {'arcs':>5} {'median':>7} {'mean':>7} {'p90':>7} {'max':>7}")
    for family in FAMILIES:
        slow_path = find_library(folder, family, arguments.vt, arguments.corner)
        typical_path = find_library(folder, family, arguments.vt, "TT")
        print(f"reading {os.path.basename(slow_path)} and {os.path.basename(typical_path)}", file=sys.stderr)
        slow = read_tables(slow_path)
        typical = read_tables(typical_path)
        ratios = []
        for key, table in slow.items():
            if key in typical:
                ratio = arc_ratio(table, typical[key])
                if ratio is not None:
                    ratios.append(ratio)
        if not ratios:
            print(f"error: no arcs of {family} could be compared", file=sys.stderr)
            return 1
        ratios.sort()
        every.extend(ratios)
        print(
            f"{family:8} {len(ratios):5d} {statistics.median(ratios):7.3f} "
            f"{statistics.fmean(ratios):7.3f} {ratios[int(0.9 * (len(ratios) - 1))]:7.3f} {ratios[-1]:7.3f}"
        )

    every.sort()
    print(
        f"{'all':8} {len(every):5d} {statistics.median(every):7.3f} "
        f"{statistics.fmean(every):7.3f} {every[int(0.9 * (len(every) - 1))]:7.3f} {every[-1]:7.3f}"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
