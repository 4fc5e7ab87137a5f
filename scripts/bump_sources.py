#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py : the top's bump feed points for sign-off
# ===========================================================================
"""Writes the [power] sources of signoff/marietta_efe.toml between its
marker lines, or with --check fails when they differ from what it writes."""

import argparse
import sys

# Die and M9 mesh, as the floorplan and flow/levels/marietta_efe/pdn.tcl make them
DIE_WIDTH    = 373.248
DIE_HEIGHT   = 191.16
MESH_PITCH   = 5.4
MESH_WIDTH   = 1.6
STRAP_CENTRE = {"VSS": 1.0, "VDD": 1.0 + MESH_WIDTH + 1.1}

# Bumps
# VDD and VSS alternate on a 25 um checkerboard, so each rail's bumps stand
# 50 um apart along rows and columns. A bump feeds the rail's M9 straps
# under its 16 um pad, at two points on each, a quarter pad from the centre.
BUMP_STEP = 25.0
PAD       = 16.0

BEGIN = "# bump sources: written by scripts/bump_sources.py"
END   = "# end of bump sources"


def sources():
    columns = int(DIE_WIDTH // BUMP_STEP)
    rows    = int(DIE_HEIGHT // BUMP_STEP)
    x_first = (DIE_WIDTH - (columns - 1) * BUMP_STEP) / 2
    y_first = (DIE_HEIGHT - (rows - 1) * BUMP_STEP) / 2
    points  = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x_bump = x_first + column * BUMP_STEP
            y_bump = y_first + row * BUMP_STEP
            first = int((x_bump - PAD / 2 - STRAP_CENTRE[net]) // MESH_PITCH)
            for strap in range(first, first + int(PAD // MESH_PITCH) + 2):
                x = STRAP_CENTRE[net] + strap * MESH_PITCH
                if abs(x - x_bump) > PAD / 2:
                    continue
                for offset in (-PAD / 4, PAD / 4):
                    points[net].append((round(x, 3), round(y_bump + offset, 3)))
    return points


def block():
    lines = [BEGIN]
    for net, points in sources().items():
        listed = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{listed}]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("toml")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.toml) as file:
        text = file.read().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"FAIL: {args.toml} needs one '{BEGIN}' and one '{END}' line")
    start, stop = text.index(BEGIN), text.index(END)
    if stop < start:
        sys.exit(f"FAIL: the markers in {args.toml} are out of order")

    written = text[:start] + block() + text[stop + 1:]
    if args.check:
        if written != text:
            sys.exit(f"FAIL: the bump sources in {args.toml} are not those that scripts/bump_sources.py writes")
        print(f"{args.toml}: bump sources as written")
        return
    with open(args.toml, "w") as file:
        file.write("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
