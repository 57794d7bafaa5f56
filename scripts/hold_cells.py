#!/usr/bin/env python3
"""Hold cells of a routed layout by the stage that added them, the pin kind they delay and its clock domain."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from area_report import Layout, ReportError, def_statements, read_lef_macros, read_liberty  # noqa: E402

HOLD = re.compile(r"^hold\d+$")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
STAGES = ["clock tree", "global route", "routed"]


def hold_names(path):
    """Names of the hold cells in one stage's DEF."""
    names = {words[1] for words in def_statements(path, "COMPONENTS") if len(words) > 1 and HOLD.match(words[1])}
    if not names:
        raise ReportError(f"{path}: no hold cells")
    return names


def pin_kind(layout, instance, pin):
    if layout.is_macro(instance):
        base = re.sub(r"\[\d+\]$", "", pin)
        return "SRAM " + ("BIST pins" if "BIST" in base else base)
    kind = layout.kind(instance)
    if kind == "register":
        return f"register {pin}" if pin in ("D", "SCD", "SCE") else "register other pin"
    if kind == "gate":
        return "clock gate"
    return "logic"


def clock_domain(layout, instance):
    """The clock port behind a register or SRAM clock pin, through the functional input of each root mux."""
    if layout.is_macro(instance):
        pins = [pin for pin in layout.net_of[instance] if pin == "A_CLK"]
    else:
        pins = [pin for pin in layout.net_of[instance] if layout.is_clock_pin(instance, pin)]
    if not pins:
        return "no clock pin"
    net = layout.net_of[instance][pins[0]]
    for _ in range(200):
        driver, pin = layout.driver.get(net, ("", ""))
        if driver == "PIN":
            return pin
        if not driver:
            return "undriven"
        inputs = dict(layout.inputs(driver))
        master = layout.master(driver)
        if master.startswith("sg13g2_mux2"):
            net = inputs.get("A0")
        elif layout.kind(driver) == "gate":
            net = next((net for pin, net in inputs.items() if layout.is_clock_pin(driver, pin)), None)
        else:
            net = inputs.get("A")
        if net is None:
            return f"stops at {master}"
    return "too deep"


def endpoints(layout, instance):
    """The pins that a hold cell delays: loads past hold cells and plain buffers."""
    found = []
    frontier = [instance]
    seen = set()
    while frontier:
        cell = frontier.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for net in layout.outputs(cell):
            if layout.port_nets.get(net) == "OUTPUT":
                found.append(("PIN", net))
            for load, pin in layout.loads.get(net, []):
                if HOLD.match(load) or (PASSING.match(layout.master(load)) and not layout.is_macro(load)):
                    frontier.append(load)
                else:
                    found.append((load, pin))
    return found


def chain_start(layout, instance):
    """The input pin of the first hold cell of the chain that ends in this one."""
    while True:
        pin, net = next(((pin, net) for pin, net in layout.inputs(instance)), (None, None))
        if net is None:
            return instance, "A"
        driver, _ = layout.driver.get(net, ("", ""))
        if not HOLD.match(driver):
            return instance, pin
        instance = driver


def classify(layout, stage_sets):
    rows = []
    for instance in sorted(name for name in layout.components if HOLD.match(name)):
        stage = next((name for name, cells in stage_sets if instance in cells), "routed")
        pins = endpoints(layout, instance)
        if not pins:
            rows.append((instance, stage, "nothing", "", ""))
            continue
        load, pin = pins[0]
        if load == "PIN":
            rows.append((instance, stage, "output port", "port", f"PIN/{pin}"))
            continue
        rows.append((instance, stage, pin_kind(layout, load, pin), clock_domain(layout, load), f"{load}/{pin}"))
    return rows


def table(rows, key):
    counts = collections.Counter((row[1], key(row)) for row in rows)
    keys = sorted({key(row) for row in rows}, key=lambda value: -sum(counts[(stage, value)] for stage in STAGES))
    lines = [f"  {'':<26}" + "".join(f"{stage:>14}" for stage in STAGES) + f"{'all':>8}"]
    for value in keys:
        line = "".join(f"{counts[(stage, value)]:>14}" for stage in STAGES)
        lines.append(f"  {value:<26}{line}{sum(counts[(stage, value)] for stage in STAGES):>8}")
    lines.append(f"  {'all':<26}" + "".join(f"{sum(1 for row in rows if row[1] == stage):>14}" for stage in STAGES)
                 + f"{len(rows):>8}")
    return lines


BANDS = [("missed", 0.0), ("under 0.059", 0.059), ("under 0.1", 0.1), ("0.1 or more", float("inf"))]


def key_of(end):
    """An endpoint as the timing script prints it."""
    return end.replace("\\", "").replace(" ", "_")


def read_slacks(paths, ends):
    """Worst hold slack of each endpoint over the modes, with and without its hold cells."""
    worst = {}
    for path in paths:
        seen = set()
        with open(path) as lines:
            for line in lines:
                if not line.startswith("slack:"):
                    continue
                words = line.split()
                if len(words) == 7 and words[6] == "untimed":
                    seen.add(words[5])
                    continue
                if len(words) != 9:
                    raise ReportError(f"{path}: unparsed line {line.strip()}")
                end, slack, without = words[5], float(words[6]), float(words[8])
                seen.add(end)
                if end not in worst or without < worst[end][1]:
                    worst[end] = (slack, without, words[1])
        missing = set(ends) - seen
        if missing:
            raise ReportError(f"{path}: {len(missing)} endpoints not timed, first {sorted(missing)[0]}")
    untimed = set(ends) - set(worst)
    if untimed:
        raise ReportError(f"{len(untimed)} endpoints untimed in every mode, first {sorted(untimed)[0]}")
    return worst


def slack_table(rows, worst):
    cells = collections.defaultdict(collections.Counter)
    for instance, stage, kind, domain, end in rows:
        without = worst[key_of(end)][1]
        band = next(name for name, bound in BANDS if without < bound)
        cells[f"{kind} {domain}"][band] += 1
        cells[f"{kind} {domain}"][worst[key_of(end)][2]] += 1
    lines = [f"  {'':<26}" + "".join(f"{name:>13}" for name, _ in BANDS) + f"{'func':>7}{'shift':>7}"]
    total = collections.Counter()
    for key, counter in sorted(cells.items(), key=lambda item: -sum(item[1][name] for name, _ in BANDS)):
        total.update(counter)
        lines.append(f"  {key:<26}" + "".join(f"{counter[name]:>13}" for name, _ in BANDS)
                     + f"{counter['func']:>7}{counter['shift']:>7}")
    lines.append(f"  {'all':<26}" + "".join(f"{total[name]:>13}" for name, _ in BANDS)
                 + f"{total['func']:>7}{total['shift']:>7}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def", type=Path)
    parser.add_argument("--cts-def", type=Path, required=True)
    parser.add_argument("--grt-def", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="*", default=[])
    parser.add_argument("--label", default="")
    parser.add_argument("--endpoints", type=Path, help="write each endpoint pin and its chain's input pin here")
    parser.add_argument("--slack", type=Path, nargs="*", default=[],
                        help="logs of scripts/hold_slack.tcl, one for each mode")
    args = parser.parse_args()
    try:
        for path in [args.final_def, args.cts_def, args.grt_def, args.liberty, *args.lef, *args.slack]:
            if not path.is_file():
                raise ReportError(f"missing file {path}")
        cts = hold_names(args.cts_def)
        grt = hold_names(args.grt_def)
        if not cts <= grt:
            raise ReportError(f"{args.grt_def}: {len(cts - grt)} hold cells of the clock tree stage are missing")
        layout = Layout(args.final_def, read_liberty(args.liberty), read_lef_macros(args.lef))
        rows = classify(layout, [("clock tree", cts), ("global route", grt)])
        unknown = [row for row in rows if row[2] in ("nothing", "logic") and row[3] == ""]
        if unknown:
            raise ReportError(f"{len(unknown)} hold cells reach no pin, first {unknown[0][0]}")
        removed = len((cts | grt) - {row[0] for row in rows})
        print(f"hold cells: {args.label or args.final_def}")
        print(f"hold cells: {len(rows)} in the layout, {removed} of the earlier stages no longer in it")
        print("\nby pin kind:")
        print("\n".join(table(rows, lambda row: row[2])))
        print("\nby SRAM pin or register pin and domain:")
        print("\n".join(table(rows, lambda row: f"{row[2]} {row[3]}")))
        ends = collections.Counter(row[4] for row in rows)
        print(f"\nendpoints: {len(ends)}, cells per endpoint at most {max(ends.values())}")
        if args.slack:
            worst = read_slacks(args.slack, {key_of(row[4]) for row in rows})
            print("\nhold cells by the worst slack that their endpoint would keep without them, any mode:")
            print("\n".join(slack_table(rows, worst)))
        if args.endpoints:
            with open(args.endpoints, "w") as out:
                for instance, stage, kind, domain, end in rows:
                    first, pin = chain_start(layout, instance)
                    fields = [instance, stage, kind, domain, end, f"{first}/{pin}"]
                    out.write(" ".join(field.replace(" ", "_") for field in fields) + "\n")
    except ReportError as error:
        print(f"hold cells: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
