# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas on
`clk_fft` (98.304 MHz), estimates and smooths the channel, combines the antennas
by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved soft
bits to the time deinterleaver in 32-bit beats, on `clk_dsp` (120 MHz). An
AXI4-Lite slave on `clk_cfg` holds the registers. Eight single-port SRAMs hold
the channel estimates, the previous symbol and the soft bits.

![Routed layout, release 2.2](runs/routed.png)

**Release 2.2 is commit aae32be.** It is release 2.1's layout with a change
of the metal and via masks alone, made on eight of its spare cells, that
mends three faults found in release 2.1's RTL (review rows S40 to S42): a
drop that met the first `clk_dsp` cycle of a clear of `STATUS.SB_OVERRUN`
or `DROPS` was lost, a `GAIN` or `OFFSET` write could be accepted as a
`clk_fft` reset arrived, and the `FIFO_OVERFLOW` latency after a burst of
drops was unstated. Release 2.1's `rtl/`, `tb/` and layout scripts stay as
they are; the RTL and bench changes are patches in `eco/` that make applies
to a copy, and `flow/clear_strobe_eco.tcl` rewires the spares on the routed
database. On a clean clone of aae32be with an empty build folder, `make
signoff THREADS=12` (run 33, `runs/release-2.2.rst`) rebuilt release 2.1,
whose final DEF equals run 31's byte for byte, applied the change and gave
**SIGNOFF PASS** on both cell revisions, with `--record` and then with
`--release`, with ports, placement, base layers, pins and outline frozen
against release 2.1 (0 cells added, removed, moved or resized). Every
project script passed on the changed database, both antenna decks gave no
marker, and it exited 0 (57 min). In the same clone `make views` built both
view sets of the changed layout and `make check-views` passed on both. The
bench runs of the patch fail on release 2.1's RTL (`make
eco-bench-release21`) and pass on the patched copy. Commits b751dd0
and b0b9208 share the change's routing part with the rehearsal and fold two
of its walks into one, and each gives the same changed DEF byte for byte;
df5e445 lists design files through one make function and touches no layout
input. The other later commits change records only.

**Release 2.1 is commit 40f66b4** (run 31, `runs/release-2.1.rst`). It is
release 2.0 with 97 modules of spare cells in the layout (1,649 cells, fixed
and tied, every point of the rows within 150 um of a module; the
specification's "Spare cells", `runs/flow-2.1.rst`). On a clean clone of
that commit `make signoff` rebuilds and signs it off; on release 2.2's
commit `make signoff-release-2.1` signs off the same database, and `make
release-2.1-def` checks that the rebuilt DEF is run 31's.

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

## Targets and results

Every figure is from release 2.2's run, run 33 (commit aae32be): the
sign-off of the changed layout on both cell revisions, 0.1.3 first, and,
where the sign-off does not measure a target, the project's scripts in the
same `make signoff` and the views built after it in the same clone.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload, typical corner | release 2.0's goal: at most 48.7 mW (0.1.3) and 49.4 mW (0.1.4), 15% under release 1.1 | 45.949 and 46.655 mW (release 2.1: 45.941 and 46.647; release 1.1: 57.281 and 58.159) | power, goals |
| Idle power (register run, reset release to first bin) | reported | 4.51 and 4.54 mW (release 1.1: 14.63 and 14.81) | `make power-idle-eco` |
| Size | about 32,000 placed instances, an estimate that the specification's Size section corrects to the trial figures | 61,658 placed cells, of which 1,649 are spare cells, 8 of them in use (60,009 without the spares), 49,769 after synthesis of the patched RTL (the requirements' estimate is missed; no function was cut) | size, placement |
| Setup, every mode, slow, typical and fast | 0 ns; release 2.0's goal +0.2 ns | +0.584 and +0.521 ns worst (func, slow) | slack, goals |
| Hold, every mode, fast and slow | 0 ns; release 2.0's goal +0.059 ns | +0.110 and +0.107 ns worst (fast) | slack, goals |
| Skew per domain and mode | 0.6 ns | 0.328 and 0.347 ns late worst (slow), gated sinks included | clock check |
| Insertion delay through the controllers | 2.7 ns | 2.351 and 2.405 ns worst (shift, slow) | clock check |
| Capture against functional insertion | 150 ps | passes on both revisions (clock check) | clock check |
| Gray pointer skew | one clk_dsp period (8.333 ns) | passes on both revisions (clock check) | clock check |
| Starting utilization | 53% | 53.7% with the spares, 52.8% without, macros included | floorplan check |
| Outline | 2:1, long edge south | die 2585.28 x 1292.76 um (release 1.1's) | goals |
| Signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 free | met | routing, floorplan check |
| Static IR drop | 3% per rail | 0.074% (0.1.3), 0.075% (0.1.4) | ir |
| Sustained symbol period | at most 2,525 clk_dsp cycles | 2,500 | bench |
| Controllers | two functional pulses a pattern, none in shift, no runt, all at least one clk_dsp period before the clk_cfg capture edge | OCC PASS, and again with scan_en at its bounds (pulses at least 15.1 ns before that edge) | `make occ-sim`, `make occ-sim-bound` |
| Testbench | every run passes | 12 of 12 runs on the patched RTL, 24 of 24 on the two netlists; the runs `sink_stall`, `config` and `reset_dsp` carry release 2.2's cases, which fail on release 2.1's RTL (`make eco-bench-release21`) | bench, gatesim, `make eco-bench` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (two survivors hold the correlator gate open, which a design assertion catches but the sign-off's draw, without assertions, cannot see, and which the equivalence tool leaves undecided at unit level; one loads a Doppler shift that is loaded again before use, proved equal at unit level by `make equivalence-mutant`; all in `tb/pending`) | mutants |
| Coverage | 90% lines and branches | 99.87% lines, 99.89% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0 (with the kit's extra rules in the recorded pass), LVS 11 of 11, antenna 0 on both revisions; 0 markers on the kit's antenna deck and on its stricter copy | drc, lvs, antenna, `make antenna-check` |
| Global route | no overflow | 0 at the end of release 2.1's global route, tightest area 96%; 0 router violations after release 2.2's incremental route of 26 nets | routing, flow log, change log |
| Clock nets across the middle SRAM row | none outside the channel | 0 of 1,324 | `make clock-crossings` |
| Equivalence | proved | final netlist against the patched RTL's synthesis (equiv); the changed layout's netlist against the patched RTL: 1,886 of 1,886 compare points proved by `make equivalence-release22`, in the same `make signoff`; netlist of global placement against the RTL in CI (`make equivalence`); the sign-off's own rtl check still rests some compare points on random cycles | equiv, rtl, CI, `make equivalence-release22` |
| Scan | shift through every chain | 8 chains of 6,464 registers, 0 wrong bits; the used spare flop in chain 3, the other spare flops in none | `make scan-sim` on the changed database |
| Reset | no control output unknown after reset | RESET PASS | `make reset-sim` |
| Hand-off views | constraints within 10 ps of the sign-off, models within 10 ps or 2% of flat timing, both timed in OpenSTA | pass on both sets of the changed layout: constraints within 0.0 ps (numbers) and 9.0 ps (reference registers), models within +10.6 ps (2% of the arc) | `make check-views` |
| Metal-only change with spares | base layers frozen against release 2.1 | release 2.2 itself: 8 spares of modules 3 and 4, among them one flop, listed in `eco/used_spares.csv`; all sign-off checks pass with ports, placement, base layers, pins, pin order and outline frozen; 0 cells added, removed, moved or resized, 26 nets rerouted, Metal1 to Metal5 and Via1 to Via4 changed | frozen, goals, `make spares-eco`, `make check-floorplan-eco` |

## Closed and open

The RTL is frozen at commit 6160c7b; later RTL changes carry a review case, a
failing test or a report in their commit messages (release 2.0's name the
power report of release 1.1 and the sign-off's slack report). See the
specification's section on RTL freeze.

Closed:
- Specification, interface description, review table with rows R1 to R16,
  S1 to S43 and F1 to F3, and integration notes (`doc/`).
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
  no other gate left unwatched. The equivalence tool leaves both undecided at
  unit level too (`make equivalence-correlator-mutants` fails, exit 2, and
  did again in release 2.2's session), so no proof stands. Their `tb/pending` rows start with `tool:`. Control mutant
  102 survives the draw too; `make equivalence-mutant` proves it equal to the
  design at unit level, while the top-level proof stays undecided
  (`runs/equivalence.rst`).
- Release 2.2's spare modules have no hold-delay cell (S29); release 2.2 needed none. Release 3.0 adds one to every module.
- A `GAIN` or `OFFSET` write whose `AWREADY` rises at the edge at which a
  `clk_fft` reset arrives, after an odd number of such writes, is still
  accepted with `CFG_BUSY` at 1 and fails the assertion `held_while_open`
  (S43); releases 2.1 and 2.2 alike. Its value still takes effect through
  the resend. Commit 0276961 holds it for release 3.0, and `make
  monitors-release22` shows the bench's `config` run failing on release
  2.2's RTL.
- Release 2.2 tightens the skew that the SoC may leave with `clk_cfg` ahead
  of `clk_dsp` at the pins, from 0.259 to 0.164 ns (0.1.3) and from 0.207 to
  0.125 ns (0.1.4), set by the new path into the spare flop; a spare buffer
  in that path was not tried (integration notes, "Clocks").
- Case A's offsets -3 to +3 are checked by a monitor on RTL only; the bench
  at the ports sees offset 0.
- The clock check's late skew rose from 0.14 to 0.33 ns with the spares,
  within its 0.6 ns limit. Four SRAM clock pins on split clock-tree leaves
  cause most of it; the fix for a later release is in
  `runs/release-2.1.rst`, untried.
- Continuous integration fails on b681202 itself (the CI constraint check
  counted the spare flops' tied clocks); 4b8f0d8 mends it without touching a
  layout input, and `.ci/run` passes on it and on 40f66b4's successors.
- The size target of about 32,000 placed instances is an estimate that the
  design exceeds (60,009 placed cells without the spares); the
  specification gives the cause.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, OpenSTA, Yosys, Verilator, KLayout, Python 3 with NumPy,
and the tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence. The IHP SG13G2 kit is read from `$PDK_ROOT`.

- `make test` runs what continuous integration runs: the table check, the model
  self-test, the bench at 5 and 7 taps and its bad inputs, the controller
  sweep with its bad inputs, the reset simulation, the correlator gate's
  idle monitor with its two faults, sign-off of the lock,
  design, bench, mutants and coverage, the flow through global placement with
  its checks, equivalence, the early sign-off and the floorplan check, and
  for release 2.2 the sign-off of the patched copy's design and bench, the
  bench runs of the patch on both releases and their bad inputs.
- `make gate-probe` holds each clock gate's enable at 1 in turn and runs the
  bench's runs on the RTL; it fails if a gate other than the tied-open root
  gate of `clk_cfg` passes every run (under 3 minutes on two jobs).
- `make spares` lists the routed block's spare cells
  (`build/spares/spares.csv`) and fails on one not fixed and tied; `make
  spares-doctored` shows it and the floorplan check failing on a spoiled
  placement.
- `make check-floorplan-eco` and `make spares-eco` run the floorplan check
  and the spare list on release 2.2's routed DEF
  (`build/release-2.2/layout/final.def`) with its used spares listed in
  `eco/used_spares.csv`, including the rules for the used flop; `make
  spares-eco-unlisted`, `make spares-eco-misnamed` and `make
  spares-eco-doctored` (`-j 3` runs its six copies three at a time) show
  them failing on a wrong list and on the flop's pins moved one at a time.
- `make gds` builds release 2.1's layout to GDS (`build/flow/final.gds`),
  and `make release-2.1-def` checks that its DEF is run 31's. `make
  eco-source` applies `eco/rtl.patch` and `eco/bench.patch` to a copy in
  `build/release-2.2/source`, `make eco-synth` synthesizes it, and `make
  eco-layout` makes the metal-only change into `build/release-2.2/layout`.
- `make signoff` does all of that and signs release 2.2 off on both cell
  revisions side by side (`signoff/dab_demod_release22*.toml`), first with
  `--record` and then with `--release` (`SIGNOFF_PASSES` sets the passes;
  empty gives one plain pass), then runs the project's own scripts on the
  changed database (`make eco-scripts`: scan shift, reset, controllers,
  clock trees on both revisions, clock nets across the row, floorplan and
  spare list with the used spares, idle power, equivalence) and both antenna
  decks on its GDS (about an hour on 12 threads). `make signoff-release-2.1`
  signs off release 2.1's own database as before.
- `make monitors` runs the bench runs `sink_stall`, `config` and `reset_dsp`
  with their monitors on `rtl/`, `make monitors-faults` shows them failing on
  bad inputs, `make monitors-hold-fault` shows `config` failing a register
  slave whose write hold follows `CFG_BUSY` alone, and `make
  monitors-release21` and `make monitors-release22`
  show them failing on copies of `rtl/` patched back to each release's files.
  `make equivalence-release22-fault` shows the proof failing on release 2.1's
  layout.
- `make power-breakdown POWER_RUN=<sign-off folder>` splits a sign-off's
  power by unit, class, clock domain and register group; `make power-idle`
  measures the idle figure on both revisions.
- `make views` builds the two hand-off view sets of release 2.2 into
  `build/views/platform` (cells 0.1.3) and `build/views/kit` (0.1.4);
  `make check-views` runs `check-views-sdc`, `check-views-lib`,
  `check-abstract` and `clock-relation` on both (`VIEW_SET=kit` runs one of
  them on the kit set), and each `-doctored` target shows its check failing
  on a spoiled copy. `clock-relation` fails where `clk_cfg` may lead or lag
  `clk_dsp` at the pins by less than the 0.30 ns budget, so it fails on
  release 2.2's views. `make clock-relation-route` and `make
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
