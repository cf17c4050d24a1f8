#!/usr/bin/env python3
# Scan chain lengths for the scan testbench

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_gating import Failure, read_netlist  # noqa: E402
import eco_spares  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def build_loads(instances):
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((master, name, pin))
    return loads


def next_stage(loads, net, pins_of, end_net):
    # Find the one scan element that a net reaches through buffers and inverters
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inversions = queue.pop(0)
        if current == end_net:
            found.append(("end", None, inversions, current))
        for master, name, pin in loads.get(current, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions + 1, pins_of[name].get("QN")))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", name, inversions, pins_of[name].get("Q")))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins_of[name].get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wou")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--eco-patch", help="ECO patch whose [[spare]] flops count as scan flops, "
                        "each on a chain or given an 'unscanned' reason")
    arguments = parser.parse_args()

    used = {}
    if arguments.eco_patch:
        used = eco_spares.load(arguments.eco_patch, arguments.spare_prefix, "scan_chains")
        if used is None:
            return 1

    print("scan_chains: reading %s" % arguments.netlist)
    try:
        instances, _, _ = read_netlist(arguments.netlist, arguments.top)
    except (OSError, Failure) as error:
        print("scan_chains: FAIL, %s" % error)
        return 1
    loads = build_loads(instances)
    pins_of = {name: pins for master, name, pins in instances}
    scan_flops = {name for master, name, pins in instances if SCAN_FLOP.match(master)}
    spare_flops = {name for name in scan_flops if name.startswith(arguments.spare_prefix) and name not in used}
    used_flops = scan_flops & set(used)
    scan_flops -= spare_flops
    if arguments.eco_patch:
        print("scan_chains: %d scan flops with %d used spare flops, %d unused spare flops kept off the chains"
              % (len(scan_flops), len(used_flops), len(spare_flops)))
    else:
        print("scan_chains: %d scan flops, %d spare flops kept off the chains" % (len(scan_flops), len(spare_flops)))

    lengths = []
    inverted = []
    latches = []
    on_chain = collections.Counter()
    chain_of = {}
    failures = []
    if arguments.eco_patch:
        failures += eco_spares.check(((name, master, pins) for master, name, pins in instances),
                                     used, arguments.spare_prefix)
    for chain in range(arguments.chains):
        net = "scan_in[%d]" % chain
        end_net = "scan_out[%d]" % chain
        length = 0
        inversions = 0
        chain_latches = 0
        while True:
            stages = next_stage(loads, net, pins_of, end_net)
            if len(stages) != 1:
                failures.append("chain %d: %d scan successors after %d flops on net %s"
                                % (chain, len(stages), length, net))
                break
            kind, name, step_inversions, output = stages[0]
            inversions += step_inversions
            if kind == "end":
                break
            if output is None:
                failures.append("chain %d: %s has no output" % (chain, name))
                break
            if kind == "flop":
                length += 1
                on_chain[name] += 1
                chain_of[name] = chain
            else:
                chain_latches += 1
            if length > len(scan_flops):
                failures.append("chain %d does not end" % chain)
                break
            net = output
        lengths.append(length)
        inverted.append(inversions % 2)
        latches.append(chain_latches)
        print("scan_chains: chain %d: %d flops, %d lockup latches, %d inversions" % (
            chain, length, chain_latches, inversions))

    # Hold the used spare flops to the patch's unscanned reasons
    unscanned = []
    for name in sorted(used_flops):
        reason = used[name]["unscanned"]
        if name in on_chain and reason:
            failures.append("used spare flop %s (%s) is on chain %d, but the patch lists it as unscanned"
                            % (name, used[name]["becomes"], chain_of[name]))
        elif name not in on_chain:
            unscanned.append(name)
            if reason:
                print("scan_chains: unscanned %s (%s): %s" % (name, used[name]["becomes"], reason))
            else:
                failures.append("used spare flop %s (%s) is on no chain, and the patch gives no unscanned reason"
                                % (name, used[name]["becomes"]))
        else:
            print("scan_chains: used spare flop %s (%s) on chain %d" % (name, used[name]["becomes"], chain_of[name]))

    missing = scan_flops - set(on_chain) - set(unscanned)
    stray = sorted(spare_flops & set(on_chain))
    if stray:
        failures.append("%d spare flops on a chain, first %s" % (len(stray), stray[0]))
    repeated = [name for name, count in on_chain.items() if count > 1]
    if missing:
        failures.append("%d scan flops on no chain, first %s" % (len(missing), sorted(missing)[0]))
    if repeated:
        failures.append("%d scan flops on more than one chain" % len(repeated))

    with open(arguments.output, "w") as handle:
        source = arguments.netlist + (" and %s" % arguments.eco_patch if arguments.eco_patch else "")
        handle.write("// Generated by scripts/scan_chains.py from %s; do not edit\n" % source)
        handle.write("localparam int CHAINS = %d;\n" % arguments.chains)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in inverted))
        handle.write("localparam int LONGEST = %d;\n" % max(lengths))
    for failure in failures:
        print("scan_chains: FAIL %s" % failure)
    used_note = ""
    if arguments.eco_patch:
        used_note = ", %d used spare flops on chains and %d unscanned" % (
            len(used_flops) - len(unscanned), len(unscanned))
    print("scan_chains: %s, %d scan flops on %d chains, %d lockup latches, %d spare flops apart%s, wrote %s" % (
        "FAIL" if failures else "PASS", sum(lengths), arguments.chains, sum(latches), len(spare_flops),
        used_note, arguments.output))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
