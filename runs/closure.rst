Closing sign-off, run 16
========================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit f4e88c5 with an empty build folder. It rebuilt synthesis, floorplan,
placement, clock trees, routing and GDS (the flow at its pinned 8 threads),
ran the sign-off at 10 threads and then the project's own scripts, in 50
minutes 39 seconds. The routed DEF equals, byte for byte, the one built
step by step in the work tree. The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  crossings    13 of 13 items passed, 125 s
    PASS  antenna      1 of 1 items passed, 127 s
    PASS  placement    3 of 3 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  bench        18 of 18 items passed, 169 s
    PASS  electrical   28 of 28 items passed, 239 s
    PASS  slack        57 of 57 items passed, 243 s
    PASS  clocks       27 of 27 items passed, 389 s
    PASS  sdc          35 of 35 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 509 s
    PASS  power        6 of 6 items passed, 537 s
    PASS  coverage     3 of 3 items passed, 577 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 859 s
    PASS  lvs          11 of 11 items passed, 919 s
    PASS  drc          3 of 3 items passed, 2881 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dab_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts in the same run all passed::

    scan_shift_tb: 957 shifts into 8 chains, 0 errors
    reset_x_tb: 400 cycles of clk_dsp after reset, 0 errors
    OCC PASS (16 phases of each clock at each scan_en edge, and again with
      scan_en as late at each synchronizer as its bound allows)
    clock check: all passed (85 items)
    crossings: 0 of 1119 clock nets cross the middle row outside the channel
    check: all passed (floorplan and scan chains: 318, 869 five times, 892, 893)

``make -j 2 antenna-check`` on this run's GDS, beside it, passed both decks
(the kit's in 1,488 s and the strict copy in 1,372 s, 0 markers each).

What changed since run 09
-------------------------

- RTL, for review cases S4 and S6: data symbols wait for a PRS after a reset
  of either domain, the clk_fft copies of gain and offset load the registers
  while that side is in reset, and an assertion that no data carrier enters
  before a PRS.
- Constraints, for case S5: ``scan_en`` into the clk_fft controller bounded
  at 6 ns.
- Layout: a copy of the datapath clock gate for its registers south of the
  middle row, stray FIFO registers moved south before the tree
  (``clock-trunks.rst``), a buffer at each input pin that drove logic, one
  antenna diode on each input pin (``input-antennas.rst``), and scan chains
  balanced within one register.

============================  =====================  =====================
Figure                        Run 09                 Run 16
============================  =====================  =====================
Checks passed                 27, 3 failed           29, none failed
Setup, worst (func slow)      +0.482 ns              +0.633 ns
Hold, worst (shift fast)      +0.107 ns              +0.058 ns
Placed cells                  58,362                 58,638
Cells after synthesis         50,750                 50,675
Clock nets across the row     6 (run 08)             0
Power, sustained workload     57.3 mW                57.3 mW
IR drop                       0.075% (0.9 mV)        0.106% (1.27 mV)
DRC, LVS                      0, 11 of 11            0, 11 of 11
Mutants (all, control)        30 of 30, 19 of 20     30 of 30, 20 of 20
============================  =====================  =====================

The worst hold is now in shift mode at the fast corner, where the port
buffers and diodes changed the scan-input paths. The record check wrote its
15 figures to ``runs/signoff.csv``, and later runs compare against them.

Not checked here
----------------

- The global route ends with 3 tracks of overflow on three edges east of
  ``ps_ram2`` after the timing repairs, with free tracks on those edges. The
  detailed router left no violation, and the sign-off's routing and DRC
  checks pass.
- The hand-off views were built and checked from this layout in the work
  tree (``views.rst`` and ``views-models.rst``), not in this clone.
