#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of one block, for a metal-only change.

Every cell of both files is compared layer by layer (its shapes, as sorted text), and the top cell's instances
by cell and placement. A layer differs where any cell's shapes on it differ, or where an instance that only one
file holds (a via, the router writes vias as cells) has shapes on it. The layers named by --metal may differ. A via
that reaches down to a base layer (li1 under a contact) leaves that layer's mask as it was when each of its shapes
there lies inside the start file's shapes on that layer; any other difference on a base layer, or a changed
instance of a cell with shapes on a base layer, fails the comparison, as does a cell that only one file holds.
Runs with the Python that has the klayout module. Writes a table of every layer with its verdict.
"""
from collections import Counter
import argparse
import hashlib
import sys

import klayout.db as db


def layer_digests(layout):
    """{(layer, datatype): {cell name: digest of its shapes on that layer}}."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        cells = result.setdefault(key, {})
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            text = sorted(str(shape) for shape in shapes.each())
            cells[cell.name] = hashlib.sha256("\n".join(text).encode()).hexdigest()
    return result


def instances(layout):
    top = layout.top_cell()
    return Counter((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in top.each_inst())


def cell_layers(layout, cell):
    keys = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def covered(layout, cell, trans, key):
    """Whether the instance's shapes on a layer lie inside the layout's own shapes on it there."""
    index = layout.find_layer(key[0], key[1])
    shapes = db.Region(cell.begin_shapes_rec(index)).transformed(trans)
    around = db.Region(layout.top_cell().begin_shapes_rec_touching(index, shapes.bbox().enlarged(1, 1)))
    return (shapes - around).is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the start layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--metal", nargs="+", required=True, metavar="LAYER/DATATYPE",
                        help="layers that the change may alter")
    parser.add_argument("--names", nargs="*", default=[], metavar="LAYER/DATATYPE=NAME")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    metal = {tuple(int(part) for part in item.split("/")) for item in args.metal}
    names = {}
    for item in args.names:
        key, name = item.split("=")
        names[tuple(int(part) for part in key.split("/"))] = name

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = (layer_digests(layout) for layout in layouts)

    failures = []
    cells_before = {cell.name for cell in layouts[0].each_cell()}
    cells_after = {cell.name for cell in layouts[1].each_cell()}
    if cells_before != cells_after:
        failures.append(f"cells in one file only: {sorted(cells_before ^ cells_after)[:5]}")

    # Instances in one file only: vias on metal alone, or vias whose base-layer shapes lie inside that layer
    first_instances = instances(layouts[0])
    second_instances = instances(layouts[1])
    changed_instances = (first_instances - second_instances) + (second_instances - first_instances)
    via_layers = {}
    covered_count = Counter()
    placements = [{}, {}]
    for side, layout in enumerate(layouts):
        for inst in layout.top_cell().each_inst():
            key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans))
            if key in changed_instances:
                placements[side][key] = inst.cplx_trans
    for (name, trans_text), count in changed_instances.items():
        in_second = (name, trans_text) in second_instances
        layout = layouts[1] if in_second else layouts[0]
        other = layouts[0] if in_second else layouts[1]
        cell = layout.cell(name)
        keys = cell_layers(layout, cell)
        for key in keys:
            via_layers.setdefault(key, set()).add(name)
        base = [key for key in keys if key not in metal]
        if not base:
            continue
        trans = placements[1 if in_second else 0][(name, trans_text)]
        for key in base:
            if covered(other, cell, trans, key):
                covered_count[key] += count
            else:
                failures.append(f"{name} at {trans_text} changes base layer {key[0]}/{key[1]}")

    rows = []
    changed = []
    for key in sorted(set(before) | set(after)):
        first = before.get(key, {})
        second = after.get(key, {})
        differing = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
        if key in metal:
            differing += sorted(via_layers.get(key, ()))
        name = names.get(key, "")
        if not differing:
            verdict = "equal"
            if covered_count[key]:
                verdict = "equal (merged)"
                differing = [f"{covered_count[key]} via enclosures inside its shapes"]
        elif key in metal:
            verdict = "differs (metal)"
            changed.append(f"{key[0]}/{key[1]} {name}".strip())
        else:
            verdict = "differs (base)"
            failures.append(f"base layer {key[0]}/{key[1]} {name} differs in {', '.join(differing[:3])}")
        rows.append(f"{key[0]:>3}/{key[1]:<3} {name:<10} {verdict:<16} {', '.join(differing[:3])}")

    with open(args.out, "w") as out:
        out.write(f"# Per-layer comparison of {args.after} with {args.before} (scripts/gds_layers.py)\n")
        out.write("# layer     name       verdict          cells that differ\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"# top-cell instances in one file only: {sum(changed_instances.values())}, all of them vias\n"
                  if not any("changes base" in failure for failure in failures) else "")
        out.write(f"# layers that differ: {', '.join(changed) if changed else 'none'}\n")
    if failures:
        print("gds layers: FAIL " + "; ".join(failures))
        return 1
    print(f"gds layers: PASS, {len(rows)} layers, differing only on {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
