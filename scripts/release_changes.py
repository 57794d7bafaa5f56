#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path


class ChangeError(Exception):
    pass


# DEF SYNTAX

IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                      "TRACKS", "GCELLGRID"}
PARSED_SECTIONS = {"COMPONENTS", "PINS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES",
                    "SPECIALNETS", "NETS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS"}
SECTION_START = re.compile(r"^([A-Z]+)(?:\s+(\d+))?\s*;?$")

COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "HALO",
                      "ROUTEHALO", "MASKSHIFT", "UNPLACED", "PLACED", "FIXED", "COVER"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "PROPERTY", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}

# PORT GROUPS
# As doc/integration.rst lists them under "Pins", west to east.
GROUPS = [
    ("FFT input (``fft_*``)", re.compile(r"fft_")),
    ("AXI4-Lite slave (``s_axi_*``)", re.compile(r"s_axi_")),
    ("Scan and test", re.compile(r"(scan_in|scan_out|scan_en|test_mode)(\[|$)")),
    ("Clocks", re.compile(r"(clk_\w+|scan_clk)$")),
    ("Resets", re.compile(r"rst_\w+_n$")),
    ("Soft-bit output (``sb_*``)", re.compile(r"sb_")),
]

# A DEF gives no master class, so the SRAMs are found by their masters' names.
BLOCK_MASTER = re.compile(r"RM_IHPSG13_")


def group_of(name):
    for label, pattern in GROUPS:
        if pattern.match(name):
            return label
    return None


def plus_groups(tokens):
    groups = [[]]
    for token in tokens:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    return groups


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise ValueError
    return int(tokens[at + 1]), int(tokens[at + 2])


def placement(keyword, args):
    if keyword == "UNPLACED":
        return None
    if len(args) != 5 or args[4] not in ORIENTATIONS:
        raise ValueError
    x, y = point(args, 0)
    return {"kind": keyword, "x": x, "y": y, "orient": args[4]}


def parse_component(tokens, layout):
    groups = plus_groups(tokens)
    if len(groups[0]) != 3 or groups[0][0] != "-":
        raise ValueError
    _, name, master = groups[0]
    place = None
    for group in groups[1:]:
        if not group or group[0] not in COMPONENT_KEYWORDS:
            raise ValueError
        if group[0] in PLACEMENTS or group[0] == "UNPLACED":
            place = placement(group[0], group[1:])
    if BLOCK_MASTER.match(master):
        layout["macros"][name] = {"master": master, "place": place}


def parse_pin(tokens, layout):
    groups = plus_groups(tokens)
    if len(groups[0]) != 2 or groups[0][0] != "-":
        raise ValueError
    pin = {"name": groups[0][1], "use": "SIGNAL", "direction": None, "ports": []}
    for group in groups[1:]:
        if not group or not (group[0] in PIN_KEYWORDS or group[0].startswith("ANTENNA")):
            raise ValueError
        keyword, args = group[0], group[1:]
        if keyword == "USE":
            pin["use"] = args[0]
        elif keyword == "DIRECTION":
            pin["direction"] = args[0]
        elif keyword == "PORT" or (keyword in {"LAYER", "POLYGON", "VIA"} | PLACEMENTS and not pin["ports"]):
            pin["ports"].append({"shapes": [], "place": None})
        if keyword in {"LAYER", "POLYGON", "VIA"}:
            pin["ports"][-1]["shapes"].append(shape(keyword, args))
        elif keyword in PLACEMENTS:
            pin["ports"][-1]["place"] = placement(keyword, args)
    layout["pins"][pin["name"]] = pin


def shape(keyword, args):
    name = args[0]
    rest = args[1:]
    while rest and rest[0] in {"MASK", "SPACING", "DESIGNRULEWIDTH"}:
        rest = rest[2:]
    if not rest or len(rest) % 4:
        raise ValueError
    points = [point(rest, at) for at in range(0, len(rest), 4)]
    if keyword == "LAYER" and len(points) != 2:
        raise ValueError
    layer = None if keyword == "VIA" else name
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def parse_top(tokens, layout):
    keyword = tokens[0]
    if keyword in IGNORED_STATEMENTS:
        return
    if keyword == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
            raise ValueError
        layout["units"] = int(tokens[3])
    elif keyword == "DIEAREA":
        points = [point(tokens, at) for at in range(1, len(tokens), 4)]
        if len(points) != 2:
            raise ValueError
        (x0, y0), (x1, y1) = points
        layout["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    elif keyword == "ROW":
        head = plus_groups(tokens)[0]
        if len(head) not in (6, 10, 13) or head[5] not in ORIENTATIONS:
            raise ValueError
        if len(head) > 6 and (head[6], head[8]) != ("DO", "BY") or len(head) == 13 and head[10] != "STEP":
            raise ValueError
        count = int(head[7]) if len(head) > 6 else 1
        height = int(head[9]) if len(head) > 6 else 1
        step = int(head[11]) if len(head) == 13 else 0
        if height != 1:
            raise ValueError
        layout["rows"].append((int(head[3]), int(head[4]), count, step))
    else:
        raise ValueError


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise ChangeError(f"missing file: {path}")
    layout = {"path": str(path), "units": None, "die": None, "rows": [], "pins": {}, "macros": {},
              "sections": {}}
    section = None
    declared = 0
    held = 0
    tokens = []
    start = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section in SKIPPED_SECTIONS:
                if line.lstrip().startswith("END ") and line.split() == ["END", section]:
                    layout["sections"][section] = True
                    section = None
                continue
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise ChangeError(f"{path}:{number}: unparsed line after END DESIGN: {text[:80]}")

            # Section ends, with the count that the section declared
            if not tokens and text.split() == ["END", section]:
                if held != declared:
                    raise ChangeError(f"{path}: {section} declares {declared}, holds {held}")
                layout["sections"][section] = True
                section = None
                continue
            if not tokens and section is None:
                if text == "END DESIGN":
                    ended = True
                    continue
                match = SECTION_START.match(text)
                if match and match.group(1) in PARSED_SECTIONS | SKIPPED_SECTIONS:
                    section = match.group(1)
                    declared = int(match.group(2) or 0)
                    held = 0
                    layout["sections"][section] = False
                    continue

            if not tokens:
                start = number
            tokens.extend(text.split())
            if tokens[-1] != ";":
                continue
            statement = tokens[:-1]
            tokens = []
            try:
                if section == "COMPONENTS":
                    parse_component(statement, layout)
                elif section == "PINS":
                    parse_pin(statement, layout)
                else:
                    parse_top(statement, layout)
            except (ValueError, IndexError):
                where = section or "top-level"
                raise ChangeError(f"{path}:{start}: unparsed {where} statement: {' '.join(statement)[:100]}")
            held += 1

    for name, closed in layout["sections"].items():
        if not closed:
            raise ChangeError(f"{path}: section {name} not closed")
    if tokens:
        raise ChangeError(f"{path}:{start}: statement not closed by a semicolon")
    if not ended:
        raise ChangeError(f"{path}: END DESIGN missing, the file is cut off")
    for needed in ("COMPONENTS", "PINS"):
        if needed not in layout["sections"]:
            raise ChangeError(f"{path}: no {needed} section")
    for needed, what in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("rows", "ROW")):
        if not layout[needed]:
            raise ChangeError(f"{path}: no {what} statement")
    return layout


# GEOMETRY

def orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def core_of(layout):
    # The core is the extent of the ROWs. The DEF gives no site height, so
    # the rows are taken to abut and a row's height is the smallest spacing
    # of row origins in y.
    rows = layout["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    spacing = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if spacing <= 0:
        raise ChangeError(f"{layout['path']}: one row height cannot be read from the rows")
    if any(step <= 0 for _, _, _, step in rows):
        raise ChangeError(f"{layout['path']}: a row without STEP, so its width is unknown")
    x0 = min(x for x, _, _, _ in rows)
    y0 = min(y for _, y, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    y1 = max(y for _, y, _, _ in rows) + spacing
    return x0, y0, x1, y1


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    for edge, touches in (("south", y0 == die[1]), ("north", y1 == die[3]),
                          ("west", x0 == die[0]), ("east", x1 == die[2])):
        if touches:
            return edge
    return None


def signal_ports(layout, errors):
    ports = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        where = f"{layout['path']}: port {name}"
        if len(pin["ports"]) != 1:
            errors.append(f"{where} has {len(pin['ports'])} PORTs where one is compared")
            continue
        port = pin["ports"][0]
        layers = {layer for layer, _ in port["shapes"] if layer}
        if port["place"] is None:
            errors.append(f"{where} has no placement")
            continue
        if len(layers) != 1:
            errors.append(f"{where} has {len(layers)} layers where one is compared")
            continue
        place = port["place"]
        rects = [orient_rect(rect, place["orient"]) for _, rect in port["shapes"]]
        rect = (min(r[0] for r in rects) + place["x"], min(r[1] for r in rects) + place["y"],
                max(r[2] for r in rects) + place["x"], max(r[3] for r in rects) + place["y"])
        edge = edge_of(rect, layout["die"])
        if edge is None:
            errors.append(f"{where} does not touch the die's boundary")
            continue
        ports[name] = {"layer": layers.pop(), "edge": edge, "x": place["x"], "y": place["y"]}
    return ports


def along(port):
    return port["x"] if port["edge"] in ("south", "north") else port["y"]


def edge_order(ports):
    edges = {}
    for name, port in sorted(ports.items(), key=lambda item: (along(item[1]), item[0])):
        edges.setdefault(port["edge"], []).append(name)
    return edges


# COMPARISON

def only_in(kind, old, new, errors):
    for names, side in ((sorted(set(old) - set(new)), "old"), (sorted(set(new) - set(old)), "new")):
        if names:
            errors.append(f"{kind} only in the {side} layout: {', '.join(names)}")


def compare_ports(old, new, errors):
    old_ports = signal_ports(old, errors)
    new_ports = signal_ports(new, errors)
    signals = [{name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES} for layout in (old, new)]
    only_in("ports", *signals, errors)
    only_in("supply pins", supply_pins(old), supply_pins(new), errors)
    common = set(old_ports) & set(new_ports)
    for name in sorted(common):
        before, after = old_ports[name], new_ports[name]
        if before["edge"] != after["edge"]:
            errors.append(f"port {name} moves from the {before['edge']} edge to the {after['edge']} edge")
        if before["layer"] != after["layer"]:
            errors.append(f"port {name} moves from {before['layer']} to {after['layer']}")

    # Order along each edge, of the ports that keep their edge
    common = {name for name in common if old_ports[name]["edge"] == new_ports[name]["edge"]}

    old_edges = edge_order({name: old_ports[name] for name in common})
    new_edges = edge_order({name: new_ports[name] for name in common})
    for edge in sorted(set(old_edges) | set(new_edges)):
        before, after = old_edges.get(edge, []), new_edges.get(edge, [])
        for place, (left, right) in enumerate(zip(before, after), 1):
            if left != right:
                errors.append(f"port order differs on the {edge} edge at place {place}: "
                              f"{left} in the old layout, {right} in the new")
                break

    ungrouped = sorted(name for name in old_ports if group_of(name) is None)
    if ungrouped:
        errors.append(f"ports in no group: {', '.join(ungrouped)}")
    return old_ports, new_ports


def supply_pins(layout):
    return {name: pin for name, pin in layout["pins"].items() if pin["use"] in SUPPLY_USES}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise ChangeError(f"missing file: {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def macro_boxes(layout, sizes, errors):
    boxes = {}
    if not layout["macros"]:
        errors.append(f"{layout['path']}: no block instance")
    for name, macro in layout["macros"].items():
        place = macro["place"]
        if place is None:
            errors.append(f"{layout['path']}: macro {name} has no placement")
            continue
        if macro["master"] not in sizes:
            errors.append(f"{layout['path']}: no LEF size for {macro['master']}")
            continue
        units = layout["units"]
        width, height = sizes[macro["master"]]
        if place["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place["x"] / units, place["y"] / units
        boxes[name] = {"master": macro["master"], "orient": place["orient"], "x": x, "y": y,
                       "box": (x, y, x + width, y + height)}
    return boxes


# TABLES

def um(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def outline_rows(old, new):
    rows = []
    for label, get in (("Die", lambda layout: layout["die"]), ("Core", core_of)):
        areas = []
        for side, layout in (("old", old), ("new", new)):
            units = layout["units"]
            x0, y0, x1, y1 = (value / units for value in get(layout))
            areas.append((x1 - x0) * (y1 - y0))
            change = f"{100 * (areas[1] / areas[0] - 1):+.2f}%" if side == "new" else ""
            rows.append([label, side, f"{um(x0)} {um(y0)} {um(x1)} {um(y1)}", f"{um(x1 - x0)} x {um(y1 - y0)}",
                         f"{areas[-1]:,.0f}", change])
    return rows


def span(values):
    values = sorted(set(values))
    if len(values) == 1:
        return um(values[0])
    return f"{um(values[0])} to {um(values[-1])}"


def group_rows(old, new, old_ports, new_ports):
    rows = []
    members = {}
    for name in sorted(old_ports, key=lambda name: (along(old_ports[name]), name)):
        members.setdefault(group_of(name), []).append(name)
    for label, _ in GROUPS:
        names = [name for name in members.get(label, []) if name in new_ports]
        if not names:
            raise ChangeError(f"port group {label} holds no port in both layouts")
        cells = [label, len(names)]
        for layout, ports in ((old, old_ports), (new, new_ports)):
            positions = sorted(along(ports[name]) / layout["units"] for name in names)
            pitches = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
            cells += [span(positions), span(pitches) if pitches else "-"]
        shifts = [along(new_ports[name]) / new["units"] - along(old_ports[name]) / old["units"] for name in names]
        kinds = {f"{old_ports[name]['edge']}, {old_ports[name]['layer']}" for name in names}
        cells += [span([round(shift, 3) for shift in shifts]), " / ".join(sorted(kinds))]
        rows.append(cells)
    return rows


def supply_rows(old, new):
    rows = []
    old_pins, new_pins = supply_pins(old), supply_pins(new)
    for name in sorted(set(old_pins) & set(new_pins)):
        cells = [name, old_pins[name]["use"]]
        for layout, pin in ((old, old_pins[name]), (new, new_pins[name])):
            shapes = []
            for port in pin["ports"]:
                place = port["place"] or {"x": 0, "y": 0, "orient": "N"}
                for layer, rect in port["shapes"]:
                    box = orient_rect(rect, place["orient"])
                    shapes.append((layer, box[0] + place["x"], box[2] + place["x"]))
            layers = sorted({layer for layer, _, _ in shapes if layer})
            units = layout["units"]
            x_span = f"{um(min(s[1] for s in shapes) / units)} to {um(max(s[2] for s in shapes) / units)}" \
                if shapes else "-"
            cells += [", ".join(layers) or "-", len(shapes), x_span]
        rows.append(cells)
    return rows


def macro_rows(old_boxes, new_boxes):
    rows = []
    for name in sorted(set(old_boxes) & set(new_boxes), key=lambda name: (old_boxes[name]["y"], old_boxes[name]["x"])):
        before, after = old_boxes[name], new_boxes[name]
        master = before["master"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", "")
        if after["master"] != before["master"]:
            master += " / " + after["master"]
        orient = before["orient"] if before["orient"] == after["orient"] else f"{before['orient']} / {after['orient']}"
        rows.append([name, master, orient,
                     f"{um(before['x'])} {um(before['y'])}", f"{um(after['x'])} {um(after['y'])}",
                     " ".join(um(value) for value in before["box"]), " ".join(um(value) for value in after["box"])])
    return rows


def write_csv(path, args, old, new, old_ports, new_ports):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/release_changes.py from {args.old_def} (old) and {args.new_def} (new)\n")
        writer = csv.writer(handle)
        writer.writerow(["port", "group", "edge", "layer", "old_x_um", "old_y_um", "new_x_um", "new_y_um"])
        for name in sorted(old_ports, key=lambda name: (old_ports[name]["edge"], along(old_ports[name]), name)):
            before, after = old_ports[name], new_ports[name]
            writer.writerow([name, group_of(name).replace("``", ""), before["edge"], before["layer"],
                             um(before["x"] / old["units"]), um(before["y"] / old["units"]),
                             um(after["x"] / new["units"]), um(after["y"] / new["units"])])


def main():
    parser = argparse.ArgumentParser(description="Die, core, ports and macros of two final DEFs of the block.")
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a block master, for its size")
    parser.add_argument("--old-label")
    parser.add_argument("--new-label")
    parser.add_argument("--out", help="RST tables, stdout if not given")
    parser.add_argument("--csv", help="per-port list")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        old = read_def(args.old_def)
        new = read_def(args.new_def)
        errors = []
        old_ports, new_ports = compare_ports(old, new, errors)
        old_boxes = macro_boxes(old, sizes, errors)
        new_boxes = macro_boxes(new, sizes, errors)
        only_in("macros", old_boxes, new_boxes, errors)
        if errors:
            raise ChangeError("\n".join(errors))

        old_label = args.old_label or args.old_def
        new_label = args.new_label or args.new_def
        signal_count = len(old_ports)
        supply_count = len(supply_pins(old))
        text = [
            f".. Generated by scripts/release_changes.py from {args.old_def} (old) and {args.new_def} (new).",
            "",
            f"Old is {old_label}, new is {new_label}. The core is the extent of the rows.",
            "",
            table(["Outline", "DEF", "x0 y0 x1 y1 (um)", "Size (um)", "Area (um2)", "Change"], outline_rows(old, new)),
            "",
            f"The {signal_count} signal ports keep their edge, layer and order. Groups from west to east:",
            "",
            table(["Group", "Pins", "Old x (um)", "Old pitch (um)", "New x (um)", "New pitch (um)", "Shift (um)",
                   "Edge, layer"], group_rows(old, new, old_ports, new_ports)),
            "",
            f"The {supply_count} supply pins (shapes and their x extent):",
            "",
            table(["Pin", "Use", "Old layer", "Old shapes", "Old x (um)", "New layer", "New shapes", "New x (um)"],
                  supply_rows(old, new)),
            "",
            f"The {len(old_boxes)} macros, south to north (origin and box in um):",
            "",
            table(["Instance", "Master", "Orient", "Old origin", "New origin", "Old box", "New box"],
                  macro_rows(old_boxes, new_boxes)),
        ]
        if args.csv:
            write_csv(args.csv, args, old, new, old_ports, new_ports)
    except ChangeError as error:
        print(f"release changes: FAIL\n{error}", file=sys.stderr)
        return 1

    output = "\n".join(text) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
