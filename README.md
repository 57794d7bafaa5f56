# dab_demod

`dab_demod` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in a car-radio SoC, on IHP SG13G2. It takes FFT bins of both antennas on
`clk_fft` (98.304 MHz), estimates and smooths the channel, combines the antennas
by maximum-ratio combining, removes the common phase error, demaps
pi/4-DQPSK differentially into 4-bit LLRs and hands frequency-deinterleaved soft
bits to the time deinterleaver in 32-bit beats, on `clk_dsp` (120 MHz). An
AXI4-Lite slave on `clk_cfg` holds the registers. Eight single-port SRAMs hold
the channel estimates, the previous symbol and the soft bits.

![Placed layout, run 04](runs/trial-place.png)

The design is one flat level, so the sign-off command's timing is flat timing.
It is **not signed off**: the work has reached detailed placement.

## Targets and results

Figures come from commit 962b2f2 (run 04 in `runs/index.rst`, placement) and
from the sign-off runs named in the last column, made on that commit's RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Size | about 32,000 placed instances | 56,018 placed instances, 50,758 synthesized cells (miss) | run 04 |
| Setup, clk_dsp, slow corner | 0 ns (trial: -0.42) | +0.566 ns at placement, ideal clocks | run 04 |
| Setup, clk_fft, slow corner | 0 ns (trial: -0.51) | +1.850 ns at placement | run 04 |
| Setup, clk_cfg, slow corner | 0 ns (trial: -0.83) | +4.199 ns at placement | run 04 |
| Hold, fast corner | 0 ns | not run (needs the clock trees) | |
| Skew per domain and mode | 0.6 ns | not run | |
| Insertion delay | 2.7 ns | not run | |
| Capture against functional insertion | 150 ps | not run | |
| Starting utilization | 53% | 53.0% | run 04, floorplan check |
| Outline | 2:1, long edge south | die 2585.3 x 1292.8 um | run 04 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow settings) | floorplan check |
| Static IR drop | 3% per rail | not run | |
| Sustained symbol period | at most 2,525 clk_dsp cycles | 2,500 | sign-off bench |
| Testbench | every run passes | 11 of 11 | sign-off bench |
| Mutants | 85% of 30, 70% of 20 | passed, 5 survivors | sign-off mutants |
| Constraints (early) | sdc, constrained, exceptions | passed | sign-off early on the placed DEF |

## Closed and open

Closed:
- Specification, interface description and review table (`doc/`).
- Bit-exact reference model (`model/`) and generated test cases (`tests/`).
- The full RTL, every unit and all eight SRAMs (`rtl/`); `SMOOTH_TAPS` set to 3.
- Self-checking testbench (`tb/`), controller simulation and four-state reset
  simulation.
- Constraints for the functional, shift and capture modes (`constraints/`).
- Synthesis, floorplan, pins, scan insertion and stitching, placement (`flow/`),
  with the floorplan and scan check (`scripts/check_floorplan.tcl`).

Open (each stands in `signoff/pending` once the whole sign-off has run):
- Size: 56,018 placed instances against about 32,000. The multipliers of the
  correlator, the combiner, the loop and the demapper are most of the logic.
- The power grid lacks the planned Metal5 straps across the core.
- Clock trees, routing, GDS, the whole sign-off run, the project's clock report,
  and the scan shift simulation.
- The locked planned size (`cells = 64000`) is twice the specification's; see
  `signoff/pending`.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, Python 3 with NumPy, and the tools that
`tools/README.rst` names for synthesis, layout, simulation and equivalence. The
IHP SG13G2 kit is read from `$PDK_ROOT`.

- `make test` runs what continuous integration runs: the table check, the model
  self-test, sign-off of the lock, design, bench and mutants, the flow through
  global placement with its checks, the equivalence check, the early sign-off
  and the floorplan check.
- `make place`, `make picture`, `make timing` build and report the placed
  design; `make signoff` runs the whole sign-off.
- `make cases` regenerates the test cases from the model; `make tables`
  regenerates the ROM tables.

`build/` may be a link to a cache folder; every result is rebuilt from
committed files.
