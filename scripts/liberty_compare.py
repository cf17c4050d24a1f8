#!/usr/bin/env python3
# Compare two timing models of one cell, arc by arc and limit by limit

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_readback import Table, model_pins, parse_liberty, templates  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
LIMITS = ("capacitance", "max_capacitance", "max_transition", "min_transition", "direction", "clock")


def timing_groups(pin):
    # Arcs of one pin, keyed by what the chip's timer tells them apart by
    # The writer gives the late and the early arc of a pin in two groups of one
    # kind, late first, so their order counts too.
    groups = {}
    for group in pin.find("timing"):
        key = (group.attributes.get("related_pin", ""), group.attributes.get("timing_type", "combinational"),
               group.attributes.get("timing_sense", ""), group.attributes.get("when", ""))
        place = 1
        while key + (place,) in groups:
            place += 1
        groups[key + (place,)] = group
    return groups


def table_points(left, right):
    # The index points that both tables hold, so that neither is interpolated
    # Where the axes share none, every point of either inside the range that
    # both cover is taken.
    axes = []
    for axis in range(len(left.indices)):
        shared = sorted(point for point in left.indices[axis]
                        if any(abs(point - other) < 1e-6 for other in right.indices[axis]))
        if not shared:
            low = max(left.indices[axis][0], right.indices[axis][0])
            high = min(left.indices[axis][-1], right.indices[axis][-1])
            shared = sorted({point for point in left.indices[axis] + right.indices[axis] if low <= point <= high})
        axes.append(shared)
    return list(itertools.product(*axes))


def compare_tables(left, right):
    if left.variables != right.variables:
        return None, "unlike variables %s and %s" % (left.variables, right.variables)
    worst = (0.0, None, None, None)
    for point in table_points(left, right):
        given = dict(zip(left.variables, point))
        ours = left.lookup(**given)
        theirs = right.lookup(**given)
        if abs(theirs - ours) > abs(worst[0]):
            worst = (theirs - ours, point, ours, theirs)
    return worst, None


def read_slacks(path):
    # Worst slack of each port with each setting, from the writer's session
    slacks = {}
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["port", "setting", "slack_min_ps", "slack_max_ps"]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for line in handle:
            port, setting, early, late = line.strip().split(",")
            slacks.setdefault(port, {})[setting] = (float(early), float(late))
    return slacks


def expected_change(item, slacks, reference, other):
    # The change of an arc that the port's slacks foretell, or None
    pin, label = item[0], item[1]
    if pin not in slacks or reference not in slacks[pin] or other not in slacks[pin]:
        return None
    early = slacks[pin][other][0] - slacks[pin][reference][0]
    late = slacks[pin][other][1] - slacks[pin][reference][1]
    if label.startswith("hold_"):
        return -early
    if label.startswith("setup_"):
        return -late
    if label.startswith("rising_edge") or label.startswith("falling_edge"):
        return -late if label.endswith("#1") else early
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="model written with the first setting")
    parser.add_argument("--other", required=True, help="model written with the second setting")
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--least", type=float, default=0.005, help="smallest difference listed (ps or fF)")
    parser.add_argument("--slacks", help="each port's worst slacks with both settings, to account for arc changes")
    parser.add_argument("--settings", nargs=2, default=["model_inputs_one_by_one", "model_inputs_together"],
                        help="names of the reference and the other setting in the slack file")
    parser.add_argument("--own-pins", nargs="*", default=["core_clk", "reg_clk"],
                        help="pins whose period and limits the writer sets from its own analysis")
    arguments = parser.parse_args()

    print("liberty_compare: reading %s and %s" % (arguments.reference, arguments.other))
    libraries = [parse_liberty(path) for path in (arguments.reference, arguments.other)]
    shapes = [templates(library) for library in libraries]
    pins = [model_pins(library)[1] for library in libraries]
    cells = [model_pins(library)[0] for library in libraries]
    lines = [arguments.title or "Timing models compared", "",
             "Reference  %s" % arguments.reference, "Other      %s" % arguments.other, ""]
    faults = []
    differences = []
    compared = {"limits": 0, "arcs": 0, "tables": 0}

    # Cell attributes
    for name in ("area", "interface_timing", "is_macro_cell"):
        values = [cell.attributes.get(name) for cell in cells]
        compared["limits"] += 1
        if values[0] != values[1]:
            differences.append(("cell", name, "", values[0], values[1], None))

    # Pins, limits and arcs
    names = sorted(set(pins[0]) | set(pins[1]))
    for name in names:
        if name not in pins[0] or name not in pins[1]:
            faults.append("pin %s is in one model only" % name)
            continue
        for limit in LIMITS:
            values = [pin.attributes.get(limit) for pin in (pins[0][name], pins[1][name])]
            compared["limits"] += 1
            if values[0] == values[1]:
                continue
            try:
                change = float(values[1]) - float(values[0])
            except (TypeError, ValueError):
                differences.append((name, limit, "", values[0], values[1], None))
                continue
            if abs(change) >= arguments.least:
                differences.append((name, limit, "", values[0], values[1], change))
        arcs = [timing_groups(pins[0][name]), timing_groups(pins[1][name])]
        for key in sorted(set(arcs[0]) | set(arcs[1])):
            label = "%s %s%s%s #%d" % (key[1], key[0], " " + key[2] if key[2] else "",
                                       " when " + key[3] if key[3] else "", key[4])
            if key not in arcs[0] or key not in arcs[1]:
                faults.append("%s: arc %s is in one model only" % (name, label))
                continue
            compared["arcs"] += 1
            for table_name in TABLES:
                found = [arc.find(table_name) for arc in (arcs[0][key], arcs[1][key])]
                if bool(found[0]) != bool(found[1]):
                    faults.append("%s: %s %s is in one model only" % (name, label, table_name))
                    continue
                if not found[0]:
                    continue
                tables = [Table(found[0][0], shapes[0]), Table(found[1][0], shapes[1])]
                compared["tables"] += 1
                worst, fault = compare_tables(tables[0], tables[1])
                if fault:
                    faults.append("%s: %s %s: %s" % (name, label, table_name, fault))
                    continue
                if abs(worst[0]) >= arguments.least:
                    where = ", ".join("%s %.3f" % (variable, value) for variable, value in
                                      zip(tables[0].variables, worst[1]))
                    differences.append((name, label, table_name, "%.3f" % worst[2], "%.3f" % worst[3], worst[0], where))

    # Account for each difference: the clock pins' own figures, or the port's paths
    # An arc change is taken as the router's timing of the port's paths when the
    # port's slack moves by as much, within 0.5 ps or a quarter of the change.
    # Transitions, capacitances and limits of a port are listed with the rest.
    kinds = {}
    if arguments.slacks:
        slacks = read_slacks(arguments.slacks)
        for item in differences:
            if item[0] in arguments.own_pins:
                kinds[id(item)] = "clock pin"
                continue
            foretold = expected_change(item, slacks, *arguments.settings)
            if foretold is None or item[5] is None:
                kinds[id(item)] = "other"
            elif abs(item[5] - foretold) <= max(0.5, 0.25 * abs(item[5])):
                kinds[id(item)] = "paths %+.2f" % foretold
            else:
                kinds[id(item)] = "UNMATCHED %+.2f" % foretold
    lines.append("%d pins, %d limits, %d arcs and %d tables compared at the index points that both models hold"
                 % (len(names), compared["limits"], compared["arcs"], compared["tables"]))
    if arguments.slacks:
        counts = {}
        for kind in kinds.values():
            key = kind.split()[0]
            counts[key] = counts.get(key, 0) + 1
        lines.append("accounted: %d at the clock pins, %d by the ports' own path slacks, %d unmatched, %d other "
                     "(transitions, capacitances, limits)" % (counts.get("clock", 0), counts.get("paths", 0),
                                                             counts.get("UNMATCHED", 0), counts.get("other", 0)))
    lines.append("%d differences of %s or more, largest first" % (len(differences), arguments.least))
    lines.append("")
    lines.append("%-18s %-32s %-16s %11s %11s %9s  %-18s %s" % ("pin", "arc or limit", "table", "reference",
                                                                  "other", "change", "accounted", "at"))
    ordered = sorted(differences, key=lambda item: -abs(item[5]) if item[5] is not None else -1e9)
    for item in ordered:
        change = "%+.3f" % item[5] if item[5] is not None else "-"
        lines.append("%-18s %-32s %-16s %11s %11s %9s  %-18s %s" % (item[0], item[1], item[2], item[3], item[4],
                                                                      change, kinds.get(id(item), "-"),
                                                                      item[6] if len(item) > 6 else ""))
    for fault in faults:
        lines.append("FAIL  " + fault)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("liberty_compare: %d differences, %d faults, report in %s" % (len(differences), len(faults),
                                                                        arguments.report))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
