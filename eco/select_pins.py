"""Choose the hold delay cell for each endpoint from the ECO's timing logs."""
import argparse
import re
import sys

# DELAY CELLS
# The least delay of each cell at the fast corner and its most at the slow
# corner, at the slews and loads of a single flop input, in ns.
DELAY_CELLS = [
    ("sg13g2_dlygate4sd1_1", 0.075, 0.40),
    ("sg13g2_dlygate4sd2_1", 0.11, 0.48),
    ("sg13g2_dlygate4sd3_1", 0.23, 0.80),
]

LINE = re.compile(r"^eco: (endpoint|pin|worst) (\S+) (\S+) (\S+) (min|max) (.*)$")


def read_logs(paths):
    holds = {}
    setups = {}
    sessions = 0
    for path in paths:
        worst_seen = False
        with open(path) as log:
            for text in log:
                match = LINE.match(text.rstrip("\n"))
                if not match:
                    continue
                kind, revision, mode, corner, delay, rest = match.groups()
                if kind == "worst":
                    worst_seen = True
                    continue
                fields = rest.split()
                if kind == "endpoint" and delay == "min":
                    name, slack = fields[0], float(fields[1])
                    holds.setdefault(name, []).append((slack, revision, mode))
                elif kind == "pin" and delay == "max":
                    name, value = fields[0], fields[1]
                    if value == "missing":
                        sys.exit(f"select: {name} is missing in {path}")
                    if value != "untimed":
                        setups.setdefault(name, []).append((float(value), revision, mode))
        if not worst_seen:
            sys.exit(f"select: {path} holds no timing result")
        sessions += 1
    return holds, setups, sessions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--guard", type=float, default=0.01)
    parser.add_argument("--setup-floor", type=float, default=0.2)
    parser.add_argument("--pins", required=True, help="candidate pins, written from the hold logs")
    parser.add_argument("--cells", help="chosen cells, written once the setup logs are read")
    parser.add_argument("--hold", nargs="+", required=True)
    parser.add_argument("--setup", nargs="*", default=[])
    args = parser.parse_args()

    holds, _, hold_sessions = read_logs(args.hold)
    with open(args.pins, "w") as pins:
        for name in sorted(holds):
            pins.write(name + "\n")
    print(f"select: {len(holds)} endpoints under {args.margin} ns in {hold_sessions} hold sessions")
    if args.cells is None:
        return

    _, setups, setup_sessions = read_logs(args.setup)
    chosen = []
    refused = []
    for name in sorted(holds, key=lambda pin: min(holds[pin])[0]):
        hold, revision, mode = min(holds[name])
        need = args.margin + args.guard - hold
        cell = next((entry for entry in DELAY_CELLS if entry[1] >= need), None)
        setup = min(setups[name])[0] if name in setups else None
        if cell is None:
            refused.append(f"{name} needs {need:.3f} ns")
        elif setup is not None and setup < cell[2] + args.setup_floor:
            refused.append(f"{name} has {setup:.3f} ns of setup for {cell[0]}")
        else:
            chosen.append((name, cell[0], hold, revision, mode, setup))
    with open(args.cells, "w") as cells:
        for name, cell, hold, revision, mode, setup in chosen:
            setup_text = "untimed" if setup is None else f"{setup:.4f}"
            cells.write(f"{name} {cell} {hold:.4f} {revision} {mode} {setup_text}\n")
    for reason in refused:
        print(f"select: refused {reason}")
    print(f"select: {len(chosen)} delay cells from {hold_sessions} hold and {setup_sessions} setup sessions, {len(refused)} refused")
    if refused:
        sys.exit(1)


if __name__ == "__main__":
    main()
