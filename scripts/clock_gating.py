#!/usr/bin/env python3
# Clock gating of registers with a load enable

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

import eco_spares

WIDTH = 64
MASK = (1 << WIDTH) - 1
ROUNDS = 8
MAX_DEPTH = 10
MAX_GATES = 400


class Failure(Exception):
    pass


def read_liberty(paths):
    # Return each cell's pin directions, output functions and kind
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    cell = {"directions": {}, "functions": {}, "kind": "logic"}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    cell["directions"][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell["functions"][pin] = found.group(1)
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["kind"] = "gate"
                elif re.match(r"\s*ff\s*\(", line) and cell["kind"] != "gate":
                    cell["kind"] = "register"
                elif re.match(r"\s*latch\s*\(", line) and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                elif re.match(r"\s*is_macro_cell\s*:\s*true", line) or re.match(r"\s*memory\s*\(", line):
                    cell["kind"] = "macro"
    return cells


def compile_function(text):
    # Turn a Liberty function into a Python expression over 64-bit words
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    if "'" in expression:
        raise Failure("function '%s' uses a postfix complement" % text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile("(%s) & MASK" % expression, text, "eval")


def read_netlist(path, top):
    # Return the top module's instances as (master, name, {pin: net}) and its aliases
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        raise Failure("%s: no module %s" % (path, top))
    body = re.sub(r"//[^\n]*", "", found.group(1))
    instances = []
    aliases = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", statement[len(words[0]):]):
                ports.add(name.lstrip("\\"))
            continue
        if words[0] in ("wire", "reg", "tri", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not found:
                raise Failure("cannot read '%s'" % statement[:100])
            aliases[found.group(1).lstrip("\\")] = found.group(2).lstrip("\\")
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise Failure("cannot read '%s'" % statement[:100])
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip().lstrip("\\")
        instances.append((master, name.lstrip("\\"), pins))
    return instances, aliases, ports


class Netlist:
    def __init__(self, instances, aliases, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.aliases = aliases
        unknown = collections.Counter()
        for master, name, pins in instances:
            cell = cells.get(master)
            if cell is None:
                if re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp)", master):
                    continue
                unknown[master] += 1
                continue
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if cell["directions"].get(pin) == "output":
                    self.driver[self.resolve(net)] = (name, pin)
        if unknown:
            raise Failure("cells without a Liberty view: %s" % ", ".join(sorted(unknown)))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net

    def clock_source(self, net):
        # Follow a clock net up through buffers and inverters
        for _ in range(64):
            net = self.resolve(net)
            driver = self.driver.get(net)
            if driver is None:
                return "port", net
            name, pin = driver
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["kind"] == "gate":
                return "gate", name
            function = cell["functions"].get(pin, "")
            inputs = [input_pin for input_pin, direction in cell["directions"].items() if direction == "input"]
            if len(inputs) == 1 and re.fullmatch(r"\(?\s*!?\s*%s\s*\)?" % inputs[0], function):
                net = pins[inputs[0]]
                continue
            return "logic", name
        raise Failure("clock of %s does not end" % net)


def cone(netlist, start, constants):
    # Collect the gates between a data pin and its leaves, breadth first, in evaluation order
    gates = {}
    leaves = set()
    cut = False
    level = [netlist.resolve(start)]
    seen = set(level)
    for depth in range(MAX_DEPTH + 1):
        following = []
        for net in level:
            if net in constants:
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                leaves.add(net)
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if cell["kind"] != "logic" or pin not in cell["functions"]:
                leaves.add(net)
                continue
            if depth == MAX_DEPTH or len(gates) >= MAX_GATES:
                leaves.add(net)
                cut = True
                continue
            inputs = []
            for input_pin in compile_cache(master, pin, cell)[0]:
                if input_pin not in pins:
                    raise Failure("%s/%s is not connected" % (name, input_pin))
                inputs.append(netlist.resolve(pins[input_pin]))
            gates[net] = (name, pin, inputs)
            for input_net in inputs:
                if input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
        level = following
        if not level:
            break

    order = []
    placed = set()
    for root in list(gates):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in placed or net not in gates:
                continue
            if expanded:
                placed.add(net)
                order.append((net, gates[net][0], gates[net][1]))
                continue
            stack.append((net, True))
            for input_net in gates[net][2]:
                if input_net not in placed:
                    stack.append((input_net, False))
    return order, leaves, cut


_compiled = {}


def compile_cache(master, pin, cell):
    key = (master, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(cell["functions"][pin])
    return _compiled[key]


def evaluate(netlist, order, values):
    for net, name, pin in order:
        master, pins = netlist.instances[name]
        names, code = compile_cache(master, pin, netlist.cells[master])
        scope = {input_pin: values[netlist.resolve(pins[input_pin])] for input_pin in names}
        scope["MASK"] = MASK
        values[net] = eval(code, {"__builtins__": {}}, scope)


def holds(netlist, data_net, own_outputs, constants, generator):
    # Search random values of the other leaves for one that keeps the register's value
    # A register has a load enable when some value of the rest of its data cone makes it
    # keep its own value. The search is random, so an enable that holds only under a rare
    # combination can be missed and the register counted as feedback without hold. Each register
    # draws from its own seed, in the sorted order of its leaves, so a result never depends on
    # the order of other registers or on the hashing of names.
    order, leaves, cut = cone(netlist, data_net, constants)
    own = {netlist.resolve(net): inverted for net, inverted in own_outputs}
    if not any(leaf in own for leaf in leaves):
        return "none", cut
    for _ in range(ROUNDS):
        base = dict(constants)
        for leaf in sorted(leaves):
            if leaf not in own:
                base[leaf] = generator.getrandbits(WIDTH)
        kept = MASK
        for state in (0, MASK):
            values = dict(base)
            for net, inverted in own.items():
                values[net] = state ^ MASK if inverted else state
            evaluate(netlist, order, values)
            data = values[netlist.resolve(data_net)]
            kept &= ~(data ^ state) & MASK
        if kept:
            return "hold", cut
    return "feedback", cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wou")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--constant", action="append", default=["scan_en=0"],
                        help="port held at a value in functional use")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exceptions", help="registers left ungated on purpose: a name pattern and a reason a line")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--eco-patch", help="ECO patch whose [[spare]] flops are judged as registers, "
                        "each named in the exceptions by its 'becomes' name")
    arguments = parser.parse_args()

    used = {}
    if arguments.eco_patch:
        used = eco_spares.load(arguments.eco_patch, arguments.spare_prefix, "clock_gating")
        if used is None:
            return 1

    libraries = sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM",
                                              "asap7sc7p5t_*_%s_nldm_2*.lib*" % arguments.corner)))
    libraries += [os.path.join(arguments.platform, "lib", "NLDM", name + ".lib")
                  for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28", "fakeram7_64x21")]
    try:
        print("clock_gating: reading %d Liberty files" % len(libraries))
        cells = read_liberty(libraries)
        for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28", "fakeram7_64x21"):
            if name not in cells:
                raise Failure("no Liberty view of %s" % name)
            cells[name]["kind"] = "macro"
        print("clock_gating: reading %s" % arguments.netlist)
        instances, aliases, ports = read_netlist(arguments.netlist, arguments.top)
        netlist = Netlist(instances, aliases, cells)
    except (OSError, Failure) as error:
        print("clock_gating: FAIL, %s" % error)
        return 1

    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        constants[port] = MASK if value == "1" else 0
    tie_nets = set()
    for net, (name, pin) in list(netlist.driver.items()):
        master = netlist.instances[name][0]
        if master.startswith("TIEHI"):
            constants[net] = MASK
            tie_nets.add(net)
        elif master.startswith("TIELO"):
            constants[net] = 0
            tie_nets.add(net)

    rows = []
    spares = []
    failures = []
    used_kinds = {}
    if arguments.eco_patch:
        failures += eco_spares.check(((name, master, pins) for name, (master, pins) in netlist.instances.items()),
                                     used, arguments.spare_prefix)
    counts = collections.Counter()
    registers = [(name, master, pins) for name, (master, pins) in netlist.instances.items()
                 if cells[master]["kind"] in ("register", "latch")]
    print("clock_gating: %d registers and latches" % len(registers))
    for index, (name, master, pins) in enumerate(sorted(registers)):
        if index and index % 2000 == 0:
            print("clock_gating: %d of %d" % (index, len(registers)))
        # Take the unused spare flops apart, each with every input on a tie cell
        if name.startswith(arguments.spare_prefix) and name not in used:
            live = sorted(pin for pin, direction in cells[master]["directions"].items()
                          if direction == "input" and netlist.resolve(pins.get(pin, "")) not in tie_nets)
            if live and not arguments.eco_patch:
                failures.append("spare %s (%s): %s not on a tie cell" % (name, master, ", ".join(live)))
            counts["spare"] += 1
            spares.append((name, master))
            continue
        if cells[master]["kind"] == "latch":
            rows.append((name, master, "-", "latch", "scan lockup latch or other latch, not a register"))
            counts["latch"] += 1
            continue
        clock_pin = "CLK" if "CLK" in pins else None
        if clock_pin is None or "D" not in pins:
            failures.append("%s (%s): no CLK or D pin" % (name, master))
            continue
        source_kind, source = netlist.clock_source(pins[clock_pin])
        outputs = [(pins[pin], pin == "QN") for pin in ("Q", "QN") if pin in pins]
        try:
            behaviour, cut = holds(netlist, pins["D"], outputs, constants, random.Random(name))
        except Failure as error:
            failures.append("%s: %s" % (name, error))
            continue
        if source_kind == "gate":
            counts["gated"] += 1
            if name in used:
                used_kinds[name] = "gated"
            continue
        if master.startswith("DFFASR"):
            reason = "asynchronous reset flop (reset synchronizer), %s" % (
                "holds under its data cone" if behaviour == "hold" else "no hold path")
            kind = "reset synchronizer"
        elif behaviour == "hold":
            reason = "has a load enable but its clock comes from %s %s" % (source_kind, source)
            kind = "load enable, not gated"
        elif behaviour == "feedback":
            reason = "its data cone reads its own output but never held it in %d samples" % (ROUNDS * WIDTH)
            kind = "feedback without hold"
        else:
            reason = "loads every cycle (its own output is not in its data cone)"
            kind = "no load enable"
        if cut:
            reason += ", cone cut at %d levels or %d gates" % (MAX_DEPTH, MAX_GATES)
        counts[kind] += 1
        rows.append((name, master, source, kind, reason))
        if name in used:
            used_kinds[name] = kind

    # Take out the registers that the exception list names, each with its reason
    exceptions = []
    if arguments.exceptions:
        with open(arguments.exceptions) as handle:
            for number, text in enumerate(handle, 1):
                text = text.strip()
                if not text or text.startswith("#"):
                    continue
                pattern, _, reason = text.partition(" ")
                if not reason.strip():
                    failures.append("%s:%d: an exception without a reason" % (arguments.exceptions, number))
                    continue
                exceptions.append([pattern, reason.strip(), 0])

    # Name a used spare flop by what it becomes, as the exception list does
    def group_of(name):
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", used[name]["becomes"] if name in used else name))

    missing = []
    for row in rows:
        if row[3] != "load enable, not gated":
            continue
        group = group_of(row[0])
        listed = [entry for entry in exceptions if entry[0] == group]
        if listed:
            listed[0][2] += 1
            counts["listed exception"] += 1
            if row[0] in used:
                used_kinds[row[0]] = "listed exception"
            continue
        missing.append(row)
    for pattern, reason, matched in exceptions:
        if not matched:
            failures.append("exception %s matches no ungated register" % pattern)
    groups = collections.Counter(group_of(row[0]) for row in missing)
    lines = ["Clock gating of %s" % arguments.netlist, "",
             "%-28s %8s" % ("registers", "count")]
    for kind in ("gated", "load enable, not gated", "listed exception", "no load enable",
                 "feedback without hold", "reset synchronizer", "latch", "spare"):
        lines.append("%-28s %8d" % (kind, counts[kind]))
    if exceptions:
        lines += ["", "Listed exceptions", "", "%-40s %6s  %s" % ("register", "bits", "reason")]
        for pattern, reason, matched in exceptions:
            lines.append("%-40s %6d  %s" % (pattern, matched, reason))
    lines += ["", "Registers with a load enable, no clock gate and no listed exception, by name", "",
              "%-64s %6s" % ("register", "bits")]
    for group, number in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        lines.append("%-64s %6d" % (group, number))
    lines += ["", "Spare flops, every input on a tie cell and out of the counts above", ""]
    lines += ["%-70s %s" % spare for spare in sorted(spares)]
    if arguments.eco_patch:
        lines += ["", "Spare flops in use by %s, judged as registers above" % arguments.eco_patch, "",
                  "%-24s %-44s %-26s %s" % ("spare", "becomes", "cell", "kind")]
        for name in sorted(used_kinds):
            lines.append("%-24s %-44s %-26s %s" % (name, used[name]["becomes"], netlist.instances[name][0],
                                                   used_kinds[name]))
    lines += ["", "Every register without a clock gate", "",
              "%-70s %-26s %-24s %s" % ("register", "cell", "kind", "reason")]
    for name, master, source, kind, reason in sorted(rows, key=lambda row: (row[3], row[0])):
        label = "%s (%s)" % (name, used[name]["becomes"]) if name in used else name
        lines.append("%-70s %-26s %-24s %s" % (label, master, kind, reason))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        if failures:
            handle.write("\nFailures\n\n" + "\n".join(failures) + "\n")

    print("\n".join(lines[2:11]))
    if arguments.eco_patch:
        print("clock_gating: %d spare flops in use, %d unused spare flops apart" % (len(used_kinds), len(spares)))
        for name in sorted(used_kinds):
            print("clock_gating: used spare %s as %s, %s" % (name, used[name]["becomes"], used_kinds[name]))
    for group, number in sorted(groups.items(), key=lambda item: (-item[1], item[0]))[:15]:
        print("clock_gating: not gated %-56s %5d bits" % (group, number))
    for failure in failures[:20]:
        print("clock_gating: FAIL %s" % failure)
    if missing:
        print("clock_gating: FAIL, %d registers with a load enable have no clock gate" % len(missing))
    status = "FAIL" if missing or failures else "PASS"
    print("clock_gating: %s, report in %s" % (status, arguments.report))
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
