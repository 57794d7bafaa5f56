#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

import power_breakdown as breakdown

GOALS_MW = {"platform": 48.7, "kit": 49.4}
TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}
NEW_GATE_MW = 0.005  # own power of one sg13g2_slgcp_1 on a full-rate clock, as the existing gates show


def q_duty(design, flop_group):
    """Duty of the Q pin of the single flop of a group."""
    names = [name for name in design.registers if breakdown.group_of(name) == flop_group]
    if len(names) != 1:
        raise breakdown.BreakdownError(f"{flop_group}: expected one flop, found {len(names)}")
    return design.activity[f"{names[0]}.Q"][1]


def read_fraction(design, macro):
    """Fraction of time a macro reads, taking a write to come with the memory enable."""
    enable = design.activity[f"{macro}.u_macro.A_MEN"][1]
    write = design.activity[f"{macro}.u_macro.A_WEN"][1]
    if write > enable:
        raise breakdown.BreakdownError(f"{macro}: write duty above enable duty")
    return enable - write


def exclusive_tree(design, below, flops):
    """Clock cells whose sinks all lie in the set."""
    return sum(design.power[name][1] for name, sinks in below.items() if sinks and sinks <= flops)


def estimate(design, below, facts, flops, open_fraction):
    """Savings in mW of clock pins, tree and count of flops, with open_fraction(flop) the share
    of its present clock edges that the new gate still lets through."""
    clock_pins = leaf = 0.0
    kept = {}
    for flop in flops:
        fact = facts[flop]
        kept[flop] = min(1.0, open_fraction(flop))
        clock_pins += fact["clock_pin_w"] * (1.0 - kept[flop])
        leaf += fact["leaf_w"] * (1.0 - kept[flop])
    # A gate over a whole subtree stops its buffers too; a finer gate stops at most the leaf buffers.
    subtree = exclusive_tree(design, below, set(flops))
    mean_kept = sum(kept.values()) / len(kept)
    tree = max(leaf, subtree * (1.0 - mean_kept))
    return clock_pins * 1e3, tree * 1e3, mean_kept


def read_rows(folder):
    """Register data and combinational power of each instance, in mW, from a breakdown's rows.tsv."""
    power = collections.Counter()
    with open(breakdown.need(folder / "rows.tsv")) as lines:
        if next(lines, "").split() != ["instance", "unit", "domain", "class", "watts"]:
            raise breakdown.BreakdownError(f"{folder}/rows.tsv: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise breakdown.BreakdownError(f"{folder}/rows.tsv:{number}: unparsed line")
            if fields[3] in ("register data", "combinational"):
                power[fields[0]] += float(fields[4]) * 1e3
    return power


def cell_driving(design, net):
    name = design.driver.get(net, ("", ""))[0]
    return design.instances[name][0] if name else ""


def quiet_cells(design, flops):
    """Logic cells whose every input comes from the flops, from constants or from other such cells."""
    quiet = set(flops)
    waiting = {}
    frontier = list(flops)
    while frontier:
        name = frontier.pop()
        for pin in design.output_pins(name):
            for load, _ in design.loads.get(design.instances[name][1].get(pin), []):
                if load in quiet or load in design.sequential or load in design.clock_cells:
                    continue
                if load not in waiting:
                    nets = [net for _, value in design.inputs(load) for net in breakdown.flat(value)]
                    waiting[load] = {net for net in nets if cell_driving(design, net) not in TIE_CELLS}
                waiting[load] -= {design.instances[name][1].get(pin)}
                if not waiting[load]:
                    quiet.add(load)
                    frontier.append(load)
    return quiet - set(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("split", type=Path)
    parser.add_argument("--revision", choices=sorted(GOALS_MW), required=True)
    parser.add_argument("--prs-datapath", type=Path, help="breakdown of the workload while the PRS passes the datapath")
    parser.add_argument("--data-correlator", type=Path, help="breakdown of the workload while the correlator has no PRS")
    arguments = parser.parse_args()
    try:
        design = breakdown.Design(arguments.run, arguments.split)
        rows, below = breakdown.attribute(design)
        facts = breakdown.enables(design, rows, below)
        windows = {item: read_rows(folder) for item, folder in (("a", arguments.data_correlator), ("f", arguments.prs_datapath)) if folder}
        lines = gains(design, rows, below, facts, arguments.revision, windows)
    except (breakdown.BreakdownError, KeyError) as error:
        sys.exit(f"power_gains: {error}")
    print("\n".join(lines))


def gains(design, rows, below, facts, revision, windows):
    by_group = collections.defaultdict(list)
    for flop, fact in facts.items():
        by_group[fact["group"]].append(flop)
    by_unit = collections.defaultdict(list)
    for flop, fact in facts.items():
        by_unit[fact["unit"]].append(flop)

    def own_load(flop):
        fact = facts[flop]
        return fact["load"] / fact["clock_duty"] if fact["clock_duty"] else 1.0

    # OPEN FRACTIONS
    prs_open = q_duty(design, "u_prs_corr.input_valid") + q_duty(design, "u_prs_corr.scan_active") + q_duty(design, "u_prs_corr.finished")
    stage_prs = [design.activity[f"{name}.Q"][1] for name in design.registers if breakdown.group_of(name) == "u_dsp_core.stage_prs"]
    prs_share = sum(stage_prs) / len(stage_prs)

    def landing_open(flop):
        bank = int(re.search(r"_landing\[(\d)\]", flop).group(1))
        memory = "u_dsp_core.u_ce_ram" if "estimate_landing" in flop else "u_dsp_core.u_ps_ram"
        return read_fraction(design, f"{memory}{bank}") / facts[flop]["clock_duty"]

    def out_landing_open(flop):
        bank = "0" if "landed0" in flop else "1"
        return read_fraction(design, f"u_out_stage.u_sb_ram{bank}") / facts[flop]["clock_duty"]

    # DATA
    # Only a and f stop registers that load on every edge. Their data power, and that of the logic
    # fed by them alone, is taken from a window of the workload in the state that the gate would
    # shut, and scaled by the time in it. Logic that also takes other units' outputs is not counted.
    data = collections.Counter()
    gated_units = {"a": ["u_prs_corr"], "f": ["u_dsp_core.u_demapper", "u_dsp_core.u_cpe_loop", "u_dsp_core.u_doppler_est"]}
    closed = {"a": 1.0 - prs_open, "f": prs_share}
    for item, window in windows.items():
        flops = [flop for unit in gated_units[item] for flop in by_unit[unit]]
        stopped = set(flops) | quiet_cells(design, flops)
        data[item] = sum(window[name] for name in stopped) * closed[item]

    proposals = [
        ("a", "u_prs_corr, one gate for the unit", by_unit["u_prs_corr"], lambda flop: prs_open, 1),
        ("b", "u_cdc_fifo memory, a gate per word", by_group["u_cdc_fifo.memory"], own_load, 8),
        ("c", "u_axi_regs correlator copy and configuration",
         by_group["u_axi_regs.prs_correlation"] + by_group["u_axi_regs.prs_peak"] + by_group["u_axi_regs.config_gain"]
         + by_group["u_axi_regs.config_offset"] + by_group["u_axi_regs.llr_shift"], own_load, 4),
        ("d", "u_dsp_core landing registers, a gate per bank",
         by_group["u_dsp_core.estimate_landing"] + by_group["u_dsp_core.previous_landing"], landing_open, 6),
        ("e", "u_out_stage landed0 and landed1 on soft-bit reads",
         by_group["u_out_stage.landed0"] + by_group["u_out_stage.landed1"], out_landing_open, 2),
        ("f", "u_demapper, u_cpe_loop, u_doppler_est closed in the PRS",
         by_unit["u_dsp_core.u_demapper"] + by_unit["u_dsp_core.u_cpe_loop"] + by_unit["u_dsp_core.u_doppler_est"],
         lambda flop: 1.0 - prs_share, 3),
    ]
    covered = {flop for _, _, flops, _, _ in proposals for flop in flops}

    # OTHER GROUPS WITH AN ENABLE WORTH A GATE
    others = []
    for group, flops in by_group.items():
        rest = [flop for flop in flops if flop not in covered]
        if not rest:
            continue
        clock_pins, tree, _ = estimate(design, below, facts, rest, own_load)
        if clock_pins + tree > 0.1:
            others.append((group, rest, clock_pins + tree))
    others.sort(key=lambda item: -item[2])
    for group, rest, saving in others:
        if saving > 0.2:
            proposals.append(("g", f"{group}, on its own enable", rest, own_load, 1))

    total = design.figures["power_mw"]
    lines = [f"{revision}: {total:.2f} mW, goal {GOALS_MW[revision]} mW, "
             f"PRS correlator open {prs_open:.4f}, PRS share of the datapath stages {prs_share:.4f}", ""]
    header = ("item", "change", "flops", "open", "clock pins", "tree", "data", "gates", "saved")
    table = [header]
    saved_total = 0.0
    for item, text, flops, open_fraction, gates in proposals:
        clock_pins, tree, kept = estimate(design, below, facts, flops, open_fraction)
        cost = gates * NEW_GATE_MW * kept
        data_saved = data[item] if item in data else 0.0
        saved = clock_pins + tree + data_saved - cost
        saved_total += saved
        data_text = f"{data_saved:.2f}" if item not in ("a", "f") or item in windows else "-"
        table.append((item, text, str(len(flops)), f"{kept:.3f}", f"{clock_pins:.2f}", f"{tree:.2f}", data_text, f"-{cost:.3f}", f"{saved:.2f}"))
    table.append(("", "total", "", "", "", "", "", "", f"{saved_total:.2f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in table[1:-1]]
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[-1], widths)), rule, ""]
    after = total - saved_total
    lines.append(f"after the gates: {after:.2f} mW against the goal of {GOALS_MW[revision]} mW "
                 f"({'met' if after <= GOALS_MW[revision] else f'{after - GOALS_MW[revision]:.2f} mW short'})")
    lines.append("")
    lines.append("other groups above 0.1 mW, not in a to f: " + (", ".join(f"{group} {saving:.2f}" for group, _, saving in others) or "none"))
    return lines


if __name__ == "__main__":
    main()
