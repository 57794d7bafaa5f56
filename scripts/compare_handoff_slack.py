import json
import re
import sys

TOLERANCE_NS = 0.010
FORMS = ("numbers", "reference")
MODES = ("func", "shift", "capture")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^handoff: (\w+) (\w+) (\w+) setup (\S+) hold (\S+) unconstrained (\d+)$")


def main(report_path, *logs):
    figures = json.load(open(report_path))["figures"]
    measured = {}
    for path in logs:
        for line in open(path):
            match = LINE.match(line.strip())
            if match:
                form, mode, corner, setup, hold, unconstrained = match.groups()
                measured[form, mode, corner] = (float(setup), float(hold), int(unconstrained))

    failures = 0
    rows = []
    for form in FORMS:
        for mode in MODES:
            for corner, name in CORNERS.items():
                label = f"{form} {mode} {corner}"
                if (form, mode, corner) not in measured:
                    print(f"check: FAIL {label}: no result line in the logs")
                    failures += 1
                    continue
                setup, hold, unconstrained = measured[form, mode, corner]
                row = [mode, corner, form]
                for check, value in (("setup", setup), ("hold", hold)):
                    key = f"{check}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        print(f"check: FAIL {label}: the sign-off report has no {key}")
                        failures += 1
                        row += ["", f"{value:.4f}", ""]
                        continue
                    difference = value - figures[key]
                    row += [f"{figures[key]:.4f}", f"{value:.4f}", f"{difference * 1000:+.1f}"]
                    if abs(difference) > TOLERANCE_NS:
                        print(f"check: FAIL {label} {check}: {value:.4f} ns against the sign-off's {figures[key]:.4f} ns")
                        failures += 1
                row.append(str(unconstrained))
                if unconstrained:
                    print(f"check: FAIL {label}: {unconstrained} unconstrained endpoints")
                    failures += 1
                rows.append(row)

    header = ["Mode", "Corner", "Port delays", "Setup, sign-off", "Setup, hand-off", "Difference (ps)",
              "Hold, sign-off", "Hold, hand-off", "Difference (ps)", "Unconstrained"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    if failures:
        print(f"check: FAIL {failures} differences or gaps")
        return 1
    print(f"check: all {len(rows)} sessions within {TOLERANCE_NS * 1000:.0f} ps of the sign-off, no unconstrained endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
