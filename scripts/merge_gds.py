#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of run-time macro LEF copies, which win over the platform's")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--log", help="file that gets a copy of the progress lines")
    parser.add_argument("--empty", default="fake.*",
                        help="cells that may stay empty, because the kit ships no layout for them")
    return parser.parse_args()


def main():
    args = parse_args()
    log = open(args.log, "w") if args.log else None

    def say(text):
        print(f"merge_gds: {text}", flush=True)
        if log:
            log.write(text + "\n")

    # Collect the LEFs, taking each macro from the run-time copy where there is one
    lef_dir = os.path.join(args.platform, "lef")
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    copies = {os.path.basename(path): os.path.abspath(path) for path in glob.glob(os.path.join(args.lef_dir, "*.lef"))}
    lefs = [os.path.abspath(tech_lef)]
    for path in sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
            sorted(glob.glob(os.path.join(lef_dir, "fake*.lef"))):
        name = os.path.basename(path)
        lefs.append(copies.get(name, os.path.abspath(path)))
    say(f"{len(lefs)} LEF files, run-time copies: {', '.join(sorted(copies)) or 'none'}")

    # Read the DEF with the platform's layer map and options
    # The LEF paths are given in full, because the technology file's own are relative to the
    # DEF's folder, and a via lost that way only warns.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    say(f"DEF read, top cell {top.name}, {top.child_instances()} instances")

    # Empty every cell but the top and the vias, then load the kit's layouts in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    gds_files = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    gds_files = [path for path in gds_files if "SRAM" not in path]
    for path in gds_files:
        layout.read(path)
        say(f"merged {os.path.basename(path)}")

    # Fail on any used cell that is still empty, except the macros with no layout
    allowed = re.compile(args.empty)
    used = set(top.called_cells())
    empty = []
    kept_empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            (kept_empty if allowed.fullmatch(cell.name) else empty).append(cell.name)
    if kept_empty:
        say(f"left empty as black boxes: {', '.join(sorted(kept_empty))}")
    if empty:
        say(f"cells with no layout: {', '.join(sorted(empty)[:20])}")
        sys.exit(1)

    # Keep only the top and the cells it uses, and write with the cells as instances
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)
    layout.write(args.out)
    vias = sum(1 for index in used if layout.cell(index).name.startswith("VIA"))
    say(f"written {args.out}: {len(used)} cells under {top.name}, {vias} via cells")
    if log:
        log.close()


if __name__ == "__main__":
    main()
