#!/usr/bin/env python3
"""Table of the paths in a timing report written with input pins."""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def parse(text):
    # Split the report into paths and read each one's rows
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        if not start:
            continue
        if not (end and slack and kind):
            raise ValueError("path from %s: no endpoint, slack or path type" % start.group(1))
        arrival, required = block.split("data arrival time", 1)
        rows = [ROW.match(line) for line in arrival.splitlines()]
        rows = [row for row in rows if row]
        capture = [ROW.match(line) for line in required.splitlines()]
        capture = [row for row in capture if row]
        edge = re.search(r"^\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", required, re.M)
        path = measure(start.group(1), end.group(1), float(slack.group(1)), kind.group(1), rows, capture)
        if path["capture"] is not None and edge:
            path["capture"] -= float(edge.group(1))
        paths.append(path)
    return paths


def measure(start, end, slack, kind, rows, capture):
    # Find where the clock path ends at the launching pin
    launch = None
    for index, row in enumerate(rows):
        pin = row.group(3)
        if pin.startswith(start + "/") or pin == start:
            launch = index
            break
    if launch is None:
        raise ValueError("path from %s: launch pin not found" % start)
    launch_latency = float(rows[launch].group(2))
    cells = wires = 0.0
    stages = 0
    previous_master, previous_pin = rows[launch].group(4), rows[launch].group(3)
    for row in rows[launch + 1:]:
        delay = float(row.group(1))
        pin, master = row.group(3), row.group(4)
        if master == previous_master and "/" in pin and pin.rsplit("/", 1)[0] == previous_pin.rsplit("/", 1)[0]:
            cells += delay
            stages += 1
        else:
            wires += delay
        previous_master, previous_pin = master, pin
    capture_pins = [row for row in capture if row.group(3).endswith(("/CLK", "/clk", "/CK"))]
    capture_latency = float(capture_pins[-1].group(2)) if capture_pins else None
    start_master = rows[launch].group(4)
    end_master = capture_pins[-1].group(4) if capture_pins else ""
    return {"start": start, "end": end, "slack": slack, "kind": kind, "stages": stages, "cells": cells,
            "wires": wires, "launch": launch_latency, "capture": capture_latency,
            "start_master": start_master, "end_master": end_master}


def limit(path):
    # Name what bounds the path
    skew = None if path["capture"] is None else path["capture"] - path["launch"]
    data = path["cells"] + path["wires"]
    if path["kind"] == "max":
        if path["start_master"].startswith("fake"):
            text = "macro read (typical view, late derate)"
        elif path["end_master"].startswith("fake"):
            text = "macro input setup"
        elif data and path["wires"] / data > 0.3:
            text = "wire, %.0f of %.0f ps" % (path["wires"], data)
        else:
            text = "logic depth, %d stages" % path["stages"]
        if skew is not None and skew < -10:
            text += ", capture clock %.0f ps early" % -skew
        return text
    if skew is not None and skew > 0:
        return "data %.0f ps against %.0f ps of skew" % (data, skew)
    return "data %.0f ps against the hold time" % data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            paths = parse(handle.read())
    except (OSError, ValueError) as error:
        print("path_table: FAIL, %s" % error)
        return 1
    if len(paths) < args.count:
        print("path_table: FAIL, %d paths in %s, %d asked" % (len(paths), args.report, args.count))
        return 1
    paths.sort(key=lambda path: path["slack"])
    print("%-44s %-44s %7s %6s %7s %7s %7s  %s" % ("Start", "End", "Slack", "Stages", "Cells", "Wires", "Skew",
                                                   "Limit"))
    for path in paths[:args.count]:
        skew = "" if path["capture"] is None else "%.1f" % (path["capture"] - path["launch"])
        print("%-44s %-44s %7.1f %6d %7.1f %7.1f %7s  %s" % (path["start"][:44], path["end"][:44], path["slack"],
                                                              path["stages"], path["cells"], path["wires"], skew,
                                                              limit(path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
