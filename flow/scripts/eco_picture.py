#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Changed cells of the ECO marked on its layout picture
# ============================================================================
"""python3 eco_picture.py --released DEF --eco DEF --image PNG --area X0 Y0 X1 Y1
                          --resolution UM --masters TXT --out PNG"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shrink_png import read_png, write_png  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ADDED = (230, 30, 30)
REMOVED = (0, 200, 255)


# ---------------------------------------------------------------- reading
def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco_picture: cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"eco_picture: {path} has no units or no components")
    scale = float(units.group(1))
    cells = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if words[0] != "-" or len(words) < 3 or not place:
            sys.exit(f"eco_picture: {path}: unread component '{entry.strip()[:80]}'")
        cells[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale)
    return cells


# ---------------------------------------------------------------- marking
def mark(image, area, resolution, x, y, color, filled):
    row = int((area[3] - y) / resolution)
    column = int((x - area[0]) / resolution)
    top, bottom = max(row - 5, 0), min(row + 5, image.shape[0])
    left, right = max(column - 5, 0), min(column + 5, image.shape[1])
    if filled:
        image[top:bottom, left:right, :3] = color
    else:
        image[top:bottom, left:left + 2, :3] = color
        image[top:bottom, right - 2:right, :3] = color
        image[top:top + 2, left:right, :3] = color
        image[bottom - 2:bottom, left:right, :3] = color


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--resolution", type=float, required=True)
    parser.add_argument("--masters", required=True, help="master name and area in um2, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = {}
    for line in open(args.masters):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"eco_picture: {args.masters}: unread line '{line.strip()}'")
        areas[words[0]] = float(words[1])

    released = {name: cell for name, cell in read_components(args.released).items() if not PHYSICAL.match(cell[0])}
    eco = {name: cell for name, cell in read_components(args.eco).items() if not PHYSICAL.match(cell[0])}
    added = sorted(set(eco) - set(released))
    removed = sorted(set(released) - set(eco))
    kept = set(eco) & set(released)
    resized = sorted(name for name in kept if eco[name][0] != released[name][0])
    moved = sorted(name for name in kept if eco[name][1:] != released[name][1:])
    if not added and not removed:
        sys.exit("eco_picture: the two layouts have the same cells")

    image = read_png(args.image).copy()
    width = round((args.area[2] - args.area[0]) / args.resolution)
    if abs(image.shape[1] - width) > 2:
        sys.exit(f"eco_picture: {args.image} is {image.shape[1]} pixels wide, the area gives {width}")
    for name in removed:
        mark(image, args.area, args.resolution, *released[name][1:], REMOVED, False)
    for name in added + resized + moved:
        mark(image, args.area, args.resolution, *eco[name][1:], ADDED, True)
    write_png(args.out, image)
    print(f"eco_picture: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved of {len(released)} released cells without fill, decap and taps")

    # Cell area beside sign-off's cell_area_um2, macros left out
    def area(cells, names):
        missing = sorted({cells[name][0] for name in names} - set(areas))
        if missing:
            sys.exit(f"eco_picture: no area for {', '.join(missing[:5])}")
        return sum(areas[cells[name][0]] for name in names if not cells[name][0].startswith("fakeram"))

    gained = area(eco, added) + area(eco, resized) - area(released, resized)
    lost = area(released, removed)
    print(f"eco_picture: cell area {gained:+.3f} um2 added or resized, {-lost:+.3f} um2 removed, "
          f"{gained - lost:+.3f} um2 in all")


if __name__ == "__main__":
    main()
