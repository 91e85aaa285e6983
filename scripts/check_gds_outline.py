#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as kdb


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    raise ValueError(f"{def_path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return kdb.DBox(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no rectangular DIEAREA")


def overhang(box, die):
    """Distance in um by which box reaches past die, and the side."""
    sides = {
        "west": die.left - box.left,
        "south": die.bottom - box.bottom,
        "east": box.right - die.right,
        "north": box.top - die.top,
    }
    side = max(sides, key=sides.get)
    return sides[side], side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die = die_area(args.def_path)
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit(f"check_gds_outline: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"check_gds_outline: {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    dbu = layout.dbu
    die_dbu = kdb.Box(round(die.left / dbu), round(die.bottom / dbu), round(die.right / dbu), round(die.top / dbu))

    # Only layers whose extent leaves the die are searched shape by shape.
    lines = []
    faults = 0
    layers = 0
    for index in layout.layer_indexes():
        extent = top.bbox_per_layer(index)
        if extent.empty():
            continue
        layers += 1
        if die_dbu.contains(extent.p1) and die_dbu.contains(extent.p2):
            continue
        info = layout.get_info(index)
        # The search bands start on the die's edges. A shape that only
        # touches an edge is inside.
        reach_dbu = round(10.0 / dbu)
        outer = die_dbu.enlarged(reach_dbu, reach_dbu)
        bands = [
            kdb.Box(outer.left, die_dbu.top, outer.right, outer.top),
            kdb.Box(outer.left, outer.bottom, outer.right, die_dbu.bottom),
            kdb.Box(outer.left, outer.bottom, die_dbu.left, outer.top),
            kdb.Box(die_dbu.right, outer.bottom, outer.right, outer.top),
        ]
        found = set()
        worst = (0.0, "")
        for band in bands:
            shapes = top.begin_shapes_rec_touching(index, band)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                inside = die_dbu.contains(box.p1) and die_dbu.contains(box.p2)
                if not inside and box not in found:
                    found.add(box)
                    reach, side = overhang(box.to_dtype(dbu), die)
                    if reach > worst[0]:
                        worst = (reach, side)
                shapes.next()
        if not found:
            continue
        count = len(found)
        faults += count
        lines.append(f"FAIL layer {info.layer}/{info.datatype}: {count} shapes past the outline, "
                     f"up to {worst[0] * 1000:.0f} nm past the {worst[1]} edge")

    if layers == 0:
        sys.exit(f"check_gds_outline: {args.gds} has no shapes in {args.top}")
    summary = (f"check_gds_outline: {faults} shapes past the die "
               f"({die.left:.3f} {die.bottom:.3f}) ({die.right:.3f} {die.top:.3f}) on {layers} layers of {args.gds}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines + [summary]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
