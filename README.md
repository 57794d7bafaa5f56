# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas
on `clk_fft` (98.304 MHz), estimates and smooths the channel, combines the
antennas by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved
soft bits to the time deinterleaver in 32-bit beats on `clk_dsp` (120 MHz).
An AXI4-Lite slave on `clk_cfg` holds the registers, and eight single-port
SRAMs hold the channel estimates, the previous symbol and the soft bits. The
design is one flat level, so its sign-off timing is flat.

![Routed layout, release 3.0](runs/routed.png)

The current release is 3.0, commit fcf9c02 (`runs/release-3.0.rst`). On a
clean clone of it, `make signoff THREADS=12` (release run 36) gave **SIGNOFF
PASS** on both cell revisions with `--record` and then with `--release`, and
every project script and both antenna decks passed in the same run. In the
same clone `make views` built both view sets and `make check-views` passed on
both.

Release 4.0 recovers standard-cell area and shrinks the outline to match (the
specification's "Area recovery"). It is in progress and not signed off. Its
RTL is frozen at 567cf4d, its outline is derived from the floorplan's area,
and trial run 41 (commit 4809d2c, `runs/trial-4.0.rst`) routed it.

## Targets and results

These figures are from release run 36 (commit fcf9c02), on cells 0.1.3 and
then 0.1.4. Release 2.2's figures (run 33) are in brackets where release 3.0
asks for a comparison.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload, typical | at most 1% over release 2.2 (46.41 and 47.12 mW); release 2.0's goal 48.7 and 49.4 mW | 46.313 and 47.008 mW (45.949 and 46.655; release 1.1: 57.281 and 58.159) | power |
| Idle power | reported | 4.52 and 4.56 mW (4.51 and 4.54) | `make power-idle` |
| Size | about 32,000 placed instances (estimate) | 60,851 placed cells with 1,746 spares (61,658 and 1,649), 49,561 after synthesis (49,769) | size |
| Setup, every mode and corner | 0 ns; release 2.0's goal +0.2 ns | +0.667 and +0.521 ns, func slow (+0.584 and +0.521) | slack |
| Hold, every mode and corner | 0 ns; release 2.0's goal +0.059 ns | +0.099 and +0.081 ns, fast (+0.110 and +0.107) | slack |
| Skew per domain and mode | 0.6 ns; `clk_dsp` 0.16 ns, `clk_fft` and `clk_cfg` no wider than release 2.2 | `clk_dsp` 0.102 and 0.086 ns (0.328 and 0.347), `clk_fft` 0.050 and 0.052 (0.052 and 0.057), `clk_cfg` 0.025 and 0.023 (0.042 and 0.045), gated sinks and SRAM pins included | clock check |
| Insertion through the controllers | 2.7 ns | 2.244 and 2.273 ns, shift slow (2.351 and 2.405) | clock check |
| Capture against functional insertion | 150 ps | 122 and 123 ps (`clk_cfg`) | clock check |
| Gray pointer skew | one `clk_dsp` period (8.333 ns) | 0.707 ns | clock check |
| `clk_cfg` against `clk_dsp` at the pins | 0.30 ns each way | lead 0.543 and 0.497 ns, lag 0.535 and 0.493 ns, fast (lead 0.164 and 0.125, lag 0.263 and 0.221) | `make clock-relation` |
| Starting utilization | 53% | 53.6% with spares and macros | floorplan check |
| Outline | 2:1, long edge south | die 2585.28 x 1292.76 um | goals |
| Signal layers | Metal1 to Metal5 | met, TopMetal2 free | routing |
| Static IR drop | 3% per rail | 0.094% and 0.095% | ir |
| Sustained symbol period | at most 2,525 `clk_dsp` cycles | 2,500 | bench |
| Clock controllers | two pulses a pattern, none in shift, no runt, each at least one `clk_dsp` period before the `clk_cfg` capture edge | OCC PASS, also with `scan_en` at its bounds | `make occ-sim*` |
| Testbench | every run passes | 12 of 12 on the RTL, 24 of 24 on the netlists; monitor runs pass on `rtl/` and fail on copies patched back to releases 2.1 and 2.2 | bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | mutants |
| Coverage | 90% lines and branches | 99.87% lines, 99.89% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0 (kit's extra rules in the recorded pass), LVS 11 of 11, antenna 0, both antenna decks 0 | drc, lvs, antenna |
| Global route | no overflow | 0, and 0 router violations | routing |
| Clock nets across the middle SRAM row | none outside the channel | 0 of 1,367 | `make clock-crossings` |
| Equivalence | proved | routed netlist against the RTL, 1,886 of 1,886 points with the 30 gate copies of `flow/equivalence_residue`; final against synthesized netlist; global placement against the RTL in CI; the sign-off's rtl check still rests some points on random cycles | `make equivalence-final`, equiv, rtl |
| Scan | shift through every chain | 8 chains, 6,465 registers, 0 wrong bits | `make scan-sim` |
| Reset | no control output unknown | RESET PASS | `make reset-sim` |
| Hand-off views | constraints within 10 ps of the sign-off, models within 10 ps or 2% of flat timing, in OpenSTA | constraints 0.0 ps (numbers) and 8.8 ps (reference registers), models +13.1 ps (2%) | `make check-views` |
| Spare cells | 97 modules of 18 cells, fixed and tied, every point within 150 um | release 2.2's sites, 8 moved up to 5.76 um, 1,746 cells, every point within 148.4 um | `make spares` |
| Metal-only change | base layers frozen | SIGNOFF PASS on release 3.0's database, 4 nets rerouted | `make spare-eco-signoff` |

Release 4.0's trial run 41 (commit 4809d2c) is not signed off. The sign-off
ran only its RTL, netlist, slack and electrical checks on it, so its layout
and power stay unchecked. Its figures are on cells 0.1.4 and then 0.1.3, with
run 36's in brackets.

| Target | Limit | Trial run 41 |
|---|---|---|
| Cell area at the floorplan, no spares | 787,050 um2 (10% under 874,500) | 816,320 um2, 6.65% under (run 37), missed |
| Die | derived | 2555.04 x 1277.64 um, 3,264,421 um2 (2585.28 x 1292.76), 53.1% utilization |
| Setup and hold, global route | +0.2 ns, 0 ns | +0.347 and +0.515 ns, hold +0.018 ns |
| Sign-off slack, routed | 0 ns | setup +0.272 and +0.383 ns, hold +0.110 and +0.111 ns |
| Spread of `clk_dsp`, `clk_fft`, `clk_cfg` | reported | 0.101, 0.049, 0.027 ns (0.093, 0.051, 0.019) |
| Routing | no overflow or violation | met, no clock net across the middle row |
| Routed cells, no spares | reported | 58,056 (59,105) |
| Netlist checks | pass | gatesim 24 of 24, size, equiv, rtl, structure |
| RTL checks | pass | bench at 3, 5 and 7 taps; lock, design, bench, mutants, coverage |

## Closed and open

A release is signed off only when the installed `signoff` command reports
SIGNOFF PASS on it. For release 3.0 the specification, interface description,
integration notes and review rows R1 to R16, S1 to S44 and F1 to F3 (`doc/`)
are closed, with the RTL, testbench, constraints, flow and views they
describe, apart from the items below. The run records give each closure.

Toward release 4.0, run 41 closes recoveries A1 to A3, the derived outline and
the fence of the deinterleave ROM. The assertion `loop_stage_holds_combined`
in `dsp_core` now checks the loop's first stage against the equalizer, and the
bench fault `swapped_loop_stage` shows it stopping a run. `make
equivalence-release30` proves the new netlist against release 3.0's RTL.

Open:

- Correlator survivors 11 and 32 (`tool:` rows in `tb/pending`) hold the gate
  enable open and change no output. The sign-off's draw cannot see the
  assertion that fails them, and the equivalence tool stays undecided, so
  `make correlator-proof` stands in with open tools and proves them equal
  to `prs_corr` at every output.
- Control survivor 103 (102 before release 4.0's RTL) loads a Doppler shift
  that is loaded again before use. `make equivalence-mutant` proves it equal
  at unit level, and the proof at the top stays undecided.
- Release 4.0 misses its 10% area target at 6.65% (`area:floorplan:recovery`,
  run 37), limited by scan flops and the products the throughput needs.
- The size estimate is missed with no function cut (59,105 placed cells
  without spares in run 36). The specification's "Size" gives the cause.
- On run 41, `make equivalence-final` proves the routed netlist but fails on
  a residue file that still lists release 3.0's gate copies (19 not found,
  one not listed).
- A1 shrinks the floorplan figure but hardly the placed count (review row
  S45), and the ROM fence costs setup (+0.347 ns against run 40's +0.377 ns)
  and fills to 108% in the global route's estimate.
- Release 4.0 still needs its own spare plan, sign-off, views, metal-only
  rehearsal and release run.
- Release 3.0's metal-only rehearsal ran on the working build, whose final
  DEF equals run 36's, not in run 36's clone.
- Run 36 has thin margins. `clk_fft` meets release 2.2's 0.052 ns on 0.1.3 by
  2 ps, the spares reach every point within 148.4 um of 150 um, and the kit
  views' reference constraints lie 8.8 ps from the sign-off against 10 ps.

## Use

`make test` runs what continuous integration (`.ci/run`) runs, the checks of
the model, bench and RTL and the flow through global placement. With an empty HOME it passed on clean clones of 74fc48e
(5 min 40 s), ea8fc93 (6 min 5 s) and 9e4e2df (7 min 10 s).

| Target | Result |
|---|---|
| `make gds` | layout, `build/flow/final.gds` |
| `make signoff` | sign-off on both revisions and the project's scripts (about an hour on 12 threads) |
| `make views`, `make check-views` | both hand-off view sets and their checks |
| `make area-report`, `make outline` | cell area by unit, and `flow/outline.mk` |
| `make spares`, `make spare-eco-signoff` | spare list, and a metal-only change signed off |
| `make cases`, `make tables` | test cases and ROM tables |

Many checks have a `-fault`, `-faults` or `-doctored` target that shows them
failing. `build/` may be a link to a cache folder.

The flow needs the installed `signoff` command, the IHP SG13G2 PDK under
`$PDK_ROOT`, OpenROAD and OpenROAD-flow-scripts, OpenSTA, Yosys with its SMT
checker, Yices and ABC, Verilator, KLayout, Python 3 with NumPy and GNU time.
`tools/README.rst` names the synthesis, layout, simulation and equivalence
tools with their versions.

## Earlier releases

Each earlier release rebuilds from a clean clone of its own commit and is
judged against that commit's limits and testbench. `signoff lock` fails on
those commits against today's lock, because their limits predate the present
die-area goal, release 4.0's 3,264,300 to 3,264,600 um2.

| Release | Commit | Run | Record | Rebuild |
|---|---|---|---|---|
| 2.2 | aae32be | 33 | `runs/release-2.2.rst` | `make signoff THREADS=12` |
| 2.1 | 40f66b4 | 31 | `runs/release-2.1.rst` | `make signoff THREADS=12` |
| 2.0 | a5e2807 | 24 | `runs/release-2.0.rst` | `make signoff THREADS=12` |
| 1.1 | b920432 | 20 | `runs/release-1.1.rst` | `make signoff THREADS=10 SIGNOFF_FLAGS=--release` |
| 1.0 | 9e2caec | 17 | `runs/release.rst` | `make signoff THREADS=10 SIGNOFF_FLAGS=--release` |
