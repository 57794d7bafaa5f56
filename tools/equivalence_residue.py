#!/usr/bin/env python3
"""Holds a run of the final equivalence check to a full proof and to the committed list of netlist edits."""
import json
import re
import sys
from pathlib import Path

MERGED = re.compile(r"^netlist: (merged \S+ into \S+) \(\d+ loads\)$")
WRITTEN = re.compile(r"^netlist: \d+ instances written, fillers left out:")
ENTRY = re.compile(r"^(\S+ \S+(?: into \S+)?)\s{2,}(\S.*)$")
SPARE_FLOP = re.compile(r"^\s*sg13g2_\S+ (spare_\d+_flop_\d+) \(", re.MULTILINE)


def generated_entries(run, report, status, problems):
    entries = []
    for line in (run / "netlist.log").read_text().splitlines():
        if not line.startswith("netlist: "):
            continue
        merged = MERGED.match(line)
        if merged:
            entries.append((merged.group(1), "clock gate copy merged"))
        elif not WRITTEN.match(line):
            problems.append(f"unparsed netlist line: {line}")

    # Points that the proof left open or found apart
    if status != 0:
        diagnosis = report.get("diagnosis") or {}
        for point in diagnosis.get("open") or []:
            entries.append((f"undecided {point['point']}", point.get("reason", "no reason given")))
        for point in diagnosis.get("failing") or []:
            entries.append((f"differs {point.get('point', point)}", "a difference"))
        if not diagnosis.get("open") and not diagnosis.get("failing"):
            entries.append(("unanswered design", report.get("why", "no reason given")))
    return entries


def committed_entries(path, problems):
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        entry = ENTRY.match(line)
        if not entry:
            problems.append(f"{path}:{number}: no entry with its cause")
            continue
        entries[entry.group(1)] = entry.group(2)
    return entries


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: equivalence_residue.py RUN_FOLDER RESIDUE_FILE [BASE_RUN_FOLDER]")
    run = Path(sys.argv[1])
    problems = []

    status = int((run / "status").read_text().strip())
    report = json.loads((run / "report.json").read_text())
    golden = report["designs"][0]["compare_points"]
    comparison = report["comparison"]
    print(f"compare points: {golden['collected']} ({golden['top_outputs']} outputs, "
          f"{golden['sequential_inputs']} sequential inputs, {golden['other']} macro pins), "
          f"{comparison['compare_points_compared']} compared, {comparison['sat_result']}, "
          f"{report['resources']['wall_s']:.0f} s")

    if status != 0 or report["verdict"] != "EQUIVALENT":
        problems.append(f"no full proof: exit {status}, verdict {report['verdict']}")
    if comparison["compare_points_compared"] != golden["collected"]:
        problems.append(f"{golden['collected'] - comparison['compare_points_compared']} compare points not compared")

    # Residue
    generated = generated_entries(run, report, status, problems)
    (run / "residue.txt").write_text("".join(f"{entry}  {note}\n" for entry, note in generated))
    committed = committed_entries(Path(sys.argv[2]), problems)
    found = [entry for entry, _ in generated]
    for entry, note in generated:
        if entry not in committed:
            problems.append(f"not accounted for: {entry} ({note})")
    for entry in committed:
        if entry not in found:
            problems.append(f"listed but not found: {entry}")
    print(f"residue: {len(generated)} entries, {len(committed)} accounted for")

    # Spare flops are read as registers that nothing observes
    if len(sys.argv) == 4:
        base = json.loads((Path(sys.argv[3]) / "report.json").read_text())
        spares = len(SPARE_FLOP.findall((run / "inputs" / "netlist.v").read_text()))
        extra = report["counted"]["stores"][1] - base["counted"]["stores"][1]
        print(f"spare flops: {spares} in the netlist, {extra} more candidate registers than the base run")
        if spares == 0 or extra != spares:
            problems.append("the spare flops are not read as registers of the candidate")

    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
