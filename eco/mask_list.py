#!/usr/bin/env python3
"""Mask list of a metal-only change: which GDS layers differ between two streams.

The cells below the top (standard cells, SRAMs, fill) must be equal in both,
and the top cell must place the same cells in the same places. The top cell's
own shapes are then compared layer by layer: shapes only in the old stream
(removed), only in the new one (added), and the area of their XOR. Layers are
named from the kit's stream layer map. Only metal and via layers may differ.
"""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

ALLOWED = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")


def layer_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), words[0])
    return names


def cell_shapes(layout, cell):
    """Per (layer, datatype), the cell's own shapes as a multiset of polygons and texts."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                polygons[("text", shape.text_string, str(shape.text_trans))] += 1
            elif shape.polygon is not None:
                polygons[("polygon", str(shape.polygon))] += 1
        if polygons:
            shapes[(info.layer, info.datatype)] = polygons
    return shapes


def wiring_cell(layout, cell, names):
    """A via or other cell that holds only metal and via shapes and no cells."""
    if cell.child_instances():
        return False
    used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    return bool(used) and all(ALLOWED.match(names.get((info.layer, info.datatype), "")) for info in used)


def top_parts(layout, names):
    """The top cell's placed cells as a multiset, and its wiring cells' instances by
    (cell, placement) with their count, cell index and transformation."""
    top = layout.top_cell()
    wiring = {}
    placed, vias = Counter(), {}
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.cell_index() not in wiring:
            wiring[cell.cell_index()] = wiring_cell(layout, cell, names)
        if not wiring[cell.cell_index()]:
            placed[(cell.name, str(inst.cplx_trans), inst.size())] += 1
            continue
        if inst.is_regular_array():
            raise ValueError(f"array of wiring cell {cell.name} in the top cell")
        key = (cell.name, str(inst.trans))
        count = vias[key][0] + 1 if key in vias else 1
        vias[key] = (count, inst.cell_index, inst.trans)
    return placed, vias


def via_shapes(layout, vias, keys):
    """Per layer, the shapes that the given wiring-cell instances put there, in top coordinates."""
    shapes = {}
    for key in keys:
        count, cell_index, trans = vias[key]
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                if shape.polygon is not None:
                    shapes.setdefault((info.layer, info.datatype), Counter())[("polygon", str(shape.polygon.transformed(trans)))] += count
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--map", default=os.environ.get("GDS_LAYER_MAP"), help="the kit's stream layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.map:
        print("mask-list: FAIL, no layer map given")
        return 1
    names = layer_names(args.map)

    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print(f"mask-list: FAIL, {path} has {len(layout.top_cells())} top cells")
            return 1
        layouts.append(layout)
    old, new = layouts
    old_top, new_top = old.top_cell(), new.top_cell()
    problems = []

    # CELLS BELOW THE TOP
    old_cells = {cell.name: cell for cell in old.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    for name in sorted(set(old_cells) ^ set(new_cells)):
        layout, cells = (old, old_cells) if name in old_cells else (new, new_cells)
        if not wiring_cell(layout, cells[name], names):
            problems.append(f"cell {name} is only in one stream")
    for name in sorted(set(old_cells) & set(new_cells)):
        if cell_shapes(old, old_cells[name]) != cell_shapes(new, new_cells[name]) or \
                Counter(str(inst) for inst in old_cells[name].each_inst()) != Counter(str(inst) for inst in new_cells[name].each_inst()):
            problems.append(f"cell {name} differs")
    old_placed, old_vias = top_parts(old, names)
    new_placed, new_vias = top_parts(new, names)
    if old_placed != new_placed:
        problems.append(f"the top cell places other cells or places them elsewhere ({sum((old_placed - new_placed).values())} "
                        f"placements only in the old stream, {sum((new_placed - old_placed).values())} only in the new)")

    # WIRING, LAYER BY LAYER
    # The top cell's own shapes, and the shapes of the wiring cells placed in it
    # that are not in both streams at the same place.
    old_shapes = cell_shapes(old, old_top)
    new_shapes = cell_shapes(new, new_top)
    old_counts = Counter({key: value[0] for key, value in old_vias.items()})
    new_counts = Counter({key: value[0] for key, value in new_vias.items()})
    removed_vias = via_shapes(old, old_vias, [key for key in old_counts if old_counts[key] > new_counts.get(key, 0)])
    added_vias = via_shapes(new, new_vias, [key for key in new_counts if new_counts[key] > old_counts.get(key, 0)])
    lines = [f"# generated by eco/mask_list.py from {args.old} and {args.new}",
             f"{'layer':<14} {'gds':>7} {'removed':>9} {'added':>9}"]
    changed = []
    every = set(old_shapes) | set(new_shapes) | set(removed_vias) | set(added_vias)
    for key in sorted(every):
        before = old_shapes.get(key, Counter()) + removed_vias.get(key, Counter())
        after = new_shapes.get(key, Counter()) + added_vias.get(key, Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        if not removed and not added:
            continue
        name = names.get(key, f"gds {key[0]}/{key[1]}")
        lines.append(f"{name:<14} {key[0]:>3}/{key[1]:<3} {removed:>9} {added:>9}")
        changed.append(name)
        if not ALLOWED.match(name):
            problems.append(f"layer {name} ({key[0]}/{key[1]}) is no metal or via layer")
    in_streams = {names.get((info.layer, info.datatype), f"gds {info.layer}/{info.datatype}")
                  for layout in (old, new) for info in (layout.get_info(index) for index in layout.layer_indexes())}
    lines.append(f"layers that differ: {' '.join(dict.fromkeys(changed)) or 'none'}")
    lines.append(f"layers that are equal: {' '.join(sorted(in_streams - set(changed)))}")
    lines.append(f"placed cells in the top: {sum(old_placed.values())} in the old stream, {sum(new_placed.values())} in the new")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + [f"problem: {problem}" for problem in problems]) + "\n")
    print("\n".join(lines))
    if problems:
        for problem in problems:
            print(f"mask-list: FAIL, {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
