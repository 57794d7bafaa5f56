#!/usr/bin/env python3
"""Standard-cell area and instance count of a layout stage, by unit and by origin.

Reads one DEF (components and nets) and the cell Liberty for the areas. Each
placed instance gets one origin, in this order:

  macro           an SRAM (reported apart, not standard-cell area)
  physical        fill and decap cells (reported apart, not counted)
  spare           a cell of a spare module (name spare_*)
  antenna diode   sg13g2_antennanp
  tie             a tie cell, split by the pins it holds
  clock gate      an integrated clock-gating cell
  register        a flip-flop or latch, by register group
  clock tree      a buffer, inverter or multiplexer on a clock net: driving,
                  through others of its kind, a clock pin of a register, a gate
                  or an SRAM
  port buffer     a buffer whose input is an input port or whose output is an
                  output port
  hold            a cell of hold repair (name hold<N>)
  repair          a cell that layout added for timing or design rules: any
                  other name than synthesis gives (_<N>_ or a register's name)
  logic           the synthesized combinational logic

A register, clock gate or tie goes to the unit its name or its load's name
starts with. A logic or repair cell goes to the units of the nearest
registers, SRAMs and output ports that its output reaches, in equal shares.

The standard-cell area of the report is every origin but macro and physical;
"spares excluded" leaves out the spare origin as well.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


UNITS = [
    ("u_prs_corr", "prs_corr"),
    ("u_in_stage", "in_stage"),
    ("u_cdc_fifo", "cdc_fifo"),
    ("u_fft_bridge", "fft_bridge"),
    ("u_dsp_core.u_chan_est.u_estimate_line", "delay lines"),
    ("u_dsp_core.u_chan_est.u_candidate_line", "delay lines"),
    ("u_dsp_core.u_chan_est.u_noise_line", "delay lines"),
    ("u_dsp_core.u_previous_line", "delay lines"),
    ("u_dsp_core.u_chan_est", "chan_est"),
    ("u_dsp_core.u_equalizer", "equalizer"),
    ("u_dsp_core.u_cpe_loop", "cpe_loop"),
    ("u_dsp_core.u_demapper", "demapper"),
    ("u_dsp_core.u_smooth_", "smooth_fir (4)"),
    ("u_dsp_core.u_doppler_est", "doppler_est"),
    ("u_dsp_core", "dsp_core"),
    ("u_out_stage", "out_stage"),
    ("u_axi_regs", "axi_regs"),
]
UNIT_ORDER = list(dict.fromkeys(unit for _, unit in UNITS)) + ["others"]

# Register groups of the report: the delay-line rings, the correlator, the
# FIFO, control and status (register slave, bridge, resets, controllers and
# synchronizers) and the datapath pipeline (the rest).
GROUP_OF_UNIT = {
    "delay lines": "delay-line rings",
    "prs_corr": "correlator",
    "cdc_fifo": "FIFO",
    "axi_regs": "control and status",
    "fft_bridge": "control and status",
    "others": "control and status",
}
CONTROL_NAMES = re.compile(r"(_sync\b|_sync\.|u_reset_|u_occ_|\.pointer\b|_pointer\b|pointer_high\b|_parity\b|state\b|count\b|counter\b)")

ORIGINS = ["register", "logic", "tie", "clock gate", "clock tree", "port buffer", "hold", "repair",
           "antenna diode", "spare"]
SYNTHESIZED = re.compile(r"^(_\d+_|.*[.$].*|[a-z]\w*\\\[.*)$")


def unit_of(name):
    name = name.replace("\\", "")
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or (prefix.endswith("_") and name.startswith(prefix)):
            return unit
    return "others"


def register_group(name, unit):
    plain = name.replace("\\", "")
    if unit in GROUP_OF_UNIT:
        return GROUP_OF_UNIT[unit]
    if CONTROL_NAMES.search(plain):
        return "control and status"
    return "datapath pipeline"


def read_liberty(path):
    """Area, pin directions and kind (register, gate, plain) of every cell."""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"area": None, "inputs": set(), "outputs": set(),
                                                         "clocks": set(), "kind": "plain"})
                cell_depth = depth
            if cell is not None:
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).add(pin)
                if re.match(r'\s*clock\s*:\s*"?true"?', line) and pin:
                    cell["clocks"].add(pin)
                if re.match(r'\s*(ff|latch|ff_bank|latch_bank)\s*\(', line):
                    cell["kind"] = "register"
                if re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cell["kind"] = "gate"
                if re.match(r'\s*clock_gate_clock_pin\s*:\s*"?true"?', line) and pin:
                    cell["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = pin = None
                cell_depth = None
    if not cells:
        raise ReportError(f"{path}: no cells")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise ReportError(f"{path}: cell {name} has no area")
    return cells


def read_lef_macros(paths):
    """Area of each macro from its LEF SIZE."""
    areas = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def def_statements(path, section):
    """The statements of one DEF section, as token lists."""
    statement = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                statement.append(word)
                if word == ";":
                    yield statement
                    statement = []
    if not inside:
        raise ReportError(f"{path}: no {section} section")
    raise ReportError(f"{path}: {section} section not closed")


def read_def(path):
    components, pins, nets = {}, {}, {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise ReportError(f"{path}: unparsed component {' '.join(words[:6])}")
        components[words[1]] = words[2]
    for words in def_statements(path, "PINS"):
        if words[0] != "-":
            raise ReportError(f"{path}: unparsed pin {' '.join(words[:6])}")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        special = "SPECIAL" in words
        if not special:
            pins[words[1]] = (words[words.index("NET") + 1] if "NET" in words else words[1], direction)
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            raise ReportError(f"{path}: unparsed net {' '.join(words[:6])}")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    if not components or not nets:
        raise ReportError(f"{path}: no components or nets")
    return components, pins, nets


class Layout:
    def __init__(self, def_path, library, macro_areas):
        self.components, self.pins, nets = read_def(def_path)
        self.library, self.macro_areas = library, macro_areas
        unknown = sorted({m for m in self.components.values() if m not in library and m not in macro_areas})
        if unknown:
            raise ReportError(f"{def_path}: cells without an area: {', '.join(unknown[:5])}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = collections.defaultdict(dict)
        self.port_nets = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_nets[net] = self.pins.get(pin, (net, "INPUT"))[1]
                    if self.port_nets[net] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in self.components:
                    raise ReportError(f"{def_path}: net {net} names unknown instance {instance}")
                self.net_of[instance][pin] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]

    def is_macro(self, instance):
        return self.master(instance) in self.macro_areas

    def is_output(self, instance, pin):
        master = self.master(instance)
        if master in self.macro_areas:
            return "DOUT" in pin
        return pin in self.library[master]["outputs"]

    def area(self, instance):
        master = self.master(instance)
        return self.macro_areas[master] if master in self.macro_areas else self.library[master]["area"]

    def kind(self, instance):
        master = self.master(instance)
        return "macro" if master in self.macro_areas else self.library[master]["kind"]

    def is_clock_pin(self, instance, pin):
        master = self.master(instance)
        if master in self.macro_areas:
            return pin.endswith("CLK")
        return pin in self.library[master]["clocks"]

    def outputs(self, instance):
        return [net for pin, net in self.net_of[instance].items() if self.is_output(instance, pin)]

    def inputs(self, instance):
        return [(pin, net) for pin, net in self.net_of[instance].items() if not self.is_output(instance, pin)]


PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
CLOCK_TREE_MASTERS = re.compile(r"^sg13g2_(buf|inv|mux2|dlygate)")


def clock_tree_cells(layout):
    """Buffers, inverters and muxes that drive a clock pin through others of their kind."""
    found = set()
    frontier = [net for instance, pins in layout.net_of.items() for pin, net in pins.items()
                if layout.is_clock_pin(instance, pin)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, _ = layout.driver.get(net, ("", ""))
        if not driver or driver == "PIN" or driver in found:
            continue
        master = layout.master(driver)
        if layout.kind(driver) == "gate":
            frontier.extend(net for pin, net in layout.inputs(driver) if layout.is_clock_pin(driver, pin))
            continue
        if not CLOCK_TREE_MASTERS.match(master) or driver.startswith("spare_"):
            continue
        found.add(driver)
        for pin, net in layout.inputs(driver):
            if master.startswith("sg13g2_mux2") and pin == "S":
                continue
            frontier.append(net)
    return found


def origins(layout):
    clock = clock_tree_cells(layout)
    origin = {}
    for instance, master in layout.components.items():
        kind = layout.kind(instance)
        if kind == "macro":
            origin[instance] = "macro"
        elif PHYSICAL.match(master):
            origin[instance] = "physical"
        elif instance.startswith("spare_"):
            origin[instance] = "spare"
        elif master == "sg13g2_antennanp":
            origin[instance] = "antenna diode"
        elif master.startswith("sg13g2_tie"):
            origin[instance] = "tie"
        elif kind == "gate":
            origin[instance] = "clock gate"
        elif kind == "register":
            origin[instance] = "register"
        elif instance in clock:
            origin[instance] = "clock tree"
        elif master.startswith("sg13g2_buf") and (
                any(layout.port_nets.get(net) == "INPUT" for _, net in layout.inputs(instance))
                or any(layout.port_nets.get(net) == "OUTPUT" for net in layout.outputs(instance))):
            origin[instance] = "port buffer"
        elif re.match(r"^hold\d+$", instance):
            origin[instance] = "hold"
        elif SYNTHESIZED.match(instance):
            origin[instance] = "logic"
        else:
            origin[instance] = "repair"
    return origin


def tie_holds(layout, instance):
    """What a tie cell holds: the load pin kinds, as 'register RESET_B', 'SRAM BIST pins' and so on."""
    kinds = collections.Counter()
    for net in layout.outputs(instance):
        for load, pin in layout.loads.get(net, []):
            if layout.is_macro(load):
                kinds["SRAM " + ("BIST pins" if "BIST" in pin else pin.rstrip("[]0123456789"))] += 1
            elif layout.kind(load) == "register":
                kinds[f"register {pin}"] += 1
            elif layout.kind(load) == "gate":
                kinds[f"clock gate {pin}"] += 1
            else:
                kinds[f"logic {pin}"] += 1
    return kinds.most_common(1)[0][0] if kinds else "nothing"


def hold_target(layout, instance, origin):
    """The pin kind at the end of a chain of hold cells: a register's scan input (SCD), data
    input (D) or other pin, an SRAM pin, a clock gate or an output port."""
    seen = set()
    while instance not in seen:
        seen.add(instance)
        loads = [load for net in layout.outputs(instance) for load in layout.loads.get(net, [])]
        if not loads:
            ports = [net for net in layout.outputs(instance) if layout.port_nets.get(net) == "OUTPUT"]
            return "output port" if ports else "nothing"
        load, pin = loads[0]
        if origin.get(load) in ("hold", "repair"):
            instance = load
            continue
        if layout.is_macro(load):
            return "SRAM pin"
        if layout.kind(load) == "register":
            return f"register {pin}" if pin in ("D", "SCD", "SCE") else "register other pin"
        if layout.kind(load) == "gate":
            return "clock gate"
        return "logic"
    return "loop"


def units_of_cells(layout, origin):
    """Unit shares of every cell."""
    anchors = {}
    for instance, kind in origin.items():
        if kind in ("register", "clock gate", "macro", "spare"):
            anchors[instance] = {unit_of(instance): 1.0}
        elif kind == "tie":
            loads = [load for net in layout.outputs(instance) for load, _ in layout.loads.get(net, [])]
            anchors[instance] = {unit_of(loads[0]) if loads else "others": 1.0}
        elif kind == "port buffer":
            anchors[instance] = {"others": 1.0}
    share = dict(anchors)
    # Output ports anchor the logic that drives them, in the unit "others".
    frontier = [(instance, net) for instance in anchors if origin[instance] not in ("tie", "spare")
                for _, net in layout.inputs(instance)]
    frontier += [("PORT", net) for net, direction in layout.port_nets.items() if direction == "OUTPUT"]
    share["PORT"] = {"others": 1.0}
    while frontier:
        reached = collections.defaultdict(list)
        for source, net in frontier:
            driver, _ = layout.driver.get(net, ("", ""))
            if not driver or driver == "PIN" or driver in share:
                continue
            reached[driver].append(share[source])
        frontier = []
        for instance, parts in reached.items():
            mixed = collections.Counter()
            for part in parts:
                for unit, weight in part.items():
                    mixed[unit] += weight / len(parts)
            share[instance] = dict(mixed)
            frontier += [(instance, net) for _, net in layout.inputs(instance)]
    for instance in origin:
        if instance not in share:
            share[instance] = {"others": 1.0}
    return share


def report(layout, label):
    origin = origins(layout)
    share = units_of_cells(layout, origin)
    rows = []
    for instance, kind in origin.items():
        area = layout.area(instance)
        group = ""
        if kind == "register":
            group = register_group(instance, unit_of(instance))
        elif kind == "tie":
            group = tie_holds(layout, instance)
        elif kind == "repair":
            group = re.sub(r"\d+$", "", re.sub(r"^(_\d+_)_\d+$", "clone", instance)) or "other"
            group = re.sub(r"_u_.*|_clk_.*", "", group)
        elif kind == "clock tree":
            group = layout.master(instance)
        elif kind == "hold":
            group = "before " + hold_target(layout, instance, origin)
        for unit, weight in share[instance].items():
            rows.append((instance, layout.master(instance), kind, group, unit, weight, area * weight))
    return rows


def summarize(rows, label, out):
    by_origin = collections.defaultdict(lambda: [0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0])
    by_item = collections.defaultdict(lambda: [0.0, 0.0])
    by_group = collections.defaultdict(lambda: [0.0, 0.0])
    for instance, master, kind, group, unit, weight, area in rows:
        by_origin[kind][0] += weight
        by_origin[kind][1] += area
        if kind in ("macro", "physical"):
            continue
        if kind != "spare":
            by_unit[unit][0] += weight
            by_unit[unit][1] += area
            key = (kind, unit) if kind in ("register", "logic") else (kind, group if kind in ("tie", "repair") else "")
            by_item[key][0] += weight
            by_item[key][1] += area
        if group:
            by_group[(kind, group)][0] += weight
            by_group[(kind, group)][1] += area
    standard = sum(value[1] for kind, value in by_origin.items() if kind not in ("macro", "physical"))
    without_spares = standard - by_origin["spare"][1]
    count = sum(value[0] for kind, value in by_origin.items() if kind not in ("macro", "physical"))
    count_without = count - by_origin["spare"][0]
    lines = [f"area report: {label}",
             f"standard cells: {count:.0f} instances, {standard:.1f} um2",
             f"spares excluded: {count_without:.0f} instances, {without_spares:.1f} um2",
             f"macros: {by_origin['macro'][0]:.0f}, {by_origin['macro'][1]:.1f} um2",
             f"physical only (fill, decap), not counted: {by_origin['physical'][0]:.0f}",
             "", "by origin (instances, um2, share of standard cells):"]
    for kind in ORIGINS:
        number, area = by_origin.get(kind, (0, 0.0))
        lines.append(f"  {kind:<16} {number:>8.0f} {area:>12.1f} {100 * area / standard:>6.2f}%")
    lines += ["", "by unit, spares excluded (instances, um2):"]
    for unit in UNIT_ORDER:
        number, area = by_unit.get(unit, (0, 0.0))
        lines.append(f"  {unit:<20} {number:>8.1f} {area:>12.1f} {100 * area / without_spares:>6.2f}%")
    lines += ["", "register groups, tie loads, clock-tree and repair kinds (instances, um2):"]
    for (kind, group), (number, area) in sorted(by_group.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {kind:<12} {group:<40} {number:>8.0f} {area:>12.1f}")
    lines += ["", "largest items, spares excluded (origin, unit or kind; instances, um2):"]
    for (kind, what), (number, area) in sorted(by_item.items(), key=lambda item: -item[1][1])[:15]:
        lines.append(f"  {kind:<12} {what:<40} {number:>8.1f} {area:>12.1f} {100 * area / without_spares:>6.2f}%")
    text = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "area.txt").write_text(text)
    with open(out / "area.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "origin", "group", "unit", "share", "area_um2"])
        for row in rows:
            writer.writerow(row[:5] + (f"{row[5]:.4f}", f"{row[6]:.4f}"))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="*", default=[])
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        for path in [args.def_file, args.liberty, *args.lef]:
            if not path.is_file():
                raise ReportError(f"missing file {path}")
        library = read_liberty(args.liberty)
        macros = read_lef_macros(args.lef)
        layout = Layout(args.def_file, library, macros)
        rows = report(layout, args.label)
        sys.stdout.write(summarize(rows, args.label or str(args.def_file), args.out))
    except ReportError as error:
        print(f"area report: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
