Gated clocks and correlator results in the bench
================================================

Release 2.0 left two mutants of the correlator gate's enable alive: either
holds the gate open, the gated registers load the values they already hold,
and no output changes. We looked for every other gate that can be held open
this way, gave each such gate a design assertion on its gated clock, and
added the reads of review row S11 to the bench. Every figure here was made
on this machine with at most three threads.

Gate probe
----------

``make gate-probe`` builds the bench with ``tests/held_gate.sv`` in place of
``rtl/clock_gate.sv``. That model holds the enable of the instance named by
``+hold_gate`` at 1 and otherwise instantiates the same kit cell. The probe
lists the gates from the simulation itself (57), checks that all 12 bench
runs of ``design.json`` pass with no gate held, and then runs them on each
held gate in their listed order until one fails. A run counts only if its log
shows that its gate was held. A gate for which every run passes is an enable
that a mutant could hold open unseen. The root gate of ``clk_cfg``
(``u_cfg_gate``) has its enable tied to 1 and is exempt.

The first run was on commit 0739b0e, before any of the new assertions, and
took 2 min 27 s on two jobs. It failed with six gates unseen besides the
exempt one::

    gate probe: 50 of 57 gates caught, 6 pass every run outside the exempt list, 0 undecided
    GATE PROBE FAIL

The second run, on commit d08dac6, took 1 min 45 s and passed::

    gate probe: 56 of 57 gates caught, 0 pass every run outside the exempt list, 0 undecided
    GATE PROBE PASS

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - First failing run, 0739b0e
     - First failing run, d08dac6
   * - ``u_prs_corr.u_gate``
     - 1
     - none
     - ``frame`` (``idle_clock_still``)
   * - ``u_dsp_core.g_landing[b].u_gate``
     - 3
     - none
     - ``frame`` (``landing_with_datapath``)
   * - ``u_out_stage.u_landing_gate``
     - 1
     - none
     - ``frame`` (``landing_after_read``)
   * - ``u_occ_fft.u_gate``
     - 1
     - none
     - ``weak`` (``a_quiet_after_capture``)
   * - ``u_cfg_gate`` (tied open)
     - 1
     - none
     - none
   * - ``u_axi_regs.u_correlation_gate``
     - 1
     - ``regs``
     - ``reset_cfg`` (the new S11 reads)
   * - ``u_axi_regs`` config and read data gates
     - 2
     - ``regs``
     - ``regs``
   * - ``u_occ_dsp.u_gate``
     - 1
     - ``weak``
     - ``weak``
   * - FIFO words, the four delay-line rings, the datapath and held-word
       gates, and the other three gates of ``out_stage``
     - 45
     - ``frame``
     - ``frame``

Assertions
----------

Each assertion states what the gate's output must do, from the module's
ports, outputs and macro commands, and leaves the enable's own terms out.
All are sampled on the falling edge, when a gated clock that passed the last
rising edge is still high.

- ``prs_corr``: the gated clock stays low from the second cycle after reset
  once no PRS bin and no report has been seen for 17 cycles. A peak search
  from any scan index reports within 16.
- ``dsp_core``: a bank's landing clock rises only with the datapath clock,
  and never two landing clocks on one edge.
- ``out_stage``: the landing clock rises only in the cycle after a
  soft-bit bank read.
- ``occ``: in test mode, once ``scan_en`` has been low for 12 cycles, the
  output clock stays low. The state sequence ends the capture pulses about
  7 cycles after the fall.

The bench's 12 runs pass with them, on the sign-off's Verilator build and in
the simulator. ``make occ-sim``, ``occ-sim-bound``, ``occ-sim-faults``,
``correlator-gate`` and ``correlator-gate-faults`` still pass, and the last
now also asks for ``idle_clock_still`` in both of its fault runs.

The sign-off's mutant draw does not see these assertions. It simulates a
flat netlist that Yosys writes from the RTL read with assertions left out,
so survivors 11 and 32 stay survivors and their rows stay in ``tb/pending``
(``--only design,bench,mutants,coverage`` on 81e758d and again on 4db0f9c,
whose RTL and bench are the same)::

    PASS  mutants      2 of 2 items passed, 266 s
            note: survivor 11 (all): rtl/prs_corr.sv:58: u_prs_corr.finished stuck at 1 in 'assign gate_enable = ...
            note: survivor 32 (all): rtl/prs_corr.sv:58: '!reset_n' stuck at 1 in '!reset_n || sample_valid', ...

The gated clock is not visible at a port, so no bench check at the ports
can kill these two mutants either.

Correlator results after a reset of one side
--------------------------------------------

The bench task ``prs_results_after_reset`` pulses one reset alone with no PRS
in flight, presents a read of ``STATUS`` at the release and reads
``PRSPEAK``, all nine ``PRSCORR`` words and ``STATUS`` again. The run
``reset_fft`` calls it for its two mid-symbol ``clk_fft`` resets, after two
reports and after one. The run ``reset_cfg`` ends with two more PRSs, each
followed by ``check_correlator`` and a ``clk_cfg`` reset, after two reports
and after one. Two faults in ``make bench-faults`` fail them:

- ``peak_in_reset`` restarts the peak search in reset. After the odd
  ``clk_fft`` reset, ``PRSPEAK`` reads ``0xc`` instead of 0.
- ``toggle_through_cfg_reset`` keeps the results toggle through a
  ``clk_cfg`` reset. ``PRSCORR`` then reads the last PRS after the reset.

A first form of ``reset_cfg`` reset after one report and then after two
more. With the second fault both resets then came after an even count of
all reports, and the run passed, so the order was changed.

A trial bench, not kept, sent the weak case's PRS at offset +2 and then at
0, and pulsed ``rst_fft_n`` 0 to 30 ``clk_fft`` cycles after the second PRS's
last bin. Up to 6 cycles the results of the first PRS stayed. From 7 to 11
cycles ``PRSCORR`` held the second PRS's correlations with ``PRSPEAK`` at -4
or -3, a partial peak, while ``PRS_VALID`` read 0. The interface notes give
this window.

Bench time and netlists
-----------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Before (commit 772466a; mutants and coverage of run 24)
     - After (commit 4db0f9c)
   * - Bench runs together (``rtl_simulation_s``)
     - 3.607 s
     - 4.275 s (5.151 s in a run under more load)
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.87%, 99.89%
     - 99.87%, 99.89%

On single runs of the sign-off's build, ``reset_fft`` went from 0.39 to
0.55 s and ``reset_cfg`` from 0.17 to 0.31 s. ``--only gatesim`` on release 2.0's synthesized and
routed netlists passed 24 of 24 runs in 191 s. The RTL's logic is unchanged,
and the netlists carry no assertions.

Not checked
-----------

- A report while ``clk_cfg`` is in reset, which is lost by the RTL's
  design, has no run.
- The assertions catch a gate held open for good. By reasoning, some
  partial stuck terms are not caught: a bank landing on a PRS advance, or on
  an advance with no carrier in stage 1, still rises with the datapath clock.
- ``make gate-probe`` is not part of ``make test``.
