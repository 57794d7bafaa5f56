# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas on
`clk_fft` (98.304 MHz), estimates and smooths the channel, combines the antennas
by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved soft
bits to the time deinterleaver in 32-bit beats, on `clk_dsp` (120 MHz). An
AXI4-Lite slave on `clk_cfg` holds the registers. Eight single-port SRAMs hold
the channel estimates, the previous symbol and the soft bits.

![Routed layout, release 1.0 (run 17)](runs/routed.png)

**Release 1.0 is commit 9e2caec.** On a clean clone of it with an empty build
folder, `make signoff THREADS=10 SIGNOFF_FLAGS=--release` (run 17,
`runs/release.rst`) rebuilt the layout and gave **SIGNOFF PASS** with every
project script passing; `make views THREADS=10` built the hand-off views, and
their checks passed. Continuous integration (`.ci/run`) passed on the same
commit. The routed layout and every sign-off figure equal those of the
closing sign-off (run 16, commit f4e88c5, `runs/closure.rst`), which
`runs/signoff.csv` records. The design is one flat level, so the sign-off
command's timing is flat timing.

## Targets and results

Every figure is from the release run, run 17 (commit 9e2caec): the sign-off's
own checks and, where the sign-off does not measure a target, the project's
scripts in the same `make signoff`. The kit's extra DRC rules and the
antenna decks of `make antenna-check` are named with the run that ran them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Size | about 32,000 placed instances, an estimate that the specification's Size section corrects to the trial figures | 58,638 placed cells, 50,675 after synthesis (the requirements' estimate is missed; no function was cut and nothing was added) | size, placement |
| Setup, every mode, slow, typical and fast | 0 ns | met in 57 of 57 items, +0.633 ns worst (func, slow) | slack |
| Hold, every mode, fast and slow | 0 ns | met, +0.058 ns worst (shift, fast) | slack |
| Skew per domain and mode | 0.6 ns | 0.244 ns late, 0.221 ns early, over registers and SRAM clock pins (clk_dsp, slow) | clock check |
| Insertion delay through the controllers | 2.7 ns | 2.309 ns worst (shift, slow), SRAM clock pins included | clock check |
| Capture against functional insertion | 150 ps | 120 ps on the means and at the worst register (clk_cfg, slow) | clock check |
| Gray pointer skew | one clk_dsp period (8.333 ns) | 0.485 ns (write_gray, slow, launch latency included) | clock check |
| Starting utilization | 53% | 52.9% | floorplan check |
| Outline | 2:1, long edge south | die 2585.28 x 1292.76 um (aspect 1.9998, area 3,342,147 um2) | goals |
| Signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 free | met | routing, floorplan check |
| Static IR drop | 3% per rail | 0.106% on VDD (1.27 mV), 0.069% on VSS, at 57.3 mW | ir, power |
| Sustained symbol period | at most 2,525 clk_dsp cycles | 2,500 | bench |
| Controllers | two functional pulses a pattern, none in shift, no runt | 128 capture pulses in 64 patterns, no lost shift pulse, narrowest phase half a period, at 16 phases of each clock | `make occ-sim`, `make occ-sim-bound` |
| Testbench | every run passes | 12 of 12 runs on RTL, 24 of 24 on the two netlists | bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | mutants |
| Coverage | 90% lines and branches | 99.85% lines, 99.87% branches | coverage |
| DRC, LVS, antennas | no marker | DRC 0, LVS 11 of 11, antenna 0 in the sign-off; DRC 0 with the kit's extra rules in run 16 (the release leaves them out above 10,000 cells); antenna decks 0 on the release GDS (the kit's and the strict copy) | drc, lvs, antenna, `make antenna-check` |
| Equivalence | proved | final netlist against synthesis 6 of 6; against the RTL 7 of 7, of which 933 of 21,103 points rest on 20,000 random cycles | equiv, rtl |
| Scan | shift through every chain | 8 chains (318, 869 five times, 892, 893), 957 shifts, 0 errors | `make scan-sim` |
| Reset | no control output unknown after reset | 400 cycles, 0 errors | `make reset-sim` |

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
- Hand-off views (`make views`): GDS, abstract LEF, a Liberty model for each
  mode and corner, netlist, the sign-off's SPEF for each corner, and
  self-contained constraints for each mode, with reference registers, and
  for each mode and corner, with numbers. Every model arc lies within 10 ps
  or 2% of flat timing (`make check-views-lib`), the abstract matches the pin
  plan, the die and the layers (`make check-abstract`), and both forms of the
  constraints reproduce the sign-off's worst slack within 10 ps
  (`make check-views-sdc`); see `runs/views.rst`, `runs/views-models.rst` and
  `runs/release.rst`.

Open:
- On the later cell Liberty under the kit's own folder (revision 0.1.4),
  which neither the flow nor the sign-off reads, shift hold at the fast
  corner misses by 16 ps on two FIFO read-pointer synchronizers
  (`make kit-cell-revision`); the block is signed off on the platform's
  revision 0.1.3, and its models are written from it. See the integration
  notes.
- The global route ends with 3 tracks of overflow on three edges east of
  `ps_ram2` after the timing repairs, with free tracks on those edges. The
  detailed router leaves no violation.
- The size target of about 32,000 placed instances is an estimate that the
  design exceeds (58,638); the specification gives the cause.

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
- `make gds` builds the layout to GDS, and `make signoff` rebuilds it and runs
  the whole sign-off and the project's own scripts (scan shift, reset,
  controllers, clock trees, clock nets across the row, floorplan);
  `SIGNOFF_FLAGS=--record` or `--release` passes the flag to the sign-off.
- `make views` builds the hand-off views into `build/views`;
  `make check-views-sdc`, `make check-views-lib`, `make check-abstract` and
  `make clock-relation` check them, and each `-doctored` target shows its
  check failing on a spoiled copy. `make kit-cell-revision` times the block
  on the kit folder's later cell Liberty and fails on the open hold miss.
- `make clock-check` holds the routed clock trees to their targets, and
  `make clock-faults` shows it failing on spoiled copies of its reports.
- `make clock-crossings` (`CROSSINGS_STAGE=5_route` after routing) lists the
  clock nets across the middle SRAM row, and `make clock-crossings-bad` shows
  it failing on a doctored layout.
- `make -j 2 antenna-check` runs the kit's antenna deck and a stricter copy on
  the final GDS; `make check-input-antennas` counts the diode on each input.
- `make occ-sim`, `make occ-sim-bound` and `make occ-sim-faults` run the
  controller sweep, the sweep with `scan_en` as late as its bounds allow, and
  its bad inputs.
- `make cases` regenerates the test cases from the model; `make tables`
  regenerates the ROM tables; `make runs-picture` draws `runs/routed.png`.

`build/` may be a link to a cache folder; every result is rebuilt from
committed files.
