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

![Routed layout, release 4.0](runs/routed.png)

The current release is 4.0, commit ff4be96 (`runs/release-4.0.rst`). It takes
6.65% of the standard-cell area out at the floorplan with no function cut
(the specification's "Area recovery") and shrinks the die to match. On a
clean clone of it, `make signoff THREADS=12` (release run 45) gave **SIGNOFF
PASS** on both cell revisions with `--record` and then with `--release`, and
every project script and both antenna decks passed in the same run. In the
same clone `make views` built both view sets, `make check-views` passed on
both, and the metal-only rehearsal `make spare-eco-signoff` gave SIGNOFF PASS on release 4.0's database (29 passed), 4 nets rerouted, 0 changes in the frozen check.
Release 3.0 (commit fcf9c02, run 36) stays as built in its commit.
## Targets and results

These figures are from release run 45 (commit ff4be96), on cells 0.1.3 and
then 0.1.4, with release 3.0's run 36 in brackets.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload, typical | at most 46.41 and 47.12 mW | 45.511 and 46.199 mW (46.313 and 47.008) | power |
| Idle power | reported | 4.18 and 4.21 mW (4.52 and 4.56) | `make power-idle` |
| Cell area at the floorplan, no spares | 10% under release 3.0's 874,500 um2 | 816,320 um2, 6.65% under, **missed** | `make area-report` |
| Die | release 4.0's outline, 3,264,300 to 3,264,600 um2 | 2555.04 x 1277.64 um, 3,264,421 um2 (2585.28 x 1292.76) | goals |
| Size | about 32,000 placed instances (estimate) | 59,740 placed cells with 1,674 spares (60,851 and 1,746), 48,024 after synthesis (49,561) | size |
| Setup, every mode and corner | +0.2 ns | +0.407 and +0.265 ns, func slow (+0.667 and +0.521) | slack |
| Hold, every mode and corner | +0.059 ns | +0.110 and +0.100 ns, fast (+0.099 and +0.081) | slack |
| Skew per domain and mode, gated sinks and SRAM pins included | `clk_dsp` 0.16 ns, `clk_fft` and `clk_cfg` 0.08 ns | `clk_dsp` 0.094 and 0.097 ns (0.102 and 0.111), `clk_fft` 0.053 and 0.069 (0.050 and 0.052), `clk_cfg` 0.015 and 0.016 (0.025 and 0.024) | `make clock-check-revisions` |
| Insertion through the controllers | 2.7 ns | 2.234 and 2.259 ns, shift slow (2.244 and 2.273) | clock check |
| Capture against functional insertion | 150 ps | 123 and 124 ps (`clk_cfg`) | clock check |
| Gray pointer skew | one `clk_dsp` period (8.333 ns) | 0.560 and 0.656 ns at the data pins | clock check |
| `clk_cfg` against `clk_dsp` at the pins | 0.30 ns each way | lead 0.525 and 0.475 ns, lag 0.540 and 0.497 ns, fast (lead 0.543 and 0.497, lag 0.535 and 0.493) | `make clock-relation` |
| Starting utilization | 53% | 53.1% with spares and macros (53.6%) | floorplan check |
| Signal layers | Metal1 to Metal5 | met, TopMetal2 free | routing |
| Static IR drop | 3% per rail | 0.066% and 0.067% (0.094% and 0.095%) | ir |
| Sustained symbol period | at most 2,525 `clk_dsp` cycles | 2,500 | bench |
| Clock controllers | two pulses a pattern, none in shift, no runt, each at least one `clk_dsp` period before the `clk_cfg` capture edge | OCC PASS, also with `scan_en` at its bounds | `make occ-sim*` |
| Testbench | every run passes | 18 of 18 on the RTL, gatesim 24 of 24 on the final netlists | bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | mutants |
| Coverage | 90% lines and branches | 99.87% lines, 99.89% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0 (kit's extra rules in the recorded pass), LVS 11 of 11, antenna 0, both antenna decks 0 | drc, lvs, antenna |
| Global route and routing | no overflow, no violation | 0 and 0 | routing |
| Clock nets across the middle SRAM row | none outside the channel | 0 of 1,313 | `make clock-crossings` |
| Equivalence | proved | routed netlist against the RTL, 1,886 of 1,886 points, with the 12 gate copies that `make equivalence-residue` wrote from the layout; the netlist of global placement against release 3.0's RTL | `make equivalence-final`, `make equivalence-release30` |
| Scan | shift through every chain | 8 chains, 6,335 registers, 0 errors | `make scan-sim` |
| Reset | no control output unknown | RESET PASS | `make reset-sim` |
| Hand-off views | constraints within 10 ps of the sign-off, models within 10 ps or 2% of flat timing, in OpenSTA | constraints 0.0 ps (numbers) and 0.9 and 5.9 ps (reference registers), models +7.0 and +8.5 ps | `make check-views` |
| Spare cells | modules of 18 cells, fixed and tied, every point within 150 um | 93 modules at the derived plan's sites, 1,674 cells, every point within 148.3 um (133.7 um outside the channel, the ROM's fence and the pocket under the middle row) | `make spares` |
| Metal-only change | base layers frozen | SIGNOFF PASS on release 4.0's database (29 passed), 4 nets rerouted, 0 changes in the frozen check | `make spare-eco-signoff` |

## Closed and open

A release is signed off only when the installed `signoff` command reports
SIGNOFF PASS on it. For release 4.0 the specification, interface description,
integration notes and review rows R1 to R16, S1 to S53 and F1 to F3 (`doc/`)
are closed, with the RTL, testbench, constraints, flow and views they
describe, apart from the items below. The run records give each closure.

Release 4.0 closes recoveries A1 to A3, the derived outline, the fence of the
deinterleave ROM, a spare plan derived from the outline (`make spare-plan`),
the trace of the hold cells (`runs/hold-cells-4.0.rst`), the final proof's
residue written from the layout, and a clock check that holds each domain to
its skew target.

Open:

- Release 4.0 misses its 10% area target at 6.65% (`area:floorplan:recovery`
  in `tb/pending`, run 37's figure). Scan flops and the products that the
  throughput needs set the limit.
- Correlator survivors 11 and 32 (`tool:` rows in `tb/pending`) hold the gate
  enable open and change no output. The sign-off's draw cannot see the
  assertion that fails them, and the equivalence tool stays undecided
  (survivor 11 tried again for release 4.0, also with unset registers chosen
  after reset), so `make correlator-proof` stands in with open tools and
  proves them equal to `prs_corr` at every output.
- Control survivor 103 (`tb/pending`) loads a Doppler shift that is loaded
  again before use. `make equivalence-mutant` proves it equal at unit level,
  and the proof at the top stays undecided.
- The size estimate is missed with no function cut (58,066 routed cells
  without spares in run 45). The specification's "Size" gives the cause.
- The routed repair pads hold at endpoints that meet its margin, 2,184 hold
  cells in run 45. Without the padding, an SRAM input in capture, which the
  repair does not time, keeps 1 ps over the hold target, so the padding
  stays (`runs/hold-cells-4.0.rst`).
- The spare plan cannot keep the ROM's fence and the pocket under the middle
  row empty: four modules stand in each, where no site outside reaches
  within 150 um. The channel's mouths set the worst reach, 148.3 um.
- Setup fell from +0.667 / +0.521 ns (run 36) to +0.407 / +0.265 ns on the
  smaller die, with the ROM fenced. Its tightest global-route tile stands at
  103% in the estimate, and the router leaves no violation.
- Coupling noise on the shared tie nets is judged by no check (review row
  S47), and no sequential proof covers 5 and 7 taps (the bench does).

## Use

`make test` runs what continuous integration (`.ci/run`) runs, the checks of
the model, bench and RTL and the flow through global placement. With an empty
HOME it passed on clean clones of 24ed69b (7 min 6 s), ab13452 (6 min
47 s) and ee4d319 (6 min 10 s). ee4d319 follows the release commit with two
cleanups of the spare-site and residue scripts, after which the placement,
final DEF, spare plan and residue were rebuilt byte for byte unchanged.

| Target | Result |
|---|---|
| `make gds` | layout, `build/flow/final.gds` |
| `make signoff` | sign-off on both revisions and the project's scripts (about an hour on 12 threads) |
| `make views`, `make check-views` | both hand-off view sets and their checks |
| `make area-report`, `make outline` | cell area by unit, and `flow/outline.mk` |
| `make spare-plan`, `make spares`, `make spare-eco-signoff` | spare sites derived from the outline, the spare list, and a metal-only change signed off |
| `make equivalence-final`, `make equivalence-residue` | the routed netlist proved against the RTL, and its residue written from the layout |
| `make release-changes OLD_DEF=...` | die, pins and macros against an earlier release's DEF, for the integration notes |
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
die-area goal, release 4.0's 3,264,300 to 3,264,600 um2. Their histories
stay in their run records.

| Release | Commit | Run | Record | Rebuild |
|---|---|---|---|---|
| 3.0 | fcf9c02 | 36 | `runs/release-3.0.rst` | `make signoff THREADS=12` |
| 2.2 | aae32be | 33 | `runs/release-2.2.rst` | `make signoff THREADS=12` |
| 2.1 | 40f66b4 | 31 | `runs/release-2.1.rst` | `make signoff THREADS=12` |
| 2.0 | a5e2807 | 24 | `runs/release-2.0.rst` | `make signoff THREADS=12` |
| 1.1 | b920432 | 20 | `runs/release-1.1.rst` | `make signoff THREADS=10 SIGNOFF_FLAGS=--release` |
| 1.0 | 9e2caec | 17 | `runs/release.rst` | `make signoff THREADS=10 SIGNOFF_FLAGS=--release` |
