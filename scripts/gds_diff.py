#!/usr/bin/env python3
"""Mask change list of two GDS files"""

import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the release")
    parser.add_argument("after", help="GDS of the change")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--expect", nargs="*",
                        help="layers that may differ, as layer/datatype or as a name whose drawing layer the "
                             "layer properties give; any other that differs fails the run")
    return parser.parse_args()


def say(text):
    print(f"gds_diff: {text}", flush=True)


def layer_names(path):
    names = {}
    if path:
        with open(path) as handle:
            text = handle.read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
            names[source.strip()] = " ".join(name.split()[3:]) or name
    return names


def main():
    args = parse_args()
    names = layer_names(args.layer_names)
    started = time.time()
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            say(f"FAIL {path} has {len(layout.top_cells())} top cells")
            return 1
        layouts.append(layout)
        say(f"read {path}, top cell {layout.top_cell().name}, {layout.cells()} cells")
    before, after = layouts
    if before.dbu != after.dbu or before.top_cell().name != after.top_cell().name:
        say("FAIL the two files differ in database unit or top cell")
        return 1

    # Find the layers whose shapes differ in some cell
    # A layer with the same shapes in every cell and the same cell tree has the same geometry, so
    # only the others are flattened and XORed.
    suspects = set()
    texts = Counter()
    state = {"layer": None}
    diff = db.LayoutDiff()

    def cell_layers(layout, cell_index):
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                suspects.add(f"{info.layer}/{info.datatype}")

    def begin_layer(layer, index_before, index_after):
        state["layer"] = f"{layer.layer}/{layer.datatype}"

    def shape_differs(*_):
        suspects.add(state["layer"])

    def text_differs(*_):
        texts[state["layer"]] += 1

    diff.on_begin_layer = begin_layer
    for event in ("polygon", "path", "box", "edge", "edge_pair"):
        setattr(diff, f"on_{event}_in_a_only", shape_differs)
        setattr(diff, f"on_{event}_in_b_only", shape_differs)
    diff.on_text_in_a_only = text_differs
    diff.on_text_in_b_only = text_differs
    # An instance or a cell that only one file has brings in every layer below it
    diff.on_instance_in_a_only = lambda instance, *_: cell_layers(before, instance.cell_index)
    diff.on_instance_in_b_only = lambda instance, *_: cell_layers(after, instance.cell_index)
    diff.on_cell_in_a_only = lambda cell: cell_layers(before, cell.cell_index())
    diff.on_cell_in_b_only = lambda cell: cell_layers(after, cell.cell_index())
    diff.on_layer_in_a_only = lambda layer: suspects.add(f"{layer.layer}/{layer.datatype}")
    diff.on_layer_in_b_only = lambda layer: suspects.add(f"{layer.layer}/{layer.datatype}")
    same = diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
    layers = sorted({f"{info.layer}/{info.datatype}" for layout in layouts for info in layout.layer_infos()},
                    key=lambda key: tuple(int(part) for part in key.split("/")))
    say(f"hierarchical compare: {'same' if same else 'differs'}, {len(suspects)} layers to XOR")

    # XOR each suspect layer flat
    rows = []
    for key in layers:
        layer, datatype = (int(part) for part in key.split("/"))
        if key not in suspects:
            rows.append((key, None, None, 0, 0, texts[key]))
            continue
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(layer, datatype))
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)))
        gone = regions[0] - regions[1]
        added = regions[1] - regions[0]
        rows.append((key, regions[0].count(), regions[1].count(), gone.count(), added.count(), texts[key]))
        say(f"{key} {names.get(key, '')}: {gone.count()} polygons only before, {added.count()} only after")

    # Write the report
    changed = [row for row in rows if row[3] or row[4] or row[5]]
    drawing = {name.split()[0]: key for key, name in names.items() if name.endswith(" drawing")}
    expected = set()
    for item in args.expect or []:
        if not re.fullmatch(r"\d+/\d+", item) and item not in drawing:
            say(f"FAIL layer {item} is neither layer/datatype nor named in the layer properties")
            return 1
        expected.add(drawing.get(item, item))
    unexpected = [row[0] for row in changed if args.expect is not None and row[0] not in expected]
    lines = [f"Mask change list of {args.after} against {args.before}", "",
             f"{'layer':8} {'name':18} {'shapes_before':>13} {'shapes_after':>12} {'only_before':>11} "
             f"{'only_after':>10} {'texts':>6}"]
    for key, count_before, count_after, gone, added, text_count in rows:
        if count_before is None and not text_count:
            continue
        lines.append(f"{key:8} {names.get(key, ''):18} {count_before:13d} {count_after:12d} {gone:11d} "
                     f"{added:10d} {text_count:6d}")
    lines += ["", f"{len(rows) - len(suspects)} layers have the same shapes in every cell and are left out above.",
              f"Changed layers: {', '.join(row[0] for row in changed) or 'none'}"]
    if args.expect is not None:
        lines.append(f"Layers expected to change: {', '.join(sorted(expected)) or 'none'}")
        lines.append(f"Unexpected changes: {', '.join(unexpected) or 'none'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"report in {args.report}, {len(changed)} layers changed, {time.time() - started:.0f} s")
    if unexpected:
        say(f"FAIL layers changed that were not expected: {', '.join(unexpected)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
