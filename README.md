# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas on
`clk_fft` (98.304 MHz), estimates and smooths the channel, combines the antennas
by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved soft
bits to the time deinterleaver in 32-bit beats, on `clk_dsp` (120 MHz). An
AXI4-Lite slave on `clk_cfg` holds the registers. Eight single-port SRAMs hold
the channel estimates, the previous symbol and the soft bits.

![Routed layout, release 3.0](runs/routed.png)

**Release 3.0 is commit fcf9c02.** It is a new set of every mask, rebuilt
from synthesis on release 2.2's outline, pins, pin order, macro placement,
power grid, clocks and modes (`runs/release-3.0.rst`). It takes release
2.2's RTL change into `rtl/` (review rows S40 to S42), holds a `GAIN` or
`OFFSET` write in the cycle in which `CFG_BUSY` rises (S43), budgets 0.30 ns
of pin skew between `clk_cfg` and `clk_dsp` each way as inter-clock
uncertainty, rebuilds the clock trees so that `clk_dsp` spreads 0.10 ns
where release 2.2 spread 0.35 ns (S44), and places release 2.2's plan of 97
spare modules, each with a hold-delay cell (S29). On a clean clone of
fcf9c02 with an empty build folder, `make signoff THREADS=12` (run 36) gave
**SIGNOFF PASS** on both cell revisions, with `--record` and then with
`--release`, every project script passed, both antenna decks gave no
marker, and it exited 0 (63 min). In the same clone `make views` built both
view sets and `make check-views` passed on both. Two earlier release runs
signed off too: run 34 (bef818c) left `clk_fft`'s skew over release 2.2's
and one spare module short, and run 35 (fd3f911) closed both, but its kit
view set's constraints with reference registers missed the sign-off by
10.8 ps, which fcf9c02 closes. Of the later commits, ea8fc93 judges the
routed clock pass's largest-size gate on the pass's own sinks, and `make gds`
then writes run 36's final DEF byte for byte; the others change records and
documents only. Continuous integration (`.ci/run` with an empty HOME) passed
on clean clones of 74fc48e (5 min 40 s) and ea8fc93 (6 min 5 s); after
ea8fc93 only this README and the release record changed.

**Release 2.2 is commit aae32be** (run 33, `runs/release-2.2.rst`). It is
release 2.1's layout with a change of the metal and via masks alone, made on
eight of its spare cells, for review rows S40 to S42. Its RTL and bench
changes are patches in that commit's `eco/`, and on a clean clone of aae32be
`make signoff THREADS=12` rebuilds release 2.1, checks that its DEF is run
31's, applies the change and signs it off on both revisions.

**Release 2.1 is commit 40f66b4** (run 31, `runs/release-2.1.rst`). It is
release 2.0 with 97 modules of spare cells in the layout (1,649 cells, fixed
and tied, every point of the rows within 150 um of a module; the
specification's "Spare cells", `runs/flow-2.1.rst`). On a clean clone of
that commit `make signoff` rebuilds and signs it off.

**Release 2.0** recovers power by clock gating on release 1.1's outline,
pins, macro placement and power grid: 57 clock gates in the RTL, four long
datapath delay lines kept as rings of gated words, and no memory reads by
the phase reference symbol, whose words it never used (the specification's
section on clock gating, `runs/power-release-1.1.rst` for the reason). The
layout is rebuilt in full, and the flow closes timing on the kit folder's
cell Liberty (0.1.4), the worse revision for setup and hold, so the block
signs off on both revisions without an ECO. On the sustained workload it
draws 46.6 mW (0.1.3) and 47.3 mW (0.1.4), 18.6% and 18.7% under release 1.1.

**Release 2.0 is commit a5e2807.** On a clean clone of that commit with an empty
build folder, `make signoff THREADS=12` (run 24, `runs/release-2.0.rst`)
gave **SIGNOFF PASS** on both cell revisions, with `--record` and then with
`--release`, and every project script passed: it exited 0. `make views`
built both view sets and `make check-views` passed on both; both antenna
decks gave no marker; continuous integration (`.ci/run`) passed on the same
commit. An earlier release run of commit 72c8730 (run 23)
also signed off, but missed two layout items that a5e2807 closes: clock
nets across the middle SRAM row and global-route overflow.

**Release 1.1 is commit b920432** (run 20, `runs/release-1.1.rst`): release
1.0's layout with 99 hold delay cells added by an ECO. On a checkout of that
commit, `make signoff THREADS=10 SIGNOFF_FLAGS=--release` rebuilds release
1.0's layout, applies the ECO and signs it off on both revisions, and
`make views` builds its view sets. `signoff lock` passes on a clean checkout
of it under the current lock.

**Release 1.0 is commit 9e2caec** (run 17, `runs/release.rst`). On a
checkout of that commit `make signoff` rebuilds and signs off its layout;
`make gds` on release 1.1's commit rebuilds the same database byte for byte.

The design is one flat level, so the sign-off command's timing is flat
timing.

## Toward release 4.0

Release 4.0 recovers standard-cell area without cutting any function and
shrinks the outline to match (the specification's "Area recovery", review
rows S45 to S53). Release 3.0 stays the current release until 4.0 is signed
off. The area report (`make area-report`, `runs/area-3.0.rst`) measures the
standard-cell area at the floorplan, spares excluded: 874,500 um2 in run 36.

Done, on commit 4809d2c and run 41 (`runs/trial-4.0.rst`):
- Three recoveries: tie cells shared by up to six pins from the floorplan on
  (A1), synthesis at high effort (A2), and the 130 registers that synthesis
  proves equal to another, constant or unread taken out of the RTL (A3).
  The floorplan figure is 816,320 um2 and 49,187 instances, 6.65% under
  release 3.0. The locked testbench passes at 3, 5 and 7 taps; the
  sign-off's lock, design, bench, mutants and coverage pass on the new RTL,
  and its gatesim (24 of 24), size, equiv, rtl and structure pass on run
  41's netlists. `make equivalence-release30` proves the netlist of global
  placement against release 3.0's RTL, and runs in `make test`.
- The outline derived from that figure (`make outline`, `flow/outline.mk`):
  die 2555.04 x 1277.64 um, 3,264,421 um2 (release 3.0: 3,342,300 um2),
  core 2525.28 x 1262.52 um, starting utilization 53.1% with the spares.
  The floorplan check holds the die and core to the derivation
  (`make outline-fault` shows it failing).
- The review of the RTL change found that two loop assertions of
  `dsp_core` now compared the loop with its own first stage. A design
  assertion now checks that stage against the equalizer
  (`loop_stage_holds_combined`), and bench fault `swapped_loop_stage` shows
  it stopping a run; the synthesized netlist is unchanged.
- The deinterleave ROM is fenced into the strip east of ps_ram2, out of the
  pocket under the middle row that it overflowed in runs 37 and 40.
- Run 41 on both cell revisions: global routing with no overflow and
  detailed routing with no violation; setup +0.347 and +0.515 ns at the
  slow corner on global-route parasitics (0.1.4 and 0.1.3), shift +1.205
  ns, hold at least +0.018 ns; clock-tree stage spreads of clk_dsp,
  clk_fft and clk_cfg 0.101, 0.049 and 0.027 ns (run 36: 0.093, 0.051 and
  0.019); no clock net across the middle row, at the clock-tree stage or
  routed; floorplan check passes. Routed cells without spares 58,056 (run
  36: 59,105). The sign-off's slack and electrical checks pass on the
  routed layout too: setup +0.383 and +0.272 ns, hold +0.111 and +0.110 ns
  (0.1.3 and 0.1.4).

**RTL freeze for release 4.0** is declared in the specification's "RTL
freeze" at commit 567cf4d, with the outline above as the die-area goal.
Continuous integration (`.ci/run` with an empty HOME) passed on a clean
clone of 9e4e2df (7 min 10 s), with both proofs at global placement; after
9e4e2df only this README and `tb/pending` changed. On 755c92a it failed, as
it must, on the release 3.0 patch that the loop-stage assertion had left
behind.
One RTL change followed, with its reason from the sign-off's report: the
narrowed registers are numbered from bit 0 (3e653de), which the sign-off's
RTL check needs.

Open toward release 4.0:
- The 10% target is missed: 6.65% is the best of the three recoveries, and
  registers (scan flops) and the products that the throughput needs limit
  it (the specification's "Area recovery"; row `area:floorplan:recovery`
  in `tb/pending`).
- `make equivalence-final` proves run 41's routed netlist against the RTL
  (EQUIVALENT), but its residue file still lists release 3.0's layout's gate
  copies, so the target fails on 19 copies listed and not found and one
  found and not listed; the release layout of the second part writes it
  anew.
- A1 changes the floorplan figure, not the placed layout: placement splits
  the shared tie nets again, so the placed cell count barely moves
  (review row S45).
- The sign-off's timing, layout and power checks, the spare plan of the
  new outline, the views, the metal-only rehearsal and the release run
  follow in the release's second part. The trial places release 2.2's
  spare sites scaled to the new core.
- The fence costs setup: run 41's +0.347 ns against run 40's +0.377 ns
  (0.1.4), and the global route's own estimate fills the fence to 108% of
  what the detailed router can use, which it still routed without a
  violation.
- The mutant draw on the new RTL numbers the control survivor 103 (102
  before), the same mutant that `tb/pending` lists.

Earlier releases rebuild from clean clones of their own commits, as the
sections above say, and are judged against the limits and testbench of
those commits. The locked limits have moved on (the die area is now a
maximum only), so `signoff lock` against the current lock fails on those
commits; this session did not rebuild them.

## Targets and results

Every figure is from release 3.0's run, run 36 (commit fcf9c02): the
sign-off on both cell revisions, 0.1.3 first, and, where the sign-off does
not measure a target, the project's scripts in the same `make signoff` and
the views built after it in the same clone. Release 2.2's figures (run 33)
are in brackets where the release asks for a comparison.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload, typical corner | at most 1% over release 2.2: 46.41 mW (0.1.3) and 47.12 mW (0.1.4); release 2.0's goal of 48.7 and 49.4 mW | 46.313 and 47.008 mW (45.949 and 46.655; release 1.1: 57.281 and 58.159) | power, goals |
| Idle power (register run, reset release to first bin) | reported | 4.52 and 4.56 mW (4.51 and 4.54) | `make power-idle` |
| Size | about 32,000 placed instances, an estimate that the specification's Size section corrects to the trial figures | 60,851 placed cells, of which 1,746 are spare cells (61,658 and 1,649), 49,561 after synthesis (49,769); the requirements' estimate is missed, and no function was cut | size, placement |
| Setup, every mode, slow, typical and fast | 0 ns; release 2.0's goal +0.2 ns | +0.667 and +0.521 ns worst, func slow (+0.584 and +0.521) | slack, goals |
| Hold, every mode, fast and slow | 0 ns; release 2.0's goal +0.059 ns | +0.099 and +0.081 ns worst, fast (+0.110 and +0.107) | slack, goals |
| Skew per domain and mode | 0.6 ns; release 3.0: `clk_dsp` at most 0.16 ns, `clk_fft` and `clk_cfg` no wider than in release 2.2 | `clk_dsp` 0.102 and 0.086 ns (0.328 and 0.347); `clk_cfg` 0.025 and 0.023 ns (0.042 and 0.045); `clk_fft` 0.050 and 0.052 ns (0.052 and 0.057), gated sinks and SRAM pins included | clock check |
| Insertion delay through the controllers | 2.7 ns | 2.244 and 2.273 ns worst, shift slow (2.351 and 2.405) | clock check |
| Capture against functional insertion | 150 ps | 122 and 123 ps worst (`clk_cfg`) | clock check |
| Gray pointer skew | one clk_dsp period (8.333 ns) | passes on both revisions, 0.707 ns worst against the stage clocks | clock check |
| `clk_cfg` against `clk_dsp` at the pins | 0.30 ns each way, budgeted as inter-clock uncertainty | `clk_cfg` may lead `clk_dsp` by 0.543 and 0.497 ns and lag it by 0.535 and 0.493 ns, worst at the fast corner (release 2.2: 0.164 and 0.125 ns ahead, 0.263 and 0.221 ns behind) | slack, `make clock-relation` |
| Starting utilization | 53% | 53.6% with the spares, macros included | floorplan check |
| Outline | 2:1, long edge south | die 2585.28 x 1292.76 um (release 1.1's) | goals |
| Signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 free | met | routing, floorplan check |
| Static IR drop | 3% per rail | 0.094% (0.1.3), 0.095% (0.1.4) | ir |
| Sustained symbol period | at most 2,525 clk_dsp cycles | 2,500 | bench |
| Controllers | two functional pulses a pattern, none in shift, no runt, all at least one clk_dsp period before the clk_cfg capture edge | OCC PASS, and again with scan_en at its bounds | `make occ-sim`, `make occ-sim-bound` |
| Testbench | every run passes | 12 of 12 runs on the RTL, 24 of 24 on the two netlists; the monitor runs pass on `rtl/` and fail on copies patched back to releases 2.1 and 2.2 | bench, gatesim, `make monitors*` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (two survivors hold the correlator gate open, which a design assertion catches but the sign-off's draw, without assertions, cannot see; the equivalence tool leaves them undecided at unit level, and open tools prove them equal to the design there, `make correlator-proof`; one loads a Doppler shift that is loaded again before use, proved equal at unit level by `make equivalence-mutant`; all in `tb/pending`) | mutants |
| Coverage | 90% lines and branches | 99.87% lines, 99.89% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0 (with the kit's extra rules in the recorded pass), LVS 11 of 11, antenna 0 on both revisions; 0 markers on the kit's antenna deck and on its stricter copy | drc, lvs, antenna, `make antenna-check` |
| Global route | no overflow | 0; 0 router violations | routing, flow log |
| Clock nets across the middle SRAM row | none outside the channel | 0 of 1,367 | `make clock-crossings` |
| Equivalence | proved | final netlist against the synthesized netlist (equiv); the routed layout's netlist against the RTL, 1,886 of 1,886 compare points, with 30 gate copies merged as `flow/equivalence_residue` lists (`make equivalence-final`); netlist of global placement against the RTL in CI (`make equivalence`); the sign-off's own rtl check still rests some compare points on random cycles | equiv, rtl, CI |
| Scan | shift through every chain | 8 chains of 6,465 registers, 0 wrong bits | `make scan-sim` |
| Reset | no control output unknown after reset | RESET PASS | `make reset-sim` |
| Hand-off views | constraints within 10 ps of the sign-off, models within 10 ps or 2% of flat timing, both timed in OpenSTA | pass on both sets: constraints within 0.0 ps (numbers) and 8.8 ps (reference registers), models within +13.1 ps (2% of the arc) | `make check-views` |
| Spare cells | 97 modules of 18 cells, fixed and tied, every point of the rows within 150 um | 97 modules at release 2.2's sites (8 moved by at most 5.76 um for the wider module), 1,746 cells, every point within 148.4 um | floorplan check, `make spares` |
| Metal-only change with spares | base layers frozen against the release | rehearsal on release 3.0's database: SIGNOFF PASS with ports, logic, placement, base layers, pins, pin order and outline frozen, 4 nets rerouted | `make spare-eco-signoff` |

## Closed and open

Release 4.0's RTL is frozen at commit 567cf4d, after the area recovery;
releases 1.0 to 3.0 froze at commit 6160c7b. Later RTL changes carry a
review case, a failing test or a report in their commit messages (release
2.0's name the power report of release 1.1 and the sign-off's slack report,
release 4.0's the area report and the sign-off's rtl check). See the
specification's section on RTL freeze.

Closed:
- Specification, interface description, review table with rows R1 to R16,
  S1 to S44 and F1 to F3, and integration notes (`doc/`).
- Bit-exact reference model (`model/`) and generated test cases (`tests/`).
- The full RTL, every unit and all eight SRAMs (`rtl/`), with release 2.0's
  clock gates and delay-line rings.
- Self-checking testbench (`tb/`) with its own bad-input runs,
  the controller sweep, the four-state reset simulation and the scan shift
  simulation through all eight chains.
- Constraints for the functional, shift and capture modes (`constraints/`).
- Synthesis, floorplan, pins, power grid, scan, placement, clock trees with
  the gates placed by their registers and copied where they spread, port
  buffers, input antenna diodes, the deinterleave ROM's placement padding,
  routing, fill and GDS (`flow/`), closing
  timing on cell Liberty 0.1.4 (`runs/flow-2.0.rst`), with the floorplan
  check, the clock-tree check through every gate on both revisions, the
  check of clock nets across the middle SRAM row and the antenna deck check.
- Power breakdown by unit, class, clock domain and register group, and the
  idle figure (`make power-breakdown`, `make power-idle`,
  `runs/power-release-1.1.rst`).
- Hand-off views (`make views`), one set for each cell revision, at the slow,
  typical and fast corners, with their checks; the constraint check compares
  the worst 100 endpoints of every mode and corner with the sign-off
  (`runs/views.rst`).

Closed in release 2.1: spare cells in the layout, fixed, tied, listed and
checked (`make spares`, the floorplan check), with review rows S27 to S39 on
their plan, and a rehearsed metal-only change that uses them
(`make spare-eco-signoff`, S27); review rows S11 (bench reads of the
correlator results after a reset of each side) and S13 (the capture order);
the typical corner in both view sets; the proof of the final netlist against
the RTL.

Closed in release 3.0: release 2.2's RTL and bench change in `rtl/` and
`tb/`; S43, with the bench's `config` run at both counts failing on
release 2.2's RTL (`make monitors-release22`); case A's offsets -3 to +3
placed and judged at the ports; the 0.30 ns alignment budget between
`clk_cfg` and `clk_dsp`, which `make clock-relation` checks on the views;
the skew of `clk_dsp` (S44, `runs/clock-tree-3.0.rst`), and after run 34
that of `clk_fft`, within release 2.2's on both revisions, by a routed pass
that may grow a buffer to the largest size in a domain over its figure;
after run 35, the kit view set's constraints with reference registers, which
missed the sign-off by 10.8 ps while that pass also grew `clk_dsp`'s
buffers;
release 2.2's plan of 97 spare modules, now a committed table
(`flow/spare_plan.csv`) that the floorplan check and spare list hold the
layout to, where run 34's rules had given 96; a hold-delay cell in every
spare module (S29) and the rehearsal on the new database; an open-tool proof
that the two correlator gate survivors change no output of `prs_corr`
(`make correlator-proof`), where the equivalence tool stays undecided; stage
stamps that hash the content of their inputs under names from the clone's
top, so that a build copied to another clone stays current.

Closed in release 2.2: review rows S40 (a drop in the first `clk_dsp` cycle
of a clear was lost), S41 (a `GAIN` or `OFFSET` write accepted as a
`clk_fft` reset arrived) and S42 (the `FIFO_OVERFLOW` latency after a burst,
now stated and checked), each reproduced on release 2.1's RTL before the
change; the first metal-only change on the spares, with a used spare flop
on its clock leaf, reset and scan chain as the plan requires and the scan
shift simulation through the longer chain; the spare checks that accept
listed spares (`runs/spares-2.2.rst`); the proof of the changed layout
against the patched RTL.

Closed in release 2.1 after its first release run (run 28): the kit view
set's constraint check (the reference registers are now picked as the
sign-off picks them), the antenna decks on the release GDS, and the views'
timing models and clock relation, which are now judged in OpenSTA and
written so that their hold arcs agree with it (`runs/release-2.1.rst`,
"Hand-off views"). The rise of the clock check's skew is traced to its cause
("Clock skew against release 2.0" there).

Closed in release 2.0 after its first release run (run 23): the clock nets
across the middle SRAM row (5, now 0) and the global-route overflow (4
tracks, now 0), both at their causes (`runs/flow-2.0.rst`, "After the first
release run").

Open:
- Two mutants of the correlator gate's enable (stuck open) change no output
  and survive the sign-off's draw, which simulates the RTL without its
  assertions; the design assertion `idle_clock_still` fails every bench run
  with either (`make correlator-gate-faults`), and `make gate-probe` finds
  no other gate left unwatched. The equivalence tool leaves both undecided
  at unit level, so open tools stand in: `make correlator-proof` proves both
  equal to `prs_corr` at every output by k-induction, with the gate cell
  modelled as a latch, and `make correlator-proof-fault` shows it failing a
  mutant that differs (`runs/equivalence.rst`). Their `tb/pending` rows keep
  the prefix `tool:`, since the sign-off cannot judge them. Control mutant
  102 survives the draw too; `make equivalence-mutant` proves it equal to
  the design at unit level, while the top-level proof stays undecided.
- The size target of about 32,000 placed instances is an estimate that the
  design exceeds (59,105 placed cells without the spares in run 36); the
  specification gives the cause.
- The metal-only rehearsal was signed off on the working build, whose final
  DEF equals run 36's, not in run 36's own clone.
- Thin margins: `clk_fft` meets release 2.2's 0.052 ns on cells 0.1.3 by
  2 ps, the spare plan reaches every point within 148.4 um of the 150 um
  allowed, and the kit view set's reference constraints lie 8.8 ps from
  the sign-off against 10 ps.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, OpenSTA, Yosys, Verilator, KLayout, Python 3 with NumPy,
Yosys's SMT checker with Yices and ABC for the correlator proof, GNU time,
and the tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence. The IHP SG13G2 kit is read from `$PDK_ROOT`.

- `make test` runs what continuous integration runs: the table check, the model
  self-test, the bench at 5 and 7 taps and its bad inputs, the controller
  sweep with its bad inputs, the reset simulation, the correlator gate's
  idle monitor with its two faults, the open-tool proof of the correlator
  gate survivors with its faults, sign-off of the lock,
  design, bench, mutants and coverage, the flow through global placement with
  its checks, equivalence against the RTL and against release 3.0's RTL
  with its fault, the early sign-off, the floorplan check with the outline's
  fault, the area report's bad inputs, and the bench runs with their
  monitors on `rtl/` and on copies of it patched back to releases 2.1 and
  2.2, with their bad inputs.
- `make area-report` gives the standard-cell area by unit and origin of the
  floorplan and, where built, the routed layout (`build/area`); `make
  outline` derives `flow/outline.mk` from the floorplan's figure; `make grt`
  and `make timing-grt` (with `REPORT_REVISION=0.1.3` for the other cell
  revision) judge a layout after global routing; `make trial-picture` draws
  the placement's density.
- `make gate-probe` holds each clock gate's enable at 1 in turn and runs the
  bench's runs on the RTL; it fails if a gate other than the tied-open root
  gate of `clk_cfg` passes every run (under 3 minutes on two jobs).
- `make spares` lists the routed block's spare cells
  (`build/spares/spares.csv`) and fails on one not fixed and tied or a
  module off its planned site; `make spares-doctored` and `make
  spares-doctored-plan` show it and the floorplan check failing on a spoiled
  placement.
- `make gds` builds the layout to GDS (`build/flow/final.gds`).
- `make signoff` builds it and signs it off on both cell revisions side by
  side (`signoff/dab_demod.toml` and `signoff/dab_demod_kit.toml`), first
  with `--record` and then with `--release` (`SIGNOFF_PASSES` sets the
  passes; empty gives one plain pass), then runs the project's own scripts:
  scan shift, reset, both controllers, the clock trees on both revisions,
  the clock nets across the row, the floorplan check and spare list, idle
  power, the equivalence proof of the final netlist, and both antenna decks
  on the GDS (about an hour on 12 threads).
- `make monitors` runs the bench runs `sink_stall`, `config` and `reset_dsp`
  with their monitors on `rtl/`, `make monitors-faults` shows them failing on
  bad inputs, `make monitors-hold-fault` shows `config` failing a register
  slave whose write hold follows `CFG_BUSY` alone, and `make
  monitors-release21` and `make monitors-release22`
  show them failing on copies of `rtl/` patched back to each release's files.
- `make power-breakdown POWER_RUN=<sign-off folder>` splits a sign-off's
  power by unit, class, clock domain and register group; `make power-idle`
  measures the idle figure on both revisions.
- `make views` builds the two hand-off view sets into
  `build/views/platform` (cells 0.1.3) and `build/views/kit` (0.1.4);
  `make check-views` runs `check-views-sdc`, `check-views-lib`,
  `check-abstract` and `clock-relation` on both (`VIEW_SET=kit` runs one of
  them on the kit set), and each `-doctored` target shows its check failing
  on a spoiled copy. `clock-relation` fails where `clk_cfg` may lead or lag
  `clk_dsp` at the pins by less than the 0.30 ns budget, so it fails on
  release 2.2's views and passes on release 3.0's. `make clock-relation-route` and `make
  clock-relation-holds` give the same limits and the hold cells between the
  two clocks on the flow's routed stage.
- `make equivalence-final` proves the netlist of the routed layout against
  the RTL and holds it to the residue in `flow/equivalence_residue`;
  `make equivalence-final-fault` and `make equivalence-final-spares-fault`
  show it failing on spoiled copies, and `make equivalence-final-spares` and
  `make equivalence-final-spares-db` run it with spare cells added to the
  netlist or to the routed database (about 40 s each on 4 threads, outside
  `make test`). `make equivalence-mutant` proves control mutant 102 equal to the
  design, and `make equivalence-mutant-fault` shows that proof failing.
- `make equivalence-correlator-mutants` tries the same proof for the two
  correlator gate survivors on `prs_corr` alone and fails while the tool
  leaves them undecided; `make equivalence-correlator-mutants-fault` shows
  it finding a mutant that differs (about 15 minutes on 4 threads).
  `make correlator-proof` proves both with open tools (Yosys, its SMT
  checker with Yices, and ABC, about a minute), and `make
  correlator-proof-fault` shows it failing.
- `make spare-plan SPARE_PLAN_DEF=<final DEF>` writes the spare module table
  `flow/spare_plan.csv` from a layout's modules; the committed table comes
  from release 2.2's final DEF.
- `make spare-eco` rehearses a metal-only change with the spare cells on the
  routed database (`ECO_PIN` picks the load pin moved behind a spare
  inverter pair) into `build/eco/`, and `make spare-eco-signoff` signs it off
  with `signoff/dab_demod_eco.toml`, ports, logic, placement, base layers,
  pins and outline frozen against the release, then checks that the spare
  list faults exactly the used spares; `make spare-eco-list-fault` shows that
  list check failing on the release's own DEF (about 30 minutes on 6 threads,
  most of it the sign-off's DRC).
- `make clock-check` holds the routed clock trees to their targets, and
  `make clock-faults` shows it failing on spoiled copies of its reports.
- `make clock-crossings` (`CROSSINGS_STAGE=5_route` after routing) lists the
  clock nets across the middle SRAM row, and `make clock-crossings-bad` shows
  it failing on a doctored layout.
- `make -j 2 antenna-check` runs the kit's antenna deck and a stricter copy on
  the GDS; `make check-input-antennas` counts the diode on each input.
- `make occ-sim`, `make occ-sim-bound` and `make occ-sim-faults` run the
  controller sweep, the sweep with `scan_en` as late as its bounds allow, and
  its bad inputs.
- `make cases` regenerates the test cases from the model; `make tables`
  regenerates the ROM tables; `make release-picture` draws `runs/routed.png`.

`build/` may be a link to a cache folder; every result is rebuilt from
committed files.
