#!/usr/bin/env python3
# Made-up metal-only ECO on copies of a routed netlist and DEF

import argparse
import copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from clock_gating import Failure, read_netlist  # noqa: E402
from eco_spares import SPARE_PINS  # noqa: E402

CLUSTER = "spare_4_4"
CHAIN_NEXT = "u_regs.selecting$_SDFF_PP0_"
FREE_CLOCK = "u_regs.request$_DFFE_PP_"

NETS = (
    ("eco_hold_set_n", "held hold_set bit, inverted, and the scan path into the next chain flop"),
    ("eco_hold_q_n", "hold mask bit, inverted"),
    ("eco_hold_q", "hold mask bit"),
    ("eco_hold_load_n", "register write strobe, inverted"),
    ("eco_hold_next", "next hold mask bit"),
    ("eco_hold_n", "hold in force, inverted"),
)


def say(text):
    print("fake_eco: %s" % text, flush=True)


def plan(instances):
    # Build the patch entries from the nets around two registers of the layout
    by_name = {name: pins for master, name, pins in instances}
    for name in (CHAIN_NEXT, FREE_CLOCK, CLUSTER + "_flop0"):
        if name not in by_name:
            raise Failure("no instance %s in the netlist" % name)
    chain_next = by_name[CHAIN_NEXT]
    free_clock = by_name[FREE_CLOCK]
    spares = [
        {"instance": CLUSTER + "_flop0", "becomes": "u_regs.hold_set",
         "does": "takes hold_set from the register port, stitched into the chain ahead of " + CHAIN_NEXT,
         "pins": {"CLK": chain_next["CLK"], "D": "reg_wdata[3]", "SE": chain_next["SE"], "SI": chain_next["SI"],
                  "QN": "eco_hold_set_n"}},
        {"instance": CLUSTER + "_flop1", "becomes": "u_regs.hold_mask[0]",
         "does": "hold mask bit with a load enable on the free reg_clk leaf of " + FREE_CLOCK,
         "unscanned": "left off the chains, so its stuck-at faults are not tested by scan",
         "pins": {"CLK": free_clock["CLK"], "D": "eco_hold_next", "QN": "eco_hold_q_n"}},
        {"instance": CLUSTER + "_inv0", "becomes": "hold mask output", "does": "eco_hold_q = not eco_hold_q_n",
         "pins": {"A": "eco_hold_q_n", "Y": "eco_hold_q"}},
        {"instance": CLUSTER + "_inv1", "becomes": "write strobe inverse", "does": "eco_hold_load_n = not reg_we",
         "pins": {"A": "reg_we", "Y": "eco_hold_load_n"}},
        {"instance": CLUSTER + "_mux", "becomes": "hold mask load", "does": "reg_we ? reg_wdata[4] : eco_hold_q",
         "pins": {"A1": "reg_we", "A2": "reg_wdata[4]", "B1": "eco_hold_load_n", "B2": "eco_hold_q",
                  "Y": "eco_hold_next"}},
        {"instance": CLUSTER + "_nand0", "becomes": "hold term", "does": "eco_hold_n = not (hold_set and hold mask)",
         "pins": {"A": "eco_hold_set_n", "B": "eco_hold_q", "Y": "eco_hold_n"}},
    ]
    rewires = [
        {"instance": CHAIN_NEXT, "pin": "SI", "from": chain_next["SI"], "to": "eco_hold_set_n",
         "does": "the chain goes on from the new flop"},
    ]
    return spares, rewires


def quote(text):
    return json.dumps(text)


def patch_text(spares, rewires, note):
    lines = ["# Made-up ECO on cluster %s, written by tests/fake_eco.py" % CLUSTER, "# %s" % note, "",
             'layers = ["M2", "M3", "M4", "M5"]']
    for name, does in NETS:
        lines += ["", "[[net]]", "name = %s" % quote(name), "does = %s" % quote(does)]
    for entry in spares:
        lines += ["", "[[spare]]"]
        for key, value in entry.items():
            if key == "pins":
                pins = ", ".join("%s = %s" % (pin, quote(net)) for pin, net in value.items())
                lines.append("pins = { %s }" % pins)
            else:
                lines.append("%s = %s" % (key, quote(value)))
    for entry in rewires:
        lines += ["", "[[rewire]]"] + ["%s = %s" % (key, quote(value)) for key, value in entry.items()]
    return "\n".join(lines) + "\n"


def changes(spares, rewires, masters):
    # List every pin move as (instance, pin, old net, new net)
    low = CLUSTER + "_low"
    moves = []
    for entry in spares:
        inputs, outputs = SPARE_PINS[masters[entry["instance"]]]
        for pin, net in entry["pins"].items():
            moves.append((entry["instance"], pin, low if pin in inputs else None, net))
    for entry in rewires:
        moves.append((entry["instance"], entry["pin"], entry["from"], entry["to"]))
    return moves


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\%s " % name


def edit_netlist(text, moves, masters):
    # Rewrite the moved pins in each instance, and declare the new nets
    by_instance = {}
    for instance, pin, old, new in moves:
        by_instance.setdefault(instance, []).append((pin, new))
    for instance, pin_moves in by_instance.items():
        written = verilog_name(instance).rstrip()
        found = re.search(r"^ %s %s\s*\((.*?)\);\n" % (re.escape(masters[instance]), re.escape(written)), text,
                          re.S | re.M)
        if not found:
            raise Failure("no statement of %s in the netlist" % instance)
        body = found.group(1)
        for pin, new in pin_moves:
            connection = re.compile(r"\.%s\(([^()]*)\)" % pin)
            if connection.search(body):
                body = connection.sub(".%s(%s)" % (pin, verilog_name(new)), body)
            else:
                body = body.rstrip() + ",\n    .%s(%s)" % (pin, verilog_name(new))
        text = text[:found.start(1)] + body + text[found.end(1):]
    declarations = "".join(" wire %s;\n" % name for name, _ in NETS)
    first_wire = re.search(r"^ wire ", text, re.M)
    if not first_wire:
        raise Failure("no wire declaration in the netlist")
    return text[:first_wire.start()] + declarations + text[first_wire.start():]


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def edit_def(text, moves):
    # Move the connections between the nets' statements, and add the new nets
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure("no NETS section in the DEF")
    new_nets = [name for name, _ in NETS]
    by_net = {}
    for instance, pin, old, new in moves:
        if old:
            by_net.setdefault(old, []).append((instance, pin, "old"))
        if new not in new_nets:
            by_net.setdefault(new, []).append((instance, pin, "new"))
    seen = set()

    def rewrite(match):
        name = match.group(1).replace("\\", "")
        if name in new_nets:
            raise Failure("the DEF has a net %s already" % name)
        if name not in by_net:
            return match.group(0)
        head, plus, tail = match.group(0).partition("+")
        if not plus:
            head, tail = head.rstrip().rstrip(";"), " ;\n"
        for instance, pin, side in by_net[name]:
            if side == "old":
                item = r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(def_name(instance)), re.escape(pin))
                head, count = re.subn(item, "", head)
                if count != 1:
                    raise Failure("net %s has no pin %s/%s" % (name, instance, pin))
            else:
                head = head.rstrip() + " ( %s %s ) " % (def_name(instance), pin)
            seen.add((instance, pin, side))
        return head + plus + tail

    body = re.sub(r"^    - (\S+).*?;\n", rewrite, section.group(2), flags=re.S | re.M)
    missing = [entry for entries in by_net.values() for entry in entries if entry not in seen]
    if missing:
        raise Failure("the DEF has no net for %s/%s" % missing[0][:2])
    for name in new_nets:
        pins = " ".join("( %s %s )" % (def_name(instance), pin) for instance, pin, old, new in moves if new == name)
        body += "    - %s %s + USE SIGNAL ;\n" % (name, pins)
    count = int(section.group(1)) + len(new_nets)
    return text[:section.start()] + "NETS %d ;\n" % count + body + text[section.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies and the patches")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        say("reading %s" % arguments.netlist)
        instances = read_netlist(arguments.netlist, "wou")[0]
        masters = {name: master for master, name, pins in instances}
        spares, rewires = plan(instances)
        moves = changes(spares, rewires, masters)
        with open(arguments.netlist) as handle:
            netlist = edit_netlist(handle.read(), moves, masters)
        say("reading %s" % arguments.def_file)
        with open(arguments.def_file) as handle:
            design = edit_def(handle.read(), moves)
    except (OSError, Failure) as error:
        say("FAIL, %s" % error)
        return 1
    with open(os.path.join(arguments.out, "eco.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(arguments.out, "eco.def"), "w") as handle:
        handle.write(design)
    say("moved %d pins onto %d new nets in eco.v and eco.def" % (len(moves), len(NETS)))

    # Write the matching patch and its bad copies
    variants = {"good": ("matches eco.v and eco.def", spares)}
    tied = copy.deepcopy(spares)
    tied.append({"instance": CLUSTER + "_nand1", "becomes": "spare term", "does": "listed, but still tied",
                 "pins": {"A": "eco_hold_n", "B": "reg_we"}})
    variants["tied_used"] = ("bad: lists a spare whose inputs are still on its tie", tied)
    variants["unlisted_nand"] = ("bad: leaves out a NAND that eco.v uses",
                                 [entry for entry in spares if not entry["instance"].endswith("_nand0")])
    variants["unlisted_chain_flop"] = ("bad: leaves out the flop stitched into the chain",
                                       [entry for entry in spares if not entry["instance"].endswith("_flop0")])
    no_reason = copy.deepcopy(spares)
    del no_reason[1]["unscanned"]
    variants["no_unscanned"] = ("bad: an unscanned flop without a reason", no_reason)
    stitched_reason = copy.deepcopy(spares)
    stitched_reason[0]["unscanned"] = "said to be off the chains"
    variants["chain_flop_unscanned"] = ("bad: a flop on a chain listed as unscanned", stitched_reason)
    misspelt = copy.deepcopy(spares)
    misspelt[1]["unscaned"] = misspelt[1].pop("unscanned")
    variants["unknown_key"] = ("bad: a misspelt key", misspelt)
    for name, (note, entries) in variants.items():
        with open(os.path.join(arguments.out, name + ".toml"), "w") as handle:
            handle.write(patch_text(entries, rewires, note))
    say("wrote %d patches: %s" % (len(variants), ", ".join(name + ".toml" for name in variants)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
