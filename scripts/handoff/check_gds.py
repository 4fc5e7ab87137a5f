#!/usr/bin/env python3
# ===========================================================================
# check_gds.py : hand-off layout cells and merged partitions
# ===========================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def shape_counts(layout, cell):
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] += cell.shapes(layer).size()
    return +counts


def child_counts(cell):
    return Counter(instance.cell.name for instance in cell.each_inst())


# Every cell below a partition, with its shapes per layer and its children.
def signature(layout, cell):
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        found[child.name] = (shape_counts(layout, child), child_counts(child))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that the kit ships without a layout")
    parser.add_argument("--netlist", help="the top's netlist, which gives each partition's instance count")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("NAME", "GDS"))
    args = parser.parse_args()

    failures = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL: {args.gds} has the top cells {', '.join(tops) or 'none'}, not {args.top} alone")
        sys.exit(1)
    top = layout.cell(args.top)

    # The kit has no layout for either memory macro, so those cells stay
    # empty. Any other empty cell is a missing layout.
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    for name in empty:
        if name not in args.empty:
            failures.append(f"{args.gds}: cell {name} has no layout")
    print(f"{args.top}: {len(top.called_cells())} cells below the top, "
          f"{len(empty)} empty ({', '.join(empty) or 'none'})")

    netlist = open(args.netlist).read() if args.netlist else ""
    placed = child_counts(top)
    for name, path in args.partition:
        own = db.Layout()
        own.read(path)
        if [cell.name for cell in own.top_cells()] != [name]:
            failures.append(f"{path} does not have {name} as its only top cell")
            continue
        expected = len(re.findall(rf"^\s*{name}\s+\S+\s*\(", netlist, re.M))
        if placed[name] != expected:
            failures.append(f"{args.gds} places {name} {placed[name]} times, and {args.netlist} instantiates it {expected} times")
        merged = layout.cell(name)
        if merged is None:
            failures.append(f"{args.gds} has no cell {name}")
            continue
        if merged.bbox() != own.cell(name).bbox():
            failures.append(f"{name} spans {merged.bbox()} in {args.gds} and {own.cell(name).bbox()} in {path}")

        # Cells are compared by name, shape counts per layer and children,
        # so a cell that the merge left empty or read twice shows here.
        inside = signature(layout, merged)
        alone = signature(own, own.cell(name))
        differing = sorted(cell for cell in set(inside) | set(alone) if inside.get(cell) != alone.get(cell))
        for cell in differing[:10]:
            failures.append(f"cell {cell} under {name} differs between {args.gds} and {path}")
        if len(differing) > 10:
            failures.append(f"and {len(differing) - 10} more cells under {name}")
        shapes = sum(sum(counts.values()) for counts, children in alone.values())
        print(f"{name}: placed {placed[name]} times in {args.top}, {len(alone)} cells holding {shapes} shapes, "
              f"{'equal to' if not differing else 'not equal to'} {path}")

    for message in failures:
        print(f"FAIL: {message}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
