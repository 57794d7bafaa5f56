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

Records: ``trial-place.rst`` (runs 01 to 04).
