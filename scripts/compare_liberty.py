import argparse
import bisect
import re
import sys
from pathlib import Path

import numpy as np

IGNORED = re.compile(r"sg13g2_(fill|decap)\w*|sg13g2_antennanp|RM_IHPSG13\w*")
CLOCK_TREE_CELLS = re.compile(r"sg13g2_(buf|inv|mux2|slgcp|dlygate)\w*")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_\w+")
DELAY_CELLS = re.compile(r"sg13g2_dlygate\w*")
TIME_UNITS = {"1ns": 1000.0, "100ps": 100.0, "10ps": 10.0, "1ps": 1.0}  # ps per unit
LOAD_UNITS = {"pf": 1000.0, "ff": 1.0}  # fF per unit
CLASSES = ["flops", "clock gates", "clock tree", "other buffers", "delay cells", "logic"]


class CheckError(Exception):
    pass


# LIBERTY READER

TOKEN = re.compile(r'(?P<skip>\s+|/\*.*?\*/|\\\r?\n)|(?P<word>"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+)|(?P<bad>.)', re.S)


class Group:
    def __init__(self, kind, args, where):
        self.kind = kind
        self.args = args
        self.where = where
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such Liberty file")
    text = Path(path).read_text(errors="replace")
    newlines = [match.start() for match in re.finditer("\n", text)]

    def line_of(offset):
        return bisect.bisect(newlines, offset) + 1

    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup == "word":
            tokens.append((match.group(), match.start()))
        elif match.lastgroup == "bad":
            raise CheckError(f"{path}:{line_of(match.start())}: stray character {match.group()!r}")

    root = Group("file", [], f"{path}:1")
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        word, offset = tokens[index]
        where = f"{path}:{line_of(offset)}"
        if word == "}":
            if len(stack) == 1:
                raise CheckError(f"{where}: unmatched closing brace")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if index + 1 >= count:
            raise CheckError(f"{where}: file ends inside a statement")
        separator = tokens[index + 1][0]

        # Simple attributes take the rest of their line, so that a missing
        # semicolon does not swallow the next statement.
        if separator == ":":
            line = line_of(tokens[index + 1][1])
            position = index + 2
            value = []
            while position < count and tokens[position][0] not in ";}" and line_of(tokens[position][1]) == line:
                value.append(unquote(tokens[position][0]))
                position += 1
            if not value:
                raise CheckError(f"{where}: attribute {word} has no value")
            stack[-1].attrs[word] = " ".join(value)
            index = position + (position < count and tokens[position][0] == ";")
        elif separator == "(":
            args = []
            position = index + 2
            while position < count and tokens[position][0] != ")":
                if tokens[position][0] in "{};":
                    raise CheckError(f"{where}: unclosed argument list of {word}")
                if tokens[position][0] != ",":
                    args.append(unquote(tokens[position][0]))
                position += 1
            if position >= count:
                raise CheckError(f"{where}: file ends inside the arguments of {word}")
            position += 1
            if position < count and tokens[position][0] == "{":
                group = Group(word, args, where)
                stack[-1].groups.append(group)
                stack.append(group)
                index = position + 1
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                index = position + (position < count and tokens[position][0] == ";")
        else:
            raise CheckError(f"{where}: expected ':' or '(' after {word!r}, found {separator!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open at the end, from {stack[-1].where}")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# TABLES

def number(text, where, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {what} {text!r} is not a number") from None


def numbers(args, where, what):
    try:
        return [float(item) for arg in args for item in arg.split(",") if item.strip()]
    except ValueError as error:
        raise CheckError(f"{where}: {what} is not a list of numbers ({error})") from None


class Table:
    def __init__(self, group, templates):
        where = group.where
        name = group.args[0] if group.args else ""
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise CheckError(f"{where}: {group.kind} names template {name!r}, which the library does not define")
        self.variables = []
        self.indexes = []
        for axis in (1, 2, 3):
            given = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            variable = template.attrs.get(f"variable_{axis}") if template else None
            if given is None and variable is None:
                break
            if given is None or variable is None:
                raise CheckError(f"{where}: axis {axis} of {group.kind} lacks its variable or its index")
            self.variables.append(variable)
            self.indexes.append(np.array(numbers(given[0], where, f"index_{axis}")))
        values = group.complex.get("values")
        if not values:
            raise CheckError(f"{where}: {group.kind} has no values")
        flat = np.array(numbers(values[0], where, "values"))
        shape = tuple(len(index) for index in self.indexes) or (1,)
        if flat.size != int(np.prod(shape)):
            raise CheckError(f"{where}: {group.kind} holds {flat.size} values for a {'x'.join(map(str, shape))} table")
        for index in self.indexes:
            if index.size > 1 and np.any(np.diff(index) <= 0):
                raise CheckError(f"{where}: an index of {group.kind} does not increase")
        self.values = flat.reshape(shape)
        self.where = where

    def at(self, point):
        values = self.values
        for variable, index in zip(self.variables, self.indexes):
            if variable not in point:
                raise CheckError(f"{self.where}: no operating point for table variable {variable}")
            x = point[variable]
            if index.size == 1:
                values = values[0]
                continue

            # Outside the index the end segment is extended, as a timer does.
            low = int(np.clip(np.searchsorted(index, x) - 1, 0, index.size - 2))
            weight = (x - index[low]) / (index[low + 1] - index[low])
            values = values[low] * (1 - weight) + values[low + 1] * weight
        return float(np.squeeze(values))


# CELL MEASURES

EDGE_TYPES = {"rising_edge", "falling_edge"}
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall"}
CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}


def pins_of(cell):
    for pin in cell.all("pin"):
        for name in pin.args:
            yield name, pin
    for bus in cell.all("bus") + cell.all("bundle"):
        for pin in bus.all("pin"):
            for name in pin.args:
                yield name, pin


def pick(arcs):
    """The arc without a when condition, or else the mean of the conditional ones."""
    plain = [value for when, value in arcs if not when]
    chosen = plain or [value for _, value in arcs]
    return sum(chosen) / len(chosen)


def capacitance(pin, where):
    if "capacitance" not in pin.attrs:
        raise CheckError(f"{where}: input pin without a capacitance")
    nominal = number(pin.attrs["capacitance"], where, "capacitance")
    ends = []
    for edge in ("rise", "fall"):
        given = pin.complex.get(f"{edge}_capacitance_range")
        if given:
            ends.append(numbers(given[0], where, f"{edge}_capacitance_range"))
        else:
            value = number(pin.attrs.get(f"{edge}_capacitance", nominal), where, f"{edge}_capacitance")
            ends.append([value, value])
    if any(len(pair) != 2 for pair in ends):
        raise CheckError(f"{where}: a capacitance range needs two values")
    return nominal, (ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2


def measures(name, cell, library, options):
    templates = library.templates
    slew = options.slew * 1000 / library.time_scale
    load = options.load * 1000 / library.load_scale
    delay_point = {"input_net_transition": slew, "total_output_net_capacitance": load}
    check_point = {"constrained_pin_transition": options.data_slew * 1000 / library.time_scale,
                   "related_pin_transition": options.clock_slew * 1000 / library.time_scale}
    edges = {}
    delays = {}
    checks = {}
    inputs = []
    clocks = []
    for pin_name, pin in pins_of(cell):
        if pin.attrs.get("direction") == "input":
            caps = capacitance(pin, f"{name}/{pin_name}")
            (clocks if pin.attrs.get("clock") == "true" else inputs).append(caps)
        for timing in pin.all("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            when = timing.attrs.get("when", "")
            if kind in EDGE_TYPES or kind in DELAY_TYPES:
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    for group in timing.all(table):
                        arc = (when, Table(group, templates))
                        if kind in EDGE_TYPES:
                            edges.setdefault((f"clock-to-{pin_name} {edge}", related), []).append(arc)
                        else:
                            delays.setdefault((edge, related), []).append(arc)
            elif kind in CHECK_TYPES:
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    for group in timing.all(table):
                        arc = (when, Table(group, templates).at(check_point))
                        checks.setdefault(f"{pin_name} {CHECK_TYPES[kind]} {edge}", []).append(arc)

    def delay(edges_wanted, load):
        point = dict(delay_point, total_output_net_capacitance=load)
        per_input = [pick([(when, table.at(point)) for when, table in arcs])
                     for (edge, _), arcs in sorted(delays.items()) if edge in edges_wanted]
        return sum(per_input) / len(per_input) * library.time_scale if per_input else None

    # Rows of (label, unit, value) in ps and fF
    found = []
    for (label, _), arcs in sorted(edges.items()):
        found.append((label, "ps", pick([(when, table.at(delay_point)) for when, table in arcs]) * library.time_scale))
    for edge in ("rise", "fall"):
        value = delay([edge], load)
        if value is not None:
            found.append((f"delay {edge}", "ps", value))
    for label, arcs in sorted(checks.items()):
        found.append((label, "ps", pick(arcs) * library.time_scale))
    for label, caps in (("input", inputs), ("clock pin", clocks)):
        if caps:
            for column, kind in enumerate(("nominal", "early", "late")):
                found.append((f"{label} cap {kind}", "fF", sum(cap[column] for cap in caps) / len(caps) * library.load_scale))

    # A fanout of four of the cell's own inputs, taken at the early and at the
    # late capacitance, shows what the ranges do to a loaded stage.
    if inputs and delays:
        for column, kind in ((1, "early"), (2, "late")):
            fanout = 4 * sum(cap[column] for cap in inputs) / len(inputs)
            found.append((f"FO4 delay {kind}", "ps", delay(["rise", "fall"], fanout)))
    return found


def load_library(path):
    library = read_liberty(path)
    unit = library.attrs.get("time_unit", "1ns")
    load_unit = [word.lower() for word in (library.complex.get("capacitive_load_unit") or [["1", "pf"]])[0]]
    if unit not in TIME_UNITS or len(load_unit) != 2 or load_unit[1] not in LOAD_UNITS:
        raise CheckError(f"{path}: time unit {unit!r} or load unit {' '.join(load_unit)!r} is not one this script converts")
    library.time_scale = TIME_UNITS[unit]
    library.load_scale = number(load_unit[0], path, "capacitive_load_unit") * LOAD_UNITS[load_unit[1]]
    library.templates = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for template in library.all(kind):
            library.templates[template.args[0]] = template
    library.cells = {name: cell for cell in library.all("cell") for name in cell.args}
    library.revision = re.sub(r"^\$Revision:\s*|\s*\$$", "", library.attrs.get("revision", "unknown"))
    library.name = library.args[0] if library.args else Path(path).stem
    return library


def classify(name, cell):
    if cell.attrs.get("clock_gating_integrated_cell"):
        return "clock gates"
    if cell.all("ff") or cell.all("latch"):
        return "flops"
    if not any(pin.attrs.get("direction") == "input" for _, pin in pins_of(cell)):
        return "ties"
    if BUFFERS.fullmatch(name):
        return "buffers"
    if DELAY_CELLS.fullmatch(name):
        return "delay cells"
    return "logic"


# NETLIST

VERILOG_TOKEN = re.compile(r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)|(?P<word>\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam", "specify", "defparam"}


def read_netlist(path, top):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such netlist")
    words = [match.group() for match in VERILOG_TOKEN.finditer(Path(path).read_text(errors="replace"))
             if match.lastgroup == "word"]
    try:
        return read_instances(words, top, path)
    except (IndexError, ValueError):
        raise CheckError(f"{path}: the netlist ends inside a statement") from None


def read_instances(words, top, path):
    instances = []
    inputs = []
    module = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "module":
            module = words[index + 1]
            index = words.index(";", index) + 1
            continue
        if word == "endmodule":
            module = None
            index += 1
            continue
        if module != top:
            index += 1
            continue
        if word in DECLARATIONS:
            end = words.index(";", index)
            if word == "input":
                inputs += [name for name in words[index + 1:end] if re.fullmatch(r"\\?[A-Za-z_]\S*", name)]
            index = end + 1
            continue

        # master [#(...)] instance ( .pin(net), ... );
        master = word
        index += 1
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth == 0:
                    break
            index += 1
        instance = words[index]
        if words[index + 1] != "(":
            raise CheckError(f"{path}: cannot read the instance {instance} of {master}")
        index += 2
        pins = {}
        depth = 1
        while depth:
            word = words[index]
            if word == "." and depth == 1:
                pin = words[index + 1]
                start = index + 3
                inner = 1
                index = start
                while inner:
                    inner += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
                pins[pin] = " ".join(words[start:index - 1])
                continue
            depth += {"(": 1, ")": -1}.get(word, 0)
            index += 1
        instances.append((master, instance, pins))
        if index < len(words) and words[index] == ";":
            index += 1
    if not instances:
        raise CheckError(f"{path}: module {top} holds no cell instances")
    return instances, inputs


def clock_tree_counts(instances, roots, library):
    directions = {}
    for name, cell in library.cells.items():
        for pin_name, pin in pins_of(cell):
            directions[(name, pin_name)] = pin.attrs.get("direction", "")
    loads = {}
    for number, (master, _, pins) in enumerate(instances):
        if CLOCK_TREE_CELLS.fullmatch(master):
            for pin, net in pins.items():
                if directions.get((master, pin)) == "input":
                    loads.setdefault(net, []).append(number)
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        for number in loads.get(net, []):
            if number in seen:
                continue
            seen.add(number)
            master, _, pins = instances[number]
            pending += [net for pin, net in pins.items() if directions.get((master, pin)) == "output"]
    counts = {}
    for number in seen:
        counts[instances[number][0]] = counts.get(instances[number][0], 0) + 1
    return counts


# REPORT

def percent(old, new):
    return 100.0 * (new - old) / abs(old) if old else float("nan")


def family(label):
    label = re.sub(r" (rise|fall)$", "", label)
    return re.sub(r"^clock-to-\w+", "clock-to-Q", label)


def main():
    parser = argparse.ArgumentParser(description="Compare two revisions of one corner's cell Liberty over the masters a netlist uses.")
    parser.add_argument("old", help="the Liberty file of the earlier revision")
    parser.add_argument("new", help="the Liberty file of the later revision")
    parser.add_argument("netlist", help="the Verilog netlist")
    parser.add_argument("--top", default="dab_demod")
    parser.add_argument("--slew", type=float, default=0.05, help="input slew of delay tables, ns")
    parser.add_argument("--load", type=float, default=0.005, help="output load of delay tables, pF")
    parser.add_argument("--data-slew", type=float, default=0.05, help="data slew of check tables, ns")
    parser.add_argument("--clock-slew", type=float, default=0.05, help="clock slew of check tables, ns")
    parser.add_argument("--clock", action="append", help="a clock port (default: every input named *clk*)")
    parser.add_argument("--logic", type=int, default=10, help="how many of the most used logic cells to list")
    options = parser.parse_args()

    old = load_library(options.old)
    new = load_library(options.new)
    if old.name != new.name:
        raise CheckError(f"the two files hold different libraries, {old.name} and {new.name}")
    corner = next(iter(re.findall(r"slow|typ|fast", old.name)), old.name)

    # Instances per master
    instances, inputs = read_netlist(options.netlist, options.top)
    counts = {}
    ignored = 0
    for master, _, _ in instances:
        if IGNORED.fullmatch(master):
            ignored += 1
        else:
            counts[master] = counts.get(master, 0) + 1
    missing = [f"{master} (not in {' or '.join(library.revision for library in (old, new) if master not in library.cells)})"
               for master in sorted(counts) if master not in old.cells or master not in new.cells]
    if missing:
        raise CheckError("masters of the netlist without a cell in the Liberty: " + ", ".join(missing))
    roots = options.clock or [name for name in inputs if "clk" in name]
    tree = clock_tree_counts(instances, roots, old)

    # Values of both revisions
    rows = {name: [] for name in CLASSES}
    ties = 0
    for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        kind = classify(master, old.cells[master])
        if kind != classify(master, new.cells[master]):
            raise CheckError(f"{master} is a different kind of cell in the two revisions")
        if kind == "ties":
            ties += count
            continue
        before = measures(master, old.cells[master], old, options)
        after = measures(master, new.cells[master], new, options)
        if [row[:2] for row in before] != [row[:2] for row in after]:
            labels = {row[0] for row in before} ^ {row[0] for row in after}
            raise CheckError(f"{master}: the revisions give different arcs or pins ({', '.join(sorted(labels)) or 'order'})")
        values = [(label, unit, old_value, new_value) for (label, unit, old_value), (_, _, new_value) in zip(before, after)
                  if kind != "flops" or not label.startswith(("delay", "FO4"))]
        labels = [value[0] for value in values]
        if kind == "flops" and not (any(label.startswith("clock-to") for label in labels)
                                    and any(" setup " in label for label in labels) and any(" hold " in label for label in labels)):
            raise CheckError(f"{master}: a flop without clock-to-output, setup and hold arcs")
        if kind != "flops" and "delay rise" not in labels and "delay fall" not in labels:
            raise CheckError(f"{master}: no delay arc")
        if kind == "buffers":
            in_tree = tree.get(master, 0)
            if in_tree:
                rows["clock tree"].append((master, in_tree, values))
            if count - in_tree:
                rows["other buffers"].append((master, count - in_tree, values))
        else:
            rows[kind].append((master, count, values))
    rows["logic"] = rows["logic"][:options.logic]

    print(f"{old.name}: revision {old.revision} ({options.old}) against revision {new.revision} ({options.new})")
    print(f"netlist {options.netlist}: {sum(counts.values()):,} cells of {len(counts)} masters, {ties:,} of them tie cells "
          f"without arcs; {ignored:,} fillers, decaps, antenna diodes and SRAMs left out")
    print(f"clock tree traced from {', '.join(roots)} through buffers, inverters, muxes, delay cells and clock gates")
    print(f"delays at {options.slew * 1000:g} ps input slew and {options.load * 1000:g} fF load, checks at "
          f"{options.data_slew * 1000:g} ps data and {options.clock_slew * 1000:g} ps clock slew, interpolated in each table")
    print("a delay is the mean over the cell's input arcs; early and late input capacitance are the low and high ends of "
          "the rise and fall ranges; FO4 is the mean delay into four of the cell's own inputs")

    # Per master
    summaries = []
    largest = (0.0, "none", "")
    for kind in CLASSES:
        if not rows[kind]:
            continue
        title = kind.upper() + (f" (the {options.logic} most used)" if kind == "logic" else "")
        print(f"\n{title}")
        print(f"{'master':22} {'count':>6}  {'value':21} {'unit':4} {old.revision:>9} {new.revision:>9} {'diff':>8} {'diff %':>7}")
        totals = {}
        for master, count, values in rows[kind]:
            for label, unit, before, after in values:
                print(f"{master:22} {count:6d}  {label:21} {unit:4} {before:9.3f} {after:9.3f} {after - before:+8.3f} {percent(before, after):+7.2f}")
                if unit == "ps" and not label.startswith("FO4") and abs(after - before) > abs(largest[0]):
                    largest = (after - before, master, label)
                total = totals.setdefault(family(label), [unit, set(), 0, 0.0, 0.0])
                total[1].add(master)
                total[2] += count
                total[3] += count * before
                total[4] += count * after
        print("mean by instance count")
        parts = []
        for group, (unit, masters, weight, before, after) in totals.items():
            before /= weight
            after /= weight
            size = sum(count for master, count, _ in rows[kind] if master in masters)
            print(f"{'':22} {size:6d}  {group:21} {unit:4} {before:9.3f} {after:9.3f} {after - before:+8.3f} {percent(before, after):+7.2f}")

            # Checks change in ps, since a hold time near zero makes a
            # percentage meaningless. Only the main checks go in the summary.
            if " setup" in group or " hold" in group:
                if group.split()[0] in ("D", "GATE"):
                    parts.append(f"{group} {round(after - before, 1) + 0.0:+.1f} ps")
            elif not group.endswith("nominal"):
                parts.append(f"{group} {round(percent(before, after), 1) + 0.0:+.1f}%")
        size = sum(count for _, count, _ in rows[kind])
        summaries.append(f"liberty: {corner} {kind}, {size:,} instances: " + ", ".join(parts))

    print()
    for line in summaries:
        print(line)
    print(f"liberty: {corner} largest change of a listed delay or check at its table point "
          f"{largest[0]:+.2f} ps ({largest[1]} {largest[2]})")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"liberty: FAIL {error}", file=sys.stderr)
        sys.exit(1)
