# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas on
`clk_fft` (98.304 MHz), estimates and smooths the channel, combines the antennas
by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved soft
bits to the time deinterleaver in 32-bit beats, on `clk_dsp` (120 MHz). An
AXI4-Lite slave on `clk_cfg` holds the registers. Eight single-port SRAMs hold
the channel estimates, the previous symbol and the soft bits.

![Routed layout, run 08](runs/routed.png)

The design is one flat level, so the sign-off command's timing is flat timing.
It is **not signed off**: the open items are listed below and in
`signoff/pending`.

## Targets and results

Layout figures come from the routed layout of commit b48ee5b (run 08 in
`runs/index.rst`). Sign-off figures come from the whole sign-off run of that
layout with the constraints of commit 6569f18 (run 09, `runs/signoff.rst`),
which passed 27 checks and failed structure, crossings and record. Structure
and crossings pass in a rerun of those two checks with the configuration of
commit cd4946d; record stays open until the next whole run. Run 10 (record
"Clock nets across the middle SRAM row") rebuilt the layout from the clock
tree on, with a south copy of the datapath clock gate. Its flow figures are in
that record and have not been through a whole sign-off yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Size | about 32,000 placed instances (the requirements' estimate, corrected to the trial figures in the specification's Size section) | 58,362 placed cells, 50,758 after synthesis | run 09 |
| Setup, every mode, slow/typical/fast | 0 ns | met (57 of 57 items); +0.482 ns worst | run 09, slack |
| Hold, every mode, fast and slow | 0 ns | met, +0.107 ns worst | run 09, slack |
| Skew per domain and mode | 0.6 ns | 0.206 ns late, 0.087 ns early at the fast corner, over registers and SRAM clock pins (sign-off's own figure, 0.756 ns, counts the datapath clock gate as a sink) | clock check, `runs/route.rst` |
| Insertion delay through the controllers | 2.7 ns | 2.30 ns worst (shift, slow), SRAM clock pins included | clock check, `runs/route.rst` |
| Capture against functional insertion | 150 ps | 124 ps on the means, 125 ps at the worst pin (clk_cfg, slow) | clock check, `runs/route.rst` |
| Gray pointer skew | one clk_dsp period (8.333 ns) | 0.477 ns (write_gray, slow) | clock check, `runs/route.rst` |
| Starting utilization | 53% | 53.0% | floorplan check |
| Outline | 2:1, long edge south | die 2585.3 x 1292.8 um | run 08 |
| Signal layers | Metal1 to Metal5 | met | routing check |
| Static IR drop | 3% per rail | 0.075% (0.9 mV) at 57.3 mW | run 09, ir |
| Sustained symbol period | at most 2,525 clk_dsp cycles | 2,500 | run 09, bench |
| Testbench | every run passes | 12 of 12 on RTL, 24 of 24 on netlists | run 09, bench and gatesim |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | run 09 |
| Coverage | 90% lines and branches | 99.85% lines, 99.87% branches | run 09 |
| DRC, LVS | no marker | DRC 0 (with the extra rules), LVS 11 of 11 | run 09 |
| Equivalence | proved | final netlist proved against synthesis (equiv 6 of 6); against the RTL (rtl 7 of 7) 906 of 21,100 points rest on 20,000 random cycles | run 09 |

## Closed and open

The RTL is frozen at commit 6160c7b with the outline of run 08 (die
2585.28 x 1292.76 um, core 2555.52 x 1277.64 um, 53.0%); see the
specification's section on RTL freeze.

Closed:
- Specification, interface description and review table (`doc/`).
- Bit-exact reference model (`model/`) and generated test cases (`tests/`).
- The full RTL, every unit and all eight SRAMs (`rtl/`), with `SMOOTH_TAPS` set
  to 3.
- Self-checking testbench (`tb/`), the controller simulation, the four-state
  reset simulation and the scan shift simulation through all eight chains.
- Constraints for the functional, shift and capture modes (`constraints/`).
- Synthesis, floorplan, pins, power grid, scan, placement, clock trees,
  routing, fill and GDS (`flow/`), with the floorplan check
  (`scripts/check_floorplan.tcl`), the clock-tree check
  (`scripts/check_clocks.py`) and the check of clock nets across the middle
  SRAM row (`scripts/clock_crossings.tcl`).
- Equivalence of the globally placed netlist with the RTL (in CI), and of the
  final netlist in the sign-off.
- Hand-off views (`make views`): abstract LEF, a timing model for each mode
  and corner, netlist, SPEF, GDS and the mode constraints. Every model arc lies
  within 10 ps or 2% of flat timing (`make check-views-lib`, largest +9.1 ps),
  and the abstract matches the pin plan, the die and the layers
  (`make check-abstract`); see `runs/views-models.rst`. The SoC must derate
  the block's instance like its own cells.
- Hand-off views (`make views`): abstract LEF, a timing model for each corner,
  netlist, the sign-off's SPEF for each corner, GDS, and self-contained
  constraints for each mode (reference pins) and for each mode and corner
  (numbers). `make check-views-sdc` holds the constraints to the sign-off's
  worst slack within 10 ps (run 14, `runs/views.rst`).

Open:
- The whole sign-off of this layout (the RTL of review cases S4 and S6, the
  clock-tree and port-buffer hooks and the input antenna diodes) has not run
  yet, and its figures are not yet recorded (`runs/signoff.csv`). The figures
  in the table above are from the layout of run 08.
- The global route leaves 2 tracks of overflow on two edges in the pocket east
  of `ps_ram2` after the timing repairs, with free tracks on those edges and no
  router violation.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with NumPy, and the
tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence. The IHP SG13G2 kit is read from `$PDK_ROOT`.

- `make test` runs what continuous integration runs: the table check, the model
  self-test, the bench at 5 and 7 taps, the controller simulation with its
  bad inputs, the reset simulation,
  sign-off of the lock, design, bench, mutants and coverage, the flow through
  global placement with its checks, equivalence, the early sign-off and the
  floorplan check (about 10 minutes on 8 threads).
- `make clock-crossings` lists the clock nets across the middle SRAM row
  after the tree (`CROSSINGS_STAGE=5_route` after routing) and fails on any;
  `make clock-crossings-bad` shows it failing on a doctored copy.
- `make gds` builds the layout to GDS and `make views` the hand-off views;
  `make signoff` runs the whole sign-off
  and the project's own scripts (scan shift, reset, controllers, clock trees,
  floorplan).
- `make clock-check` holds the routed clock trees to their targets, and
  `make clock-faults` shows it failing on five spoiled copies of its reports
  and on one session with the clk_cfg tree stopped.
- `make occ-sim` sweeps both clock controllers over 16 phases of their
  functional clocks at each scan_en edge; `make occ-sim-early` must fail with
  scan_clk 30 ns after the edges, and `make occ-sim-bound` reruns the sweep with
  scan_en as late at the synchronizers as the crossing bounds allow.
- `make -j 2 antenna-check` runs the kit's antenna deck and a stricter copy of
  it on the final GDS, and fails on any violation (`runs/input-antennas.rst`).
  `make check-input-antennas` counts the diode on each input port.
- `make cases` regenerates the test cases from the model; `make tables`
  regenerates the ROM tables.

`build/` may be a link to a cache folder; every result is rebuilt from
committed files.
