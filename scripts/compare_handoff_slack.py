import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.010
REFERENCE_TOLERANCE_NS = 0.001
WORST_COUNT = 100
SHOWN = 5
FORMS = ("numbers", "reference")
MODES = ("func", "shift", "capture")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = {"max": "setup", "min": "hold"}
LINE = re.compile(r"^handoff: (\w+) (\w+) (\w+) setup (\S+) hold (\S+) unconstrained (\d+)$")
ENDPOINT = re.compile(r"^handoff: endpoint (\w+) (\w+) (\w+) (setup|hold) (\S+) (.+)$")


def plain(name):
    return name.replace("\\", "")


def worst_endpoints(slacks):
    ranked = sorted(slacks.items(), key=lambda item: (item[1], item[0]))
    return ranked[:WORST_COUNT]


# SIGN-OFF ENDPOINTS
# The sign-off's timing session lists one slack for each path group that ends
# at a pin, so a pin takes the worst of them.
def read_signoff(path):
    endpoints = {"setup": {}, "hold": {}}
    worst = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            check = CHECKS[fields[1]]
            pin = plain(fields[5])
            slack = float(fields[4])
            if pin not in endpoints[check] or slack < endpoints[check][pin]:
                endpoints[check][pin] = slack
        elif fields[0] == "worst":
            worst[CHECKS[fields[1]]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ValueError(f"{path} ends early")
    return endpoints, worst


def read_handoff(path):
    endpoints = {"setup": {}, "hold": {}}
    for line in open(path):
        check, slack, pin = line.rstrip("\n").split("\t")
        endpoints[check][plain(pin)] = float(slack)
    return endpoints


def main(signoff_dir, *logs):
    signoff_dir = Path(signoff_dir)
    figures = json.load(open(signoff_dir / "report.json"))["figures"]
    measured = {}
    listed = {}
    endpoint_files = {}
    for path in logs:
        for line in open(path):
            line = line.strip()
            match = LINE.match(line)
            if match:
                form, mode, corner, setup, hold, unconstrained = match.groups()
                measured[form, mode, corner] = (float(setup), float(hold), int(unconstrained))
                endpoint_files[form, mode, corner] = Path(path).with_suffix(".tsv")
                continue
            match = ENDPOINT.match(line)
            if match:
                form, mode, corner, check, slack, pin = match.groups()
                listed.setdefault((form, mode, corner, check), []).append((plain(pin), float(slack)))

    failures = 0

    def fail(text):
        nonlocal failures
        print(f"check: FAIL {text}")
        failures += 1

    # REFERENCE
    # Each mode and corner of the sign-off's own endpoint list must give the
    # worst slack of its report, or it is no reference.
    signoff = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = signoff_dir / "timing" / mode / name / "sta.tsv"
            try:
                endpoints, worst = read_signoff(path)
            except (OSError, KeyError, IndexError, ValueError) as error:
                fail(f"sign-off {mode} {corner}: cannot read its endpoints ({error})")
                continue
            good = True
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                if not endpoints[check] or key not in figures or check not in worst:
                    fail(f"sign-off {mode} {corner} {check}: no endpoints, worst line or {key}")
                    good = False
                    continue
                lowest = min(endpoints[check].values())
                for value, source in ((lowest, "its worst endpoint"), (worst[check], "its worst line")):
                    if abs(value - figures[key]) > REFERENCE_TOLERANCE_NS:
                        fail(f"sign-off {mode} {corner} {check}: {source} {value:.4f} ns against the report's {figures[key]:.4f} ns")
                        good = False
            if good:
                signoff[mode, corner] = endpoints

    rows = []
    for form in FORMS:
        for mode in MODES:
            for corner, name in CORNERS.items():
                label = f"{form} {mode} {corner}"
                if (form, mode, corner) not in measured:
                    fail(f"{label}: no result line in the logs")
                    continue
                setup, hold, unconstrained = measured[form, mode, corner]
                row = [mode, corner, form]

                # WORST SLACK
                for check, value in (("setup", setup), ("hold", hold)):
                    key = f"{check}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        fail(f"{label}: the sign-off report has no {key}")
                        row += ["", f"{value:.4f}", ""]
                        continue
                    difference = value - figures[key]
                    row += [f"{figures[key]:.4f}", f"{value:.4f}", f"{difference * 1000:+.1f}"]
                    if abs(difference) > TOLERANCE_NS:
                        fail(f"{label} {check}: {value:.4f} ns against the sign-off's {figures[key]:.4f} ns")

                # WORST ENDPOINTS
                # The hand-off's worst 100 are held to the sign-off's slack at
                # the same pin, and the sign-off's worst 100 must be timed in
                # the hand-off and held alike.
                try:
                    handoff = read_handoff(endpoint_files[form, mode, corner])
                except (OSError, KeyError, ValueError) as error:
                    fail(f"{label}: cannot read the hand-off's endpoints ({error})")
                    handoff = None
                for check in ("setup", "hold"):
                    mine = listed.get((form, mode, corner, check), [])
                    if handoff is None or (mode, corner) not in signoff:
                        row.append("")
                        continue
                    theirs = signoff[mode, corner][check]
                    timed = handoff[check]
                    if len(mine) < WORST_COUNT:
                        fail(f"{label} {check}: {len(mine)} worst endpoints in the log, not {WORST_COUNT}")
                    session_worst = setup if check == "setup" else hold
                    if mine and abs(mine[0][1] - session_worst) > REFERENCE_TOLERANCE_NS:
                        fail(f"{label} {check}: the worst endpoint {mine[0][1]:.4f} ns is not the session's worst slack")
                    pins = [pin for pin, _ in mine]
                    pins += [pin for pin, _ in worst_endpoints(theirs) if pin not in set(pins)]
                    largest = 0.0
                    bad = []
                    for pin in pins:
                        if pin not in theirs:
                            bad.append(f"{label} {check} endpoint {pin}: not timed in the sign-off")
                        elif pin not in timed:
                            bad.append(f"{label} {check} endpoint {pin}: not timed in the hand-off, "
                                       f"{theirs[pin]:.4f} ns in the sign-off")
                        else:
                            difference = timed[pin] - theirs[pin]
                            largest = max(largest, abs(difference))
                            if abs(difference) > TOLERANCE_NS:
                                bad.append(f"{label} {check} endpoint {pin}: {timed[pin]:.4f} ns "
                                           f"against the sign-off's {theirs[pin]:.4f} ns")
                    for text in bad[:SHOWN]:
                        fail(text)
                    if len(bad) > SHOWN:
                        fail(f"{label} {check}: {len(bad) - SHOWN} more endpoints")
                    row.append(f"{largest * 1000:.1f}")

                row.append(str(unconstrained))
                if unconstrained:
                    fail(f"{label}: {unconstrained} unconstrained endpoints")
                rows.append(row)

    header = ["Mode", "Corner", "Port delays", "Setup, sign-off", "Setup, hand-off", "Difference (ps)",
              "Hold, sign-off", "Hold, hand-off", "Difference (ps)", "Setup, worst 100 (ps)",
              "Hold, worst 100 (ps)",
              "Unconstrained"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"The worst {WORST_COUNT} columns give the largest difference at the worst {WORST_COUNT} endpoints of each side.")

    if failures:
        print(f"check: FAIL {failures} differences or gaps")
        return 1
    print(f"check: all {len(rows)} sessions within {TOLERANCE_NS * 1000:.0f} ps of the sign-off, "
          f"at the worst slack and the worst {WORST_COUNT} endpoints of each side, no unconstrained endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
