# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas on
`clk_fft` (98.304 MHz), estimates and smooths the channel, combines the antennas
by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved soft
bits to the time deinterleaver in 32-bit beats, on `clk_dsp` (120 MHz). An
AXI4-Lite slave on `clk_cfg` holds the registers. Eight single-port SRAMs hold
the channel estimates, the previous symbol and the soft bits.

![Routed layout, release 1.1](runs/routed.png)

**Release 1.1** is release 1.0's routed layout with 99 hold delay cells
added by an ECO (`eco/`, `runs/eco.rst`), so that the block is signed off on
both revisions of the cell Liberty: the flow platform's copy (0.1.3) and the
kit folder's own (0.1.4), whose input capacitance ranges cost up to 77 ps of
hold (`runs/library-revisions.rst`). `make signoff` rebuilds release 1.0's
database from the committed scripts, applies the ECO, and signs the result
off with both library sets, then runs the project's own scripts on it.

**Release 1.1 is commit b920432.** On a clean clone of it with an empty
build folder, `make signoff THREADS=10 SIGNOFF_FLAGS=--release` (run 20,
`runs/release-1.1.rst`) gave **SIGNOFF PASS** on both library sets with every
project script passing; `make views THREADS=10` built both view sets, and
their checks passed. Continuous integration (`.ci/run`) passed on the same
commit.

**Release 1.0 is commit 9e2caec** (run 17, `runs/release.rst`). Its RTL,
constraints and layout scripts are unchanged in release 1.1, so that
`make gds` rebuilds its routed database (byte for byte as in run 17), and
`make signoff-release-1.0` signs it off alone, which gave SIGNOFF PASS in run
20's clone (`RELEASE_1_0_CONFIG=dab_demod_kit` times it on the kit folder's
views). The design is one flat level, so the sign-off command's timing is
flat timing.

## Targets and results

Every figure is from the release run, run 20 (commit b920432): the sign-off
of the ECO's layout on both cell revisions and, where the sign-off does not
measure a target, the project's scripts in the same `make signoff`. Its
layout and figures equal those of run 19 (`runs/eco.rst`). Timing, clock and
view figures are given for both cell revisions, 0.1.3 first. The kit's extra
DRC rules and the antenna decks of `make antenna-check` are named with the run
that ran them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Size | about 32,000 placed instances, an estimate that the specification's Size section corrects to the trial figures | 58,737 placed cells (release 1.0's 58,638 and 99 delay cells), 50,675 after synthesis (the requirements' estimate is missed; no function was cut and nothing was added) | size, placement |
| Setup, every mode, slow, typical and fast | 0 ns | met in 57 of 57 items on each revision; +0.633 ns (0.1.3) and +0.232 ns (0.1.4) worst (func, slow) | slack |
| Hold, every mode, fast and slow | 0 ns | met; +0.110 ns (0.1.3, func and shift, fast) and +0.059 ns (0.1.4, shift, fast) worst; release 1.0 had +0.058 and -0.016 ns | slack |
| Skew per domain and mode | 0.6 ns | 0.244 and 0.302 ns late, 0.221 and 0.255 ns early, over registers and SRAM clock pins (clk_dsp, slow) | clock check |
| Insertion delay through the controllers | 2.7 ns | 2.309 and 2.400 ns worst (shift, slow), SRAM clock pins included | clock check |
| Capture against functional insertion | 150 ps | 120 and 121 ps on the means and at the worst register (clk_cfg, slow) | clock check |
| Gray pointer skew | one clk_dsp period (8.333 ns) | 0.503 and 0.748 ns (read_gray, slow, launch latency included) | clock check |
| Starting utilization | 53% | 52.9% | floorplan check |
| Outline | 2:1, long edge south | die 2585.28 x 1292.76 um (aspect 1.9998, area 3,342,147 um2) | goals |
| Signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 free | met | routing, floorplan check |
| Static IR drop | 3% per rail | 0.106% and 0.108% on VDD (1.27 and 1.30 mV), 0.069% and 0.070% on VSS, at 57.3 and 58.2 mW | ir, power |
| Sustained symbol period | at most 2,525 clk_dsp cycles | 2,500 | bench |
| Controllers | two functional pulses a pattern, none in shift, no runt | 128 capture pulses in 64 patterns, no lost shift pulse, narrowest phase half a period, at 16 phases of each clock | `make occ-sim`, `make occ-sim-bound` |
| Testbench | every run passes | 12 of 12 runs on RTL, 24 of 24 on the two netlists | bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | mutants |
| Coverage | 90% lines and branches | 99.85% lines, 99.87% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0, LVS 11 of 11, antenna 0 in the sign-off on both revisions; DRC 0 with the kit's extra rules in run 19 (the release leaves them out above 10,000 cells); antenna decks 0 on the ECO's GDS (the kit's and the strict copy) | drc, lvs, antenna, `make antenna-check` |
| Equivalence | proved | final netlist against synthesis 6 of 6; against the RTL 7 of 7, of which 929 of 21,103 points rest on 20,000 random cycles | equiv, rtl |
| Scan | shift through every chain | 8 chains (318, 869 five times, 892, 893), 957 shifts, 0 errors | `make eco-scan-sim` |
| Reset | no control output unknown after reset | 400 cycles, 0 errors | `make reset-sim` |
| ECO | placement, clock tree, logic, pins and outline of release 1.0 kept | 99 cells added, none moved, resized or removed, 219 nets rerouted | frozen, goals |

## Closed and open

The RTL is frozen at commit 6160c7b; later RTL changes carry a review case or
a failing test in their commit messages (S4, S6, and the assertion that
catches the surviving mutant). See the specification's section on RTL freeze.

Closed:
- Specification, interface description, review table with rows R1 to R16 and
  S1 to S6, and integration notes (`doc/`).
- Bit-exact reference model (`model/`) and generated test cases (`tests/`).
- The full RTL, every unit and all eight SRAMs (`rtl/`), with `SMOOTH_TAPS` set
  to 3.
- Self-checking testbench (`tb/`) with its own bad-input runs
  (`make bench-faults`), the controller sweep, the four-state reset simulation
  and the scan shift simulation through all eight chains.
- Constraints for the functional, shift and capture modes (`constraints/`).
- Synthesis, floorplan, pins, power grid, scan, placement, clock trees, port
  buffers, input antenna diodes, routing, fill and GDS (`flow/`), with the
  floorplan check, the clock-tree check, the check of clock nets across the
  middle SRAM row and the antenna deck check.
- Hand-off views (`make views`), one set for each cell revision: GDS,
  abstract LEF, a Liberty model for each mode and corner, netlist, the
  sign-off's SPEF for each corner, and self-contained constraints for each
  mode, with reference registers, and for each mode and corner, with numbers.
  On each set every model arc lies within 10 ps or 2% of flat timing
  (`make check-views-lib`), the abstract matches the pin plan, the die and
  the layers (`make check-abstract`), and both forms of the constraints
  reproduce the worst slack of that set's sign-off within 10 ps
  (`make check-views-sdc`); see `runs/views.rst`, `runs/views-models.rst`
  and the release records.
- Hold ECO of release 1.1 (`eco/`): timing of the routed release 1.0
  database on both cell Liberty revisions, 99 delay cells, incremental route,
  fill and GDS, signed off with a `[frozen]` table on both revisions
  (`signoff/dab_demod_eco.toml`, `signoff/dab_demod_eco_kit.toml`).
- Comparison of the two cell Liberty revisions (`scripts/compare_liberty.py`,
  `runs/library-revisions.rst`).

Open:
- The global route ends with 3 tracks of overflow on three edges east of
  `ps_ram2` after release 1.0's timing repairs, with free tracks on those
  edges. The ECO's incremental route does not reroute that area, and the
  detailed router leaves no violation.
- The size target of about 32,000 placed instances is an estimate that the
  design exceeds (58,737); the specification gives the cause.
- On 0.1.4 the worst hold is +0.059 ns, 1 ps under the ECO's 0.06 ns aim, and
  the worst setup stays +0.232 ns (it was +0.633 ns on 0.1.3); the setup path
  was not improved, since no setup target is missed.
- The hand-off constraint check compares each session's worst slack only, so
  a single endpoint can differ from the sign-off by more than 10 ps (20 ps
  on one register input of release 1.0's views).

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, OpenSTA, Yosys, Verilator, KLayout, Python 3 with NumPy,
and the tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence. The IHP SG13G2 kit is read from `$PDK_ROOT`.

- `make test` runs what continuous integration runs: the table check, the model
  self-test, the bench at 5 and 7 taps and its bad inputs, the controller
  sweep with its bad inputs, the reset simulation, sign-off of the lock,
  design, bench, mutants and coverage, the flow through global placement with
  its checks, equivalence, the early sign-off and the floorplan check (about 6
  minutes on 8 threads).
- `make gds` builds release 1.0's layout to GDS, and `make eco` applies the
  hold ECO to it (`build/eco/final.gds`). `make signoff` rebuilds both and
  runs the whole sign-off of the ECO'd layout on both cell revisions, then
  the project's own scripts on it (scan shift, reset, controllers, clock trees
  on both revisions, clock nets across the row, floorplan);
  `SIGNOFF_FLAGS=--record` or `--release` passes the flag to the sign-off.
  `make signoff-release-1.0` signs off release 1.0 alone.
- `make views` builds the two hand-off view sets of release 1.1 into
  `build/views/platform` (cells 0.1.3) and `build/views/kit` (0.1.4);
  `make check-views` runs `check-views-sdc`, `check-views-lib`,
  `check-abstract` and `clock-relation` on both (`VIEW_SET=kit` runs one of
  them on the kit set), and each `-doctored` target shows its check failing
  on a spoiled copy.
- `make clock-check` holds the routed clock trees to their targets, and
  `make clock-faults` shows it failing on spoiled copies of its reports.
- `make clock-crossings` (`CROSSINGS_STAGE=5_route` after routing) lists the
  clock nets across the middle SRAM row, and `make clock-crossings-bad` shows
  it failing on a doctored layout.
- `make -j 2 antenna-check` runs the kit's antenna deck and a stricter copy on
  the ECO's GDS; `make check-input-antennas` counts the diode on each input.
- `make occ-sim`, `make occ-sim-bound` and `make occ-sim-faults` run the
  controller sweep, the sweep with `scan_en` as late as its bounds allow, and
  its bad inputs.
- `make cases` regenerates the test cases from the model; `make tables`
  regenerates the ROM tables; `make eco-picture` draws `runs/routed.png`.

`build/` may be a link to a cache folder; every result is rebuilt from
committed files.
