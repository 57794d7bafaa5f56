#!/usr/bin/env python3
"""Holds the routed clock trees to the specification's insertion, skew, capture and pointer targets."""
import re
import sys
from pathlib import Path

INSERTION_NS = 2.7
SKEW_NS = 0.6
DOMAIN_SKEW_NS = {"clk_dsp": 0.16, "clk_fft": 0.08, "clk_cfg": 0.08}
CAPTURE_NS = 0.150
SHIFT_WINDOW_NS = 0.5
POINTER_SKEW_NS = 8.333
SRAMS = 8
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
DOMAINS = ("clk_dsp", "clk_fft", "clk_cfg")
POINTERS = {"write_gray": "clk_dsp", "read_gray": "clk_fft"}

SINK = re.compile(r"^sink: (\w+) (\w+) (\w+) (\S+) (?:late ([\d.]+) early ([\d.]+)|(no pin|no arrival))$")
SUMMARY = re.compile(r"^clocks: (\w+)\s+(\w+)\s+(\w+)\s+registers\s+(\d+)\s+macros (\d+)\s+missing (\d+)(?:\s|$)")
ALL = re.compile(r"^clocks: (\w+)\s+(\w+)\s+all\s+registers\s+(\d+)\s+min ([\d.]+)\s+max ([\d.]+)\s+spread ([\d.]+) ns$")
GATE = re.compile(r"^gate: (\w+) (\w+) (\w+) (\S+) level (\d+) (?:clock late ([\d.]+) early ([\d.]+) sinks (\d+) "
                  r"gates (\d+) late ([\d.]+) to ([\d.]+) spread ([\d.]+) enable (-?[\d.]+|none)|(no arrival))$")
GATE_SINK = re.compile(r"^gate sink: (\w+) (\w+) (\w+) (\S+) (\S+) (?:([\d.]+)|(none))$")
POINTER = re.compile(r"^pointer: (\w+) (\w+) (\w+) (\d) from (\S+) data late ([\d.]+) early ([\d.]+) "
                     r"clock late ([\d.]+) early ([\d.]+)$")


class Figures:
    def __init__(self):
        self.sinks = {}       # (mode, corner, domain) -> {pin: (late, early) or None}
        self.counts = {}      # (mode, corner, domain) -> (registers, macros, missing)
        self.windows = {}     # (mode, corner) -> spread over all registers
        self.pointers = {}    # (mode, corner, pointer) -> {bit: (source, late, early, clock late, clock early)}
        self.gates = {}       # (mode, corner, domain) -> {gate: dict of its figures, or None}
        self.gate_sinks = {}  # (mode, corner, domain) -> {gate: {pin: late or None}}
        self.unparsed = []


def read_reports(folder, stage):
    figures = Figures()
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{stage}_{mode}_{corner}.txt"
            if not path.exists():
                raise SystemExit(f"clock check: FAIL  missing report {path}")
            for line in path.read_text().splitlines():
                if line.startswith("sink: "):
                    match = SINK.match(line)
                    if match:
                        key = match.group(1, 2, 3)
                        times = None if match.group(7) else (float(match.group(5)), float(match.group(6)))
                        figures.sinks.setdefault(key, {})[match.group(4)] = times
                        continue
                elif line.startswith("clocks: "):
                    match = ALL.match(line)
                    if match:
                        figures.windows[match.group(1, 2)] = float(match.group(6))
                        continue
                    match = SUMMARY.match(line)
                    if match:
                        figures.counts[match.group(1, 2, 3)] = tuple(int(v) for v in match.group(4, 5, 6))
                        continue
                elif line.startswith("gate: "):
                    match = GATE.match(line)
                    if match:
                        gate = match.group(4).replace("\\", "")
                        figures.gates.setdefault(match.group(1, 2, 3), {})[gate] = None if match.group(14) else {
                            "level": int(match.group(5)), "late": float(match.group(6)), "early": float(match.group(7)),
                            "sinks": int(match.group(8)), "gates": int(match.group(9)), "spread": float(match.group(12)),
                            "enable": None if match.group(13) == "none" else float(match.group(13))}
                        continue
                elif line.startswith("gate sink: "):
                    match = GATE_SINK.match(line)
                    if match:
                        gate = match.group(4).replace("\\", "")
                        sinks = figures.gate_sinks.setdefault(match.group(1, 2, 3), {}).setdefault(gate, {})
                        sinks[match.group(5)] = None if match.group(7) else float(match.group(6))
                        continue
                elif line.startswith("pointer: "):
                    match = POINTER.match(line)
                    if match:
                        bits = figures.pointers.setdefault(match.group(1, 2, 3), {})
                        bits[int(match.group(4))] = (match.group(5).replace("\\", ""),
                                                     *(float(v) for v in match.group(6, 7, 8, 9)))
                        continue
                else:
                    continue
                figures.unparsed.append(f"{path.name}: {line}")
    return figures


def main(folder, stage):
    figures = read_reports(folder, stage)
    failures = 0

    def judge(ok, text):
        nonlocal failures
        print(f"clock check: {'pass' if ok else 'FAIL'}  {text}")
        failures += not ok

    def note(text):
        print(f"clock check:       {text}")

    for line in figures.unparsed:
        judge(False, f"unparsed line in {line}")

    # SINKS
    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS:
                key = (mode, corner, domain)
                sinks = figures.sinks.get(key, {})
                if key not in figures.counts or not sinks:
                    judge(False, f"{mode} {corner} {domain}: no figures")
                    continue
                registers, macros, _ = figures.counts[key]
                missing = [pin for pin, times in sinks.items() if times is None]
                timed_srams = sum(1 for pin, times in sinks.items() if pin.endswith("/A_CLK") and times)
                timed_registers = len(sinks) - len(missing) - timed_srams
                judge(len(sinks) == registers + macros and not missing,
                      f"{mode} {corner} {domain}: {timed_registers} of {registers} registers and {timed_srams} "
                      f"of {macros} SRAM clock pins timed, {len(missing)} without a pin or an arrival")
                timed = [times for times in sinks.values() if times]
                if not timed:
                    continue
                late = [times[0] for times in timed]
                early = [times[1] for times in timed]
                judge(max(late) <= INSERTION_NS,
                      f"{mode} {corner} {domain} insertion {max(late):.3f} ns (at most {INSERTION_NS})")
                limit = min(SKEW_NS, DOMAIN_SKEW_NS[domain])
                judge(max(late) - min(late) <= limit,
                      f"{mode} {corner} {domain} skew, late {max(late) - min(late):.3f} ns (at most {limit})")
                judge(max(early) - min(early) <= limit,
                      f"{mode} {corner} {domain} skew, early {max(early) - min(early):.3f} ns (at most {limit})")
                srams = [times[0] for pin, times in sinks.items() if pin.endswith("/A_CLK") and times]
                registers_late = [times[0] for pin, times in sinks.items() if not pin.endswith("/A_CLK") and times]
                if srams and registers_late:
                    note(f"{mode} {corner} {domain} SRAM clock pins {min(srams):.3f} to {max(srams):.3f} ns, "
                         f"registers {min(registers_late):.3f} to {max(registers_late):.3f} ns")

    # CLOCK GATES
    # Every gate must have an arrival, and the sinks that each gate clocks
    # through buffers must all be among its domain's timed sinks, which
    # together they must make up, so that insertion and skew count every
    # gated register at every level. A gate's enable must meet setup in the
    # modes where it is timed: below the root gates in func and capture, and
    # at a root gate wherever its enable is timed. In shift the test enable
    # holds every gate open.
    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS:
                key = (mode, corner, domain)
                gates = figures.gates.get(key, {})
                if not gates:
                    judge(False, f"{mode} {corner} {domain}: no clock gates reported")
                    continue
                silent = sorted(gate for gate, figure in gates.items() if figure is None)
                judge(not silent, f"{mode} {corner} {domain}: {len(gates) - len(silent)} of {len(gates)} clock gates "
                      f"with an arrival" + (f", none at {silent[0]}" if silent else ""))
                domain_sinks = {pin for pin, times in figures.sinks.get(key, {}).items() if times}
                gated = {}
                for gate, sinks in figures.gate_sinks.get(key, {}).items():
                    for pin, late in sinks.items():
                        gated[pin] = late
                counted = [gate for gate, figure in gates.items()
                           if figure and figure["sinks"] != len(figures.gate_sinks.get(key, {}).get(gate, {}))]
                uncounted = sorted(pin for pin in gated if pin not in domain_sinks)
                ungated = sorted(pin for pin in domain_sinks if pin not in gated)
                levels = sorted({figure["level"] for figure in gates.values() if figure})
                judge(not uncounted and not ungated and not counted and all(late is not None for late in gated.values()),
                      f"{mode} {corner} {domain}: {len(gated)} sinks behind {len(gates)} gates at levels "
                      f"{', '.join(map(str, levels))}, {len(uncounted)} left out of the domain's figures, "
                      f"{len(ungated)} of the domain behind no gate, {len(counted)} gates whose sink list is short")
                spread = max((figure["spread"] for figure in gates.values() if figure), default=0.0)
                widest = max((gate for gate, figure in gates.items() if figure),
                             key=lambda gate: gates[gate]["spread"], default="none")
                judge(spread <= SKEW_NS, f"{mode} {corner} {domain}: widest gate spread {spread:.3f} ns at {widest} "
                      f"(at most {SKEW_NS})")
                if mode == "shift":
                    continue
                timed = {gate: figure["enable"] for gate, figure in gates.items()
                         if figure and (figure["level"] > 0 or figure["enable"] is not None)}
                untimed = sorted(gate for gate, slack in timed.items() if slack is None)
                worst = min((gate for gate in timed if timed[gate] is not None), key=lambda gate: timed[gate],
                            default=None)
                judge(not untimed and worst is not None and timed[worst] >= 0,
                      f"{mode} {corner} {domain}: enable setup at {len(timed)} gates, worst "
                      + (f"{timed[worst]:.3f} ns at {worst}" if worst else "none")
                      + (f", {len(untimed)} untimed ({untimed[0]})" if untimed else ""))
                if mode == "func" and corner == "slow":
                    for gate, figure in sorted(gates.items(), key=lambda item: item[1]["late"] if item[1] else 0):
                        if figure:
                            note(f"gate {gate} level {figure['level']}: clock {figure['late']:.3f} ns, "
                                 f"{figure['sinks']} sinks spread {figure['spread']:.3f} ns, enable "
                                 + ("none" if figure["enable"] is None else f"{figure['enable']:.3f} ns"))

    # SRAMS
    srams_seen = {pin for key, sinks in figures.sinks.items() for pin in sinks if pin.endswith("/A_CLK")}
    outside = sorted({pin for key, sinks in figures.sinks.items() if key[2] not in DOMAINS for pin in sinks})
    judge(len(srams_seen) == SRAMS and not outside,
          f"{len(srams_seen)} SRAM clock pins found (expected {SRAMS}), {len(outside)} outside every domain")

    # CAPTURE AGAINST FUNCTIONAL
    # Judged on the larger of the difference of the domain means and the
    # worst difference at one sink.
    for corner in CORNERS:
        for domain in DOMAINS:
            functional = figures.sinks.get(("func", corner, domain), {})
            capture = figures.sinks.get(("capture", corner, domain), {})
            common = [pin for pin in functional if functional[pin] and capture.get(pin)]
            if not common or set(functional) != set(capture):
                judge(False, f"capture against functional, {corner} {domain}: sinks differ or no figures")
                continue
            mean = abs(sum(capture[pin][0] for pin in common) - sum(functional[pin][0] for pin in common)) / len(common)
            worst_pin = max(common, key=lambda pin: abs(capture[pin][0] - functional[pin][0]))
            worst = abs(capture[worst_pin][0] - functional[worst_pin][0])
            judge(max(mean, worst) <= CAPTURE_NS,
                  f"capture against functional, {corner} {domain}: means {mean * 1000:.0f} ps, worst sink "
                  f"{worst * 1000:.0f} ps at {worst_pin} (at most {CAPTURE_NS * 1000:.0f})")

    # CAPTURE AGAINST FUNCTIONAL AT THE GATES
    for corner in CORNERS:
        for domain in DOMAINS:
            functional = figures.gates.get(("func", corner, domain), {})
            capture = figures.gates.get(("capture", corner, domain), {})
            common = [gate for gate in functional if functional[gate] and capture.get(gate)]
            if not common or set(functional) != set(capture):
                judge(False, f"capture against functional at the gates, {corner} {domain}: gates differ or no figures")
                continue
            worst = max(common, key=lambda gate: abs(capture[gate]["late"] - functional[gate]["late"]))
            difference = abs(capture[worst]["late"] - functional[worst]["late"])
            judge(difference <= CAPTURE_NS,
                  f"capture against functional at the gates, {corner} {domain}: {difference * 1000:.0f} ps at {worst} "
                  f"(at most {CAPTURE_NS * 1000:.0f})")

    # SHIFT WINDOW
    for corner in CORNERS:
        window = figures.windows.get(("shift", corner))
        if window is None:
            judge(False, f"shift {corner}: no figures for all registers")
            continue
        judge(window <= SHIFT_WINDOW_NS, f"shift {corner}: every register within {window:.3f} ns (window {SHIFT_WINDOW_NS})")

    # GRAY POINTERS
    # The window of the four bits at the first synchronizer stage, launch
    # clock latency included, taken both at the data pins and against each
    # stage's own clock arrival; the larger is judged.
    for corner in CORNERS:
        for pointer, reader in POINTERS.items():
            bits = figures.pointers.get(("func", corner, pointer), {})
            sources_ok = sorted(bits) == [0, 1, 2, 3] and all(
                source.startswith(f"u_cdc_fifo.{pointer}[{bit}]") for bit, (source, *_) in bits.items())
            if not sources_ok:
                judge(False, f"pointer {pointer} into {reader}, {corner}: bits missing or not launched by the pointer")
                continue
            at_pins = max(bit[1] for bit in bits.values()) - min(bit[2] for bit in bits.values())
            against_clock = (max(bit[1] - bit[4] for bit in bits.values())
                             - min(bit[2] - bit[3] for bit in bits.values()))
            judge(max(at_pins, against_clock) <= POINTER_SKEW_NS,
                  f"pointer {pointer} into {reader}, {corner}: skew {at_pins:.3f} ns at the data pins, "
                  f"{against_clock:.3f} ns against the stage clocks (at most {POINTER_SKEW_NS})")

    print("clock check: all passed" if failures == 0 else f"clock check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
