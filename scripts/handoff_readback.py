#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import EDGES, read_settings  # noqa: E402
from def_reader import Def, ParseError  # noqa: E402

EDGE_LAYERS = {"west": "pin_hor_layers", "east": "pin_hor_layers",
               "north": "pin_ver_layers", "south": "pin_ver_layers"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")
SIGNAL_OBSTRUCTIONS = ["M%d" % level for level in range(1, 8)]
# The chip scales every arc of the model by the grade's cell derate, and the
# block's wires carry the smaller net derate, so the model may read a little
# slower than the block. The interpolation of its tables adds a little more,
# and the router's timer, which writes the model, reads the long
# clock-to-output arcs at SS up to 4.5 ps slower than the timer of the block's
# reports. An arc may differ by 3 ps or by 1% of its value, whichever is more,
# which is how closely the sign-off holds a rebuilt Liberty view to the
# committed one.
MODEL_TOLERANCE_PS = 3.0
MODEL_TOLERANCE_SHARE = 0.01
# The model states the least period that its own session reports, to two decimals.
PERIOD_TOLERANCE_PS = 1.0
# The writer's own least period, which the model's is set over, is held to the
# block's within 1%.
PERIOD_WRITER_SHARE = 0.01
SLACK_TOLERANCE_PS = 0.01


class Findings:
    def __init__(self):
        self.lines = []
        self.failures = []

    def section(self, title):
        self.lines += ["", title, "-" * len(title), ""]

    def note(self, text):
        self.lines.append(text)

    def check(self, ok, text):
        self.lines.append(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)
            print("handoff_readback: FAIL %s" % text)


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def netlist_ports(path, top):
    # Ports of the top module as (direction, width), from its port list and declarations
    listed = []
    ports = {}
    state = "before"
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if state == "before":
                if not re.match(r"module\s+%s\s*\(" % re.escape(top), text):
                    continue
                state = "list"
                text = text.split("(", 1)[1]
            if state == "list":
                listed += [name.strip() for name in text.rstrip(");").split(",") if name.strip()]
                if text.endswith(");"):
                    state = "declarations"
                continue
            found = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);$", text)
            if found:
                direction, high, low, names = found.groups()
                for name in names.split(","):
                    ports[name.strip()] = (direction, (int(high), int(low)) if high else None)
            elif text and not text.startswith("//"):
                break
    if state != "declarations":
        raise ParseError("%s: no port list of module %s" % (path, top))
    if sorted(listed) != sorted(ports):
        raise ParseError("%s: the port list and the declarations of %s differ" % (path, top))
    return ports


def read_abstract(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif key == "OBS":
                in_obstruction = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin:
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    raise ParseError("%s line %d: a shape outside a pin or obstruction" % (path, number))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    if macro["name"] is None or macro["size"] is None:
        raise ParseError("%s: no MACRO with a SIZE" % path)
    return macro


def read_def_pins(path):
    # Read only the header, the die and the pins of a routed DEF
    design = Def.__new__(Def)
    design.path = path
    with open(path) as handle:
        text = handle.read()
    design.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design.die = tuple(int(value) for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    design.pins = {}
    design._read_pins(design.section(text, "PINS"))
    counts = {name: int(value) for name, value in re.findall(
        r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", text, re.M)}
    return design, counts


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]', text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind, argument=None):
        return [child for child in self.children
                if child.kind == kind and (argument is None or child.arguments[:1] == [argument])]


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:close] if word != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.children.append(child)
                    group_body(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise ParseError("%s: cannot read '%s'" % (path, " ".join(tokens[position - 1:position + 4])))

    top = Group("file", [])
    group_body(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ParseError("%s: %d libraries" % (path, len(libraries)))
    return libraries[0]


def numbers(arguments):
    return [float(word) for text in arguments for word in text.split(",") if word.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get("variable_%d" % axis) if template else None
            own = group.attributes.get("index_%d" % axis)
            given = template.attributes.get("index_%d" % axis) if template else None
            if variable is None and own is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers((own or given)[0]))
        self.values = [numbers([row]) for row in group.attributes["values"][0]]
        if len(self.indices) == 1 and len(self.values) == 1:
            self.values = self.values[0]

    def lookup(self, **given):
        if not self.indices:
            return self.values[0][0] if isinstance(self.values[0], list) else self.values[0]
        points = [given[variable] for variable in self.variables]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, points[0])
        rows = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], rows, points[0])


def interpolate(index, values, point):
    # Linear between the nearest two points, and beyond the ends along the end pair
    if len(index) == 1:
        return values[0]
    place = 1
    while place < len(index) - 1 and point > index[place]:
        place += 1
    low, high = index[place - 1], index[place]
    share = (point - low) / (high - low)
    return values[place - 1] + share * (values[place] - values[place - 1])


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ParseError("the model holds %d cells" % len(cells))
    cell = cells[0]
    types = {}
    for group in library.find("type"):
        types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]),
                                     int(group.attributes["bit_width"]))
    pins = {}
    buses = {}
    for group in cell.find("pin"):
        pins[group.arguments[0]] = group
    for bus in cell.find("bus"):
        buses[bus.arguments[0]] = types[bus.attributes["bus_type"]]
        for group in bus.find("pin"):
            group.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[group.arguments[0]] = group
    supplies = [group.arguments[0] for group in cell.find("pg_pin")]
    return cell, pins, buses, supplies


# Timing reports

def report_paths(path):
    with open(path) as handle:
        text = handle.read()
    paths = []
    for chunk in text.split("Startpoint: ")[1:]:
        start = chunk.split()[0]
        end = re.search(r"Endpoint: (\S+)", chunk).group(1)
        kind = re.search(r"Path Type: (\w+)", chunk).group(1)
        header = re.search(r"^(\s*Cap\s+Slew\s+Delay\s+Time)\s+Description$", chunk, re.M)
        if not header:
            raise ParseError("%s: path from %s has no column header" % (path, start))
        ends = [header.group(1).index(word) + len(word) for word in ("Cap", "Slew", "Delay", "Time")]
        rows = []
        for line in chunk[header.end():].splitlines():
            if not line.strip() or line.startswith("---"):
                continue
            if "slack" in line:
                break
            fields = []
            for end_column in ends:
                cell_text = line[end_column - 8:end_column].strip()
                fields.append(float(cell_text) if cell_text else None)
            description = line[ends[-1]:].strip()
            edge = description[0] if description[:2] in ("^ ", "v ") else None
            rows.append({"cap": fields[0], "slew": fields[1], "delay": fields[2], "time": fields[3],
                         "edge": edge, "what": description[2:] if edge else description})
        paths.append({"start": start, "end": end, "kind": kind, "rows": rows})
    return paths


def path_figures(path, port, clock):
    # Setup or hold at an input, or the clock-to-output time, counted from the sources
    # Both timers run the same drivers, so the figures keep them. The open
    # timer counts the wire from a driven port to its first load into the
    # port's own row, so a figure with that row taken off would leave out the
    # block's wire from the pin to its root buffer, which the model's arcs hold.
    rows = path["rows"]
    edges = [index for index, row in enumerate(rows) if row["what"] == "clock %s (rise edge)" % clock]
    stops = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
             "output external delay", "data required time")
    arrival = next(row["time"] for row in rows if row["what"] == "data arrival time")
    if path["end"] == port:
        launch = rows[edges[0]:]
        driver = next(row for row in launch if row["what"] == "%s (in)" % clock)
        at_port = next(row for row in launch if row["what"] == "%s (out)" % port)
        table = "cell_rise" if at_port["edge"] == "^" else "cell_fall"
        return {"value": arrival, "clock_slew": driver["slew"], "table": table,
                "check": "clock to output", "data_slew": None}
    at_port = next(row for row in rows if row["what"] == "%s (in)" % port)
    capture = rows[edges[1]:] if len(edges) > 1 else rows[edges[0]:]
    edge_time = capture[0]["time"]
    clock_rows = []
    for row in capture[1:]:
        if row["what"] in stops:
            break
        clock_rows.append(row)
    driver = next(row for row in clock_rows if row["what"] == "%s (in)" % clock)
    latency = clock_rows[-1]["time"] - edge_time
    through = arrival - at_port["time"] + at_port["delay"]
    library = next(row for row in rows if row["what"] in ("library setup time", "library hold time"))
    table = "rise_constraint" if at_port["edge"] == "^" else "fall_constraint"
    if library["what"] == "library setup time":
        value = through - library["delay"] - latency
        check = "setup"
    else:
        value = latency + library["delay"] - through
        check = "hold"
    return {"value": value, "clock_slew": driver["slew"], "table": table, "check": check,
            "data_slew": at_port["slew"]}


def compare_model(findings, corner, ports, block_report, chip_report, clock):
    block = {(path["start"] if path["end"] not in ports else path["end"], path["kind"]): path
             for path in report_paths(block_report)}
    chip = {}
    for path in report_paths(chip_report):
        port = path["end"] if path["end"] in ports else path["start"]
        chip[(port, path["kind"])] = path
    findings.note("      %-6s %-16s %-4s %-16s %5s %9s %9s %9s %7s" % (
        "corner", "port", "path", "check", "edge", "block", "model", "diff", "clock slew"))
    rows = []
    for port in ports:
        for kind in ("max", "min"):
            if (port, kind) not in block or (port, kind) not in chip:
                findings.check(False, "%s %s %s: no path in %s or %s" % (
                    corner, port, kind, block_report, chip_report))
                continue
            ours = path_figures(block[(port, kind)], port, clock)
            theirs = path_figures(chip[(port, kind)], port, clock)
            difference = theirs["value"] - ours["value"]
            allowed = max(MODEL_TOLERANCE_PS, MODEL_TOLERANCE_SHARE * abs(ours["value"]))
            ok = abs(difference) <= allowed and ours["check"] == theirs["check"] and \
                ours["table"] == theirs["table"]
            rows.append(difference)
            text = "%-6s %-16s %-4s %-16s %5s %9.2f %9.2f %+9.2f %7.2f" % (
                corner, port, kind, ours["check"], ours["table"].replace("cell_", "").replace("_constraint", ""), ours["value"],
                theirs["value"], difference, ours["clock_slew"])
            findings.check(ok, text)
    return rows


def slack_lines(path):
    lines = {}
    group = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(max_delay/setup|min_delay/hold) group (.+)$", line.strip())
            if found:
                group = line.strip()
                continue
            found = re.match(r"^(\S+) \(.*?\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$",
                             line.strip())
            if found:
                key = (group, found.group(1))
                lines.setdefault(key, []).append(tuple(float(found.group(index)) for index in (2, 3, 4)))
    if not lines:
        raise ParseError("%s: no slack line" % path)
    return lines


def run_checks(findings, arguments, handoff):
    netlist_path = os.path.join(handoff, "wou.v")
    lef_path = os.path.join(handoff, "wou.lef")
    print("handoff_readback: reading %s, %s and %s" % (netlist_path, lef_path, arguments.def_file))
    ports = netlist_ports(netlist_path, arguments.top)
    expected = {}
    for name, (direction, width) in ports.items():
        for bit in bits(name, width):
            expected[bit] = direction
    widths = {name: width for name, (direction, width) in ports.items() if width is not None}
    abstract = read_abstract(lef_path)
    design, counts = read_def_pins(arguments.def_file)
    findings.note("Netlist %s: %d ports, %d bits, %d buses" % (netlist_path, len(ports), len(expected), len(widths)))

    check_abstract(findings, abstract, expected, widths, arguments.top)
    check_against_def(findings, abstract, expected, design, counts, arguments.lef_log)
    check_edges(findings, abstract, read_settings(arguments.settings))
    check_gds(findings, os.path.join(handoff, "wou.gds"), arguments.top, design)
    for corner in arguments.corners:
        check_liberty(findings, handoff, corner, expected, widths, arguments.top, abstract["size"],
                      ("", "limit") if arguments.clock_limit else ("",))

    # Drives of the clock ports to read the model at, with the block's reports of each
    drives = [("stand-in", "", "")]
    if arguments.clock_limit:
        drives.append(("clock-pin limit", "_limit", "limit"))
        check_clock_limit(findings, handoff, arguments)
    if arguments.limit_edit:
        check_limit_edit(findings, handoff, arguments)

    for title, suffix, folder in drives:
        findings.section("Timing model against the block's reports, clock ports at the %s" % title)
        findings.note("The block's value comes from the sample-port report of the corner, the model's from a session")
        findings.note("that reads the model in a one-cell chip with the block's drivers, loads and design-wide derates")
        findings.note("and propagated clocks. Both count from the sources, drivers included. Tolerance: %.1f ps or" %
                      MODEL_TOLERANCE_PS)
        findings.note("%.0f%% of the block's value, whichever is more." % (100 * MODEL_TOLERANCE_SHARE))
        findings.note("")
        for corner in arguments.corners:
            compare_model(findings, corner, arguments.ports,
                          os.path.join(handoff, "reports", folder, "ports_%s_func.rpt" % corner),
                          os.path.join(handoff, "reports", "readback", "model_%s%s.rpt" % (corner, suffix)), "core_clk")

        findings.section("Model limits in the chip's session, clock ports at the %s" % title)
        for corner in arguments.corners:
            with open(os.path.join(handoff, "reports", "readback", "limits_%s%s.rpt" % (corner, suffix))) as handle:
                flagged = [" ".join(line.split()) for line in handle if "(VIOLATED)" in line]
            # A clock port driven at the limit itself reads it back as a slack of -0.00, from rounding alone
            broken = [line for line in flagged
                      if not (folder and re.search(r"/(core_clk|reg_clk) \S+ \S+ -0\.00 \(VIOLATED\)$", line))]
            at_limit = len(flagged) - len(broken)
            # Where the notes name a driver for the clock pins, the stand-in's own edge there is a figure, not a fault
            stand_in = []
            if arguments.clock_driver and not folder:
                stand_in = [line for line in broken if re.search(r"^u_wou/(core_clk|reg_clk) ", line)]
                broken = [line for line in broken if line not in stand_in]
            findings.check(not broken, "%s: %d limits broken%s%s" % (
                corner, len(broken), ": " + "; ".join(broken[:4]) if broken else "",
                ", %d clock pins read at the limit itself (slack -0.00)" % at_limit if at_limit else ""))
            for line in stand_in:
                findings.note("      %s: the stand-in's clock pin over the limit, reported only: %s" % (corner, line))

    if arguments.clock_driver:
        check_clock_driver(findings, handoff, arguments)

    findings.section("Stand-alone constraints")
    if arguments.limit_edit:
        findings.note("The views keep the reference registers of the stand-in's sessions, which count the port budgets")
        findings.note("from a register near the mean clock arrival. The project's constraints at the limit take their own,")
        findings.note("so each path of a port budget may differ by the arrival between the two registers at the limit.")
        findings.note("")
    for corner in arguments.corners:
        for mode in arguments.modes:
            check_constraints(findings, handoff, corner, mode, "limit" if arguments.clock_limit else "",
                              reference_shifts(handoff, corner, mode) if arguments.limit_edit else None)


def worst_slack(path, kind):
    with open(path) as handle:
        found = re.search(r"^worst slack %s (-?[\d.]+)$" % kind, handle.read(), re.M)
    if not found:
        raise ParseError("%s: no worst %s slack" % (path, kind))
    return float(found.group(1))


def check_clock_limit(findings, handoff, arguments):
    # The block's limit at its clock pins, the models' limits, and timing at that slew
    findings.section("Clock-pin slew limit")
    for corner in arguments.corners:
        with open(os.path.join(handoff, "reports", "clock_slew_%s.rpt" % corner)) as handle:
            rows = [line.split() for line in handle if re.match(r"^(core_clk|reg_clk)\s+[\d.]+\s", line)]
        if len(rows) != 2:
            raise ParseError("clock_slew_%s.rpt: %d clock rows" % (corner, len(rows)))
        library = parse_liberty(os.path.join(handoff, "lib", "wou_%s.lib" % corner))
        pins = model_pins(library)[1]
        for row in rows:
            clock, grade, ramp, driven, limit, standin = row[0], row[1], row[2], row[3], float(row[4]), float(row[5])
            stated = float(pins[clock].attributes.get("max_transition", "nan"))
            findings.check(abs(stated - limit) < 0.001, "%s %s: limit %.2f ps (ramp %s, driven %s, grade %s), "
                           "max_transition %.3f ps in the model" % (corner, clock, limit, ramp, driven, grade, stated))
            if arguments.clock_driver:
                findings.note("      %s %s: the stand-in gives %.2f ps at the model's pin, %.2f ps %s the limit of %.2f ps "
                              "(reported only, the notes name %s)" % (
                                  corner, clock, standin, abs(limit - standin), "under" if standin <= limit else "over",
                                  limit, arguments.clock_driver))
            else:
                findings.check(standin <= limit, "%s %s: the stand-in gives %.2f ps at the model's pin, within the "
                               "limit of %.2f ps" % (corner, clock, standin, limit))
        for mode in arguments.modes:
            for check, kind in (("setup", "max"), ("hold", "min")):
                slack = worst_slack(os.path.join(handoff, "reports", "limit", "%s_%s_%s.rpt" % (check, corner, mode)),
                                    kind)
                findings.check(slack >= 0.0, "%s %s: %s slack %.2f ps with ramps of the limit at the clock ports" % (
                    corner, mode, check, slack))
        # Views with the limit edited in keep the periods and the one model of the 1.x procedure
        if arguments.limit_edit:
            continue
        with open(os.path.join(handoff, "logs", "model_edit_%s.log" % corner)) as handle:
            edits = re.findall(r"^handoff_model_edit: (\S+) minimum_period ([\d.]+) ps as written, ([\d.]+) ps set",
                               handle.read(), re.M)
        if len(edits) != 2:
            raise ParseError("model_edit_%s.log: %d clocks edited" % (corner, len(edits)))
        for clock, written, given in edits:
            share = (float(written) - float(given)) / float(given)
            findings.check(abs(share) <= PERIOD_WRITER_SHARE, "%s %s: the writer stated a minimum_period of %s ps, "
                           "the block's timing %s ps (%+.2f%%)" % (corner, clock, written, given, 100 * share))
        with open(os.path.join(handoff, "reports", "model_settings_%s.rpt" % corner)) as handle:
            summary = [line.strip() for line in handle if re.match(r"^\d+ (pins|differences)", line)]
        findings.note("%s models timed one by one and together: %s" % (corner, "; ".join(summary)))


def limit_rows(handoff, corner):
    with open(os.path.join(handoff, "reports", "clock_slew_%s.rpt" % corner)) as handle:
        rows = [line.split() for line in handle if re.match(r"^(core_clk|reg_clk)\s+[\d.]+\s", line)]
    if len(rows) != 2:
        raise ParseError("clock_slew_%s.rpt: %d clock rows" % (corner, len(rows)))
    return {row[0]: float(row[4]) for row in rows}


def changed_lines(ours, theirs):
    with open(ours) as handle:
        left = handle.read().split("\n")
    with open(theirs) as handle:
        right = handle.read().split("\n")
    if len(left) != len(right):
        return None
    return [(old, new) for old, new in zip(left, right) if old != new]


def check_limit_edit(findings, handoff, arguments):
    # The views against the stand-in's, line by line: only the clock pins' limit may differ
    findings.section("Views against the stand-in's, line by line")
    for corner in arguments.corners:
        limits = limit_rows(handoff, corner)
        changes = changed_lines(os.path.join(handoff, "models", "wou_%s_standin.lib" % corner),
                                os.path.join(handoff, "lib", "wou_%s.lib" % corner))
        expected = sorted("max_transition : %.5f;" % limit for limit in limits.values())
        found = sorted(new.strip() for old, new in changes or [])
        ok = changes is not None and found == expected and all(
            re.match(r"^\s*max_transition : [\d.]+;$", old) for old, new in changes)
        findings.check(ok, "%s model: %s lines differ from the stand-in's, %s" % (
            corner, "other" if changes is None else len(changes), "; ".join(
                "%s -> %s" % (old.strip(), new.strip()) for old, new in (changes or [])[:4])))
        for mode in arguments.modes:
            view = "wou_%s_%s.sdc" % (mode, corner)
            changes = changed_lines(os.path.join(handoff, "sdc", "standin", view), os.path.join(handoff, "sdc", view))
            expected = sorted("set_input_transition %.4f [get_ports {%s}]" % (limit, clock)
                              for clock, limit in limits.items())
            found = sorted(new for old, new in changes or [])
            ok = changes is not None and found == expected and all(
                re.match(r"^set_driving_cell .*\[get_ports \{(core_clk|reg_clk)\}\]$", old) for old, new in changes)
            findings.check(ok, "%s %s SDC view: %s lines differ from the stand-in's, %s" % (
                corner, mode, "other" if changes is None else len(changes), "; ".join(new for old, new in (changes or []))))


def check_clock_driver(findings, handoff, arguments):
    # The named driver at each clock pin of the model, and the others of the list beside it
    findings.section("Clock pins driven by the named driver %s" % arguments.clock_driver)
    findings.note("The chip's timer reads the model with each driver right at the pin, no wire between, and a")
    findings.note("sharp edge into the driver (0 ps) or the grade's clock slew limit (45 ps).")
    findings.note("")
    for corner in arguments.corners:
        limits = limit_rows(handoff, corner)
        readings = {}
        with open(os.path.join(handoff, "reports", "readback", "clock_drivers_%s.csv" % corner)) as handle:
            if handle.readline().strip() != "cell,edge_ps,clock,slew_ps":
                raise ParseError("clock_drivers_%s.csv: no header" % corner)
            for line in handle:
                cell, edge, clock, slew = line.strip().split(",")
                readings[(cell, int(edge), clock)] = float(slew)
        cells = sorted({cell for cell, edge, clock in readings}, key=lambda cell: -readings[(cell, 0, "core_clk")])
        if arguments.clock_driver not in cells:
            raise ParseError("clock_drivers_%s.csv: no reading of %s" % (corner, arguments.clock_driver))
        findings.note("      %-6s %-22s %9s %9s %9s %9s" % ("corner", "driver", "core_clk", "at 45 ps", "reg_clk", "at 45 ps"))
        for cell in cells:
            findings.note("      %-6s %-22s %9.2f %9.2f %9.2f %9.2f" % (
                corner, cell, readings[(cell, 0, "core_clk")], readings[(cell, 45, "core_clk")],
                readings[(cell, 0, "reg_clk")], readings[(cell, 45, "reg_clk")]))
        meeting = [cell for cell in cells if all(readings[(cell, 0, clock)] <= limits[clock] for clock in limits)]
        findings.note("      %s: limits %s; weakest driver of the list within them: %s" % (
            corner, ", ".join("%s %.2f ps" % item for item in sorted(limits.items())),
            meeting[0] if meeting else "none"))
        for clock, limit in sorted(limits.items()):
            slew = readings[(arguments.clock_driver, 0, clock)]
            findings.check(slew <= limit, "%s %s: %s gives %.2f ps at the model's pin, within the limit of %.2f ps" % (
                corner, clock, arguments.clock_driver, slew, limit))
        with open(os.path.join(handoff, "reports", "readback", "clock_driver_%s_driver.txt" % corner)) as handle:
            session = handle.read().strip()
        if session != arguments.clock_driver:
            raise ParseError("the chip's session at %s drove the clock pins by %s, not %s" % (
                corner, session, arguments.clock_driver))
        with open(os.path.join(handoff, "reports", "readback", "limits_%s_driver.rpt" % corner)) as handle:
            flagged = [" ".join(line.split()) for line in handle if "(VIOLATED)" in line]
        findings.check(not flagged, "%s: %d limits broken in the chip's session with %s%s" % (
            corner, len(flagged), arguments.clock_driver, ": " + "; ".join(flagged[:4]) if flagged else ""))


def compare_pins(findings, view, expected, directions):
    # Names and directions of a view's signal pins against the netlist's bits
    missing = sorted(set(expected) - set(directions))
    extra = sorted(set(directions) - set(expected))
    wrong = sorted(name for name in expected if name in directions and directions[name] != expected[name])
    for names, text in ((missing, "netlist bits without a %s pin" % view), (extra, "%s pins not in the netlist" % view),
                        (wrong, "%s pins with another direction" % view)):
        findings.check(not names, "%d %s%s" % (len(names), text, ", first " + names[0] if names else ""))


def check_abstract(findings, abstract, expected, widths, top):
    findings.section("LEF pins against the netlist")
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    findings.check(abstract["name"] == top, "macro name %s" % abstract["name"])
    compare_pins(findings, "LEF", expected, {name: pin["direction"].lower() for name, pin in signals.items()})
    broken = [name for name, width in sorted(widths.items()) if any(bit not in signals for bit in bits(name, width))]
    findings.check(not broken, "%d of %d buses with bits missing in the LEF%s" % (
        len(broken), len(widths), ", first " + broken[0] if broken else ""))

    findings.section("LEF supply pins and obstructions")
    for name, use in SUPPLIES.items():
        pin = abstract["pins"].get(name)
        if pin is None:
            findings.check(False, "no supply pin %s" % name)
            continue
        by_layer = collections.Counter(layer for layer, box in pin["shapes"])
        findings.check(pin["use"] == use and pin["direction"] == "INOUT",
                       "%s is USE %s, DIRECTION %s" % (name, pin["use"], pin["direction"]))
        findings.check(all(by_layer[layer] > 0 for layer in SUPPLY_LAYERS) and set(by_layer) <= set(SUPPLY_LAYERS),
                       "%s shapes by layer: %s" % (name, ", ".join("%s %d" % item for item in sorted(by_layer.items()))))
    width, height = abstract["size"]
    blocked = sorted(layer for layer in abstract["obstructions"] if layer.startswith("M"))
    findings.check(blocked == SIGNAL_OBSTRUCTIONS, "obstructions on metal %s" % " ".join(blocked))
    whole = [layer for layer in SIGNAL_OBSTRUCTIONS
             if (0.0, 0.0, width, height) in abstract["obstructions"].get(layer, [])]
    findings.check(whole == SIGNAL_OBSTRUCTIONS, "M1 to M7 blocked over the whole outline (%d of 7 layers)" % len(whole))


def check_against_def(findings, abstract, expected, design, counts, lef_log):
    findings.section("LEF and database against the DEF")
    dbu = design.dbu
    width, height = abstract["size"]
    die = [value / dbu for value in design.die]
    findings.check(abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
                   "size %.3f x %.3f um, DEF die %.3f x %.3f um" % (width, height, die[2] - die[0], die[3] - die[1]))

    def shapes(pins, name, scale, layers=None):
        return sorted((layer, tuple(round(value / scale, 3) for value in box))
                      for layer, box in pins.get(name, []) if layers is None or layer in layers)

    lef_shapes = {name: pin["shapes"] for name, pin in abstract["pins"].items()}
    moved = [name for name in expected if shapes(lef_shapes, name, 1.0) != shapes(design.pins, name, dbu)]
    findings.check(not moved, "%d signal pins whose LEF shape differs from the DEF%s" % (
        len(moved), ", first " + moved[0] if moved else ""))
    for name in SUPPLIES:
        ours = shapes(lef_shapes, name, 1.0, ("M9",))
        theirs = shapes(design.pins, name, dbu)
        findings.check(ours == theirs, "%s: %d M9 shapes in the LEF, %d supply pin shapes in the DEF" % (
            name, len(ours), len(theirs)))

    with open(lef_log) as handle:
        found = re.search(r"handoff_lef: database die (\d+) (\d+) (\d+) (\d+), components (\d+), pins (\d+), nets (\d+)",
                          handle.read())
    if not found:
        raise ParseError("%s: no line with the size of the database" % lef_log)
    values = [int(value) for value in found.groups()]
    findings.check(tuple(values[:4]) == design.die, "database die %s, DEF die %s" % (values[:4], list(design.die)))
    findings.check(values[4] == counts.get("COMPONENTS"), "database %d components, DEF %s" % (values[4], counts.get("COMPONENTS")))
    findings.check(values[5] == counts.get("PINS"), "database %d pins, DEF %s" % (values[5], counts.get("PINS")))
    findings.check(values[6] == counts.get("NETS", 0) + counts.get("SPECIALNETS", 0),
                   "database %d nets, DEF %s nets and %s special nets" % (values[6], counts.get("NETS"), counts.get("SPECIALNETS")))


def check_edges(findings, abstract, settings):
    findings.section("Pin edges, layers and pitch")
    width, height = abstract["size"]
    clock_layer = settings["clock_pin_layer"]
    placed = collections.defaultdict(list)
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        edge = next((side for pattern, side in EDGES if fnmatch.fnmatchcase(base, pattern)), None)
        if edge is None or len(pin["shapes"]) != 1:
            findings.check(False, "pin %s: no edge or %d shapes" % (name, len(pin["shapes"])))
            continue
        layers = [clock_layer] if name in ("core_clk", "reg_clk") else settings[EDGE_LAYERS[edge]].split()
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        touches = {"west": abs(x0) < 1e-6, "east": abs(x1 - width) < 1e-6,
                   "south": abs(y0) < 1e-6, "north": abs(y1 - height) < 1e-6}[edge]
        if not touches or layer not in layers:
            findings.check(False, "pin %s on %s at (%.3f %.3f), expected the %s edge on %s" % (
                name, layer, x0, y0, edge, " or ".join(layers)))
            continue
        placed[(edge, layer)].append((y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2)
    total = sum(len(centres) for centres in placed.values())
    findings.check(total == len(signals), "%d of %d signal pins on their edges and layers" % (total, len(signals)))
    findings.note("")
    findings.note("%-6s %-5s %5s %10s %10s %12s %10s" % ("edge", "layer", "pins", "from um", "to um", "least pitch", "usual"))
    for (edge, layer), centres in sorted(placed.items()):
        centres.sort()
        gaps = [round(high - low, 3) for low, high in zip(centres, centres[1:])] or [0.0]
        findings.note("%-6s %-5s %5d %10.3f %10.3f %12.3f %10.3f" % (
            edge, layer, len(centres), centres[0], centres[-1], min(gaps), collections.Counter(gaps).most_common(1)[0][0]))


def check_gds(findings, path, top, design):
    findings.section("GDS")
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    findings.check(tops == [top], "top cells of %s: %s" % (path, " ".join(tops)))
    if tops == [top]:
        box = layout.top_cell().dbbox()
        die = [value / design.dbu for value in design.die]
        inside = box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 and \
            box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3
        findings.check(inside, "GDS extent (%.3f %.3f) to (%.3f %.3f) um within the die" % (
            box.left, box.bottom, box.right, box.top))


def check_liberty(findings, handoff, corner, expected, widths, top, size, folders=("",)):
    lib_path = os.path.join(handoff, "lib", "wou_%s.lib" % corner)
    findings.section("Liberty pins at %s against the netlist" % corner)
    print("handoff_readback: reading %s" % lib_path)
    library = parse_liberty(lib_path)
    cell, pins, buses, supplies = model_pins(library)
    findings.check(cell.arguments[0] == top, "cell %s in library %s" % (cell.arguments[0], library.arguments[0]))
    compare_pins(findings, "Liberty", expected, {name: group.attributes.get("direction") for name, group in pins.items()})
    unlike = [name for name, width in sorted(widths.items()) if name not in buses or buses[name][:2] != width]
    findings.check(not unlike, "%d of %d buses with other bounds%s" % (len(unlike), len(widths), ", first " + unlike[0] if unlike else ""))
    findings.check(sorted(supplies) == sorted(SUPPLIES), "supply pins %s" % " ".join(supplies))

    # Limits and figures that the chip's timer will read
    sessions = [least_periods(os.path.join(handoff, "reports", folder, "least_period_%s.rpt" % corner))
                for folder in folders]
    least = {clock: max(session[clock] for session in sessions) for clock in sessions[0]}
    lines = []
    for clock in ("core_clk", "reg_clk"):
        group = pins[clock]
        timings = {child.attributes.get("timing_type"): child for child in group.find("timing")}
        period = timings.get("minimum_period")
        stated = float(period.find("rise_constraint")[0].attributes["values"][0][0]) if period else None
        findings.check(stated is not None and abs(stated - least[clock]) <= PERIOD_TOLERANCE_PS,
                       "%s: minimum_period %s ps in the model, least period %.2f ps in the block's timing session" % (
                           clock, "none" if stated is None else "%.2f" % stated, least[clock]))
        trees = ["%s %.2f ps" % (kind.split("_")[0], Table(timings[kind].find("cell_rise")[0], templates(library)).lookup(
            input_net_transition=0.0)) for kind in ("max_clock_tree_path", "min_clock_tree_path") if kind in timings]
        lines.append("%s: max_transition %s ps, clock tree path at 0 ps slew, rising: %s" % (
            clock, group.attributes.get("max_transition"), ", ".join(trees)))
    lowered = sorted((float(group.attributes["max_transition"]), name) for name, group in pins.items()
                     if expected.get(name) == "input" and name not in ("core_clk", "reg_clk")
                     and float(group.attributes.get("max_transition", 1e9)) < 79.0)
    lines.append("inputs whose max_transition is under 79 ps: %d%s" % (
        len(lowered), ", lowest %.2f ps at %s" % lowered[0] if lowered else ""))
    lines.append("cell area %s um2 against an outline of %.1f um2" % (cell.attributes.get("area"), size[0] * size[1]))
    findings.note("")
    for line in lines:
        findings.note(line)


def check_constraints(findings, handoff, corner, mode, folder="", shifts=None):
    sdc_path = os.path.join(handoff, "sdc", "wou_%s_%s.sdc" % (mode, corner))
    with open(sdc_path) as handle:
        sourced = [line for line in handle if re.match(r"^\s*source\s", line)]
    findings.check(not sourced, "%s: %d source lines" % (sdc_path, len(sourced)))
    ours = slack_lines(os.path.join(handoff, "reports", folder, "slack_%s_%s.txt" % (corner, mode)))
    theirs = slack_lines(os.path.join(handoff, "reports", "readback", "slack_%s_%s.txt" % (corner, mode)))
    # A path of a port budget moves by as much as its reference register moved, and any other not at all
    shifts = shifts or {}
    moves = [0.0] + [abs(move) for shift in shifts.values() for move in shift[2:]]
    worst = 0.0
    excess = 0.0
    for key in set(ours) | set(theirs):
        if key not in ours or key not in theirs or len(ours[key]) != len(theirs[key]):
            worst = excess = float("inf")
            continue
        for left, right in zip(ours[key], theirs[key]):
            for a, b in zip(left, right):
                worst = max(worst, abs(a - b))
                excess = max(excess, min(abs(abs(a - b) - move) for move in moves) - SLACK_TOLERANCE_PS)
    moved = ["%s %s in the views, %s at the limit, %+.3f ps early and %+.3f ps late" % (clock, *shift)
             for clock, shift in sorted(shifts.items()) if shift[0] != shift[1]]
    findings.check(excess <= 0.0,
                   "%s %s: %d endpoints of the project's constraints on the database against the stand-alone "
                   "constraints on the netlist, largest difference %.3f ps%s" % (
                       corner, mode, len(ours), worst, "; reference registers: " + "; ".join(moved) if moved else ""))


def reference_registers(path):
    # Each clock's reference register in an SDC view, and the arrivals that its header gives
    with open(path) as handle:
        text = handle.read()
    pairs = set(re.findall(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^}]*)\}\]", text))
    clocks = {}
    for clock, pin in pairs:
        if clock in clocks:
            raise ParseError("%s: %s counts from two reference registers" % (path, clock))
        clocks[clock] = pin
    arrivals = {name: (float(early), float(late)) for name, early, late in
                re.findall(r"^#\s+(\S+)\s+early (-?[\d.]+)\s+late (-?[\d.]+)$", text, re.M)}
    return clocks, arrivals


def reference_shifts(handoff, corner, mode):
    # Arrival at the views' reference registers less that at the limit session's own, both at the limit
    views = reference_registers(os.path.join(handoff, "sdc", "wou_%s_%s.sdc" % (mode, corner)))[0]
    limit, at_limit = reference_registers(os.path.join(handoff, "sdc", "limit", "wou_%s_%s.sdc" % (mode, corner)))
    with open(os.path.join(handoff, "reports", "readback", "references_%s_%s.txt" % (corner, mode))) as handle:
        in_views = {name: (float(early), float(late)) for name, early, late in
                    re.findall(r"^(\S+) early (-?[\d.]+) late (-?[\d.]+)$", handle.read(), re.M)}
    if sorted(views) != sorted(limit):
        raise ParseError("%s %s: the views count from %s, the limit session from %s" % (
            corner, mode, " ".join(sorted(views)), " ".join(sorted(limit))))
    shifts = {}
    for clock, pin in views.items():
        other = limit[clock]
        if pin not in in_views or other not in at_limit:
            raise ParseError("%s %s: no arrival at the reference register of %s" % (corner, mode, clock))
        shifts[clock] = (pin, other, in_views[pin][0] - at_limit[other][0], in_views[pin][1] - at_limit[other][1])
    return shifts


def least_periods(path):
    with open(path) as handle:
        found = dict(re.findall(r"^(\S+) period_min = (-?[\d.]+)", handle.read(), re.M))
    if not found:
        raise ParseError("%s: no least period" % path)
    return {clock: float(value) for clock, value in found.items()}


def templates(library):
    return {group.arguments[0]: group for group in library.find("lu_table_template")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--ports", nargs="+", required=True, help="sample ports of the model check")
    parser.add_argument("--lef-log", required=True, help="log of the LEF session, with the database's size")
    parser.add_argument("--top", default="wou")
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-limit", action="store_true",
                        help="views at the block's clock-pin limit, the models read back at it too")
    parser.add_argument("--limit-edit", action="store_true",
                        help="the limit is edited into the views at the stand-in, which are kept beside them")
    parser.add_argument("--clock-driver", help="the cell that the integration notes name for the clock pins")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    findings = Findings()
    findings.note("Read-back of the hand-off views in %s" % handoff)

    try:
        run_checks(findings, arguments, handoff)
    except (OSError, ParseError, KeyError, ValueError, StopIteration, IndexError) as error:
        findings.check(False, "the read-back stopped: %s: %s" % (type(error).__name__, error))

    findings.section("Result")
    findings.note("%s, %d mismatches" % ("FAIL" if findings.failures else "PASS", len(findings.failures)))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(findings.lines) + "\n")
    print("handoff_readback: %s, %d mismatches, report in %s" % (
        "FAIL" if findings.failures else "PASS", len(findings.failures), arguments.report))
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
