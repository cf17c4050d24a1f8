#!/usr/bin/env python3
"""Metal-only ECO patches on a routed DEF"""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402


class PatchError(Exception):
    pass


def say(text):
    print(f"eco_patch: {text}", flush=True)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def unescape(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Technology and cells

class Library:
    def __init__(self, platform_dir, lef_dir):
        self.lef = def_reader.Lef()
        self.lef.read_platform(platform_dir)
        # The run-time copies of the macro abstracts win over the kit's
        for name in sorted(os.listdir(lef_dir)) if lef_dir and os.path.isdir(lef_dir) else []:
            if name.endswith(".lef"):
                self.lef.read(os.path.join(lef_dir, name))
        self.widths = {}
        self.routing = []
        self.cuts = {}
        self.via_cut = {}
        self._read_layers(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"))

    def _read_layers(self, path):
        layer = None
        kind = None
        order = []
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                    kind = None
                elif words[0] == "TYPE" and layer:
                    kind = words[1]
                    order.append((layer, kind))
                    if kind == "ROUTING":
                        self.routing.append(layer)
                elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in self.widths:
                    self.widths[layer] = round(float(words[1]) * 1000)
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.via_cut[via] = None
                elif words[0] == "LAYER" and via is not None:
                    if words[1] != "" and re.fullmatch(r"V\d+", words[1].rstrip(";").strip()):
                        self.via_cut[via] = words[1].rstrip(";").strip()
                elif words[0] == "END" and via is not None and len(words) == 2 and words[1] == via:
                    via = None
        # Each cut layer joins the routing layers on either side of it
        for index, (name, kind) in enumerate(order):
            if kind == "CUT" and 0 < index < len(order) - 1:
                self.cuts[name] = (order[index - 1][0], order[index + 1][0])

    def pins(self, master):
        if master not in self.lef.pins:
            raise PatchError(f"master {master} is in no LEF")
        return self.lef.directions[master]


# DEF text

class Def:
    """A DEF kept as its lines, with its statements indexed by name"""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            found = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES) (\d+) ;", line)
            if found:
                self.sections[found.group(1)] = [index, None]
            found = re.match(r"^END (COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES)$", line)
            if found:
                self.sections[found.group(1)][1] = index
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise PatchError(f"{path}: no complete {name} section")
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:20])).group(1))
        self.components = {}
        for statement in self.statements("COMPONENTS"):
            text = " ".join(line.strip() for line in self.lines[statement[0]:statement[1]])
            found = re.match(r"- (\S+) (\S+)(.*);$", text)
            if not found:
                raise PatchError(f"{path}: cannot read component '{text[:100]}'")
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            elif "+ UNPLACED" in rest:
                status, x, y, orient = "UNPLACED", None, None, None
            else:
                raise PatchError(f"{path}: component {name} has no placement")
            self.components[unescape(name)] = (master, status, x, y, orient, rest.strip())
        self.nets = {}
        for start, end in self.statements("NETS"):
            name = unescape(self.lines[start].split()[1])
            self.nets[name] = (start, end)
        self.special = {}
        if "SPECIALNETS" in self.sections:
            for start, end in self.statements("SPECIALNETS"):
                self.special[unescape(self.lines[start].split()[1])] = (start, end)

    def statements(self, section):
        # Yield the line ranges of the '- name ... ;' statements of a section
        first, last = self.sections[section]
        start = None
        for index in range(first + 1, last):
            line = self.lines[index]
            if line.startswith("    - "):
                start = index
            if start is not None and line.rstrip().endswith(";"):
                yield start, index + 1
                start = None

    def net_text(self, name):
        start, end = self.nets[name]
        return "\n".join(self.lines[start:end])

    def section_text(self, section):
        first, last = self.sections[section]
        return "\n".join(self.lines[first + 1:last])


class Net:
    """One NETS statement split into its pins, attributes and wiring"""

    def __init__(self, text):
        found = re.match(r"\s*- (\S+)(.*?)(?=\+ |;\s*$)", text, re.S)
        if not found:
            raise PatchError(f"cannot read net '{text[:100]}'")
        self.name = found.group(1)
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
        rest = text[found.end():].strip()
        rest = rest[:-1].rstrip() if rest.endswith(";") else rest
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", rest)
        self.attributes = rest[:wiring.start()].strip() if wiring else rest
        self.wiring = rest[wiring.start():] if wiring else ""

    def text(self):
        lines = []
        pins = [f"( {inst} {pin} )" for inst, pin in self.pins]
        head = f"    - {self.name}"
        for start in range(0, max(len(pins), 1), 8):
            chunk = " ".join(pins[start:start + 8])
            lines.append(f"{head} {chunk}".rstrip() if start == 0 else f"      {chunk}")
        lines[-1] += f" {self.attributes}" if self.attributes else ""
        if self.wiring:
            lines.append(f"      {self.wiring}")
        lines[-1] += " ;"
        return "\n".join(lines)


def read_paths(wiring, name):
    """Split wiring into paths of (layer, tokens), one a ROUTED or NEW"""
    paths = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", wiring)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            raise PatchError(f"net {name}: empty path")
        paths.append((tokens[0], tokens[1:]))
    return paths


def shapes(wiring, name, library, special=False):
    """Wires as ('wire', layer, x0, y0, x1, y1, width), patches as ('rect', layer, box) and vias as ('via', via, x, y)"""
    found = []
    for layer, tokens in read_paths(wiring, name):
        width = library.widths.get(layer)
        index = 0
        last = None
        if special:
            width = int(tokens[0])
            index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            elif token == "+":
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise PatchError(f"net {name}: point with an extension is not handled")
                if last is not None:
                    found.append(("wire", layer, *sorted([last, (x, y)])[0], *sorted([last, (x, y)])[1], width))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    raise PatchError(f"net {name}: cannot read a patch in layer {layer}")
                box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                found.append(("rect", layer, box))
                index += 7
            elif re.fullmatch(r"[A-Za-z_][\w\-.]*", token) and last is not None:
                found.append(("via", token, last[0], last[1]))
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise PatchError(f"net {name}: rotated via {token}")
            else:
                raise PatchError(f"net {name}: cannot read '{token}' in layer {layer}")
    return found


def shape_layer(shape, library):
    if shape[0] == "via":
        cut = library.via_cut.get(shape[1])
        if cut is None:
            raise PatchError(f"via {shape[1]} is in no LEF")
        return cut
    return shape[1]


def wire_length(shape):
    return abs(shape[4] - shape[2]) + abs(shape[5] - shape[3])


# Record and patch

def recorded_sha(record):
    with open(record) as handle:
        for line in handle:
            if "sha256" in line:
                found = re.search(r"\b([0-9a-f]{64})\b", line)
                if found:
                    return found.group(1)
    raise PatchError(f"{record}: no line with sha256 and a 64-digit value")


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                spares[words[0]] = words[1:]
    return spares


def read_patch(path):
    with open(path, "rb") as handle:
        try:
            patch = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise PatchError(f"{path}: {error}")
    known = {"layers", "net", "spare", "rewire"}
    for key in patch:
        if key not in known:
            raise PatchError(f"{path}: unknown key '{key}'")
    if not isinstance(patch.get("layers"), list) or not patch["layers"]:
        raise PatchError(f"{path}: no list of layers")
    fields = {"net": ("name", "does"), "spare": ("instance", "becomes", "does", "pins"),
              "rewire": ("instance", "pin", "from", "to", "does")}
    for kind, required in fields.items():
        patch.setdefault(kind, [])
        for number, entry in enumerate(patch[kind], 1):
            for field in required:
                if field not in entry:
                    raise PatchError(f"{path}: {kind} {number} has no '{field}'")
            # Further fields are notes for the reader, so they must be text
            for field, value in entry.items():
                if field not in required and not isinstance(value, str):
                    raise PatchError(f"{path}: {kind} {number} has a field '{field}' that is neither known nor text")
    return patch


class Plan:
    """The connections of a patch, checked against the start"""

    def __init__(self, patch, start, library, spares):
        self.layers = patch["layers"]
        self.faults = []
        self.notes = []
        self.moves = []
        self.new_nets = [entry["name"] for entry in patch["net"]]
        self.used_spares = []
        self.names = {}
        self._check_layers(library)
        self._collect(patch, start, library, spares)
        if self.faults:
            return
        self._check_nets(start, library)

    def fault(self, text):
        self.faults.append(text)

    def _check_layers(self, library):
        for layer in self.layers:
            if layer not in library.routing:
                self.fault(f"layer {layer} is no routing layer")
        indices = sorted(library.routing.index(layer) for layer in self.layers if layer in library.routing)
        if indices and indices != list(range(indices[0], indices[-1] + 1)):
            self.fault(f"layers {', '.join(self.layers)} are not one range")

    def _collect(self, patch, start, library, spares):
        self.pin_nets = {}
        for name, (first, last) in start.nets.items():
            net = Net("\n".join(start.lines[first:last]))
            for inst, pin in net.pins:
                self.pin_nets[(unescape(inst), pin)] = name
        for name in self.new_nets:
            if name in start.nets:
                self.fault(f"new net {name} is already a net of the start")
        if len(set(self.new_nets)) != len(self.new_nets):
            self.fault("a new net is declared twice")
        named = set()

        def known(net, where):
            if net not in start.nets and net not in self.new_nets:
                self.fault(f"{where}: net {net} is neither in the start nor a new net")
                return False
            return True

        for entry in patch["spare"]:
            inst = entry["instance"]
            if inst not in start.components:
                self.fault(f"spare {inst} is not in the start")
                continue
            if inst not in spares:
                self.fault(f"{inst} is not a spare cell of the start's record")
                continue
            if inst in self.used_spares:
                self.fault(f"spare {inst} is listed twice")
                continue
            self.used_spares.append(inst)
            self.names[inst] = entry["becomes"]
            master = start.components[inst][0]
            directions = library.pins(master)
            if not isinstance(entry["pins"], dict) or not entry["pins"]:
                self.fault(f"spare {inst}: no pins given")
                continue
            for pin, net in entry["pins"].items():
                if pin not in directions or directions[pin] == "INOUT":
                    self.fault(f"spare {inst}: {master} has no signal pin {pin}")
                    continue
                if (inst, pin) in named:
                    self.fault(f"pin {inst}/{pin} is named twice")
                    continue
                named.add((inst, pin))
                if not known(net, f"spare {inst}/{pin}"):
                    continue
                self.moves.append((inst, pin, self.pin_nets.get((inst, pin)), net, directions[pin]))
        for entry in patch["rewire"]:
            inst, pin = entry["instance"], entry["pin"]
            if inst not in start.components:
                self.fault(f"rewire: instance {inst} is not in the start")
                continue
            master = start.components[inst][0]
            directions = library.pins(master)
            if pin not in directions or directions[pin] == "INOUT":
                self.fault(f"rewire: {master} of {inst} has no signal pin {pin}")
                continue
            if (inst, pin) in named:
                self.fault(f"pin {inst}/{pin} is named twice")
                continue
            named.add((inst, pin))
            present = self.pin_nets.get((inst, pin))
            if entry["from"] != present:
                self.fault(f"rewire {inst}/{pin}: from {entry['from']}, but the pin is on {present or 'no net'}")
                continue
            if not known(entry["to"], f"rewire {inst}/{pin}"):
                continue
            if entry["to"] == present:
                self.fault(f"rewire {inst}/{pin}: from and to are the same net")
                continue
            self.moves.append((inst, pin, present, entry["to"], directions[pin]))

    def _check_nets(self, start, library):
        # Count drivers and loads of every net that the patch touches
        pins = defaultdict(set)
        touched = {net for move in self.moves for net in move[2:4] if net}
        for name in touched:
            if name in start.nets:
                net = Net(start.net_text(name))
                pins[name] = {(unescape(inst), pin) for inst, pin in net.pins}
        for inst, pin, old, new, _ in self.moves:
            if old:
                pins[old].discard((inst, pin))
            pins[new].add((inst, pin))
        self.pins_after = pins
        for name in sorted(touched | set(self.new_nets)):
            drivers = 0
            loads = 0
            for inst, pin in pins[name]:
                if inst == "PIN":
                    direction = "OUTPUT" if self._port_direction(start, pin) == "INPUT" else "INPUT"
                else:
                    direction = library.pins(start.components[inst][0]).get(pin)
                    if direction is None:
                        raise PatchError(f"net {name}: {inst}/{pin} has no direction in the LEF")
                drivers += direction == "OUTPUT"
                loads += direction == "INPUT"
            if name in self.new_nets and (drivers == 0 or loads == 0):
                self.fault(f"new net {name} has {drivers} drivers and {loads} loads after the patch")
            elif drivers > 1:
                self.fault(f"net {name} has {drivers} drivers after the patch")
            elif pins[name] and loads == 0:
                self.notes.append(f"net {name} has no load left after the patch")

    def _port_direction(self, start, port):
        text = start.section_text("PINS")
        names = "|".join(re.escape(name) for name in {escape(port), port})
        found = re.search(r"- (?:%s) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+)" % names, text)
        if not found:
            raise PatchError(f"port {port} has no direction in the start")
        return found.group(1)

    def changed(self):
        return sorted({net for move in self.moves for net in move[2:4] if net} | set(self.new_nets))


# Stage steps

def load(args):
    library = Library(args.platform, args.lef_dir)
    say(f"reading {args.start_def}")
    start = Def(args.start_def)
    say(f"{len(start.components)} components, {len(start.nets)} nets")
    return library, start


def step_check(args):
    expected = recorded_sha(args.record)
    for path in (args.start_def, args.readback):
        found = sha256(path)
        if found != expected:
            raise PatchError(f"{path} has sha256 {found}, the record {args.record} gives {expected}")
    say(f"start DEF and the DEF written from the start's database match the record, sha256 {expected}")
    patch = read_patch(args.patch)
    library, start = load(args)
    spares = read_spares(args.spares)
    say(f"{len(spares)} spare cells in the start's record")
    plan = Plan(patch, start, library, spares)
    if plan.faults:
        for fault in plan.faults:
            say(f"FAULT {fault}")
        raise PatchError(f"{args.patch}: {len(plan.faults)} faults against the start")
    with open(args.plan, "w") as handle:
        json.dump({
            "patch": args.patch,
            "patch_sha256": sha256(args.patch),
            "start_def": args.start_def,
            "layers": plan.layers,
            "new_nets": plan.new_nets,
            "used_spares": plan.used_spares,
            "names": plan.names,
            "moves": [list(move) for move in plan.moves],
            "changed": plan.changed(),
            "pins_after": {name: sorted(pins) for name, pins in plan.pins_after.items()},
        }, handle, indent=1)
    for inst, pin, old, new, _ in plan.moves:
        say(f"{inst}/{pin}: {old or 'open'} -> {new}")
    for note in plan.notes:
        say(f"note: {note}")
    say(f"patch passes its checks: {len(plan.used_spares)} spares, {len(plan.new_nets)} new nets, "
        f"{len(plan.changed())} nets to route")


def patched_nets(start, plan):
    """Return the NETS statements of the changed nets after the patch"""
    nets = {}
    for name in plan["changed"]:
        if name in start.nets:
            nets[name] = Net(start.net_text(name))
        else:
            nets[name] = Net(f"    - {escape(name)} + USE SIGNAL ;")
    for inst, pin, old, new, _ in plan["moves"]:
        if old:
            before = len(nets[old].pins)
            nets[old].pins = [item for item in nets[old].pins if not (unescape(item[0]) == inst and item[1] == pin)]
            if len(nets[old].pins) != before - 1:
                raise PatchError(f"{inst}/{pin} is not on {old}")
        nets[new].pins.append((escape(inst), pin))
    # A net that lost a pin is routed anew, and one that only gained pins keeps its wiring
    # The router adds to sound wiring, so less of the net moves. It still routes anew a net with
    # wiring above the patch's top layer.
    lost = {old for _, _, old, _, _ in plan["moves"] if old}
    for name, net in nets.items():
        if name in lost:
            net.wiring = ""
    return nets


def write_nets(start, nets, handle, others=True):
    """Write the NETS section with the changed nets replaced, and the others unless they go elsewhere"""
    count = len(nets) + (len([name for name in start.nets if name not in nets]) if others else 0)
    handle.write(f"NETS {count} ;\n")
    for name in start.nets:
        if name in nets:
            handle.write(nets[name].text() + "\n")
        elif others:
            begin, end = start.nets[name]
            handle.write("\n".join(start.lines[begin:end]) + "\n")
    for name in nets:
        if name not in start.nets:
            handle.write(nets[name].text() + "\n")
    handle.write("END NETS\n")


def special_text(net, library):
    """Turn a routed net into a special net whose shapes stand exactly where its wires are"""
    lines = [f"    - {net.name} " + " ".join(f"( {inst} {pin} )" for inst, pin in net.pins)]
    vias = []
    for shape in shapes(net.wiring, net.name, library):
        if shape[0] == "via":
            vias.append(shape)
            continue
        # A regular wire reaches half its width past each end
        if shape[0] == "wire":
            _, layer, x0, y0, x1, y1, width = shape
            if width % 2:
                raise PatchError(f"net {net.name}: odd wire width {width} on {layer}")
            half = width // 2
            box = (x0 - half, y0 - half, x1 + half, y1 + half)
        else:
            _, layer, box = shape
        lines.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    for index, (_, via, x, y) in enumerate(vias):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {keyword} {library_via_layer(via, library)} 0 ( {x} {y} ) {via}")
    lines.append(f"      {net.attributes.split('+ NONDEFAULTRULE')[0].strip()} ;")
    return "\n".join(lines)


def library_via_layer(via, library):
    cut = library.via_cut.get(via)
    if cut is None or cut not in library.cuts:
        raise PatchError(f"via {via} is in no LEF")
    return library.cuts[cut][0]


def closed_above(lines, layers, library, start):
    """Close every routing layer above the patch's top layer over the whole die

    The router takes wires above its top routing layer all the same (seen on
    M6 and M7 with M5 as the top layer), so the scratch DEF blocks those layers.
    """
    top = library.routing.index(layers[-1])
    closed = [layer for layer in dict.fromkeys(library.routing[top + 1:]) if re.fullmatch(r"M\d+", layer)]
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", die or "")
    if not found:
        raise PatchError("the start has no rectangular DIEAREA")
    box = "( %s %s ) ( %s %s )" % found.groups()
    added = [f"    - LAYER {layer} RECT {box} ;" for layer in closed]
    header = next((index for index, line in enumerate(lines) if re.match(r"^BLOCKAGES \d+ ;", line)), None)
    if header is None:
        at = next(index for index, line in enumerate(lines) if line.startswith("END PINS")) + 1
        lines = lines[:at] + [f"BLOCKAGES {len(added)} ;"] + added + ["END BLOCKAGES"] + lines[at:]
    else:
        count = int(lines[header].split()[1])
        lines = lines[:header] + [f"BLOCKAGES {count + len(added)} ;"] + added + lines[header + 1:]
    say(f"scratch DEF: routing layers {', '.join(closed)} blocked over the die")
    return lines


def step_apply(args):
    library, start = load(args)
    with open(args.plan) as handle:
        plan = json.load(handle)
    nets = patched_nets(start, plan)
    first, last = start.sections["NETS"]

    # Write the patched DEF
    with open(args.patched, "w") as handle:
        handle.write("\n".join(start.lines[:first]) + "\n")
        write_nets(start, nets, handle)
        handle.write("\n".join(start.lines[last + 1:]))
    say(f"wrote {args.patched} with {len(nets)} nets changed, "
        f"{len([net for net in nets.values() if not net.wiring])} of them unrouted")

    # Write the scratch DEF, every other net held as special wiring
    special_first, special_last = start.sections["SPECIALNETS"]
    held = [name for name in start.nets if name not in nets]
    with open(args.scratch, "w") as handle:
        handle.write("\n".join(closed_above(start.lines[:special_first], plan["layers"], library, start)) + "\n")
        handle.write(f"SPECIALNETS {len(start.special) + len(held)} ;\n")
        handle.write("\n".join(start.lines[special_first + 1:special_last]) + "\n")
        for name in held:
            handle.write(special_text(Net(start.net_text(name)), library) + "\n")
        handle.write("END SPECIALNETS\n")
        handle.write("\n".join(start.lines[special_last + 1:first]) + "\n")
        write_nets(start, nets, handle, others=False)
        handle.write("\n".join(start.lines[last + 1:]))
    say(f"wrote {args.scratch} with {len(held)} nets held as special wiring")

    # Write the connection edits for the router's database
    with open(args.edits, "w") as handle:
        handle.write("layers " + " ".join(plan["layers"]) + "\n")
        for name in plan["new_nets"]:
            handle.write(f"net {name}\n")
        for inst, pin, old, new, _ in plan["moves"]:
            handle.write(f"move {inst} {pin} {old or '-'} {new}\n")
        for name in plan["changed"]:
            handle.write(f"route {name}\n")
        for inst in plan["used_spares"]:
            handle.write(f"used {inst} {plan['names'][inst]}\n")
    say(f"wrote {args.edits}")


def step_splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    with open(args.plan) as handle:
        plan = json.load(handle)
    first, last = patched.sections["NETS"]
    missing = [name for name in plan["changed"] if name not in routed.nets]
    if missing:
        raise PatchError(f"{args.routed} lacks the changed nets {', '.join(missing)}")
    extra = [name for name in routed.nets if name not in plan["changed"]]
    if extra:
        raise PatchError(f"{args.routed} has regular nets that the patch does not change: {', '.join(extra[:10])}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(patched.lines[:first + 1]) + "\n")
        for name in patched.nets:
            if name in plan["changed"]:
                before = Net(patched.net_text(name))
                after = Net(routed.net_text(name))
                if sorted(map(tuple, before.pins)) != sorted(map(tuple, after.pins)):
                    raise PatchError(f"net {name}: the router's pins differ from the patch's")
                if not after.wiring and len(after.pins) > 1:
                    raise PatchError(f"net {name} has no wiring after the route")
                before.wiring = after.wiring
                handle.write(before.text() + "\n")
            else:
                begin, end = patched.nets[name]
                handle.write("\n".join(patched.lines[begin:end]) + "\n")
        handle.write("\n".join(patched.lines[last:]))
    say(f"wrote {args.out} with the wiring of {len(plan['changed'])} routed nets")
    # Write the routed wiring for the router's database, one step a line
    with open(args.wires, "w") as handle:
        for name in plan["changed"]:
            net = Net(routed.net_text(name))
            if not net.wiring:
                say(f"net {name} has {len(net.pins)} pin left and no wiring")
                continue
            rule = "+ NONDEFAULTRULE" in net.attributes
            handle.write(f"net {name}\n")
            for layer, tokens in read_paths(net.wiring, name):
                handle.write(f"path {layer} {'rule' if rule and 'TAPER' not in tokens else 'default'}\n")
                last = None
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token == "TAPER":
                        index += 1
                    elif token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        if len(values) != 2:
                            raise PatchError(f"net {name}: point with an extension is not handled")
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        handle.write(f"point {x} {y}\n")
                        last = (x, y)
                        index = close + 1
                    elif token == "RECT":
                        handle.write("rect " + " ".join(tokens[index + 2:index + 6]) + "\n")
                        index += 7
                    elif re.fullmatch(r"VIA\d+", token):
                        handle.write(f"via {token}\n")
                        index += 1
                    else:
                        raise PatchError(f"net {name}: cannot replay '{token}'")
    say(f"wrote {args.wires}")


def def_vias(design, library):
    # Give the DEF's own vias their cut layers
    if "VIAS" not in design.sections:
        return
    for start, end in design.statements("VIAS"):
        text = " ".join(design.lines[start:end])
        cuts = re.findall(r"\b(V\d+)\b", text)
        if not cuts:
            raise PatchError(f"{design.path}: via without a cut layer '{text[:80]}'")
        library.via_cut[text.split()[1]] = cuts[0]


def allowed_layers(layers, library):
    allowed = set(layers) | {"V1"}
    for cut, (below, above) in library.cuts.items():
        if below in layers and above in layers:
            allowed.add(cut)
    return allowed


def net_shapes(design, name, library, special=False):
    start, end = (design.special if special else design.nets)[name]
    text = "\n".join(design.lines[start:end])
    if special:
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD) ", text)
        if re.search(r"\+ (RECT|POLYGON|VIA) ", text):
            raise PatchError(f"special net {name}: RECT, POLYGON and VIA shapes are not handled")
        return Counter(shapes(text[wiring.start():].rstrip(" ;\n"), name, library, special=True)) if wiring else Counter()
    return Counter(shapes(Net(text).wiring, name, library))


def compare(start, result, plan, library, pins_after=None):
    """Return the faults and the figures of a start and a result DEF"""
    faults = []
    figures = {"added": Counter(), "removed": Counter(), "shapes_added": Counter(), "shapes_removed": Counter(),
               "rerouted": 0}

    # Components
    for name in sorted(set(start.components) | set(result.components)):
        before = start.components.get(name)
        after = result.components.get(name)
        if before is None:
            faults.append(f"component {name} ({after[0]}) is added")
        elif after is None:
            faults.append(f"component {name} ({before[0]}) is removed")
        elif before[0] != after[0]:
            faults.append(f"component {name} is {after[0]}, was {before[0]}")
        elif before[2:4] != after[2:4]:
            faults.append(f"component {name} moved from {before[2:4]} to {after[2:4]}")
        elif before[4] != after[4]:
            faults.append(f"component {name} turned from {before[4]} to {after[4]}")
        elif before[1] != after[1]:
            faults.append(f"component {name} is {after[1]}, was {before[1]}")
        elif before[5] != after[5]:
            faults.append(f"component {name} changed from '{before[5]}' to '{after[5]}'")

    # Everything outside the components and nets
    def frame(design):
        kept = []
        skip = [tuple(design.sections[name]) for name in ("COMPONENTS", "SPECIALNETS", "NETS") if name in design.sections]
        for index, line in enumerate(design.lines):
            if not any(first <= index <= last for first, last in skip):
                kept.append(line)
        return kept
    before_frame = frame(start)
    after_frame = frame(result)
    if before_frame != after_frame:
        changed = [line for line in set(after_frame) ^ set(before_frame)]
        faults.append(f"{len(changed)} lines outside the components and nets differ, such as '{sorted(changed)[0][:80]}'")

    # Special nets
    allowed = allowed_layers(plan["layers"], library)
    for name in sorted(set(start.special) | set(result.special)):
        if name not in start.special or name not in result.special:
            faults.append(f"special net {name} is {'added' if name in result.special else 'removed'}")
            continue
        if start.lines[slice(*start.special[name])] == result.lines[slice(*result.special[name])]:
            continue
        difference = net_shapes(result, name, library, True)
        difference.subtract(net_shapes(start, name, library, True))
        per_layer = Counter()
        for shape, count in difference.items():
            per_layer[shape_layer(shape, library)] += abs(count)
        faults.append(f"special net {name} changed: " +
                      ", ".join(f"{layer} {count} shapes" for layer, count in sorted(per_layer.items()) if count))

    # Regular nets
    changed = set(plan["changed"])
    for name in sorted(set(start.nets) | set(result.nets)):
        if name not in result.nets:
            faults.append(f"net {name} is removed")
            continue
        after = Net(result.net_text(name))
        after_pins = sorted((unescape(inst), pin) for inst, pin in after.pins)
        if name not in start.nets:
            if name not in changed:
                faults.append(f"net {name} is added, and the patch does not add it")
            before = Net(f"    - {escape(name)} + USE SIGNAL ;")
        else:
            begin, end = start.nets[name]
            first, last = result.nets[name]
            if name not in changed and start.lines[begin:end] == result.lines[first:last]:
                continue
            before = Net(start.net_text(name))
        before_pins = sorted((unescape(inst), pin) for inst, pin in before.pins)
        difference = Counter(shapes(after.wiring, name, library))
        difference.subtract(Counter(shapes(before.wiring, name, library)))
        difference = +difference + (-difference)
        if name not in changed:
            if before_pins != after_pins or before.attributes != after.attributes or difference:
                faults.append(f"net {name} changed, and the patch does not change it "
                              f"({sum(difference.values())} shapes, pins {'differ' if before_pins != after_pins else 'same'})")
        elif pins_after is not None and after_pins != sorted(map(tuple, pins_after[name])):
            faults.append(f"net {name} has pins {after_pins}, the patch gives {sorted(map(tuple, pins_after[name]))}")
        if difference:
            figures["rerouted"] += 1
        outside = Counter()
        added = Counter(shapes(after.wiring, name, library))
        removed = Counter(shapes(before.wiring, name, library))
        added, removed = added - removed, removed - added
        for shape, count in added.items():
            layer = shape_layer(shape, library)
            figures["shapes_added"][layer] += count
            if shape[0] == "wire":
                figures["added"][layer] += count * wire_length(shape)
            if layer not in allowed:
                outside[layer] += count
        for shape, count in removed.items():
            layer = shape_layer(shape, library)
            figures["shapes_removed"][layer] += count
            if shape[0] == "wire":
                figures["removed"][layer] += count * wire_length(shape)
            if layer not in allowed:
                outside[layer] += count
        for layer, count in sorted(outside.items()):
            faults.append(f"layer {layer}, net {name}: {count} shapes changed outside the patch's layers")
    return faults, figures


def step_compare(args):
    library = Library(args.platform, args.lef_dir)
    with open(args.plan) as handle:
        plan = json.load(handle)
    if args.exact:
        plan = dict(plan, changed=[], pins_after={})
    say(f"reading {args.start_def} and {args.result}")
    start = Def(args.start_def)
    result = Def(args.result)
    def_vias(start, library)
    def_vias(result, library)
    faults, figures = compare(start, result, plan, library, plan["pins_after"])
    lines = [f"Comparison of {args.result} with {args.start_def}", "",
             f"patch                {plan['patch']} (sha256 {plan['patch_sha256'][:16]})",
             f"layers allowed       {', '.join(sorted(allowed_layers(plan['layers'], library)))}",
             f"components           {len(start.components)} in the start, {len(result.components)} in the result",
             f"nets                 {len(start.nets)} in the start, {len(result.nets)} in the result",
             f"nets of the patch    {len(plan['changed'])}: {', '.join(plan['changed'])}",
             f"nets rerouted        {figures['rerouted']}", "",
             f"{'layer':8} {'wire_added_um':>13} {'wire_removed_um':>15} {'shapes_added':>12} {'shapes_removed':>14}"]
    for layer in sorted(set(figures["shapes_added"]) | set(figures["shapes_removed"]),
                        key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        lengths = [f"{figures[kind][layer] / start.dbu:.3f}" if layer in library.routing else "-"
                   for kind in ("added", "removed")]
        lines.append(f"{layer:8} {lengths[0]:>13} {lengths[1]:>15} {figures['shapes_added'][layer]:12d} "
                     f"{figures['shapes_removed'][layer]:14d}")
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults] or ["no faults"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[5:]:
        say(line)
    if faults:
        raise PatchError(f"{len(faults)} faults in the comparison, see {args.report}")
    say(f"comparison clean, report in {args.report}")


def step_layers(args):
    library = Library(args.platform, args.lef_dir)
    with open(args.plan) as handle:
        plan = json.load(handle)
    print(" ".join(sorted(allowed_layers(plan["layers"], library))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--lef-dir")
    parser.add_argument("--start-def")
    parser.add_argument("--plan")
    steps = parser.add_subparsers(dest="step", required=True)
    check = steps.add_parser("check")
    check.add_argument("--record", required=True)
    check.add_argument("--patch", required=True)
    check.add_argument("--spares", required=True)
    check.add_argument("--readback", required=True)
    apply = steps.add_parser("apply")
    apply.add_argument("--patched", required=True)
    apply.add_argument("--scratch", required=True)
    apply.add_argument("--edits", required=True)
    splice = steps.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--out", required=True)
    splice.add_argument("--wires", required=True)
    compare_step = steps.add_parser("compare")
    compare_step.add_argument("--result", required=True)
    compare_step.add_argument("--report", required=True)
    compare_step.add_argument("--exact", action="store_true", help="allow no change at all")
    steps.add_parser("layers", help="print the layers that the patch may change")
    args = parser.parse_args()
    try:
        steps = {"layers": step_layers, "check": step_check, "apply": step_apply, "splice": step_splice,
                 "compare": step_compare}
        steps[args.step](args)
    except (PatchError, def_reader.ParseError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
