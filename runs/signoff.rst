Whole sign-off, run 09
======================

``make signoff`` ran on the routed layout of run 08 (commit b48ee5b) with the
constraints of commit 6569f18, 12 threads, in 58 minutes. The verdict was
SIGNOFF FAIL on three checks, of which two were gaps in the configuration::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        18 of 18 items passed, 44 s
    PASS  placement    3 of 3 items passed, 53 s
    FAIL  structure    4 of 6 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  grid         7 of 7 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 233 s
    FAIL  crossings    3 of 6 items passed, 237 s
    PASS  macros       11 of 11 items passed, 250 s
    PASS  slack        57 of 57 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  clocks       27 of 27 items passed, 602 s
    PASS  power        6 of 6 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  routing      6 of 6 items passed, 802 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  rtl          7 of 7 items passed, 1123 s
    PASS  lvs          11 of 11 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 3446 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dab_demod (not signed off): 27 passed; failed: structure, crossings, record

Electrical, corners, parasitics, sdc, constrained, exceptions and coverage also
passed. The project's own scripts in the same run all passed: scan shift
through all eight chains (``SCAN PASS``), the four-state reset run
(``RESET PASS``), the clock controllers (``OCC PASS``), the clock-tree check and
the floorplan check.

Failures and fixes
------------------

- structure: the AXI responses are constant (always OKAY) and 22 inputs are
  never read (address bits 1:0, write data bits 31:16 and their strobes). Both
  are as the interface description specifies, so they are listed under
  ``[[allow]]`` with that reason.
- crossings: no ``[[crossing]]`` entry was configured. The entries now name the
  FIFO pointers and handshake toggles as synchronizers, the FIFO words and the
  held configuration and correlator results as qualified data, the resets by
  mode, and the capture-mode paths between the clk_cfg registers on scan_clk
  and clk_dsp as static. A rerun of the two checks on the same layout
  (commit cd4946d) passed: structure 7 of 7, crossings 13 of 13.
- record: no ``runs/signoff.csv`` exists yet. It is written by the next whole
  run that passes, and stays in ``signoff/pending`` until then.

Figures
-------

=============================  ===========================================
Figure                         Value
=============================  ===========================================
setup slack, worst             +0.482 ns (func and capture, slow corner)
hold slack, worst              +0.107 ns (shift, fast corner)
clock latency (sign-off)       2.166 ns
clock skew (sign-off)          0.756 ns, which counts the datapath clock
                               gate's pin as a sink; registers alone spread
                               0.263 ns at most (clock-tree check)
port skew                      0.153 ns
clock slew                     62 ps
power (workload)               57.3 mW (clock 8.1, macros 13.8)
IR drop                        0.075% (0.9 mV), fed at 100 um on TopMetal1
placed cells                   58,362; synthesized cells 50,750
utilization                    53.3%
wire length                    2.68 m on Metal2 to Metal5
DRC, router markers            0, 0
=============================  ===========================================

Not run here: a second whole run after the configuration fix, and
``--record``. DRC ran with the kit's extra rules.
