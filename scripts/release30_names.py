#!/usr/bin/env python3
"""Gives the narrowed registers of release 4.0 release 3.0's bit numbers in a netlist copy.

Release 4.0 keeps only the upper bits of some registers and numbers them from
0 (commit 3e653de), so bit k of the netlist is bit k + offset of release 3.0's
RTL. The proof against release 3.0 leaves registers free, so names only guide
its search; with the old numbers it pairs the bits as they were. The offsets
hold at 3 taps, the build of record.
"""

import re
import sys

OFFSETS = [
    (r"u_dsp_core\.u_chan_est\.noise_residual\[\d+\]", 4),
    (r"u_dsp_core\.u_chan_est\.pair_difference\[\d+\]", 1),
    (r"u_dsp_core\.u_chan_est\.product_difference\[\d+\]", 1),
    (r"u_in_stage\.product\[\d+\]", 5),
    (r"u_dsp_core\.u_smooth_h[01]_[iq]\.pre_added\[\d+\]", 1),
    (r"u_dsp_core\.u_smooth_h[01]_[iq]\.low_planes", 5),
    (r"u_dsp_core\.u_smooth_h[01]_[iq]\.high_planes", 4),
    (r"u_dsp_core\.u_smooth_h[01]_[iq]\.sign_plane", 4),
]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    counts = {}
    for stem, offset in OFFSETS:
        pattern = re.compile(r"(" + stem + r")\[(\d+)\]")

        def renumber(match, stem=stem, offset=offset):
            counts[stem] = counts.get(stem, 0) + 1
            return f"{match.group(1)}[{int(match.group(2)) + offset}]"

        text = pattern.sub(renumber, text)
    missing = [stem for stem, _ in OFFSETS if not counts.get(stem)]
    if missing:
        sys.exit(f"release 3.0 names: nothing renumbered for {', '.join(missing)}")
    open(target, "w").write(text)
    for stem, _ in OFFSETS:
        print(f"release 3.0 names: {counts[stem]} names of {stem}")


if __name__ == "__main__":
    main()
