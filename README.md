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

![Routed layout, release 4.1](runs/routed.png)

The current release is 4.1, commit 8a1ea0b (`runs/release-4.1.rst`). It
repairs release 4.0's phase reference: a PRS that lost bins, to a full FIFO
or to a FIFO clear by `rst_dsp_n`, had served as the reference, so the data
symbols after it were delivered with wrong soft bits. Now only a PRS whose
last carrier enters undamaged is the reference and raises `LOCKED`, and
data symbols wait for it without a count. The block is laid out again on
release 4.0's outline, pins and SRAM places. On a clean clone of 8a1ea0b,
`make signoff THREADS=12` (release run 50) gave **SIGNOFF PASS** on both
cell revisions with `--record` and then with `--release`, with the locked
bench whose run `reset_dsp` holds the PRS that loses its first bins in
`rst_dsp_n`, and every project script and both antenna decks passed in the
same run. Its final DEF is byte for byte that of release run 49 (commit
550799c, the same RTL, constraints and flow under the earlier bench), so
the views and the rehearsal built in run 49's clone are this layout's:
`make views` built both view sets, and `make check-views` passed the
constraints, the abstract and the clock relation of both but failed the
models: two AXI address inputs' setup arcs lie up to 12.6 ps from flat
timing, over the 10 ps or 2% limit (open below). The metal-only rehearsal
`make spare-eco-signoff` gave SIGNOFF PASS on release 4.1's database (29
passed), 4 nets rerouted, 0 changes in the frozen check.
Release 4.0 (commit ff4be96, run 45) stays as built in its commit.

## Targets and results

These figures are from release run 50 (commit 8a1ea0b), on cells 0.1.3 and
then 0.1.4, with release 4.0's run 45 in brackets. The hand-off views and
the metal-only change are from run 49 (commit 550799c), on the same final
DEF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload, typical | at most 46.41 and 47.12 mW | 45.574 and 46.254 mW (45.511 and 46.199) | power |
| Idle power | reported | 4.29 and 4.33 mW (4.18 and 4.21) | `make power-idle` |
| Cell area at the floorplan, no spares | 10% under release 3.0's 874,500 um2 | 813,782 um2, 6.94% under, **missed** (816,320, 6.65%) | `make area-report` |
| Die | release 4.0's outline, 3,264,300 to 3,264,600 um2 | 2555.04 x 1277.64 um, 3,264,421 um2 (the same) | goals |
| Size | about 32,000 placed instances (estimate) | 59,234 placed cells with 1,692 spares (59,740 and 1,674), 47,798 after synthesis (48,024) | size |
| Setup, every mode and corner | +0.2 ns | +0.534 and +0.501 ns, func slow (+0.407 and +0.265) | slack |
| Hold, every mode and corner | +0.059 ns | +0.088 and +0.078 ns, fast (+0.110 and +0.100) | slack |
| Skew per domain and mode, gated sinks and SRAM pins included | `clk_dsp` 0.16 ns, `clk_fft` and `clk_cfg` 0.08 ns | `clk_dsp` 0.099 and 0.111 ns (0.094 and 0.097), `clk_fft` 0.047 and 0.057 (0.053 and 0.069), `clk_cfg` 0.018 and 0.018 (0.015 and 0.016) | `make clock-check-revisions` |
| Insertion through the controllers | 2.7 ns | 2.242 and 2.265 ns, shift slow (2.234 and 2.259) | clock check |
| Capture against functional insertion | 150 ps | 125 and 126 ps (`clk_cfg`) (123 and 124) | clock check |
| Gray pointer skew | one `clk_dsp` period (8.333 ns) | 0.342 and 0.437 ns at the data pins (0.560 and 0.656) | clock check |
| `clk_cfg` against `clk_dsp` at the pins | 0.30 ns each way | lead 0.518 and 0.473 ns, lag 0.554 and 0.513 ns, fast (lead 0.525 and 0.475, lag 0.540 and 0.497) | `make clock-relation` |
| Starting utilization | 53% | 53.0% with spares and macros (53.1%) | floorplan check |
| Signal layers | Metal1 to Metal5 | met, TopMetal2 free | routing |
| SRAM input slew | 0.5952 ns (their Liberty limit) | met on both revisions; the route stage sized up 2 drivers | electrical |
| Static IR drop | 3% per rail | 0.075% and 0.076% (0.066% and 0.067%) | ir |
| Sustained symbol period | at most 2,525 `clk_dsp` cycles | 2,500 | bench |
| Clock controllers | two pulses a pattern, none in shift, no runt, each at least one `clk_dsp` period before the `clk_cfg` capture edge | OCC PASS, also with `scan_en` at its bounds | `make occ-sim*` |
| Testbench | every run passes | 18 of 18 on the RTL (12 runs, `reset_dsp` with the case of `reset_dsp_prs`), gatesim 24 of 24 on the synthesized and final netlists; `reset_dsp_prs` alone at 5 and 7 taps in `make test` | bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 (28 of 30, 19 of 20) | mutants |
| Coverage | 90% lines and branches | 99.87% lines, 99.89% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0 (kit's extra rules in the recorded pass), LVS 11 of 11, antenna 0, both antenna decks 0 | drc, lvs, antenna |
| Global route and routing | no overflow, no violation | 0 and 0 | routing |
| Clock nets across the middle SRAM row | none outside the channel | 0 of 1,308 | `make clock-crossings` |
| Equivalence | proved | routed netlist against the RTL, 1,886 of 1,886 points, with the 17 gate copies that `make equivalence-residue` wrote from the layout | `make equivalence-final` |
| Scan | shift through every chain | 8 chains, 6,335 registers, 0 errors | `make scan-sim` |
| Reset | no control output unknown | RESET PASS | `make reset-sim` |
| Hand-off views | constraints within 10 ps of the sign-off, models within 10 ps or 2% of flat timing, in OpenSTA | constraints 0.0 ps (numbers) and 2.3 and 7.6 ps (reference registers); models **missed**, +12.6 and +12.3 ps on the setup arcs of `s_axi_awaddr[9]` and `[11]` (6 and 4 arcs over), every other arc within (+7.0 and +8.5 ps) | `make check-views` |
| Spare cells | modules of 18 cells, fixed and tied, every point within 150 um | 94 modules at the derived plan's sites, 1,692 cells, every point within 148.3 um (134.9 um outside the channel, the ROM's fence and the pocket under the middle row) | `make spares` |
| Metal-only change | base layers frozen | SIGNOFF PASS on release 4.1's database (29 passed), spare module 3, 73.0 um away, 4 nets rerouted, 0 changes in the frozen check | `make spare-eco-signoff` |

## Closed and open

A release is signed off only when the installed `signoff` command reports
SIGNOFF PASS on it. For release 4.1 the specification, interface description,
integration notes and review rows R1 to R16, S1 to S53 and F1 to F3 (`doc/`)
are closed, with the RTL, testbench, constraints, flow and views they
describe, apart from the items below. The run records give each closure.

Release 4.1 closes the phase reference after a PRS that lost bins (the
locked case `reset_dsp_prs`, in the sign-off's run `reset_dsp`, and `make
reference-sim`), a `make flow-ci` that
now fails when a mode's layout check dies, an SRAM input slew stage at the
end of routing, and the interface description's stall figure and the
behaviour it and the specification had left open.

Open:

- The hand-off timing models (`views:models:setup` in `tb/pending`) miss
  their 10 ps or 2% against flat timing on
  the setup arcs of `s_axi_awaddr[9]` and `s_axi_awaddr[11]`, by up to
  +12.6 ps (0.1.3) and +12.3 ps (0.1.4), where release 4.0 kept +7.0 and
  +8.5 ps on the same group. The model asks for more setup than flat timing
  there, which errs on the safe side. The router's own flat timing agrees
  with OpenSTA's to 0.2 ps on these ports, so the gap lies in how the router
  writes the model; its cause was not found.
- Survivor 33 (`tb/pending`) keeps the reference through a PRS start. No
  bench run lets a PRS lose bins while a reference stands, so the sign-off's
  draw cannot catch it; `make reference-sim` fails it (`make
  reference-sim-fault`).
- The model (`model/dab_model.py`) works on whole symbols and does not model
  lost bins, so the new rule is checked by the bench and `make
  reference-sim` alone.
- Release 4.1 misses the 10% area target at 6.94% (`area:floorplan:recovery`
  in `tb/pending`). Scan flops and the products that the throughput needs
  set the limit.
- Correlator survivors 11 and 32 (`tool:` rows in `tb/pending`) hold the gate
  enable open and change no output. The sign-off's draw cannot see the
  assertion that fails them, and the equivalence tool stays undecided (both
  tried twice again for release 4.1), so `make correlator-proof` stands in with
  open tools and proves them equal to `prs_corr` at every output.
- Control survivor 104 (`tb/pending`) loads a Doppler shift that is loaded
  again before use. `make equivalence-mutant` proves it equal at unit level,
  and the proof at the top stays undecided.
- The size estimate (`size:placed:estimate`) is missed with no function cut (57,542 routed cells
  without spares in run 50). The specification's "Size" gives the cause.
- The routed repair pads hold at endpoints that meet its margin (1,800 hold
  cells in run 50). The worst hold, +0.078 ns on 0.1.4, is at an SRAM input
  in capture (`u_sb_ram1` `A_DIN[13]`), which the flow's repairs do not time
  (`runs/hold-cells-4.0.rst`).
- The spare plan (`spares:plan:avoided-areas`) cannot keep the ROM's fence
  and the pocket under the middle row empty: four modules stand in the fence and six in the pocket, where no
  site outside reaches within 150 um. The channel's mouths set the worst
  reach, 148.3 um.
- `make equivalence-release30` and its fault prove the netlist against
  release 3.0's RTL only up to release 4.0's RTL, and run at d56fc7d.
  Release 4.1 changes the phase reference on purpose.
- Coupling noise on the shared tie nets is judged by no check (review row
  S47), and no sequential proof covers 5 and 7 taps (the bench does).

## Use

`make test` runs what continuous integration (`.ci/run`) runs, the checks of
the model, bench and RTL and the flow through global placement. With an empty
HOME it passed on clean clones of 60c4112 (14 min 20 s, niced, beside
release run 50) and 1890085 (15 min 45 s). The commits after 8a1ea0b change only `tb/pending`, the
integration notes' opening, the README and run records.

| Target | Result |
|---|---|
| `make gds` | layout, `build/flow/final.gds` |
| `make signoff` | sign-off on both revisions and the project's scripts (49 min alone on 12 threads in run 45, 98 min in run 49 and 114 min in run 50 with other work beside it) |
| `make reference-sim` | `dsp_core` alone fed PRSs that lost bins, for the phase reference |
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
those commits against today's lock: release 4.0's bench lacks the locked run
`reset_dsp_prs`, and the limits of the releases before it predate the
present die-area goal, release 4.0's 3,264,300 to 3,264,600 um2. Release
4.1's first release run, 49, signed off 550799c, whose bench ran
`reset_dsp_prs` apart from the sign-off's twelve runs; today's lock fails
it too. Their histories stay in their run records. The proof against release 3.0's RTL
(`make equivalence-release30`) runs at d56fc7d, release 4.0's last commit.

| Release | Commit | Run | Record | Rebuild |
|---|---|---|---|---|
| 4.0 | ff4be96 | 45 | `runs/release-4.0.rst` | `make signoff THREADS=12` |
| 3.0 | fcf9c02 | 36 | `runs/release-3.0.rst` | `make signoff THREADS=12` |
| 2.2 | aae32be | 33 | `runs/release-2.2.rst` | `make signoff THREADS=12` |
| 2.1 | 40f66b4 | 31 | `runs/release-2.1.rst` | `make signoff THREADS=12` |
| 2.0 | a5e2807 | 24 | `runs/release-2.0.rst` | `make signoff THREADS=12` |
| 1.1 | b920432 | 20 | `runs/release-1.1.rst` | `make signoff THREADS=10 SIGNOFF_FLAGS=--release` |
| 1.0 | 9e2caec | 17 | `runs/release.rst` | `make signoff THREADS=10 SIGNOFF_FLAGS=--release` |
