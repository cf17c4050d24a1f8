#!/usr/bin/env python3
"""Bad inputs of the metal-only ECO stage"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "eco")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--start-dir", required=True)
    parser.add_argument("--eco-dir", required=True, help="folder of a finished ECO, whose result is edited")
    parser.add_argument("--record", required=True, help="run record that holds the start's sha256")
    parser.add_argument("--out", required=True, help="folder for the edited files")
    return parser.parse_args()


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.eco_dir, "work")
    patch_script = [sys.executable, "scripts/eco_patch.py", "--platform", args.platform,
                    "--lef-dir", os.path.join(args.eco_dir, "lef"),
                    "--start-def", os.path.join(args.start_dir, "final.def")]
    results = []

    def run(name, command, expected):
        print(f"eco_stage_test: {name} ...", flush=True)
        done = subprocess.run(command, capture_output=True, text=True)
        output = done.stdout + done.stderr
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(output)
        missing = [pattern for pattern in expected if not re.search(pattern, output)]
        passed = done.returncode != 0 and not missing
        reason = next((line for line in output.splitlines() if "FAIL" in line), "no FAIL line")
        print(f"eco_stage_test: {name}: exit {done.returncode}, {reason.strip()}")
        if missing:
            print(f"eco_stage_test: {name}: missing {missing}")
        print(f"eco_stage_test: {name}: {'PASS' if passed else 'MISS'}", flush=True)
        results.append(passed)

    def check(name, expected, record=None, patch=None):
        plan = os.path.join(args.out, f"{name}.json")
        run(name, patch_script + ["--plan", plan, "check", "--record", record or args.record,
                                  "--patch", patch or os.path.join(CASES, f"{name}.toml"),
                                  "--spares", os.path.join(work, "spares.txt"),
                                  "--readback", os.path.join(work, "start_readback.def")], expected)

    # Start and patch
    good_patch = os.path.join(CASES, "not_spare.toml")
    check("bad_sha", [r"has sha256 d96e3982\w+, the record \S+ gives 0d96e398"],
          record=os.path.join(CASES, "bad_sha.rst"), patch=good_patch)
    check("short_sha", [r"no line with sha256 and a 64-digit value"],
          record=os.path.join(CASES, "short_sha.rst"), patch=good_patch)
    check("not_spare", [r"_52188_ is not a spare cell of the start's record"])
    check("wrong_from", [r"rewire _52188_/D: from _22195_, but the pin is on _22196_"])
    check("pin_twice", [r"pin _52188_/D is named twice"])
    check("no_pin", [r"spare spare_8_2_flop0: SDFHx1_ASAP7_75t_R has no signal pin Q"])
    check("no_load", [r"new net eco_hold_set_n has 1 drivers and 0 loads"])
    check("unknown_net", [r"net eco_undeclared is neither in the start nor a new net"])
    check("bad_layer", [r"layers M2, M3, M5 are not one range"])

    # Result against the start
    with open(os.path.join(args.eco_dir, "final.def")) as handle:
        result = handle.read()

    def compare(name, text, expected):
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(text)
        run(name, patch_script + ["--plan", os.path.join(work, "plan.json"), "compare", "--result", path,
                                  "--report", os.path.join(args.out, f"{name}.rpt")], expected)

    # Lengthen one M6 wire of a net that the patch leaves alone
    found = re.search(r"^    - (_\d+_) [^;]*?\n(      NEW M6 \( (\d+) (\d+) \) \( (\d+) \* \))$", result, re.M)
    net, line, x0, y0, x1 = found.groups()
    edited = line.replace(f"( {x1} * )", f"( {int(x1) + 64} * )")
    compare("held_net", result.replace(line, edited, 1),
            [rf"net {net} changed, and the patch does not change it", rf"layer M6, net {net}: 2 shapes"])

    # Move one spare by a site
    found = re.search(r"^    - spare_0_2_inv0 INVx1_ASAP7_75t_R \+ FIXED \( (\d+) (\d+) \) (\S+) ;$", result, re.M)
    moved = found.group(0).replace(f"( {found.group(1)} ", f"( {int(found.group(1)) + 54} ")
    compare("moved_cell", result.replace(found.group(0), moved),
            [r"component spare_0_2_inv0 moved from \(\d+, \d+\) to"])

    # Turn it, swap its master and take it out
    turned = found.group(0).replace(f") {found.group(3)} ;", f") F{found.group(3)} ;")
    compare("turned_cell", result.replace(found.group(0), turned),
            [rf"component spare_0_2_inv0 turned from {found.group(3)} to F{found.group(3)}"])
    swapped = found.group(0).replace("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L")
    compare("swapped_master", result.replace(found.group(0), swapped),
            [r"component spare_0_2_inv0 is INVx1_ASAP7_75t_L, was INVx1_ASAP7_75t_R"])
    compare("removed_cell", result.replace(found.group(0) + "\n", ""),
            [r"component spare_0_2_inv0 \(INVx1_ASAP7_75t_R\) is removed"])

    # Give a changed net a wire on M6
    found = re.search(r"^    - (eco_\w+) .*?\n(      \+ ROUTED M\d \( (\d+) (\d+) \).*)$", result, re.M)
    if not found:
        sys.exit("eco_stage_test: no routed net of the patch in the result")
    name, line, x, y = found.groups()
    compare("outside_layers", result.replace(line, f"{line}\n      NEW M6 ( {x} {y} ) ( {int(x) + 640} * )", 1),
            [rf"layer M6, net {name}: 1 shapes changed outside the patch's layers"])

    # Mask change list with a layer that may not change
    before = db.Layout()
    top = before.create_cell("wou")
    top.shapes(before.layer(20, 0)).insert(db.Box(0, 0, 1000, 18))
    top.shapes(before.layer(70, 0)).insert(db.Box(0, 0, 32, 1000))
    before.write(os.path.join(args.out, "before.gds"))
    top.shapes(before.layer(70, 0)).insert(db.Box(100, 0, 132, 1000))
    before.write(os.path.join(args.out, "after.gds"))
    run("mask_layer", [os.environ.get("PYTHON_EXE", sys.executable), "scripts/gds_diff.py",
                       os.path.join(args.out, "before.gds"), os.path.join(args.out, "after.gds"),
                       "--report", os.path.join(args.out, "mask_layer.txt"), "--expect", "20/0"],
        [r"layers changed that were not expected: 70/0"])

    passed = sum(results)
    print(f"eco_stage_test: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
