Runs
====

Every run here was made on this machine with 8 threads. Timing is at the slow
corner (1.08 V, 125 C) in functional mode, with ideal clocks, 5% derates and the
specification's uncertainties. Area is standard-cell area from synthesis, macros
excluded (the eight macros add 848,907 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - 01 synth-5taps
     - (RTL before 35b9bbc)
     - synthesis
     - +0.36 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 51,761 cells / 756,217 um2
   * - 02 place-5taps-plain
     - (RTL before 35b9bbc)
     - detailed placement
     - clk_dsp -1.30
     - -18.96
     - not run
     - not run
     - not run
     - 57,081 instances
   * - 03 place-5taps
     - (RTL before 35b9bbc)
     - detailed placement
     - clk_dsp +0.747, clk_fft +1.486, clk_cfg +3.989
     - 0
     - not run
     - not run
     - not run
     - 57,081 instances
   * - 04 place-3taps
     - 962b2f2
     - detailed placement
     - clk_dsp +0.566, clk_fft +1.850, clk_cfg +4.199
     - 0
     - not run
     - not run
     - not run
     - 50,758 cells / 735,810 um2; 56,018 instances

   * - 05 route-first
     - (flow before b48ee5b)
     - global route
     - CTS +0.699
     - 0
     - +0.100 (CTS)
     - 88 tracks on 82 edges
     - 1,539 (Metal5 spacing)
     - 56,018 instances
   * - 06 route-extracted
     - (flow before b48ee5b)
     - detailed route
     - +0.599
     - 0
     - +0.330 slow, +0.111 fast
     - 0
     - 0
     - 58,362 cells
   * - 07 final
     - b48ee5b
     - GDS
     - func +0.482 slow, +2.991 fast; shift -11.889; capture -10.768
     - shift -23.1, capture -74.1
     - +0.107
     - 0
     - 0
     - 58,362 cells, 0.891 mm2, 53.3%
   * - 08 final-constraints
     - 6569f18
     - GDS (layout of run 07)
     - see the whole sign-off record
     -
     -
     - 0
     - 0
     - 58,362 cells
   * - 09 whole sign-off
     - b48ee5b layout, 6569f18 constraints
     - GDS, every check
     - +0.482
     - 0
     - +0.107
     - 0
     - 0 (kit DRC, extra rules), 0 router
     - 58,362 cells, 53.3%
   * - 10 input-antennas
     - 1b37117
     - GDS
     - func +0.613 slow, +3.098 fast; shift +2.219; capture +0.613
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0 router; antenna decks 0 (kit and strict)
     - 58,530 instances, 146 of them input diodes

Records: ``trial-place.rst`` (runs 01 to 04), ``route.rst`` (runs 05 to 08), ``signoff.rst``
(run 09), ``input-antennas.rst`` (run 10).
Timing in runs 05 to 08 is after the clock tree, with propagated clocks, and
from extracted parasitics after routing.
