#!/usr/bin/env python3
# Set the least period and the clock-pin slew limit in a written timing model

import argparse
import re
import sys

CLOCKS = ("core_clk", "reg_clk")


def least_periods(path):
    with open(path) as handle:
        found = dict(re.findall(r"^(\S+) period_min = (-?[\d.]+)", handle.read(), re.M))
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        sys.exit("handoff_model_edit: no least period of %s in %s" % (" ".join(missing), path))
    return {clock: float(found[clock]) for clock in CLOCKS}


def clock_limits(path):
    limits = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit("handoff_model_edit: cannot read '%s' in %s" % (line.strip(), path))
            limits[words[0]] = float(words[1])
    missing = [clock for clock in CLOCKS if clock not in limits]
    if missing:
        sys.exit("handoff_model_edit: no clock-pin limit of %s in %s" % (" ".join(missing), path))
    return limits


def write_edited(tool, path, lines, changed):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("%s: wrote %s, %d lines changed of %d" % (tool, path, changed, len(lines)))


def pin_span(lines, clock):
    # Lines of one pin group, found by its braces
    starts = [number for number, line in enumerate(lines) if line.strip() == 'pin("%s") {' % clock]
    if len(starts) != 1:
        sys.exit("handoff_model_edit: %d pins %s in the model" % (len(starts), clock))
    depth = 0
    for number in range(starts[0], len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return starts[0], number
    sys.exit("handoff_model_edit: pin %s has no end" % clock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, help="model as the writer left it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--least", nargs="+", help="least period reports; the longest period is set")
    parser.add_argument("--clock-slew", required=True, help="clock-pin limits, one clock and slew a line")
    parser.add_argument("--title")
    parser.add_argument("--limit-only", action="store_true",
                        help="set the clock-pin limits alone in a finished model, whose title and periods stay")
    arguments = parser.parse_args()
    if not arguments.limit_only and (arguments.least is None or arguments.title is None):
        parser.error("--least and --title are needed unless --limit-only is given")
    if arguments.limit_only and (arguments.least or arguments.title):
        parser.error("--limit-only keeps the title and periods, so it takes no --least or --title")

    with open(arguments.written) as handle:
        written = handle.read().split("\n")
    limits = clock_limits(arguments.clock_slew)
    edited = list(written)
    expected = set()

    # Replace the writer's stamp by the file's title
    if not arguments.limit_only:
        periods = {clock: max(least_periods(path)[clock] for path in arguments.least) for clock in CLOCKS}
        if not re.match(r"^/\* generated-by: .* \*/$", written[0]):
            sys.exit("handoff_model_edit: the model does not begin with the writer's stamp")
        edited[0] = "/* %s */" % arguments.title
        expected.add(0)

    # Set each clock pin's limit and minimum period
    for clock in CLOCKS:
        first, last = pin_span(written, clock)
        body = range(first + 1, last)
        limit_lines = [number for number in body if re.match(r"^\s*max_transition : [\d.]+;$", written[number])]
        # The pin's own attribute stands ahead of its first timing group
        first_timing = next((number for number in body if written[number].strip() == "timing() {"), last)
        limit_lines = [number for number in limit_lines if number < first_timing]
        if len(limit_lines) != 1:
            sys.exit("handoff_model_edit: %d max_transition lines in pin %s" % (len(limit_lines), clock))
        number = limit_lines[0]
        stated_limit = float(re.search(r"([\d.]+);", written[number]).group(1))
        edited[number] = re.sub(r"[\d.]+;$", "%.5f;" % limits[clock], written[number])
        expected.add(number)
        if arguments.limit_only:
            print("handoff_model_edit: %s max_transition %.3f ps as written, %.2f ps set" % (
                clock, stated_limit, limits[clock]))
            continue

        types = [number for number in body if written[number].strip() == "timing_type : minimum_period;"]
        if len(types) != 1:
            sys.exit("handoff_model_edit: %d minimum_period groups in pin %s" % (len(types), clock))
        values = [number for number in range(types[0], last) if re.match(r'^\s*values\("[-\d.]+"\);$', written[number])][:2]
        if len(values) != 2:
            sys.exit("handoff_model_edit: the minimum_period of pin %s has no rise and fall value" % clock)
        stated_period = [float(re.search(r'"([-\d.]+)"', written[number]).group(1)) for number in values]
        for number in values:
            edited[number] = re.sub(r'"[-\d.]+"', '"%.2f"' % periods[clock], written[number])
            expected.add(number)
        print("handoff_model_edit: %s minimum_period %.2f ps as written, %.2f ps set; max_transition %.3f ps as "
              "written, %.2f ps set" % (clock, max(stated_period), periods[clock], stated_limit, limits[clock]))

    # Refuse any other change
    changed = {number for number, (old, new) in enumerate(zip(written, edited)) if old != new}
    if len(written) != len(edited) or not changed <= expected:
        sys.exit("handoff_model_edit: lines %s changed besides the %s" % (
            sorted(changed - expected), "clock-pin limits" if arguments.limit_only else "title, periods and clock-pin limits"))
    write_edited("handoff_model_edit", arguments.out, edited, len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
