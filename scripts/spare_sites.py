import argparse
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("area", help="free area as scripts/spare_sites.tcl writes it")
parser.add_argument("plan", help="the site plan to write")
parser.add_argument("--target", type=float, required=True, help="reach aimed at, um")
parser.add_argument("--source", required=True, help="what the free area was read from, for the plan's header")
args = parser.parse_args()

# FREE AREA
rows = {}
obstacles = []
avoided = {}
units = core = module = channel = None
with open(args.area) as area:
    for number, line in enumerate(area, 1):
        fields = line.split()
        try:
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "core":
                core = [int(value) for value in fields[1:5]]
            elif fields[0] == "module":
                module = [int(value) for value in fields[1:6]]
                if len(module) != 5:
                    raise ValueError
            elif fields[0] == "row":
                y, x0, x1 = (int(value) for value in fields[1:4])
                rows.setdefault(y, []).append((x0, x1, fields[4], int(fields[5])))
            elif fields[0] == "obstacle":
                obstacles.append([int(value) for value in fields[1:5]])
            elif fields[0] == "channel":
                channel = [int(value) for value in fields[1:5]]
            elif fields[0] == "avoid":
                avoided[fields[1]] = [int(value) for value in fields[2:6]]
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"spare sites: {args.area}:{number}: cannot read '{line.rstrip()}'")
for name, value in (("units", units), ("core", core), ("module", module), ("row", rows), ("obstacle", obstacles),
                    ("channel", channel)):
    if not value:
        sys.exit(f"spare sites: no {name} line in {args.area}")
if set(avoided) != {"fence", "pocket"}:
    sys.exit(f"spare sites: {args.area} avoids {sorted(avoided)}, not the fence and the pocket")
width, height, row_height, margin_x, margin_y = module
obstacles = np.array(obstacles, dtype=np.int64)

# CANDIDATE SITES
# Every tenth site of a row whose upper neighbour also holds the module, clear
# of every obstacle; every site in the two module rows that face the channel's
# mouths.
north_row = min(y for y in rows if y >= channel[3])
south_row = max(y for y in rows if y + height <= channel[1])
sites = []
for y in sorted(rows):
    if y + row_height not in rows:
        continue
    for x0, x1, orient, site_width in rows[y]:
        step = site_width if y in (north_row, south_row) else 10 * site_width
        xs = np.arange(x0, x1 - width + 1, step, dtype=np.int64)
        held = np.zeros(len(xs), dtype=bool)
        for upper_x0, upper_x1, _, _ in rows[y + row_height]:
            held |= (xs >= upper_x0) & (xs + width <= upper_x1)
        clear = held.copy()
        for ox0, oy0, ox1, oy1 in obstacles:
            if oy0 < y + height and y < oy1:
                clear &= ~((xs < ox1) & (ox0 < xs + width))
        sites.extend((int(x), y, orient) for x in xs[clear])
if not sites:
    sys.exit("spare sites: no free site for a module")
site_x = np.array([site[0] for site in sites], dtype=np.int64)
site_y = np.array([site[1] for site in sites], dtype=np.int64)
centre_x = site_x + width // 2
centre_y = site_y + height // 2


def overlapping(box):
    x0, y0, x1, y1 = box
    return (site_x < x1) & (x0 < site_x + width) & (site_y < y1) & (y0 < site_y + height)


site_in = {name: overlapping(box) for name, box in avoided.items()}
site_avoided = site_in["fence"] | site_in["pocket"]

# POINTS
# As the floorplan check takes them: every 2 um and at the end of each row, on
# its centre line. The check adds half a step and half a row to the worst
# distance, so a target is met when the points lie that much closer.
point_step = 2 * units
point_x, point_y = [], []
for y in sorted(rows):
    for x0, x1, _, _ in rows[y]:
        xs = list(range(x0, x1, point_step)) + [x1]
        point_x.extend(xs)
        point_y.extend([y + row_height // 2] * len(xs))
point_x = np.array(point_x, dtype=np.int64)
point_y = np.array(point_y, dtype=np.int64)
extra = point_step // 2 + row_height // 2


def inside(box):
    return (point_x >= box[0]) & (point_x <= box[2]) & (point_y >= box[1]) & (point_y <= box[3])


in_channel = inside(channel)
in_avoided = inside(avoided["fence"]) | inside(avoided["pocket"])


def box_distance(x, y, xs, ys):
    """Manhattan distance from the points (xs, ys) to the module boxes with south-west corners (x, y)."""
    return (np.maximum(np.maximum(x - xs, 0), xs - x - width)
            + np.maximum(np.maximum(y - ys, 0), ys - y - height))


def distances(index, xs=point_x, ys=point_y):
    return box_distance(site_x[index], site_y[index], xs, ys)


def conflicts(index, chosen):
    """The placement hook keeps a module four rows beside and one row above or below every other."""
    if not chosen:
        return False
    others = np.array(chosen)
    return bool(np.any((np.abs(site_x[others] - site_x[index]) < width + margin_x)
                       & (np.abs(site_y[others] - site_y[index]) < height + margin_y)))


def reach_of(chosen):
    reach = np.full(len(point_x), np.iinfo(np.int64).max // 4, dtype=np.int64)
    for index in chosen:
        reach = np.minimum(reach, distances(index))
    return reach


# CHANNEL
# The channel and its mouths keep modules out for about 280 um of height, so
# its middle lies about 140 um from the nearest row of sites on either side.
# Modules stand along both mouths as close as the hook allows, those of the
# south mouth under the gaps of the north's, at the phase that reaches the
# channel's points best.
pitch = width + margin_x
channel_points = np.flatnonzero(in_channel)


def mouth_row(row_y, first_x):
    chosen = []
    x = first_x
    while x < channel[2]:
        on_row = np.flatnonzero((site_y == row_y) & (np.abs(site_x - x) <= pitch // 4))
        free = [int(index) for index in on_row[np.argsort(np.abs(site_x[on_row] - x), kind="stable")]
                if not conflicts(index, chosen)]
        if free:
            chosen.append(free[0])
            x = site_x[free[0]] + pitch
        else:
            x += pitch // 4
    return chosen


seeds = None
for phase in range(0, pitch, pitch // 12):
    north = mouth_row(north_row, channel[0] - width + phase)
    south = mouth_row(south_row, channel[0] - width + phase + pitch // 2)
    candidate = north + south
    worst = int(reach_of(candidate)[channel_points].max())
    if seeds is None or worst < seeds[0]:
        seeds = (worst, candidate)
channel_reach, seeds = seeds

# BOUNDS
# Points in the channel are held to what the mouths give, and points in the
# avoided areas to the same figure, so that the fewest modules stand there.
# The rest are held to the target.
bound = np.where(in_channel | in_avoided, max(channel_reach, int(args.target * units) - extra),
                 int(args.target * units) - extra)

# LATTICE
# Manhattan balls of radius r tile the plane with centres on the lattice of
# (r, r) and (r, -r). Each centre takes the nearest free site outside the
# avoided areas within r / 2, and sites then fill what is left uncovered,
# outside the avoided areas wherever a site there reaches the point.
def plan_for(radius, offset_x, offset_y):
    chosen = list(seeds)
    count = ((core[2] - core[0]) + (core[3] - core[1])) // radius + 2
    for i in range(-count, count + 1):
        for j in range(-count, count + 1):
            x = core[0] + offset_x + (i + j) * radius
            y = core[1] + offset_y + (i - j) * radius
            if not (core[0] - radius <= x <= core[2] + radius and core[1] - radius <= y <= core[3] + radius):
                continue
            gap = np.abs(centre_x - x) + np.abs(centre_y - y)
            close = np.flatnonzero((gap <= radius // 2) & ~site_avoided)
            for index in close[np.argsort(gap[close], kind="stable")]:
                if not conflicts(index, chosen):
                    chosen.append(int(index))
                    break
    reach = reach_of(chosen)
    forced = 0
    while True:
        far = reach > bound
        if not far.any():
            break
        worst = int(np.argmax(np.where(far, reach - bound, np.iinfo(np.int64).min)))
        near = box_distance(site_x, site_y, point_x[worst], point_y[worst]) <= bound[worst]
        far_x, far_y, far_bound = point_x[far], point_y[far], bound[far]
        best, best_gain = None, 0
        for allowed in (near & ~site_avoided, near & site_avoided):
            for index in np.flatnonzero(allowed):
                if conflicts(index, chosen):
                    continue
                gain = int(np.count_nonzero(distances(index, far_x, far_y) <= far_bound))
                if gain > best_gain:
                    best, best_gain = int(index), gain
            if best is not None:
                break
        if best is None:
            # Every site that reaches the point is too close to a module: the
            # one of them that reaches the most points takes the place of the
            # modules in its way, whose points the loop covers again.
            reaching = np.flatnonzero(near)
            forced += 1
            if not len(reaching) or forced > 50:
                return None
            ranked = [(int(site_avoided[index]), -int(np.count_nonzero(distances(index, far_x, far_y) <= far_bound)),
                       abs(int(centre_x[index] - point_x[worst])) + abs(int(centre_y[index] - point_y[worst])), int(index))
                      for index in reaching]
            best = min(ranked)[3]
            chosen = [index for index in chosen if not conflicts(index, [best])]
            reach = reach_of(chosen)
        chosen.append(best)
        reach = np.minimum(reach, distances(best))
    return prune(chosen)


# PRUNING
# A module goes if every point stays within its bound without it, those in the
# avoided areas first, then those that reach the fewest points alone.
def prune(chosen):
    near = {index: distances(index) <= bound for index in chosen}
    covering = np.zeros(len(point_x), dtype=np.int64)
    for mask in near.values():
        covering += mask
    order = sorted(chosen, key=lambda index: (not site_avoided[index], int(np.count_nonzero(near[index] & (covering == 1)))))
    kept = list(chosen)
    for index in order:
        if np.all(covering[near[index]] >= 2):
            covering -= near[index]
            kept.remove(index)
    return kept


# SEARCH
# Lattice radii from the target down, each at a grid of offsets. The plan
# with the fewest modules in the avoided areas wins, then the one with the
# fewest modules, then the one with the least reach.
best = None
target = int(args.target * units)
for radius in (target, target - 10 * units):
    for offset_x in range(0, 2 * radius, radius // 2):
        for offset_y in range(0, radius, radius // 2):
            chosen = plan_for(radius, offset_x, offset_y)
            if chosen is None:
                continue
            reach = reach_of(chosen)
            score = (int(np.count_nonzero(site_avoided[chosen])), len(chosen), int(reach.max()))
            if best is None or score < best[0]:
                best = (score, chosen, reach, radius, offset_x, offset_y)
if best is None:
    sys.exit(f"spare sites: no plan keeps the points within {args.target:g} um")
(_, count, _), chosen, reach, radius, offset_x, offset_y = best
chosen.sort(key=lambda index: (site_y[index], site_x[index]))
elsewhere = (reach[~in_channel & ~in_avoided].max() + extra) / units
named = []
for name, box in avoided.items():
    standing = [number for number, index in enumerate(chosen) if site_in[name][index]]
    held = (reach[inside(box)].max() + extra) / units
    named.append(f"{len(standing)} in the {name} ({' '.join(map(str, standing)) or 'none'}), its points within {held:.1f} um")
summary = (f"{count} modules; every point of the rows within {(reach.max() + extra) / units:.1f} um of one; "
           f"in the clock channel within {(reach[in_channel].max() + extra) / units:.1f} um, the least that its mouths allow; "
           f"{'; '.join(named)}; elsewhere within {elsewhere:.1f} um (aimed at {args.target:g})")

with open(args.plan, "w") as plan:
    plan.write(f"# Generated by scripts/spare_sites.tcl and scripts/spare_sites.py from {args.source}. Do not edit.\n")
    plan.write(f"# {summary}; lattice radius {radius / units:g} um at offset ({offset_x / units:g}, {offset_y / units:g}).\n")
    plan.write("module,x_um,y_um,orient\n")
    for number, index in enumerate(chosen):
        plan.write(f"{number},{site_x[index] / units:.3f},{site_y[index] / units:.3f},{sites[index][2]}\n")
print(f"spare sites: {summary}; written to {args.plan}")
