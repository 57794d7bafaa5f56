import re
import sys
from pathlib import Path

ABSOLUTE_BOUND = 0.010
RELATIVE_BOUND = 0.02
CORNERS = ("slow", "typ", "fast")

FUNCTIONAL_PORTS = [
    ("fft_* setup", "setup", "fft", max),
    ("fft_* hold", "hold", "fft", max),
    ("sb_ready setup", "setup", "sb_ready", max),
    ("sb_ready hold", "hold", "sb_ready", max),
    ("AXI inputs setup", "setup", "s_axi", max),
    ("AXI inputs hold", "hold", "s_axi", max),
    ("sb_* clock-to-output, max", "output_max", "sb", max),
    ("sb_* clock-to-output, min", "output_min", "sb", min),
    ("AXI outputs clock-to-output, max", "output_max", "s_axi", max),
    ("AXI outputs clock-to-output, min", "output_min", "s_axi", min),
]
SCAN_INPUTS = [
    ("scan_in setup", "setup", "scan_in", max),
    ("scan_in hold", "hold", "scan_in", max),
    ("scan_en setup", "setup", "scan_en", max),
    ("scan_en hold", "hold", "scan_en", max),
]
SCAN_OUTPUTS = [
    ("scan_out clock-to-output, max", "output_max", "scan_out", max),
    ("scan_out clock-to-output, min", "output_min", "scan_out", min),
]
# In capture scan_en is low, which holds scan_out low.
GROUPS = {
    "func": FUNCTIONAL_PORTS,
    "shift": SCAN_INPUTS + FUNCTIONAL_PORTS + SCAN_OUTPUTS,
    "capture": FUNCTIONAL_PORTS,
}

# Liberty clock tree arcs against the latency report's edge pairs.
TREE_ARCS = {
    ("positive_unate", "cell_rise"): "rise -> rise",
    ("positive_unate", "cell_fall"): "fall -> fall",
    ("negative_unate", "cell_fall"): "rise -> fall",
    ("negative_unate", "cell_rise"): "fall -> rise",
}


def fail(message):
    print(f"check-views-lib: FAIL {message}")
    sys.exit(1)


def read_port_times(log, view, mode, corner):
    times = {}
    pattern = re.compile(rf"^views: {view} {mode} {corner} (\S+) (\S+) (\S+) (\S+)$")
    for line in log.read_text().splitlines():
        if not line.startswith("views:"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{log}: unparsed line: {line}")
        kind, port, clock, value = match.groups()
        times[(kind, port, clock)] = None if value == "unconstrained" else float(value)
    if not times:
        fail(f"{log}: no port times")
    return times


def read_flat_insertion(log):
    insertion = {}
    clock = edges = None
    for line in log.read_text().splitlines():
        if match := re.match(r"^Clock (\S+)$", line):
            clock, edges = match.group(1), None
        elif match := re.match(r"^(rise|fall) -> (rise|fall)$", line):
            edges = line
        elif match := re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$", line):
            if clock is None or edges is None:
                fail(f"{log}: latency outside a clock block: {line}")
            insertion[(clock, edges)] = (float(match.group(1)), float(match.group(2)))
    if not insertion:
        fail(f"{log}: no clock latency report")
    return insertion


def read_model_insertion(lib):
    """Clock tree delays of each clock pin at zero input transition."""
    text = lib.read_text()
    insertion = {}
    for pin_match in re.finditer(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;', text):
        clock = pin_match.group(1)
        end = text.find('    pin("', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", group)
            sense = re.search(r"timing_sense : (\w+);", group)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path") or not sense:
                continue
            for table in re.finditer(r'(cell_rise|cell_fall)\(\w+\) \{\s*values\("([^"]+)"', group):
                edges = TREE_ARCS[(sense.group(1), table.group(1))]
                first = float(table.group(2).split(",")[0])
                low, high = insertion.get((clock, edges), (None, None))
                if kind.group(1) == "min_clock_tree_path":
                    low = first
                else:
                    high = first
                insertion[(clock, edges)] = (low, high)
    if not insertion:
        fail(f"{lib}: no clock tree paths")
    return insertion


def bound(flat):
    return max(ABSOLUTE_BOUND, RELATIVE_BOUND * abs(flat))


def compare(check, views, mode, corner, rows):
    flat = read_port_times(check / f"flat_{mode}_{corner}.log", "flat", mode, corner)
    model = read_port_times(check / f"model_{mode}_{corner}.log", "model", mode, corner)
    corner = f"{mode} {corner}"
    misses = []
    if set(flat) != set(model):
        for key in sorted(set(flat) ^ set(model)):
            misses.append(f"{corner} {' '.join(key)}: on one side only")

    # PORTS
    for title, kind, prefix, worst in GROUPS[mode]:
        keys = [key for key in flat if key[0] == kind and key[1].startswith(prefix) and key in model]
        timed = [key for key in keys if flat[key] is not None or model[key] is not None]
        if not timed:
            misses.append(f"{corner} {title}: no timed port")
            continue
        largest = None
        for key in timed:
            if flat[key] is None or model[key] is None:
                misses.append(f"{corner} {key[1]} {kind}: timed on one side only")
                continue
            difference = model[key] - flat[key]
            if abs(difference) > bound(flat[key]):
                misses.append(f"{corner} {key[1]} {kind}: model {model[key]:.4f} flat {flat[key]:.4f}")
            if largest is None or abs(difference) > abs(largest[1]):
                largest = (key[1], difference)
        both = [key for key in timed if flat[key] is not None and model[key] is not None]
        if not both:
            continue
        flat_worst = worst(flat[key] for key in both)
        model_worst = worst(model[key] for key in both)
        rows.append((title, corner, model_worst, flat_worst, model_worst - flat_worst, largest))

    # INSERTION
    flat_tree = read_flat_insertion(check / f"flat_{mode}_{corner.split()[1]}.log")
    name = "dab_demod" if mode == "func" else f"dab_demod_{mode}"
    model_tree = read_model_insertion(views / f"{name}_{corner.split()[1]}.lib")
    for key in sorted(set(flat_tree) | set(model_tree)):
        clock, edges = key
        if key not in flat_tree or key not in model_tree:
            misses.append(f"{corner} insertion {clock} {edges}: on one side only")
            continue
        for index, name in ((0, "min"), (1, "max")):
            flat_value = flat_tree[key][index]
            model_value = model_tree[key][index]
            if model_value is None:
                misses.append(f"{corner} insertion {clock} {edges} {name}: missing in the model")
                continue
            difference = model_value - flat_value
            if abs(difference) > bound(flat_value):
                misses.append(f"{corner} insertion {clock} {edges} {name}: model {model_value:.4f} flat {flat_value:.4f}")
            rows.append((f"{clock} insertion {edges}, {name}", corner, model_value, flat_value, difference, (clock, difference)))
    return misses


def main():
    check, views, modes = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    if not modes:
        fail("no mode given")
    rows = []
    misses = []
    for mode in modes:
        for corner in CORNERS:
            misses += compare(check, views, mode, corner, rows)

    print(f"{'Arc':<40} {'Mode, corner':<13} {'Model':>8} {'Flat':>8} {'Diff':>8}  Largest per port")
    for title, corner, model_value, flat_value, difference, largest in rows:
        print(f"{title:<40} {corner:<13} {model_value:8.3f} {flat_value:8.3f} {difference * 1000:+7.1f}p  "
              f"{largest[0]} {largest[1] * 1000:+.1f} ps")
    largest = max(rows, key=lambda row: abs(row[5][1]))
    print(f"check-views-lib: largest difference {largest[5][1] * 1000:+.1f} ps, {largest[0]} at {largest[1]} ({largest[5][0]})")
    for miss in misses:
        print(f"check-views-lib: outside {ABSOLUTE_BOUND * 1000:.0f} ps or {RELATIVE_BOUND:.0%}: {miss}")
    if misses:
        fail(f"{len(misses)} arcs")
    print(f"check-views-lib: PASS, every arc within {ABSOLUTE_BOUND * 1000:.0f} ps or {RELATIVE_BOUND:.0%} of flat timing")


main()
