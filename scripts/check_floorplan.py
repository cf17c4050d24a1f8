#!/usr/bin/env python3
"""Floorplan and scan check of a placed wou DEF."""

import argparse
import glob
import os
import re
import sys

SPEC_ASPECT = 1.4
SPEC_UTILIZATION = 52.0
ASPECT_TOLERANCE = 0.01
UTILIZATION_BAND = 1.5
CHANNEL_MIN_UM = 18.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.10
TOP_SIGNAL_LAYER = 7

EDGES = [
    ("tl_*", "west"),
    ("mesh_*", "east"),
    ("wlk_*", "north"),
    ("inv_*", "north"),
    ("reg_*", "south"),
    ("scan_*", "south"),
    ("core_clk", "south"),
    ("reg_clk", "south"),
    ("core_rst_n", "south"),
    ("reg_rst_n", "south"),
]

failures = []


def report(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if found and found.group(1) not in settings:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lef_sizes(platform_dir):
    sizes = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if place:
                self.components[words[1]] = (words[2], int(place.group(2)) / self.dbu,
                                             int(place.group(3)) / self.dbu, place.group(4))
            else:
                self.components[words[1]] = (words[2], None, None, None)
        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\w+)", item)
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(2)) / self.dbu if place else None,
                               int(place.group(3)) / self.dbu if place else None,
                               use.group(1) if use else "SIGNAL")
        self.blockages = []
        for item in re.findall(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                               section(text, "BLOCKAGES")):
            if "SOFT" in item[0] or "PARTIAL" in item[0]:
                continue
            self.blockages.append([int(value) / self.dbu for value in item[1:]])
        self.nets = {}
        self.wire_layers = set()
        for item in statements(section(text, "NETS")):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
                self.wire_layers.add(layer)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_outline(design, sizes, margin, planned_cells):
    print("outline")
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    report(abs(aspect / SPEC_ASPECT - 1) <= ASPECT_TOLERANCE,
           "aspect %.3f (%.1f x %.1f um), target %.1f within %.0f%%"
           % (aspect, x1 - x0, y1 - y0, SPEC_ASPECT, 100 * ASPECT_TOLERANCE))
    core = [x0 + margin, y0 + margin, x1 - margin, y1 - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    missing = set()
    for master, _, _, _ in design.components.values():
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        else:
            cells += width * height
    report(not missing, "every master has a LEF size%s" % (": missing " + ", ".join(sorted(missing)) if missing else ""))
    low = SPEC_UTILIZATION - UTILIZATION_BAND
    high = SPEC_UTILIZATION + UTILIZATION_BAND

    # Hold the core to the planned routed area
    planned = 100 * (planned_cells + macros) / core_area
    report(low <= planned <= high,
           "planned utilization %.1f%% (routed cells %.0f um2 and macros %.0f um2 over a %.1f x %.1f um core), "
           "target %.0f%% +/-%.1f points" % (planned, planned_cells, macros, core[2] - core[0], core[3] - core[1],
                                            SPEC_UTILIZATION, UTILIZATION_BAND))

    # Hold a routed design to the band, and a placed one below its top
    # Before the repair after placement the cells are still short of their routed area.
    measured = 100 * (cells + macros) / core_area
    if design.wire_layers:
        report(low <= measured <= high,
               "routed utilization %.1f%% (cells and taps %.0f um2 without fill, macros %.0f um2), "
               "target %.0f%% +/-%.1f points" % (measured, cells, macros, SPEC_UTILIZATION, UTILIZATION_BAND))
    else:
        report(measured <= high,
               "placed utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2), at most %.1f%% before "
               "repair" % (measured, cells, macros, high))
    return core


def macro_boxes(design, sizes, macro_masters):
    boxes = {}
    for name, (master, x, y, orient) in design.components.items():
        if master in macro_masters:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def find(boxes, word):
    pattern = re.compile(r"(^|[./])%s([./]|$)" % word)
    found = [name for name in boxes if pattern.search(name)]
    if len(found) != 1:
        report(False, "macro %s found %d times" % (word, len(found)))
        return None
    return found[0]


def covered(design, box):
    x0, y0, x1, y1 = box
    area = (x1 - x0) * (y1 - y0)
    blocked = 0.0
    for bx0, by0, bx1, by1 in design.blockages:
        width = overlap(x0, x1, bx0, bx1)
        height = overlap(y0, y1, by0, by1)
        if width > 0 and height > 0:
            blocked += width * height
    return blocked >= 0.99 * area


def check_channels(design, boxes, core):
    print("channels")
    gaps = []
    for name, (_, _, x0, y0, x1, y1) in boxes.items():
        east = (core[2], (y0, y1))
        for other, (_, _, ox0, oy0, ox1, oy1) in boxes.items():
            if other != name and ox0 >= x1 - 1e-3 and overlap(y0, y1, oy0, oy1) > 0 and ox0 < east[0]:
                east = (ox0, (max(y0, oy0), min(y1, oy1)))
        gaps.append((name, "east", x1, east[1][0], east[0], east[1][1]))
        west = (core[0], (y0, y1))
        for other, (_, _, ox0, oy0, ox1, oy1) in boxes.items():
            if other != name and ox1 <= x0 + 1e-3 and overlap(y0, y1, oy0, oy1) > 0 and ox1 > west[0]:
                west = (ox1, (max(y0, oy0), min(y1, oy1)))
        gaps.append((name, "west", west[0], west[1][0], x0, west[1][1]))
    narrow = 0
    for name, side, x0, y0, x1, y1 in gaps:
        width = x1 - x0
        if 1e-3 < width < CHANNEL_MIN_UM:
            narrow += 1
            cells = [component for component, (master, cx, cy, _) in design.components.items()
                     if cx is not None and x0 + 0.01 < cx < x1 - 0.01 and y0 + 0.01 < cy < y1 - 0.01
                     and component not in boxes]
            report(covered(design, (x0, y0, x1, y1)) and not cells,
                   "%s channel of %s, %.2f um wide: placement blockage, %d cells inside"
                   % (side, name, width, len(cells)))
    print("      %d channels under %.0f um checked" % (narrow, CHANNEL_MIN_UM))


def faces(orient, side):
    east_facing = orient in ("FN", "S")
    return east_facing if side == "east" else not east_facing


def check_macros(boxes, core, entry_channel):
    print("macros")
    report(len(boxes) == 20, "%d macros" % len(boxes))
    for way in range(4):
        tag = find(boxes, "u_tag%d" % way)
        xlat = find(boxes, "u_xlat%d" % way)
        if not tag or not xlat:
            continue
        west, east = sorted([tag, xlat], key=lambda name: boxes[name][2])
        gap = boxes[east][2] - boxes[west][4]
        report(faces(boxes[west][1], "east") and faces(boxes[east][1], "west") and 0 < gap < CHANNEL_MIN_UM
               and abs(boxes[west][3] - boxes[east][3]) < 1e-3,
               "way %d: %s %s and %s %s side by side, pins facing a %.2f um channel"
               % (way, west, boxes[west][1], east, boxes[east][1], gap))
        report(min(core[3] - boxes[tag][5], core[3] - boxes[xlat][5]) < 1.0,
               "way %d on the north edge" % way)
    south = {}
    for word in ["u_data%d" % index for index in range(8)] + ["u_head0", "u_head1"]:
        name = find(boxes, word)
        if name:
            south[word] = name
            report(boxes[name][3] - core[1] < 1.0, "%s on the south edge" % word)
    if len(south) == 10:
        order = sorted(south, key=lambda word: boxes[south[word]][2])
        for west, east in zip(order[0::2], order[1::2]):
            gap = boxes[south[east]][2] - boxes[south[west]][4]
            # A derivative may widen the middle channel for an island of rows at its foot
            widest = CHANNEL_MIN_UM
            if entry_channel and (west, east) == ("u_data3", "u_data4"):
                widest = entry_channel + 0.01
            report(faces(boxes[south[west]][1], "east") and faces(boxes[south[east]][1], "west")
                   and 0 < gap < widest,
                   "south pair %s and %s mirrored, pins facing a %.2f um channel" % (west, east, gap))
        expected = ["u_head1"] + ["u_data%d" % index for index in range(8)] + ["u_head0"]
        report(order == expected,
               "south row west to east %s: H1 at the west end, H0 at the east end, the beats meeting in the middle pair"
               % " ".join(order))
    for word in ("u_ctx", "u_domain"):
        name = find(boxes, word)
        if name:
            north_bottom = min(box[3] for other, box in boxes.items() if re.search(r"u_(tag|xlat)\d", other))
            middle = (core[0] + core[2]) / 2
            report(boxes[name][5] <= north_bottom and boxes[name][4] < middle,
                   "%s in the west band below the north row" % word)


def check_pins(design, boxes):
    print("pins")
    x0, y0, x1, y1 = design.die
    sides = {}
    for name, (layer, x, y, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if x is None:
            report(False, "pin %s is not placed" % name)
            continue
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        sides[name] = min(distances, key=distances.get)
        level = int(layer[1:]) if layer and layer.startswith("M") else 99
        if level > TOP_SIGNAL_LAYER:
            report(False, "pin %s on %s, above M%d" % (name, layer, TOP_SIGNAL_LAYER))
    for pattern, edge in EDGES:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
        names = [name for name in sides if regex.match(name)]
        wrong = [name for name in names if sides[name] != edge]
        report(names and not wrong, "%d pins %s on the %s edge%s" % (
            len(names), pattern, edge, (", not: " + " ".join(wrong[:5])) if wrong else ""))
    for clock in ("core_clk", "reg_clk"):
        report(design.pins.get(clock, (None,))[0] == "M7", "%s on M7" % clock)
    data3 = find(boxes, "u_data3")
    data4 = find(boxes, "u_data4")
    if data3 and data4:
        low, high = boxes[data3][2], boxes[data4][4]
        names = [name for name in design.pins if name.startswith("scan_") or name in ("core_clk", "reg_clk")]
        outside = [name for name in names if not low <= design.pins[name][1] <= high]
        report(not outside, "scan and clock pins over the middle pair of the south row (%.1f to %.1f um)%s"
               % (low, high, (", not: " + " ".join(outside[:5])) if outside else ""))
    report(all(int(layer[1:]) <= TOP_SIGNAL_LAYER for layer in design.wire_layers),
           "signal wires on %s" % (" ".join(sorted(design.wire_layers)) or "no routed layer yet"))


def check_chains(design, sync_pattern):
    print("scan chains")
    loads = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    lengths = []
    for chain in range(CHAIN_COUNT):
        port = "scan_in[%d]" % chain
        frontier = [net_of.get(("PIN", port))]
        flops = 0
        latches = 0
        last = None
        ended = False
        visited = set()
        while frontier and not ended:
            found = None
            queue = list(frontier)
            while queue and found is None:
                net = queue.pop(0)
                if net is None or net in visited:
                    continue
                visited.add(net)
                for component, pin in loads.get(net, []):
                    master = design.components.get(component, ("",))[0]
                    if component == "PIN" and pin == "scan_out[%d]" % chain:
                        found = ("end", None)
                    elif master.startswith("SDFH") and pin == "SI":
                        found = (component, "QN")
                    elif master.startswith("DLL") and pin == "D":
                        found = (component, "Q")
                    elif master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and pin == "A":
                        queue.append(net_of.get((component, "Y")))
                    if found:
                        break
            if found is None:
                break
            if found[0] == "end":
                ended = True
                break
            component, leave = found
            if design.components[component][0].startswith("SDFH"):
                flops += 1
                last = component
            else:
                latches += 1
            frontier = [net_of.get((component, leave))]
        sync_end = last is not None and re.search(sync_pattern, last.replace("\\", ""))
        report(ended and flops > 0 and not sync_end and latches <= 1,
               "chain %d: %d flops from %s to scan_out[%d], %d lockup latch%s%s%s" % (
                   chain, flops, port, chain, latches, "" if latches == 1 else "es",
                   "" if ended else ", broken" + (" after " + last if last else ""),
                   ", ends on a synchronizer's first stage" if sync_end else ""))
        lengths.append(flops)
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        report(max(lengths) <= (1 + CHAIN_SPREAD) * mean,
               "%d chains, longest %d is %.1f%% above the mean %.1f" % (
                   len(lengths), max(lengths), 100 * (max(lengths) / mean - 1), mean))


def check_settings(settings):
    print("settings")
    report(abs(float(settings.get("target_utilization", 0)) - SPEC_UTILIZATION / 100) < 1e-6,
           "flow utilization target %s" % settings.get("target_utilization"))
    report(abs(float(settings.get("aspect_ratio", 0)) - SPEC_ASPECT) < 1e-6,
           "flow aspect ratio %s" % settings.get("aspect_ratio"))
    layers = settings.get("signal_layers", "")
    top = re.search(r"-M(\d+)$", layers)
    report(top is not None and int(top.group(1)) <= TOP_SIGNAL_LAYER, "signal layers %s" % layers)
    pin_layers = (settings.get("pin_hor_layers", "") + " " + settings.get("pin_ver_layers", "") + " "
                  + settings.get("clock_pin_layer", "")).split()
    report(all(int(layer[1:]) <= TOP_SIGNAL_LAYER for layer in pin_layers), "pin layers %s" % " ".join(pin_layers))
    report(settings.get("scan_chain_count") == str(CHAIN_COUNT), "scan chains %s" % settings.get("scan_chain_count"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings; a file given earlier replaces the later ones' values")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    args = parser.parse_args()

    print("check_floorplan: reading %s" % args.def_file)
    settings = {}
    for path in reversed(args.settings):
        settings.update(read_settings(path))
    sizes = read_lef_sizes(args.platform)
    if not sizes:
        print("check_floorplan: no LEF found under %s" % args.platform)
        return 1
    design = Design(args.def_file)
    macro_masters = settings.get("macro_masters", "").split()
    check_settings(settings)
    core = check_outline(design, sizes, float(settings.get("core_margin", 0)),
                         float(settings.get("routed_cell_area", 0)))
    boxes = macro_boxes(design, sizes, macro_masters)
    entry_channel = float(settings["clock_entry_channel_width"]) if "clock_entry_channel_width" in settings else None
    check_macros(boxes, core, entry_channel)
    check_channels(design, boxes, core)
    check_pins(design, boxes)
    sync_pattern = settings.get("sync_first_stage_pattern", "*sync*stage1*").replace("*", ".*")
    check_chains(design, sync_pattern + "$")

    if failures:
        print("check_floorplan: FAIL, %d of the checks above" % len(failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
