#!/usr/bin/env python3
# Clock trunk layers, latency and skew

import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Def, Lef, ParseError, transform  # noqa: E402

TRUNK_LAYERS = ("M6", "M7")
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE = re.compile(r"^ICG")


def pin_boxes(design, lef, inst, pin):
    # Return the placed shapes of one pin, in DEF units
    if inst == "PIN":
        return [box for layer, box in design.pins.get(pin, [])]
    master, x, y, orient = design.components[inst]
    if x is None:
        raise ParseError("instance %s is not placed" % inst)
    width, height = lef.sizes[master]
    boxes = []
    for layer, (x0, y0, x1, y1) in lef.pins[master].get(pin, []):
        ax, ay = transform(orient, width, height, x0, y0)
        bx, by = transform(orient, width, height, x1, y1)
        scale = design.dbu
        boxes.append((x + round(min(ax, bx) * scale), y + round(min(ay, by) * scale),
                      x + round(max(ax, bx) * scale), y + round(max(ay, by) * scale)))
    if not boxes:
        raise ParseError("no LEF shape for %s/%s (%s)" % (inst, pin, master))
    return boxes


def inside(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def clock_nets(design, lef, roots):
    # Walk from each clock port through buffers, inverters and gates
    by_pin = {}
    for name, net in design.nets.items():
        for inst, pin in net["connections"]:
            by_pin[(inst, pin)] = name
    nets = {}
    for root in roots:
        net_name = by_pin.get(("PIN", root))
        if net_name is None:
            raise ParseError("clock port %s has no net" % root)
        queue = [(net_name, 0)]
        while queue:
            name, level = queue.pop(0)
            if name in nets:
                continue
            loads = []
            sinks = 0
            for inst, pin in design.nets[name]["connections"]:
                if inst == "PIN":
                    continue
                master = design.components[inst][0]
                direction = lef.directions.get(master, {}).get(pin)
                if direction is None:
                    raise ParseError("no LEF pin %s on %s" % (pin, master))
                if direction != "INPUT":
                    continue
                if PASSING.match(master):
                    loads.append((inst, "Y"))
                elif GATE.match(master) and pin == "CLK":
                    loads.append((inst, "GCLK"))
                    sinks += 1
                else:
                    sinks += 1
            nets[name] = {"clock": root, "level": level, "leaf": sinks > 0, "sinks": sinks,
                          "fanout": len(design.nets[name]["connections"]) - 1}
            for inst, pin in loads:
                following = by_pin.get((inst, pin))
                if following is not None:
                    queue.append((following, level + 1))
    return nets


def measure(design, lef, name, margin):
    # Split a net's wiring into trunk layers, pin access and the rest
    wires, vias = design.routes(name)
    boxes = []
    for inst, pin in design.nets[name]["connections"]:
        boxes += pin_boxes(design, lef, inst, pin)
    by_layer = collections.Counter()
    access = 0.0
    outside = 0.0
    outside_vias = 0
    places = []
    for layer, x0, y0, x1, y1 in wires:
        length = (abs(x1 - x0) + abs(y1 - y0)) / design.dbu
        by_layer[layer] += length
        if layer in TRUNK_LAYERS:
            continue
        if any(inside(box, x0, y0, margin) and inside(box, x1, y1, margin) for box in boxes):
            access += length
        else:
            outside += length
            places.append("%s (%.2f %.2f)-(%.2f %.2f)" % (layer, x0 / design.dbu, y0 / design.dbu,
                                                          x1 / design.dbu, y1 / design.dbu))
    for via, x, y in vias:
        layers = design.via_layers.get(via)
        if not layers:
            raise ParseError("net %s: via %s has no layers" % (name, via))
        if all(layer in TRUNK_LAYERS for layer in layers):
            continue
        if not any(inside(box, x, y, margin) for box in boxes):
            outside_vias += 1
            places.append("via %s at (%.2f %.2f)" % (via, x / design.dbu, y / design.dbu))
    return by_layer, access, outside, outside_vias, places


def read_latency(path):
    columns = ["pin", "clock", "cell", "rise_ps", "rise_min_ps"]
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != columns:
            raise ParseError("%s: unexpected header" % path)
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise ParseError("%s line %d: %s" % (path, number, ",".join(row)))
            try:
                rows.append((row[0], row[1], row[2], float(row[3]), float(row[4])))
            except ValueError:
                raise ParseError("%s line %d: no arrival (%s)" % (path, number, ",".join(row)))
    if not rows:
        raise ParseError("%s: no register clock pin" % path)
    return rows


def latency_lines(corner, rows):
    lines = []
    by_clock = collections.defaultdict(list)
    for pin, clock, cell, late, early in rows:
        group = "macros" if cell.startswith("fake") else "registers"
        by_clock[(clock, group)].append((late, early, pin))
    for (clock, group), values in sorted(by_clock.items()):
        lates = [value[0] for value in values]
        earliest = min(values, key=lambda value: value[0])
        latest = max(values, key=lambda value: value[0])
        lines.append("%-6s %-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f  %s" % (
            corner, clock, group, len(values), min(lates), statistics.mean(lates), max(lates),
            max(lates) - min(lates), latest[2]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock", action="append", default=None, help="clock port (default core_clk, reg_clk)")
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--latency", action="append", default=[], help="CORNER=latency csv")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["core_clk", "reg_clk"]
    failures = []

    print("clock_trunk: reading LEF views")
    lef = Lef()
    try:
        lef.read_platform(arguments.platform)
        print("clock_trunk: reading %s" % arguments.def_file)
        design = Def(arguments.def_file, via_layers=lef.via_layers)
        nets = clock_nets(design, lef, clocks)
    except (OSError, ParseError) as error:
        print("clock_trunk: FAIL, %s" % error)
        return 1
    trunks = sorted((name for name in nets if not nets[name]["leaf"]), key=lambda name: (nets[name]["level"], name))
    leaves = len(nets) - len(trunks)
    print("clock_trunk: %d clock nets, %d trunk nets, %d leaf nets" % (len(nets), len(trunks), leaves))
    if not trunks:
        failures.append("no trunk net found below %s" % ", ".join(clocks))

    margin = round(arguments.access_um * design.dbu)
    layers = ["M%d" % index for index in range(1, 10)]
    lines = [
        "Clock trunk layers of %s" % arguments.def_file,
        "",
        "Trunk nets are the clock nets from each port down to the last buffer level: every net of the",
        "trees whose loads are only buffer or inverter inputs. Leaf nets, which reach a register, latch,",
        "macro or clock gate clock pin, are not held to the trunk layers. A wire or via off %s is pin"
        % " and ".join(TRUNK_LAYERS),
        "access when it lies wholly within %.1f um of a pin shape of its own net (a cell pin or the port)."
        % arguments.access_um,
        "",
        "%-44s %-8s %5s %6s " % ("net", "clock", "level", "fanout") + " ".join("%8s" % layer for layer in layers)
        + " %8s %8s %5s" % ("access", "outside", "vias"),
    ]
    totals = collections.Counter()
    outside_nets = []
    for name in trunks:
        try:
            by_layer, access, outside, outside_vias, places = measure(design, lef, name, margin)
        except (ParseError, KeyError, ValueError) as error:
            failures.append("net %s: %s" % (name, error))
            continue
        totals.update(by_layer)
        if sum(by_layer.values()) == 0:
            failures.append("net %s has no routed wire" % name)
        net = nets[name]
        lines.append("%-44s %-8s %5d %6d " % (name[:44], net["clock"], net["level"], net["fanout"])
                     + " ".join("%8.1f" % by_layer[layer] for layer in layers)
                     + " %8.2f %8.2f %5d" % (access, outside, outside_vias))
        if outside > 0 or outside_vias > 0:
            outside_nets.append((name, outside, outside_vias, places))
    lines.append("%-44s %-8s %5s %6s " % ("all trunk nets", "", "", "") + " ".join(
        "%8.1f" % totals[layer] for layer in layers))
    for name, outside, outside_vias, places in outside_nets:
        failures.append("net %s: %.2f um and %d vias off the trunk layers beyond pin access, first %s"
                        % (name, outside, outside_vias, "; ".join(places[:3])))

    lines += ["", "Clock latency at register and macro clock pins, functional mode (ps)", "",
              "%-6s %-9s %-9s %6s %9s %9s %9s %9s  %s" % ("corner", "clock", "pins", "count", "earliest", "mean",
                                                          "latest", "spread", "latest pin")]
    if not arguments.latency:
        failures.append("no latency table given")
    for item in arguments.latency:
        corner, _, path = item.partition("=")
        print("clock_trunk: reading %s" % path)
        try:
            lines += latency_lines(corner, read_latency(path))
        except (OSError, ParseError) as error:
            failures.append("latency %s: %s" % (corner, error))

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        if failures:
            handle.write("\nFailures\n\n" + "\n".join(failures) + "\n")
    print("\n".join(line for line in lines if line.startswith(("all trunk", "slow", "fast"))))
    for failure in failures[:40]:
        print("clock_trunk: FAIL %s" % failure)
    if len(failures) > 40:
        print("clock_trunk: ... %d failures in all, see %s" % (len(failures), arguments.report))
    print("clock_trunk: %s, %d trunk nets, %d off the trunk layers, report in %s"
          % ("FAIL" if failures else "PASS", len(trunks), len(outside_nets), arguments.report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
