#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

CELL = re.compile(r"\)\s*(\S+)\s*\((.*?)\);", re.DOTALL)
Q_PIN = re.compile(r"\.Q\(\s*\\?([^\s\[)]+)")
POINT = re.compile(r"^(\S+?)(?:\[\d+\])?:\w+$")


def golden_registers(reference):
    registers = {}
    for cell in CELL.finditer(reference.read_text()):
        output = Q_PIN.search(cell.group(2))
        if output:
            registers[cell.group(1)] = output.group(1)
    return registers


def register_of(point, registers):
    cell = POINT.match(point)
    if not cell:
        return None
    return registers.get(cell.group(1), cell.group(1))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: equivalence_differences.py RUN_FOLDER NEW_REGISTER CHANGED_REGISTER...")
    run = Path(sys.argv[1])
    new = sys.argv[2]
    changed = set(sys.argv[3:])
    problems = []

    status = int((run / "status").read_text().strip())
    report = json.loads((run / "report.json").read_text())
    registers = golden_registers(run / "inputs" / "reference.v")
    diagnosis = report.get("diagnosis") or {}
    print(f"exit {status}, verdict {report['verdict']}")
    if status != 1 or report["verdict"] != "NOT-EQUIVALENT":
        problems.append("no difference found")

    # Outputs and register inputs that differ
    for difference in report["comparison"].get("differences") or []:
        print(f"differs at output {difference['golden']} after {difference.get('frames', '?')} frames")
    failing = diagnosis.get("failing") or []
    if not failing:
        problems.append("no failing compare point in the diagnosis")
    for point in failing:
        register = register_of(point["golden"], registers)
        print(f"differs {point['golden']} ({register}), candidate {point['candidate']}")
        if register not in changed:
            problems.append(f"difference outside the changed registers: {point['golden']} ({register})")

    # Registers of the golden without partner
    unpartnered = [register_of(entry["register"] + ":q", registers)
                   for entry in diagnosis.get("unmatched") or []
                   if entry["design"] == "golden" and entry["cause"] == "no partner"]
    print(f"golden registers without partner: {len(unpartnered)}, {new} {'among them' if new in unpartnered else 'not among them'}")
    if new not in unpartnered:
        problems.append(f"{new} found a partner")

    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
