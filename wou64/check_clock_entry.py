#!/usr/bin/env python3
"""Clock entry check of a derivative DEF: a row within reach of each clock pin, and no cell in
the middle south channel above its foot."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from def_reader import Def, Lef, ParseError  # noqa: E402

CLOCK_PORTS = ["core_clk", "reg_clk"]
REACH_UM = 5.0


def site_sizes(platform_dir):
    sizes = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^SITE\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;.*?^END\s+\1", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_rows(path, sizes, dbu):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("ROW "):
                continue
            found = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             line)
            if not found:
                raise ParseError("unparsed row line: %s" % line.strip())
            name, site, x, y, count, lines, step_x, step_y = found.groups()
            if site not in sizes:
                raise ParseError("row %s: site %s is in no LEF" % (name, site))
            height = round(sizes[site][1] * dbu)
            x, y = int(x), int(y)
            rows.append((name, x, y, x + int(count) * int(step_x), y + int(lines) * height))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                          "platforms", "asap7")))
    parser.add_argument("--reach-um", type=float, default=REACH_UM)
    parser.add_argument("--channel", action="store_true",
                        help="check the channel too; cells are legal only after detailed placement")
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = site_sizes(args.platform)
    if not sizes:
        print("FAIL  no site in the LEFs of %s" % args.platform)
        return 1
    rows = read_rows(args.def_file, sizes, design.dbu)
    if not rows:
        print("FAIL  no rows in %s" % args.def_file)
        return 1

    failures = 0
    for port in CLOCK_PORTS:
        shapes = design.pins.get(port)
        if not shapes:
            print("FAIL  %s has no placed pin" % port)
            failures += 1
            continue
        x0, y0, x1, y1 = shapes[0][1]
        pin_x, pin_y = (x0 + x1) / 2, (y0 + y1) / 2
        best = None
        for name, rx0, ry0, rx1, ry1 in rows:
            dx = max(rx0 - pin_x, 0, pin_x - rx1)
            dy = max(ry0 - pin_y, 0, pin_y - ry1)
            distance = (dx + dy) / design.dbu
            if best is None or distance < best[0]:
                best = (distance, name)
        ok = best[0] <= args.reach_um
        print("%s  %s: nearest row %s at %.3f um of wire from the pin, reach %.1f um" % (
            "pass" if ok else "FAIL", port, best[1], best[0], args.reach_um))
        failures += not ok

    # The channel between the middle pair holds no cell above the reach of the pins
    if not args.channel:
        print("clock entry check: %s, channel not checked" % ("PASS" if failures == 0 else "FAIL, %d faults" % failures))
        return 1 if failures else 0
    lef = Lef()
    lef.read_platform(args.platform)
    pair = {}
    for name, (master, x, y, orient) in design.components.items():
        for word in ("u_data3", "u_data4"):
            if re.search(r"(^|[./])%s([./]|$)" % word, name) and master == "fakeregfile_128x64" and x is not None:
                width, height = lef.sizes[master]
                pair[word] = (x, y, x + round(width * design.dbu), y + round(height * design.dbu))
    if len(pair) != 2:
        print("FAIL  middle south pair u_data3 and u_data4 not found")
        failures += 1
    else:
        x0, x1 = pair["u_data3"][2], pair["u_data4"][0]
        y0 = min(row[2] for row in rows) + round(args.reach_um * design.dbu)
        y1 = pair["u_data3"][3]
        inside = [name for name, (master, x, y, orient) in design.components.items()
                  if x is not None and x0 < x < x1 and y0 < y < y1]
        ok = not inside
        print("%s  middle south channel %.3f um wide, %d cells between %.3f and %.3f um%s" % (
            "pass" if ok else "FAIL", (x1 - x0) / design.dbu, len(inside), y0 / design.dbu, y1 / design.dbu,
            ", first %s" % inside[0] if inside else ""))
        failures += not ok

    print("clock entry check: %s" % ("PASS" if failures == 0 else "FAIL, %d faults" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
