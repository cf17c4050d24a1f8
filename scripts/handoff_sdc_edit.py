#!/usr/bin/env python3
# Clock-pin limit in a stand-alone SDC view

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_model_edit import CLOCKS, clock_limits, write_edited  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="SDC view as the timing session wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-slew", required=True, help="clock-pin limits, one clock and slew a line")
    arguments = parser.parse_args()

    with open(arguments.view) as handle:
        lines = handle.read().split("\n")
    limits = clock_limits(arguments.clock_slew)
    edited = list(lines)

    # Put a ramp of the limit in place of each clock port's driving cell
    # The timer takes a driving cell over an input transition, so the driver's
    # line is replaced where it stands rather than followed by a ramp.
    for clock in CLOCKS:
        port = r"\[get_ports \{%s\}\]$" % re.escape(clock)
        drives = [number for number, line in enumerate(lines) if re.match(r"^set_driving_cell .*" + port, line)]
        ramps = [number for number, line in enumerate(lines) if re.match(r"^set_input_transition .*" + port, line)]
        if len(drives) != 1 or ramps:
            sys.exit("handoff_sdc_edit: %s has %d driving cells and %d input transitions in %s, 1 and 0 expected" % (
                clock, len(drives), len(ramps), arguments.view))
        number = drives[0]
        edited[number] = "set_input_transition %.4f [get_ports {%s}]" % (limits[clock], clock)
        print("handoff_sdc_edit: %s line %d: '%s' set to '%s'" % (clock, number + 1, lines[number], edited[number]))

    # Refuse any other change
    changed = [number for number, (old, new) in enumerate(zip(lines, edited)) if old != new]
    if len(changed) != len(CLOCKS):
        sys.exit("handoff_sdc_edit: %d lines changed, %d expected" % (len(changed), len(CLOCKS)))
    write_edited("handoff_sdc_edit", arguments.out, edited, len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
