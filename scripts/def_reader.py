# Routed DEF and LEF reader for the own checks

import glob
import gzip
import os
import re


class ParseError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(text):
    # Split a section body into its '- name ... ;' statements
    for match in re.finditer(r"^\s*-\s+(.*?);\s*$", text, re.S | re.M):
        yield match.group(1)


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self):
        self.sizes = {}
        self.pins = {}
        self.directions = {}
        self.via_layers = {}

    def read(self, path):
        master = None
        pin = None
        layer = None
        via = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                    self.directions[master] = {}
                elif key == "VIA" and master is None and len(words) >= 2 and pin is None:
                    via = words[1]
                    self.via_layers[via] = []
                elif key == "END" and len(words) >= 2 and words[1] == via:
                    via = None
                elif key == "SIZE" and master:
                    self.sizes[master] = (float(words[1]), float(words[3]))
                elif key == "PIN" and master:
                    pin = words[1]
                    self.pins[master][pin] = []
                elif key == "DIRECTION" and master and pin:
                    self.directions[master][pin] = words[1]
                elif key == "END" and len(words) >= 2 and master and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) >= 2 and words[1] == master:
                    master = None
                    pin = None
                elif key == "LAYER":
                    layer = words[1]
                    if via is not None and re.fullmatch(r"M\d+", layer):
                        self.via_layers[via].append(layer)
                elif key == "RECT" and master and pin:
                    values = [float(word) for word in words[1:5]]
                    self.pins[master][pin].append((layer, values))

    def read_platform(self, platform_dir):
        paths = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
        paths += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28", "fakeram7_64x21"):
            paths.append(os.path.join(platform_dir, "lef", macro + ".lef"))
        for path in paths:
            if not os.path.exists(path):
                raise ParseError("missing LEF %s" % path)
            self.read(path)


def transform(orient, width, height, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise ParseError("orientation %s is not handled" % orient)


class Def:
    def __init__(self, path, via_layers=None):
        self.path = path
        with open_text(path) as handle:
            text = handle.read()
        found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not found:
            raise ParseError("%s: no UNITS line" % path)
        self.dbu = int(found.group(1))
        found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) for value in found.groups()) if found else None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.via_layers = {}
        self.via_layers.update(via_layers or {})
        self._read_vias(self.section(text, "VIAS", required=False))
        self._read_components(self.section(text, "COMPONENTS"))
        self._read_pins(self.section(text, "PINS", required=False))
        self._read_nets(self.section(text, "NETS"))

    def section(self, text, name, required=True):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            if required:
                raise ParseError("%s: no %s section" % (self.path, name))
            return ""
        return found.group(1)

    def _read_vias(self, body):
        for statement in statements(body):
            words = statement.split()
            name = words[0]
            layers = []
            if "+ LAYERS" in statement:
                index = words.index("LAYERS")
                layers = [words[index + 1], words[index + 3]]
            else:
                layers = sorted(set(re.findall(r"\+?\s*RECT\s+(M\d+)", statement)) |
                                set(re.findall(r"POLYGON\s+(M\d+)", statement)))
            self.via_layers[name] = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]

    def _read_components(self, body):
        for statement in statements(body):
            found = re.match(r"(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if not found:
                found = re.match(r"(\S+)\s+(\S+)", statement)
                self.components[unescape(found.group(1))] = (found.group(2), None, None, None)
                continue
            name, master, x, y, orient = found.groups()
            self.components[unescape(name)] = (master, int(x), int(y), orient)

    def _read_pins(self, body):
        for statement in statements(body):
            name = unescape(statement.split()[0])
            shapes = []
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    statement):
                if placed:
                    ox, oy = int(placed.group(1)), int(placed.group(2))
                    if placed.group(3) != "N":
                        raise ParseError("port %s: orientation %s is not handled" % (name, placed.group(3)))
                    shapes.append((layer, (ox + int(x0), oy + int(y0), ox + int(x1), oy + int(y1))))
            self.pins[name] = shapes

    def _read_nets(self, body):
        for statement in statements(body):
            name = unescape(statement.split()[0])
            head = statement.split("+", 1)[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.nets[name] = {
                "connections": connections,
                "use": use.group(1) if use else "SIGNAL",
                "statement": statement,
            }

    def routes(self, name):
        net = self.nets[name]
        if "routes" not in net:
            net["routes"] = self._read_routes(name, net.pop("statement"))
        return net["routes"]

    def _read_routes(self, name, statement):
        # Return wires as (layer, x0, y0, x1, y1) and vias as (via, x, y)
        wires = []
        vias = []
        parts = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)
        for part in parts[1:]:
            part = re.split(r"\+\s+(?!MASK)", part)[0]
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            if not tokens:
                continue
            layer = tokens[0]
            index = 1
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token in ("TAPER",):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) < 2:
                        raise ParseError("net %s: point %s" % (name, " ".join(values)))
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        wires.append((layer, last[0], last[1], x, y))
                    last = (x, y)
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    index = close + 1
                elif token == "VIRTUAL":
                    close = tokens.index(")", index)
                    values = tokens[index + 2:close]
                    last = (int(values[0]), int(values[1]))
                    index = close + 1
                elif last is not None and re.fullmatch(r"[A-Za-z_][\w\-\.\[\]]*", token):
                    vias.append((token, last[0], last[1]))
                    layers = self.via_layers.get(token)
                    if layers and layer in layers and len(layers) == 2:
                        layer = layers[1] if layers[0] == layer else layers[0]
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                else:
                    raise ParseError("net %s: cannot read '%s' in '%s'" % (name, token, part.strip()[:120]))
        return wires, vias
