#!/usr/bin/env python3
"""Derives the die, the core and the middle row's height from the cell area.

The core holds the standard cells at the floorplan, the spare modules and the
eight SRAMs at the starting utilization; the die is 2:1 with the core inset
as in every release (14.88 um east and west, 7.56 um north and south, on the
0.48 x 3.78 um site grid). The middle row stands where the south band keeps
the share of the free core area (macros and halos taken out) that release
1.0's outline gave it, 38.56%, so that both bands keep that outline's
balance of cell density, but never lower than release 1.0's row: the pocket
between the soft-bit banks and the middle row keeps its height, since the
banks keep their size and that pocket has been the tightest spot of global
routing since release 2.0. Release 1.0's cell area gives its outline back.
"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
INSET_X = 14.88
INSET_Y = 7.56
GAP = 40.0


def lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"outline: no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def blocked(rectangles, width, low, high):
    """Area of the macro and halo rectangles inside the band low..high of the core."""
    total = 0.0
    for x0, y0, x1, y1 in rectangles:
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, low), min(y1, high)
        if x1 > x0 and y1 > y0:
            total += (x1 - x0) * (y1 - y0)
    return total


def macro_rectangles(width, height, middle, wide, narrow, channel, halo):
    """The arrangement of the floorplan: north row, middle row with its channel, soft-bit banks."""
    (wide_w, wide_h), (narrow_w, narrow_h) = wide, narrow
    boxes = []
    centre = width / 2
    north = 2 * wide_w + narrow_w + 2 * GAP
    x = centre - north / 2
    y = math.floor((height - wide_h) / ROW_HEIGHT) * ROW_HEIGHT
    for w, h in (wide, wide, narrow):
        boxes.append((x, y, x + w, y + h))
        x += w + GAP
    boxes.append((centre - channel / 2 - wide_w, middle, centre - channel / 2, middle + wide_h))
    x = centre + channel / 2
    for _ in range(2):
        boxes.append((x, middle, x + narrow_w, middle + narrow_h))
        x += narrow_w + GAP
    x = math.floor((width - narrow_w) / SITE_WIDTH) * SITE_WIDTH
    boxes.append((x, 0.0, x + narrow_w, narrow_h))
    boxes.append((x - GAP - narrow_w, 0.0, x - GAP, narrow_h))
    return [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", type=float, required=True, help="standard-cell area at the floorplan, um2")
    parser.add_argument("--spares", type=float, required=True, help="area of the spare modules, um2")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--south-share", type=float, default=0.3856,
                        help="share of the free core area below the middle row")
    parser.add_argument("--pocket", type=float, default=192.02,
                        help="least height between the soft-bit banks' halo and the middle row's, um")
    parser.add_argument("--channel", type=float, default=240.0)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--wide-lef", required=True)
    parser.add_argument("--narrow-lef", required=True)
    parser.add_argument("--source", default="", help="where the cell area comes from, for the header")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    wide = lef_size(args.wide_lef, "RM_IHPSG13_1P_512x64_c2_bm_bist")
    narrow = lef_size(args.narrow_lef, "RM_IHPSG13_1P_512x32_c2_bm_bist")
    macros = 3 * wide[0] * wide[1] + 5 * narrow[0] * narrow[1]
    core = (args.cells + args.spares + macros) / args.utilization

    # A 2:1 die around a core of W x H with the insets: W = 2H + 2 INSET_Y - 2 INSET_X
    offset = 2 * INSET_Y * 2 - 2 * INSET_X
    exact = (-offset + math.sqrt(offset * offset + 8 * core)) / 4
    candidates = []
    for rows in (math.floor(exact / ROW_HEIGHT), math.ceil(exact / ROW_HEIGHT)):
        height = rows * ROW_HEIGHT
        width = math.floor((2 * height + offset) / SITE_WIDTH + 1e-9) * SITE_WIDTH
        candidates.append((abs((args.cells + args.spares + macros) / (width * height) - args.utilization), height, width))
    _, height, width = min(candidates)
    die_w, die_h = width + 2 * INSET_X, height + 2 * INSET_Y
    utilization = (args.cells + args.spares + macros) / (width * height)

    # Middle row
    # The share below the row grows with its height, so the search starts at
    # the least height that keeps the pocket over the soft-bit banks.
    least = math.ceil((narrow[1] + 2 * args.halo + args.pocket) / ROW_HEIGHT - 1e-9)
    best = None
    for rows in range(least, int(height / ROW_HEIGHT)):
        middle = rows * ROW_HEIGHT
        boxes = macro_rectangles(width, height, middle, wide, narrow, args.channel, args.halo)
        south = middle * width - blocked(boxes, width, 0.0, middle)
        upper = (height - middle) * width - blocked(boxes, width, middle, height)
        if south <= 0 or upper <= 0:
            continue
        share = south / (south + upper)
        if best is None or abs(share - args.south_share) < abs(best[1] - args.south_share):
            best = (middle, share)
    middle, share = best

    lines = [
        f"# Generated by scripts/outline.py from {args.source or 'the given cell area'}. Do not edit.",
        f"# Cells {args.cells:.0f} um2, spares {args.spares:.0f} um2, macros {macros:.0f} um2 at "
        f"{100 * args.utilization:.0f}%: core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.2f}%.",
        f"# Middle row {middle:.2f} um above the core's south edge, with {100 * share:.2f}% of the free core "
        f"area below it.",
        f"export DIE_AREA = 0 0 {die_w:.2f} {die_h:.2f}",
        f"export CORE_AREA = {INSET_X:.2f} {INSET_Y:.2f} {INSET_X + width:.2f} {INSET_Y + height:.2f}",
        f"export MIDDLE_ROW_Y = {middle:.2f}",
    ]
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)
    print(f"outline: die {die_w:.2f} x {die_h:.2f} um, {die_w * die_h:.0f} um2, aspect {die_w / die_h:.4f}")


if __name__ == "__main__":
    main()
