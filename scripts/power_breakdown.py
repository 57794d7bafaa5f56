#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys
from pathlib import Path

UNITS = [
    "u_in_stage", "u_prs_corr", "u_cdc_fifo", "u_fft_bridge",
    "u_dsp_core.u_chan_est", "u_dsp_core.u_equalizer", "u_dsp_core.u_cpe_loop",
    "u_dsp_core.u_demapper", "u_dsp_core.u_smooth_*", "u_dsp_core.u_doppler_est",
    "u_dsp_core.u_ce_ram0", "u_dsp_core.u_ce_ram1", "u_dsp_core.u_ce_ram2",
    "u_dsp_core.u_ps_ram0", "u_dsp_core.u_ps_ram1", "u_dsp_core.u_ps_ram2",
    "u_dsp_core", "u_out_stage.u_sb_ram0", "u_out_stage.u_sb_ram1", "u_out_stage",
    "u_axi_regs", "spare_*", "others",
]
CLASSES = ["clock network", "register clock pins", "register data", "combinational", "SRAMs", "leakage"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOLERANCE_MW = 0.005


class BreakdownError(Exception):
    pass


def unit_of(name):
    for unit in UNITS[:-1]:
        prefix = unit[:-1] if unit.endswith("*") else unit + "."
        if name.startswith(prefix):
            return unit
    return "others"


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def need(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    return path


def flat(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


# READERS

def read_instances(path):
    table = {}
    with open(need(path)) as lines:
        if next(lines, "").rstrip("\n") != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise BreakdownError(f"{path}: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}") from None
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-15 + 1e-5 * abs(total):
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
            table[fields[0]] = (fields[1], internal + switching, leakage)
    if not table:
        raise BreakdownError(f"{path}: no instances")
    return table


def read_groups(path):
    sequential, clock = set(), set()
    finished = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:2] == ["GROUP", "sequential"] and len(words) == 3:
                sequential.add(words[2])
            elif words[:2] == ["GROUP", "clock"] and len(words) == 3:
                clock.add(words[2])
            elif words and words[0] == "CLOCK" and len(words) == 4:
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not finished:
        raise BreakdownError(f"{path}: the clock grouping did not finish")
    return sequential, clock


ACTIVITY_TRAILER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            elif line.strip() not in ACTIVITY_TRAILER:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line[:120]}")
    return activity


def read_clock_pins(path):
    clocks = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) < 2:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
            clocks[words[0].replace("/", ".")] = "+".join(sorted(words[1:]))
    return clocks


def read_liberty(path):
    cells = {}
    cell = pin = None
    with open(need(path)) as lines:
        for line in lines:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell is not None:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                (cell["outputs"].setdefault(pin, None) if match.group(1) == "output" else cell["inputs"].add(pin))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    return cells


def read_netlist(path):
    text = need(path).read_text()
    instances = {}
    for cell, name, body in re.findall(r"\n (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = [part.strip().lstrip("\\") for part in net.strip("{} \n").split(",")]
            pins[pin] = nets if len(nets) > 1 else nets[0]
        instances[name.strip().lstrip("\\")] = (cell, pins)
    ports = re.findall(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M)
    return instances, ports


def lib_paths(power_tcl):
    text = need(power_tcl).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "(.*)"$', text, re.M)
    if not match or not here:
        raise BreakdownError(f"{power_tcl}: no Liberty list")
    recorded = str(Path(here.group(1)).parent)
    run = str(power_tcl.parent.parent)
    return [path.replace(recorded, run) for path in re.findall(r'"([^"]+)"', match.group(1))]


# LOGIC OF A CELL

def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<liberty>", "eval")


class Design:
    def __init__(self, run, split):
        self.run, self.split = run, split
        self.report = json.loads(need(run / "report.json").read_text())
        self.figures = self.report["figures"]
        self.power = read_instances(run / "power" / "instances.tsv")
        self.check_rerun(read_instances(split / "instances_full.tsv"))
        self.clock_run = read_instances(split / "instances_clock.tsv")
        self.sequential, self.clock_cells = read_groups(run / "power" / "clocks.log")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        self.clock_of_pin = read_clock_pins(split / "clock_pins.txt")
        libraries = lib_paths(run / "power" / "power.tcl")
        self.library = read_liberty(next(path for path in map(Path, libraries) if "stdcell" in path.name))
        self.instances, self.ports = read_netlist(run / "layout" / "final.v")
        self.macros = {name for name, (cell, _) in self.instances.items() if cell not in self.library}
        self.registers = self.sequential - self.macros
        self.connect()

    def check_rerun(self, rerun):
        if rerun.keys() != self.power.keys():
            raise BreakdownError("the re-run of the power script holds other instances than the sign-off")
        for name, (cell, dynamic, leakage) in self.power.items():
            other = rerun[name]
            if abs(other[1] - dynamic) > 1e-12 + 1e-6 * dynamic or abs(other[2] - leakage) > 1e-12 + 1e-6 * leakage:
                raise BreakdownError(f"the re-run of the power script differs from the sign-off at {name}")

    def output_pins(self, name):
        cell = self.instances[name][0]
        if name in self.macros:
            return {pin for pin in self.instances[name][1] if "DOUT" in pin}
        return set(self.library[cell]["outputs"])

    def connect(self):
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.output_pins(name)
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for direction, high, low, port in self.ports:
            bits = [port] if not high else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("", bit)

    def inputs(self, name):
        outputs = self.output_pins(name)
        return [(pin, net) for pin, net in self.instances[name][1].items() if pin not in outputs]

    def clock_pin(self, name):
        for pin, net in self.inputs(name):
            if isinstance(net, str) and f"{name}.{pin}" in self.clock_of_pin:
                return pin, net
        return None, None

    def domain_of(self, name):
        pin, _ = self.clock_pin(name)
        if pin:
            return self.clock_of_pin[f"{name}.{pin}"]
        for pin in self.output_pins(name):
            if f"{name}.{pin}" in self.clock_of_pin:
                return self.clock_of_pin[f"{name}.{pin}"]
        return "unclocked"

    def duty(self, net):
        name, pin = self.driver[net]
        key = f"{name}.{pin}" if name else pin
        if key not in self.activity:
            raise BreakdownError(f"no activity for {key}")
        return self.activity[key]


# ATTRIBUTION

def clock_sinks(design):
    """Sinks below each clock cell, as register and macro names."""
    below = {}

    def visit(name):
        if name in below:
            return below[name]
        below[name] = set()
        sinks = set()
        for pin in design.output_pins(name):
            for load, load_pin in design.loads.get(design.instances[name][1].get(pin), []):
                if f"{load}.{load_pin}" not in design.clock_of_pin:
                    continue
                if load in design.clock_cells:
                    sinks |= visit(load)
                elif load in design.sequential:
                    sinks.add(load)
        below[name] = sinks
        return sinks

    for name in design.clock_cells:
        visit(name)
    return below


def logic_shares(design, anchors):
    """Share of each logic cell by (unit, domain), from the nearest anchors of its output cone,
    or, for a cell whose cone reaches none, of its input cone."""
    share = {name: {key: 1.0} for name, key in anchors.items()}

    def spread(forward):
        frontier = list(anchors)
        found = dict(share)
        while frontier:
            reached = collections.defaultdict(list)
            for name in frontier:
                if forward:
                    nets = [net for _, value in design.inputs(name) for net in flat(value)]
                    neighbours = [design.driver[net][0] for net in nets if net in design.driver]
                else:
                    nets = [net for pin in design.output_pins(name) for net in flat(design.instances[name][1].get(pin))]
                    neighbours = [load for net in nets for load, _ in design.loads.get(net, [])]
                for other in neighbours:
                    if other and other not in found and other not in design.sequential and other not in design.clock_cells:
                        reached[other].append(found[name])
            for other, parts in reached.items():
                mixed = collections.Counter()
                for part in parts:
                    for key, weight in part.items():
                        mixed[key] += weight / len(parts)
                found[other] = dict(mixed)
            frontier = list(reached)
        return found

    forward = spread(True)
    backward = spread(False)
    result = {}
    for name in design.instances:
        if name in anchors:
            continue
        result[name] = forward.get(name) or backward.get(name) or {("others", "unclocked"): 1.0}
    return result


def attribute(design):
    below = clock_sinks(design)
    anchors = {}
    for name in design.sequential | design.clock_cells:
        anchors[name] = (unit_of(name), design.domain_of(name))

    # Logic at an SRAM's pins counts with the unit around the SRAM, to keep the SRAM rows to the macros.
    logic_anchors = dict(anchors)
    for name in design.macros:
        logic_anchors[name] = (unit_of(name.rsplit(".", 2)[0] + "."), anchors[name][1])
    logic = logic_shares(design, logic_anchors)

    rows = []  # (instance, unit, domain, class, watts)
    for name, (cell, dynamic, leakage) in design.power.items():
        if name in design.clock_cells:
            sinks = below.get(name, set())
            counts = collections.Counter((unit_of(sink), design.domain_of(sink)) for sink in sinks)
            total = sum(counts.values())
            parts = {key: count / total for key, count in counts.items()} if total else {anchors[name]: 1.0}
            for (unit, domain), weight in parts.items():
                rows.append((name, unit, domain, "clock network", dynamic * weight))
                rows.append((name, unit, domain, "leakage", leakage * weight))
            continue
        if name in design.sequential:
            unit, domain = anchors[name]
            if name in design.macros:
                rows.append((name, unit, domain, "SRAMs", dynamic))
            else:
                clock_part = design.clock_run[name][1]
                rows.append((name, unit, domain, "register clock pins", clock_part))
                rows.append((name, unit, domain, "register data", dynamic - clock_part))
            rows.append((name, unit, domain, "leakage", leakage))
            continue
        parts = logic.get(name, {("others", "unclocked"): 1.0})
        for (unit, domain), weight in parts.items():
            rows.append((name, unit, domain, "combinational", dynamic * weight))
            rows.append((name, unit, domain, "leakage", leakage * weight))
    return rows, below


# LOAD ENABLES

class Cone:
    LEAVES = 12

    def __init__(self, design, flop):
        self.design = design
        pins = design.instances[flop][1]
        self.d, self.q = pins["D"], pins["Q"]
        self.cells = {}  # net -> (function, {input pin: net})
        self.leaves = []
        frontier, seen = [(self.d, 0)], {self.d}
        while frontier:
            net, depth = frontier.pop(0)
            name, pin = design.driver.get(net, ("", net))
            cell = design.instances[name][0] if name else None
            expandable = (
                name and name not in design.sequential and name not in design.clock_cells
                and cell in design.library and design.library[cell]["outputs"].get(pin)
                and depth < 6 and len(self.leaves) + len(frontier) < self.LEAVES
            )
            if not expandable:
                self.leaves.append(net)
                continue
            step = 0 if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) else 1
            inputs = {p: n for p, n in design.instances[name][1].items() if p in design.library[cell]["inputs"]}
            self.cells[net] = (python_function(design.library[cell]["outputs"][pin]), inputs)
            for other in inputs.values():
                if other not in seen:
                    seen.add(other)
                    frontier.append((other, depth + step))
        size = 1 << len(self.leaves)
        self.mask = (1 << size) - 1
        self.variables = {}
        for index, net in enumerate(self.leaves):
            block = (1 << (1 << index)) - 1
            pattern, width = block << (1 << index), 2 << index
            while width < size:
                pattern |= pattern << width
                width *= 2
            self.variables[net] = pattern & self.mask

    def value(self, net, fixed, memo):
        if net in fixed:
            return fixed[net]
        if net in memo:
            return memo[net]
        if net not in self.cells:
            result = self.variables[net]
        else:
            function, inputs = self.cells[net]
            result = eval(function, {}, {pin: self.value(other, fixed, memo) for pin, other in inputs.items()}) & self.mask
        memo[net] = result
        return result

    def holds(self):
        """Sets of nets and values that make D equal to Q: single nets first, then pairs near the
        cell that reads Q, since a mapped mux often takes its select and the inverse from two trees."""
        if self.q not in self.variables:
            return []
        q = self.variables[self.q]

        def hold(fixed):
            if self.value(self.d, fixed, {}) != q:
                return False
            return self.value(self.d, {net: self.mask ^ level for net, level in fixed.items()}, {}) != q

        found = []
        nets = [net for net in list(self.cells) + self.leaves if net not in (self.d, self.q)]
        for net in nets:
            for level in (0, self.mask):
                if hold({net: level}):
                    found.append({net: 1 if level else 0})
        if found:
            return found
        near = set()
        for net, (_, inputs) in self.cells.items():
            if self.q in inputs.values():
                near |= {other for other in inputs.values() if other != self.q}
        for net in list(near):
            if net in self.cells:
                near |= set(self.cells[net][1].values())
        near = sorted(near - {self.q})
        for index, first in enumerate(near):
            for second in near[index + 1:]:
                for one in (0, self.mask):
                    for two in (0, self.mask):
                        if hold({first: one, second: two}):
                            found.append({first: 1 if one else 0, second: 1 if two else 0})
        return found


def enables(design, rows, below):
    clock_part = collections.Counter()
    for name, unit, domain, kind, watts in rows:
        if kind == "register clock pins":
            clock_part[name] += watts
    tree_share, leaf_share = collections.Counter(), collections.Counter()
    for name, sinks in below.items():
        if not sinks:
            continue
        dynamic = design.power[name][1]
        for sink in sinks:
            tree_share[sink] += dynamic / len(sinks)
    roots = {clock: design.activity[name][0] for name, clock in design.clock_of_pin.items() if "." not in name}

    flops = {}
    for flop in sorted(design.registers):
        pin, net = design.clock_pin(flop)
        # Spare flops have their clock tied low, so they load nothing and have no duty.
        if unit_of(flop) == "spare_*" and f"{flop}.{pin}" not in design.activity:
            continue
        leaf = design.driver.get(net, ("", ""))[0] if net else ""
        if leaf in below and below[leaf]:
            leaf_share[flop] = design.power[leaf][1] / len(below[leaf])
        domain = design.domain_of(flop)
        if f"{flop}.{pin}" not in design.activity or not roots.get(domain):
            raise BreakdownError(f"no clock activity for {flop}")
        gated = design.activity[f"{flop}.{pin}"][0] / roots[domain]
        cone = Cone(design, flop)
        holds = cone.holds()
        load, enable, load_of_enable = gated, "", None
        for condition in holds:
            if len(condition) == 2:
                # A pair counts only as a select and its inverse: same toggle rate, same hold duty.
                one, two = condition
                rates = design.duty(one)[0], design.duty(two)[0]
                holding = [design.duty(net)[1] if level else 1.0 - design.duty(net)[1] for net, level in condition.items()]
                if abs(rates[0] - rates[1]) > 0.01 * max(rates) or abs(holding[0] - holding[1]) > 0.005:
                    continue
            # The flop loads at least whenever one of the hold terms is false.
            loading = max(design.duty(net)[1] if level == 0 else 1.0 - design.duty(net)[1] for net, level in condition.items())
            if load_of_enable is None or loading < load_of_enable:
                enable, load_of_enable = " ".join(("!" if level else "") + net for net, level in condition.items()), loading
        if enable:
            load = min(load_of_enable, gated)
        flops[flop] = {
            "group": group_of(flop), "unit": unit_of(flop), "domain": domain, "clock_duty": gated,
            "enable": enable, "enable_duty": load_of_enable if enable else None, "load": load,
            "register_w": design.power[flop][1] + design.power[flop][2], "clock_pin_w": clock_part[flop],
            "tree_w": tree_share[flop], "leaf_w": leaf_share[flop],
        }
    return flops


# TABLES

def pivot(rows, key):
    table = collections.defaultdict(collections.Counter)
    for row in rows:
        table[key(row)][row[3]] += row[4] * 1e3
    return table


def format_table(title, table, order):
    lines = [title, ""]
    header = ["", *CLASSES, "total"]
    body = [[name, *[f"{table[name][kind]:.2f}" for kind in CLASSES], f"{sum(table[name].values()):.2f}"] for name in order if name in table]
    totals = collections.Counter()
    for name in order:
        totals.update(table.get(name, {}))
    body.append(["total", *[f"{totals[kind]:.2f}" for kind in CLASSES], f"{sum(totals.values()):.2f}"])
    widths = [max(len(str(row[column])) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in body]
    lines += [rule, ""]
    return "\n".join(lines), sum(totals.values())


def group_table(flops):
    groups = collections.defaultdict(list)
    for flop, facts in flops.items():
        groups[facts["group"]].append(facts)
    rows = []
    for group, members in groups.items():
        count = len(members)
        enabled = [member for member in members if member["enable"]]
        saving = sum(m["clock_pin_w"] * (1 - m["load"] / m["clock_duty"]) for m in members if m["clock_duty"])
        leaf_saving = sum(m["leaf_w"] * (1 - m["load"] / m["clock_duty"]) for m in members if m["clock_duty"])
        rows.append({
            "group": group, "unit": members[0]["unit"], "domain": members[0]["domain"], "flops": count,
            "power_mw": sum(m["register_w"] for m in members) * 1e3,
            "clock_pin_mw": sum(m["clock_pin_w"] for m in members) * 1e3,
            "tree_mw": sum(m["tree_w"] for m in members) * 1e3,
            "leaf_mw": sum(m["leaf_w"] for m in members) * 1e3,
            "clock_duty": sum(m["clock_duty"] for m in members) / count,
            "with_enable": len(enabled),
            "enable_duty": sum(m["enable_duty"] for m in enabled) / len(enabled) if enabled else None,
            "load_duty": sum(m["load"] for m in members) / count,
            "saving_mw": saving * 1e3, "leaf_saving_mw": leaf_saving * 1e3,
        })
    rows.sort(key=lambda row: -row["saving_mw"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off power folder")
    parser.add_argument("split", type=Path, help="folder of scripts/power_split.tcl for that run")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    try:
        design = Design(arguments.run, arguments.split)
        rows, below = attribute(design)
        flops = enables(design, rows, below)
    except BreakdownError as error:
        sys.exit(f"power_breakdown: {error}")

    figures = design.figures
    by_class = pivot(rows, lambda row: "all")["all"]
    total = sum(by_class.values())
    checks = [
        ("power_mw", figures["power_mw"], total),
        ("instances", figures["power_mw"], sum(d + l for _, d, l in design.power.values()) * 1e3),
        ("clock_power_mw", figures["clock_power_mw"], sum(sum(design.power[n][1:]) for n in design.clock_cells) * 1e3),
        ("sequential_power_mw", figures["sequential_power_mw"], sum(sum(design.power[n][1:]) for n in design.registers) * 1e3),
        ("macro_power_mw", figures["macro_power_mw"], sum(sum(design.power[n][1:]) for n in design.macros) * 1e3),
        ("leakage_power_mw", figures["leakage_power_mw"], by_class["leakage"]),
    ]
    failed = [f"{name}: sign-off {expected:.4f} mW, tables {found:.4f} mW" for name, expected, found in checks if abs(expected - found) > TOLERANCE_MW]
    stray = sum(design.clock_run[name][1] for name in design.power if name not in design.sequential and name not in design.clock_cells) * 1e3

    arguments.out.mkdir(parents=True, exist_ok=True)
    units, unit_total = format_table("By unit (mW)", pivot(rows, lambda row: row[1]), UNITS)
    domains_table = pivot(rows, lambda row: row[2])
    domains, domain_total = format_table("By clock domain (mW)", domains_table, sorted(domains_table))
    class_lines = ["By class", "", "===================  =======  =====", "class                mW       share", "===================  =======  ====="]
    class_lines += [f"{kind:<19}  {by_class[kind]:7.2f}  {100 * by_class[kind] / total:4.1f}%" for kind in CLASSES]
    class_lines += ["===================  =======  =====", f"{'total':<19}  {total:7.2f}", "===================  =======  =====", ""]
    classes, class_total = "\n".join(class_lines), sum(by_class[kind] for kind in CLASSES)
    for name, found in (("unit table", unit_total), ("domain table", domain_total), ("class table", class_total)):
        if abs(found - figures["power_mw"]) > TOLERANCE_MW:
            failed.append(f"{name}: sign-off {figures['power_mw']:.4f} mW, tables {found:.4f} mW")

    groups = group_table(flops)
    with open(arguments.out / "groups.tsv", "w") as table:
        columns = list(groups[0])
        table.write("\t".join(columns) + "\n")
        for row in groups:
            table.write("\t".join("" if row[c] is None else (f"{row[c]:.4f}" if isinstance(row[c], float) else str(row[c])) for c in columns) + "\n")
    with open(arguments.out / "flops.tsv", "w") as table:
        table.write("flop\tgroup\tdomain\tclock_duty\tenable\tenable_duty\tclock_pin_w\ttree_w\tleaf_w\n")
        for flop, facts in flops.items():
            enable_duty = "" if facts["enable_duty"] is None else f"{facts['enable_duty']:.4f}"
            table.write(f"{flop}\t{facts['group']}\t{facts['domain']}\t{facts['clock_duty']:.4f}\t{facts['enable']}\t{enable_duty}\t{facts['clock_pin_w']:.4e}\t{facts['tree_w']:.4e}\t{facts['leaf_w']:.4e}\n")
    with open(arguments.out / "rows.tsv", "w") as table:
        table.write("instance\tunit\tdomain\tclass\twatts\n")
        for row in rows:
            table.write("\t".join(map(str, row[:4])) + f"\t{row[4]:.6e}\n")

    summary = [f"run {arguments.run}: {figures['power_mw']:.2f} mW", "", classes, units, domains]
    summary.append(f"combinational power left in the clock-only run: {stray:.4f} mW")
    (arguments.out / "tables.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failed:
        sys.exit("power_breakdown: totals do not add up: " + "; ".join(failed))


if __name__ == "__main__":
    main()
