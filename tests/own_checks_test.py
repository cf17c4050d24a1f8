#!/usr/bin/env python3
# Spare checks against the made-up ECO of tests/fake_eco.py

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Closing lines that every failed run prints besides its reasons
SUMMARIES = (
    r"^clock_gating: FAIL, report in ",
    r"^cell_count: FAIL, \d+ spare cells do not match ",
    r"^slvt_share: FAIL, \d+ spare cells do not match ",
    r"^scan_chains: FAIL, \d+ scan flops on ",
    r"^scan-sim: FAIL ",
)


def cases(folder, platform, exceptions, planned):
    netlist = os.path.join(folder, "eco.v")
    design = os.path.join(folder, "eco.def")

    def patch(name):
        return os.path.join(folder, name + ".toml")

    def gating(name, listed=exceptions):
        report = "gating_%s_%s.rpt" % (name, os.path.splitext(os.path.basename(listed))[0])
        return ["python3", "scripts/clock_gating.py", "--netlist", netlist, "--platform", platform,
                "--exceptions", listed, "--report", os.path.join(folder, report), "--eco-patch", patch(name)]

    def scan(name):
        return ["python3", "scripts/scan_chains.py", "--netlist", netlist,
                "--output", os.path.join(folder, "scan_%s.svh" % name), "--eco-patch", patch(name)]

    def count(name):
        return ["python3", "scripts/cell_count.py", "--def", design, "--planned", str(planned),
                "--eco-patch", patch(name)]

    def share(name):
        return ["python3", "scripts/slvt_share.py", "--report", os.path.join(folder, "vt_%s.rpt" % name),
                "--eco-patch", patch(name), netlist]

    def make(target, name, extra=()):
        return ["make", "--no-print-directory", target, "PLATFORM_DIR=" + platform, "CHECK_NETLIST=" + netlist,
                "CHECK_DEF=" + design, "CHECKS_DIR=" + os.path.join(folder, "make"),
                "SCAN_NETLIST=" + netlist, "SCAN_DIR=" + os.path.join(folder, "scan"),
                "CHECK_ECO_PATCH=" + patch(name)] + list(extra)

    # Add the made-up register to a copy of the exception list, by its becomes name and by its spare name
    by_becomes = os.path.join(folder, "ungated_becomes.txt")
    by_spare = os.path.join(folder, "ungated_spare.txt")
    with open(exceptions) as handle:
        listed = handle.read()
    with open(by_becomes, "w") as handle:
        handle.write(listed + "u_regs.hold_mask[*] made-up hold mask with its own load enable\n")
    with open(by_spare, "w") as handle:
        handle.write(listed + "spare_4_4_flop1 made-up hold mask with its own load enable\n")

    tied = r"used spare spare_4_4_nand1 \(NAND2x1_ASAP7_75t_R\): A is still on the tie spare_4_4_low, " \
           r"the patch has eco_hold_n; B is still on the tie"
    unlisted = r"unused spare spare_4_4_nand0 \(NAND2x1_ASAP7_75t_R\): A left the tie for eco_hold_set_n; " \
               r"B left the tie for eco_hold_q; Y drives eco_hold_n$"
    unknown = r"spare 2: unknown key 'unscaned'"
    ungated = (r"not gated u_regs\.hold_mask\[\*\] +1 bits", r"1 registers with a load enable have no clock gate")

    # Name, command, whether it passes, and the lines it must print
    # A failing run must also give no reason that none of these lines matches.
    return [
        ("gating good", gating("good", by_becomes), True,
         [r"used spare spare_4_4_flop1 as u_regs\.hold_mask\[0\], listed exception",
          r"used spare spare_4_4_flop0 as u_regs\.hold_set, no load enable", r"^spare +96$"]),
        ("gating tied used", gating("tied_used", by_becomes), False, [tied]),
        ("gating unlisted NAND", gating("unlisted_nand", by_becomes), False, [unlisted]),
        ("gating unknown key", gating("unknown_key", by_becomes), False, [unknown]),
        ("gating no exception", gating("good"), False, list(ungated)),
        ("gating exception by spare name", gating("good", by_spare), False,
         list(ungated) + [r"exception spare_4_4_flop1 matches no ungated register"]),
        ("scan good", scan("good"), True,
         [r"chain 2: 633 flops, 0 lockup latches, 759 inversions",
          r"used spare flop spare_4_4_flop0 \(u_regs\.hold_set\) on chain 2",
          r"unscanned spare_4_4_flop1 \(u_regs\.hold_mask\[0\]\): left off the chains",
          r"PASS, 10111 scan flops on 16 chains, .*96 spare flops apart, "
          r"1 used spare flops on chains and 1 unscanned"]),
        ("scan tied used", scan("tied_used"), False, [tied]),
        ("scan unlisted NAND", scan("unlisted_nand"), False, [unlisted]),
        ("scan unused flop on a chain", scan("unlisted_chain_flop"), False,
         [r"unused spare spare_4_4_flop0 \(SDFHx1_ASAP7_75t_R\): CLK left the tie",
          r"1 spare flops on a chain, first spare_4_4_flop0"]),
        ("scan unscanned without reason", scan("no_unscanned"), False,
         [r"used spare flop spare_4_4_flop1 \(u_regs\.hold_mask\[0\]\) is on no chain, "
          r"and the patch gives no unscanned reason"]),
        ("scan chain flop listed unscanned", scan("chain_flop_unscanned"), False,
         [r"used spare flop spare_4_4_flop0 \(u_regs\.hold_set\) is on chain 2, but the patch lists it as unscanned"]),
        ("scan unknown key", scan("unknown_key"), False, [unknown]),
        ("count good", count("good"), True,
         [r"used spare SDFHx1_ASAP7_75t_R +2$", r"used spare INVx1_ASAP7_75t_R +2$",
          r"66653 placed standard cells without taps, fillers and unused spares, 6 of them used spares",
          r"729 unused spare cells, all fixed"]),
        ("count tied used", count("tied_used"), False, [tied]),
        ("count unlisted NAND", count("unlisted_nand"), False, [unlisted]),
        ("count unknown key", count("unknown_key"), False, [unknown]),
        ("share good", share("good"), True,
         [r"^used spares +6  counted above as standard cells", r"^spares +729  RVT 729",
          r"729 spare cells apart, 6 used spare cells among the standard cells"]),
        ("share tied used", share("tied_used"), False, [tied]),
        ("share unlisted NAND", share("unlisted_nand"), False, [unlisted]),
        ("share unknown key", share("unknown_key"), False, [unknown]),
        ("make check-cells good", make("check-cells", "good"), True,
         [r"slvt_share: pass, SLVT is 7\.6% of 66653 cells .*729 spare cells apart, 6 used spare cells",
          r"66653 placed standard cells without taps, fillers and unused spares, 6 of them used spares"]),
        ("make check-clock-gating good", make("check-clock-gating", "good"), False, list(ungated)),
        ("make scan-sim good", make("scan-sim", "good", ["SCAN_THREADS=4"]), True,
         [r"scan: chain  2,  633 flops, inverting, 96 bits checked, 0 wrong, 0 unknown: pass",
          r"^SCAN PASS: 16 chains shifted 96 bits intact", r"^scan-sim: PASS"]),
        ("make scan-sim unscanned without reason", make("scan-sim", "no_unscanned", ["SCAN_THREADS=4"]), False,
         [r"used spare flop spare_4_4_flop1 \(u_regs\.hold_mask\[0\]\) is on no chain"]),
    ]


def judge(output, code, passes, patterns):
    # Return what is wrong with one run, or None
    if "Traceback" in output:
        return "crashed"
    lines = output.splitlines()
    if passes:
        if code != 0:
            return "exit %d, expected a pass" % code
        missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
        return "no line matches %s" % missing[0] if missing else None
    if code == 0:
        return "exit 0, expected a failure"
    reasons = [line for line in lines if "FAIL" in line and not any(re.search(summary, line) for summary in SUMMARIES)]
    unexpected = [line for line in reasons if not any(re.search(pattern, line) for pattern in patterns)]
    if unexpected:
        return "failed for another reason: %s" % unexpected[0][:200]
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    return "no line matches %s" % missing[0] if missing else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder that tests/fake_eco.py wrote")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--exceptions", default="signoff/ungated_registers.txt")
    parser.add_argument("--planned", type=int, default=68450)
    parser.add_argument("--only", help="run only the cases whose name matches this pattern")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.dir)
    for name in ("eco.v", "eco.def", "good.toml"):
        if not os.path.isfile(os.path.join(folder, name)):
            print("own_checks_test: FAIL, no %s in %s, run tests/fake_eco.py first" % (name, folder))
            return 1
    # Run make as a fresh top level, so that no setting of a calling make reaches it
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    passed = 0
    failed = 0
    for name, command, passes, patterns in cases(folder, arguments.platform, arguments.exceptions, arguments.planned):
        if arguments.only and not re.search(arguments.only, name):
            continue
        log = os.path.join(folder, "logs", re.sub(r"\W+", "_", name) + ".log")
        os.makedirs(os.path.dirname(log), exist_ok=True)
        try:
            run = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=900)
            output, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired as error:
            output, code = (error.stdout or b"").decode(errors="replace") + "\ntimed out\n", None
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + output)
        problem = "timed out" if code is None else judge(output, code, passes, patterns)
        if problem:
            failed += 1
            print("own_checks_test: %-40s MISS, %s (log %s)" % (name, problem, log), flush=True)
        else:
            passed += 1
            print("own_checks_test: %-40s ok, %s" % (name, "passed" if passes else "failed for its own reason"),
                  flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
