#!/usr/bin/env python3
# Clock slew at every clock tree pin

import argparse
import csv
import os
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
COLUMNS = ["pin", "clock", "level", "kind", "cell", "slew_ps"]


def read_table(path):
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError("%s: header %s" % (path, header))
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError("%s line %d: %s" % (path, number, ",".join(row)))
            rows.append(dict(zip(COLUMNS, row), slew=float(row[5])))
    if not rows:
        raise ValueError("%s: no clock pin" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of slew_CORNER_MODE.csv")
    parser.add_argument("--limit-ps", type=float, default=45.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["Clock slew at every clock tree pin, limit %.0f ps" % arguments.limit_ps, ""]
    lines.append("%-6s %-6s %8s %8s %10s  %s" % ("corner", "mode", "pins", "over", "worst_ps", "worst pin"))
    failures = []
    over_lines = []
    for corner in CORNERS:
        for mode in MODES:
            path = os.path.join(arguments.dir, "slew_%s_%s.csv" % (corner, mode))
            print("clock_slew: reading %s" % path)
            try:
                rows = read_table(path)
            except (OSError, ValueError, StopIteration) as error:
                failures.append("%s %s: cannot read (%s)" % (corner, mode, error))
                lines.append("%-6s %-6s %8s" % (corner, mode, "missing"))
                continue
            worst = max(rows, key=lambda row: row["slew"])
            over = [row for row in rows if row["slew"] > arguments.limit_ps]
            lines.append("%-6s %-6s %8d %8d %10.1f  %s (%s)" % (corner, mode, len(rows), len(over), worst["slew"],
                                                                worst["pin"], worst["cell"]))
            for row in sorted(over, key=lambda row: -row["slew"]):
                over_lines.append("%-6s %-6s %7.1f  %s %s %s" % (corner, mode, row["slew"], row["pin"], row["kind"],
                                                                 row["cell"]))
            if over:
                failures.append("%s %s: %d pins over %.0f ps, worst %.1f ps at %s"
                                % (corner, mode, len(over), arguments.limit_ps, worst["slew"], worst["pin"]))

    if over_lines:
        lines += ["", "Pins over the limit", ""] + over_lines
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    for failure in failures:
        print("clock_slew: FAIL %s" % failure)
    print("clock_slew: %s, report in %s" % ("FAIL" if failures else "PASS", arguments.report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
