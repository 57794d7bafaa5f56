#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LISTED = re.compile(r"^gate probe: (\S+)$")
FAILURE = re.compile(r"ERROR|BENCH FAIL|[Aa]ssert")


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = next(word[len("+test="):] for word in words if word.startswith("+test="))
        runs.append((name, words))
    return runs


def simulate(command, plusargs, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command + plusargs, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    lines = Path(log).read_text(errors="replace").splitlines()
    return result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"


def first_failure(log):
    for line in Path(log).read_text(errors="replace").splitlines():
        if FAILURE.search(line):
            return line.strip()
    return "no message"


def probe_gate(gate, command, runs, out, timeout):
    folder = out / gate
    folder.mkdir(parents=True, exist_ok=True)
    for name, plusargs in runs:
        log = folder / f"{name}.log"
        passed = simulate(command, plusargs + [f"+hold_gate={gate}"], log, timeout)
        if passed is None:
            return gate, "undecided", name, f"no end within {timeout} s"
        if f"gate probe: {gate} held open" not in log.read_text(errors="replace"):
            return gate, "undecided", name, "the gate was not held"
        if not passed:
            return gate, "caught", name, first_failure(log)
    return gate, "passes", "", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with the probe's file list")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--gates", type=int, required=True, help="clock gates the design must have")
    parser.add_argument("--exempt", nargs="*", default=[], help="gates that may pass every run")
    parser.add_argument("--only", nargs="*", default=[], help="probe these gates alone")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    command = shlex.split(args.sim)
    runs = bench_runs()
    args.out.mkdir(parents=True, exist_ok=True)

    # Gate list and unheld runs
    base = args.out / "base"
    base.mkdir(exist_ok=True)
    gates = []
    for index, (name, plusargs) in enumerate(runs):
        log = base / f"{name}.log"
        if not simulate(command, plusargs + (["+list_gates"] if index == 0 else []), log, args.timeout):
            print(f"gate probe: run {name} fails with no gate held ({log})")
            return 1
        if index == 0:
            gates = sorted({match.group(1) for line in log.read_text().splitlines()
                            if (match := LISTED.match(line))})
    if len(gates) != args.gates:
        print(f"gate probe: {len(gates)} clock gates listed, expected {args.gates}")
        return 1
    unknown = [gate for gate in args.exempt + args.only if gate not in gates]
    if unknown:
        print(f"gate probe: no such gate: {' '.join(unknown)}")
        return 1
    print(f"gate probe: {len(runs)} runs pass with no gate held; {len(gates)} gates")

    # One gate held at a time
    chosen = args.only or gates
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda gate: probe_gate(gate, command, runs, args.out, args.timeout), chosen))

    table = args.out / "table.txt"
    with open(table, "w") as output:
        for gate, verdict, run, message in results:
            output.write(f"{gate}\t{verdict}\t{run}\t{message}\n")
    for gate, verdict, run, message in results:
        print(f"{gate:70s} {verdict:10s} {run:12s} {message[:100]}")

    undecided = [gate for gate, verdict, _, _ in results if verdict == "undecided"]
    survivors = [gate for gate, verdict, _, _ in results if verdict == "passes" and gate not in args.exempt]
    caught = sum(verdict == "caught" for _, verdict, _, _ in results)
    print(f"gate probe: {caught} of {len(results)} gates caught, {len(survivors)} pass every run outside the exempt list, "
          f"{len(undecided)} undecided")
    if undecided or survivors:
        print("GATE PROBE FAIL")
        return 1
    print("GATE PROBE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
