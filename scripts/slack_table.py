#!/usr/bin/env python3
"""Prints the worst setup and hold slack of every mode and corner of two sign-off reports as an RST table."""
import json
import sys

MODES = ("func", "shift", "capture")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    values = report.get("figures")
    if not isinstance(values, dict):
        raise SystemExit(f"slack table: no figures in {path}")
    return values


def slack(values, path, side, mode, corner):
    key = f"{side}_slack_{mode}_{corner}_ns"
    if key not in values:
        raise SystemExit(f"slack table: {path} lacks {key}")
    return float(values[key])


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: slack_table.py BEFORE_LABEL BEFORE.json AFTER_LABEL AFTER.json")
    before_label, before_path, after_label, after_path = sys.argv[1:]
    before = figures(before_path)
    after = figures(after_path)
    header = ("Mode", "Corner", f"Setup, {before_label}", f"Setup, {after_label}",
              f"Hold, {before_label}", f"Hold, {after_label}")
    rows = []
    for mode in MODES:
        for short, corner in CORNERS:
            rows.append((mode, short,
                         f"{slack(before, before_path, 'setup', mode, corner):+.3f}",
                         f"{slack(after, after_path, 'setup', mode, corner):+.3f}",
                         f"{slack(before, before_path, 'hold', mode, corner):+.3f}",
                         f"{slack(after, after_path, 'hold', mode, corner):+.3f}"))
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
