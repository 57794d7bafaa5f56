#!/usr/bin/env python3
"""Holds the routed clock trees to the specification's insertion, skew and capture targets."""
import re
import sys
from pathlib import Path

INSERTION_NS = 2.7
SKEW_NS = 0.6
CAPTURE_NS = 0.150
SHIFT_WINDOW_NS = 0.5
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
DOMAINS = ("clk_dsp", "clk_fft", "clk_cfg")

LINE = re.compile(r"^clocks: (\w+)\s+(\w+)\s+(\w+)\s+registers\s+(\d+)\s+(?:mean ([\d.]+)\s+)?"
                  r"min ([\d.]+)\s+max ([\d.]+)\s+spread ([\d.]+) ns$")


def read_reports(folder, stage):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{stage}_{mode}_{corner}.txt"
            if not path.exists():
                raise SystemExit(f"clock check: FAIL  missing report {path}")
            for line in path.read_text().splitlines():
                if not line.startswith("clocks: ") or "/A_CLK" in line:
                    continue
                match = LINE.match(line)
                if not match:
                    raise SystemExit(f"clock check: FAIL  unparsed line in {path}: {line}")
                mode_read, corner_read, domain = match.group(1, 2, 3)
                mean, low, high, spread = (float(v) if v else None for v in match.group(5, 6, 7, 8))
                figures.setdefault((mode_read, corner_read, domain), []).append((mean, low, high, spread))
    return figures


def main(folder, stage):
    figures = read_reports(folder, stage)
    failures = 0

    def judge(ok, text):
        nonlocal failures
        print(f"clock check: {'pass' if ok else 'FAIL'}  {text}")
        failures += not ok

    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS:
                rows = figures.get((mode, corner, domain))
                if not rows:
                    judge(False, f"{mode} {corner} {domain}: no figures")
                    continue
                high = max(row[2] for row in rows)
                spread = max(row[3] for row in rows)
                judge(high <= INSERTION_NS, f"{mode} {corner} {domain} insertion {high:.3f} ns (at most {INSERTION_NS})")
                judge(spread <= SKEW_NS, f"{mode} {corner} {domain} skew {spread:.3f} ns (at most {SKEW_NS})")
    for corner in CORNERS:
        for domain in DOMAINS:
            functional = figures.get(("func", corner, domain))
            capture = figures.get(("capture", corner, domain))
            if not functional or not capture or len(functional) != len(capture):
                judge(False, f"capture against functional, {corner} {domain}: no figures")
                continue
            difference = max(abs(c[0] - f[0]) for c, f in zip(capture, functional))
            judge(difference <= CAPTURE_NS,
                  f"capture against functional, {corner} {domain}: {difference * 1000:.0f} ps (at most 150)")
        shift = figures.get(("shift", corner, "all"))
        if not shift:
            judge(False, f"shift {corner}: no figures for all registers")
            continue
        window = max(row[3] for row in shift)
        judge(window <= SHIFT_WINDOW_NS, f"shift {corner}: every register within {window:.3f} ns (window {SHIFT_WINDOW_NS})")
    print("clock check: all passed" if failures == 0 else f"clock check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
