#!/usr/bin/env python3
"""Where the slot registers stand on a placed layout"""

import argparse
import re
import statistics

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SLOT_REGISTERS = re.compile(r"^u_context\.(?:g_pasid\\\[(\d+)\\\]\.pasid_q|(active|linked|head_ready|nonempty)\\\[(\d+)\\\])")


def read_slots(path):
    # Collect register positions by slot from the COMPONENTS section
    slots = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if not found:
                    continue
                slot = SLOT_REGISTERS.match(found.group(1))
                if slot:
                    index = int(slot.group(1) if slot.group(1) is not None else slot.group(3))
                    slots.setdefault(index, []).append((int(found.group(3)) / units, int(found.group(4)) / units))
    return slots


def describe(name, points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return "%-12s %5d registers, centre (%6.1f, %6.1f) um, box %5.1f x %5.1f um" % (
        name, len(points), statistics.mean(xs), statistics.mean(ys), max(xs) - min(xs), max(ys) - min(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--split", type=int, default=48, help="first slot of the upper group")
    arguments = parser.parse_args()

    slots = read_slots(arguments.def_file)
    if not slots:
        print("slot_placement: FAIL, no slot registers in %s" % arguments.def_file)
        return 1
    count = max(slots) + 1
    print("slot_placement: %d slots in %s" % (count, arguments.def_file))

    # Report the lower and upper slot groups and all slots together
    lower = [point for slot in range(min(arguments.split, count)) for point in slots.get(slot, [])]
    upper = [point for slot in range(arguments.split, count) for point in slots.get(slot, [])]
    print("slot_placement: " + describe("slots 0-%d" % (min(arguments.split, count) - 1), lower))
    if upper:
        print("slot_placement: " + describe("slots %d-%d" % (arguments.split, count - 1), upper))
    print("slot_placement: " + describe("all slots", lower + upper))

    # Measure how far each slot's registers lie from the slots' common centre
    centre_x = statistics.mean(x for x, _ in lower + upper)
    centre_y = statistics.mean(y for _, y in lower + upper)
    spans = {slot: statistics.mean(abs(x - centre_x) + abs(y - centre_y) for x, y in points)
             for slot, points in slots.items()}
    for name, members in (("lower", range(min(arguments.split, count))), ("upper", range(arguments.split, count))):
        values = [spans[slot] for slot in members if slot in spans]
        if values:
            print("slot_placement: %s slots, mean distance from the centre %.1f um, worst %.1f um (slot %d)" % (
                name, statistics.mean(values), max(values), max((slot for slot in members if slot in spans),
                                                                 key=lambda slot: spans[slot])))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
