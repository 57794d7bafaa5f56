#!/usr/bin/env python3
"""Prints the integration notes' insertion table from the clock reports of both cell revisions."""
import re
import sys
from pathlib import Path

REVISIONS = ("0.1.3", "0.1.4")
CORNERS = ("slow", "fast")
ROWS = (("func", "clk_dsp", "clk_dsp"), ("func", "clk_fft", "clk_fft"), ("func", "clk_cfg", "clk_cfg"),
        ("shift", "scan_clk", "all"),
        ("capture", "clk_dsp", "clk_dsp"), ("capture", "clk_fft", "clk_fft"), ("capture", "scan_clk", "clk_cfg"))

DOMAIN = re.compile(r"^clocks: (\w+)\s+(\w+)\s+(\w+)\s+registers\s+(\d+)\s+macros (\d+)\s+missing (\d+)\s+mean ([\d.]+)\s+"
                    r"late ([\d.]+) to ([\d.]+)\s+early ([\d.]+) to ([\d.]+) ns$")
ALL = re.compile(r"^clocks: (\w+)\s+(\w+)\s+all\s+registers\s+(\d+)\s+min ([\d.]+)\s+max ([\d.]+)\s+spread ([\d.]+) ns$")


def read(folder, revision, mode, corner):
    path = Path(folder) / revision / f"6_final_{mode}_{corner}.txt"
    if not path.exists():
        raise SystemExit(f"insertion table: missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        if not line.startswith("clocks: "):
            continue
        match = DOMAIN.match(line)
        if match:
            if int(match.group(6)):
                raise SystemExit(f"insertion table: {path}: {match.group(3)} misses {match.group(6)} sinks")
            found[match.group(3)] = {"registers": int(match.group(4)), "macros": int(match.group(5)),
                                     "mean": match.group(7), "first": match.group(8), "last": match.group(9)}
            continue
        match = ALL.match(line)
        if match:
            found["all"] = {"registers": int(match.group(3)), "first": match.group(4), "last": match.group(5)}
            continue
        raise SystemExit(f"insertion table: {path}: unread line: {line}")
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: insertion_table.py CLOCK_REVISIONS_FOLDER")
    folder = sys.argv[1]
    reports = {(revision, mode, corner): read(folder, revision, mode, corner)
               for revision in REVISIONS for mode in ("func", "shift", "capture") for corner in CORNERS}
    print(".. list-table:: Insertion from the clock pin to the register and SRAM clock pins (ns), latest arrival, "
          "range and mean, on each cell revision")
    print("   :header-rows: 1")
    print()
    header = ["Mode", "Clock pin", "Registers"] + [f"{corner.capitalize()}, {revision}"
                                                    for revision in REVISIONS for corner in CORNERS]
    print(f"   * - {header[0]}")
    for text in header[1:]:
        print(f"     - {text}")
    for mode, clock, domain in ROWS:
        first = reports[(REVISIONS[0], mode, "slow")]
        if domain not in first:
            raise SystemExit(f"insertion table: no {domain} in {mode}")
        if domain == "all":
            macros = sum(values["macros"] for key, values in first.items() if key != "all")
            registers = f"all {first['all']['registers']:,} and {macros} SRAMs"
        elif domain == "clk_cfg" and clock == "scan_clk":
            registers = f"the {first[domain]['registers']:,} of ``clk_cfg``"
        else:
            macros = first[domain]["macros"]
            registers = f"{first[domain]['registers']:,}" + (f" and {macros} SRAMs" if macros else "")
        print(f"   * - {mode}")
        print(f"     - ``{clock}``")
        print(f"     - {registers}")
        for revision in REVISIONS:
            for corner in CORNERS:
                values = reports[(revision, mode, corner)].get(domain)
                if values is None:
                    raise SystemExit(f"insertion table: no {domain} in {revision} {mode} {corner}")
                text = f"{values['first']} to {values['last']}"
                if "mean" in values:
                    text += f", mean {values['mean']}"
                print(f"     - {text}")


if __name__ == "__main__":
    main()
