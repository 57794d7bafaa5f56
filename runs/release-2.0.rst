Release 2.0, run 23
===================

Release 2.0 is commit 72c8730: the RTL with release 2.0's clock gates and
delay-line rings, laid out in full on release 1.1's outline, pins, macro
placement and power grid, and signed off on both cell Liberty revisions
without an ECO. On a clean clone of it with an empty build folder:

1. ``make signoff THREADS=12`` built the layout (the flow at its pinned 8
   threads), signed it off with ``signoff/dab_demod.toml`` (cells 0.1.3) and
   ``signoff/dab_demod_kit.toml`` (0.1.4) side by side, first with
   ``--record`` and then with ``--release``, and ran the project's scripts
   and the idle power. It took 43 minutes and exited 2, because the check of
   the clock nets across the middle SRAM row failed (below).
2. ``make views THREADS=6`` and ``make check-views`` ran on both view sets,
   and ``make -j 2 antenna-check`` ran both antenna decks on the GDS, with
   no marker.
3. ``.ci/run`` with an empty HOME passed on the same commit in 5 minutes 7
   seconds.

The recorded pass rewrote ``runs/signoff.csv`` for both configurations, and
that file is committed with this record. The layout's figures equal those of
a build of the same commit at 4 threads in a work tree.

What changed
------------

The power report of release 1.1 (``power-release-1.1.rst``) showed that
register clock pins and the clock trees drew 26.6 of its 57.3 mW, mostly in
groups that load on a small share of the cycles, and that the register run
before its first symbol still drew 14.6 mW with nothing to do. Release 2.0
changes the RTL and the flow as follows (specification, clock gating; review
rows S7 to S26):

- 57 gates in the RTL where release 1.1 had 4: the correlator (one gate,
  open only while a PRS is in it), one per FIFO word, one per landing bank,
  the held FIFO word, four groups of the output stage, three of the register
  bank, and 33 for four long datapath delay lines, now kept as rings of
  gated words.
- PRS carriers no longer read the estimate and previous-symbol banks, whose
  words they never used, and the PRS reference tables are addressed only by
  PRS bins and carriers.
- ``dsp_core`` reads the deinterleaving table one advance ahead and hands the
  position to the output stage from a register, which took the worst setup
  path on 0.1.4 from +0.206 to +0.311 ns.
- The flow times and repairs with cell Liberty 0.1.4, the worse revision for
  setup and hold (``flow-2.0.rst``), and aims its routed repair at 0.8 ns of
  setup for the sign-off's heavier slow extraction. The ECO stage of release
  1.1 is retired.

Runs before the release
-----------------------

Run 21 (commit cb16800) was the first whole sign-off of the gated layout,
one plain pass on both revisions. Every check passed but the power goals and
the record: 48.824 mW on 0.1.3 and 49.535 mW on 0.1.4, 0.12 and 0.14 mW over.
Its clock network drew 0.5 mW more than the same RTL on release 1.1's flow,
and builds of that RTL with small changes (the held word's gate, other gate
copy limits) moved the total between 48.45 and 49.48 mW, so the gates alone
left no margin. The four long delay lines, 5.8 mW with their share of the
tree, became rings of gated words (``ab62ffe``).

Run 22 (commit 58f4cb9) signed off the rings in one plain pass, with the
kit's extra DRC rules: everything passed but the record, at 46.466 and
47.173 mW. Setup on 0.1.4 was +0.206 ns, on the deinterleaving table's
wire-bound path into the output stage, which led to the table's move
(``72c8730``). Its crossing check already found 3 clock nets across the
middle row, which was not seen until the release run.

Sign-off verdicts
-----------------

Both passes gave SIGNOFF PASS on both revisions. The release pass, on the
flow platform's cell Liberty (0.1.3)::

    PASS  slack        57 of 57 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  drc          3 of 3 items passed, 489 s
    PASS  lvs          11 of 11 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 551 s
    PASS  rtl          7 of 7 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=46.165 period_ns=8.3333 setup_slack_ns=0.4528 hold_slack_ns=0.11021 ...
    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

On the kit folder's cell Liberty (0.1.4)::

    PASS  slack        57 of 57 items passed, 160 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=46.868 ... setup_slack_ns=0.31094 hold_slack_ns=0.10323 ...
    SIGNOFF PASS dab_demod_kit: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are release 2.0's: power at most 48.7 mW (0.1.3) and 49.4 mW
(0.1.4), setup at least +0.2 ns and hold at least +0.059 ns. The release
bars leave out the kit's extra DRC rules. Run 22 ran them on the layout of
commit 58f4cb9 (the same RTL but for the table's move) with no marker; they
were not run on the release GDS. Mutants catch 28 of 30 and 19 of 20; the
two survivors in the correlator gate's enable are listed in ``tb/pending``.

Project scripts
---------------

::

    scan_shift_tb: 957 shifts into 8 chains, 0 errors
    RESET PASS
    OCC PASS                  (controllers, and again with scan_en at its bounds)
    clock check on cell Liberty 0.1.3
    clock check: all passed
    clock check on cell Liberty 0.1.4
    clock check: all passed
    crossings: 5 of 1341 clock nets cross the middle row outside the channel (1341 routed)
    crossings: FAIL
    check: all passed         (floorplan)
    figures: power_mw=4.5194  (idle, 0.1.3)
    figures: power_mw=4.5588  (idle, 0.1.4)

The crossing check fails. The third copy of the correlator gate stands
inside the middle row's band west of ``ce_ram2``, at (161.8, 578.3) um,
where its registers' centre fell. It takes its clock from a south leaf of
the ``clk_fft`` root tree, and its tree and one ``clk_dsp`` branch reach
past the row's west end. Release 1.1 had none; release 1.0 had six. The
flow moves gates north of the row onto a buffer at the channel's north
mouth, but a copy inside the band is not caught. A trial after the release
run, not adopted, put every gate copy whose registers' centre falls in the
band at the band's edge on their side: 2 nets still crossed, both leaf nets
of the ``clk_dsp`` and ``clk_fft`` root trees with gate pins north of the
row, and global routing ended with 5 tracks over. It is open in
``tb/pending``.

Clock figures, from the project's clock check on each revision (worst over
modes, slow corner unless named):

==========================================  ===========  ===========  =======
Item                                        0.1.3        0.1.4        Limit
==========================================  ===========  ===========  =======
Insertion (shift, slow)                     2.303 ns     2.346 ns     2.7 ns
Skew, late (``clk_dsp``)                    0.312 ns     0.337 ns     0.6 ns
Skew, early (``clk_dsp``)                   0.282 ns     0.258 ns     0.6 ns
Capture against functional (``clk_cfg``)    122 ps       123 ps       150 ps
Widest spread below one gate                0.248 ns     0.255 ns     0.6 ns
Worst enable setup at a gate (func)         1.921 ns     1.682 ns     0
Worst enable setup at a gate (capture)      1.310 ns     1.259 ns     0
Gray pointer, against the stage clocks      0.643 ns     0.643 ns     8.333 ns
==========================================  ===========  ===========  =======

The worst functional enable is ``u_dsp_core.u_held_gate``, whose enable is
the FIFO read; in capture it is the ``clk_dsp`` controller's own gate.

Views
-----

``make views`` built both sets in one minute, and ``make check-views``
passed on both::

    check: all 12 sessions within 10 ps of the sign-off, at the worst slack and the worst 100 endpoints of each side, no unconstrained endpoint
    check-views-lib: largest difference +11.1 ps, AXI inputs setup at shift slow (s_axi_araddr[6])
    check-views-lib: PASS, every arc within 10 ps or 2% of flat timing
    abstract: PASS
    relation: fast clk_cfg to clk_dsp setup 7.302 hold 0.205 ns
    relation: fast clk_dsp to clk_cfg setup 6.720 hold 0.275 ns

(0.1.3; on 0.1.4 the model difference is 11.0 ps and the hold figures
0.173 and 0.239 ns.) The largest endpoint difference among the worst 100 is
3.4 ps on 0.1.3 and 9.5 ps on 0.1.4, the latter with the reference-register
constraints in shift at the fast corner. The doctored targets
(``check-views-sdc-doctored``, ``-endpoint-doctored``, ``-netlist-doctored``,
``check-views-lib-doctored``, ``check-abstract-doctored``) were run on the
platform set, and each failed its spoiled copy, as it must.

Antenna decks
-------------

``make -j 2 antenna-check ANTENNA_THREADS=3`` ran the kit's antenna deck
and the stricter copy on the release GDS, side by side with the views, in
13 minutes::

    antenna: PASS build/antenna/kit.lyrdb: 0 failing markers, 0 standing up to 0
    antenna: PASS build/antenna/strict.lyrdb: 0 failing markers, 0 standing up to 220

Before and after
----------------

Power on the sustained workload at the typical corner, in mW, from the
sign-off's power group broken down by ``make power-breakdown`` (release
1.1: ``power-release-1.1.rst``; release 2.0: the release pass of this run):

=======================  ===========  ===========  ===========  ===========
Class                    R1.1 0.1.3   R1.1 0.1.4   R2.0 0.1.3   R2.0 0.1.4
=======================  ===========  ===========  ===========  ===========
Clock network            7.88         8.29         6.04         6.25
Register clock pins      18.68        18.66        9.29         9.28
Register data            7.77         7.83         7.86         7.91
Combinational logic      9.16         9.58         9.81         10.25
SRAMs                    13.78        13.78        13.15        13.15
Leakage                  0.01         0.01         0.01         0.01
Total                    57.28        58.16        46.16        46.87
Change                                             -19.4%       -19.4%
Idle (register run)      14.63        14.81        4.52         4.56
=======================  ===========  ===========  ===========  ===========

By unit on 0.1.3 (the clock network split over the registers below it):

========================  ======  ======  ==========================================
Unit                      R1.1    R2.0    Change
========================  ======  ======  ==========================================
u_prs_corr                6.85    2.12    one gate, open only while a PRS is in it
u_cdc_fifo                3.23    1.85    one gate per word
u_dsp_core (own)          8.53    7.94    landing, held word and previous-symbol ring
u_chan_est                7.04    5.04    estimate, candidate and noise rings
u_equalizer               5.24    5.34
u_cpe_loop                1.93    1.99
u_demapper                2.67    2.92
u_smooth_* (4)            1.56    1.61
u_doppler_est             0.31    0.32
u_ce_ram0/1/2             6.90    6.50    no reads by PRS carriers
u_ps_ram0/1/2             3.72    3.52    no reads by PRS carriers
u_in_stage                1.65    1.84
u_fft_bridge              0.17    0.21
u_out_stage               2.95    1.34    landing, output, spare and count gates
u_sb_ram0/1               3.15    3.15
u_axi_regs                1.12    0.14    correlator copy, configuration, read data
others                    0.22    0.32
Total                     57.28   46.16
========================  ======  ======  ==========================================

The rings' read multiplexers count as combinational logic, which rose by
0.65 mW, while the rings' registers take a clock edge once a pass.

Other figures:

=================================  ======================  ======================
Figure                             Release 1.1 (run 20)    Release 2.0 (run 23)
=================================  ======================  ======================
Clock gates in the RTL             4                       57
Clock gates in the layout          5                       88 (copies included)
Registers behind a gate below      4,061 of 6,449          6,147 of 6,473
the roots
Clock-tree buffers                 1,108, 24 delay         1,267, 13 delay
Cells after synthesis              50,675                  49,625
Placed cells                       58,737                  59,929
Global-route overflow              3 tracks on 3 edges     4 tracks on 4 edges
Router violations                  0                       0
DRC markers (sign-off)             0                       0 on both revisions
Antenna (sign-off)                 0                       0
Static IR drop, VDD                0.106%                  0.079% (0.1.3)
=================================  ======================  ======================

Worst slack in ns, from the sign-off's report of each run:

========================  ==========  ==========  ==========  ==========
Mode, corner, check       R1.1 0.1.3  R1.1 0.1.4  R2.0 0.1.3  R2.0 0.1.4
========================  ==========  ==========  ==========  ==========
func, slow, setup         +0.633      +0.232      +0.453      +0.311
func, slow, hold          +0.329      +0.289      +0.329      +0.326
func, typical, setup      +2.416      +2.235      +2.830      +2.757
func, typical, hold       +0.190      +0.142      +0.191      +0.189
func, fast, setup         +3.091      +2.949      +3.369      +3.307
func, fast, hold          +0.110      +0.059      +0.110      +0.103
shift, slow, setup        +1.412      +1.312      +1.411      +1.374
shift, slow, hold         +0.329      +0.290      +0.329      +0.326
shift, typical, setup     +2.371      +2.294      +2.379      +2.335
shift, typical, hold      +0.190      +0.143      +0.191      +0.189
shift, fast, setup        +2.890      +2.822      +2.904      +2.863
shift, fast, hold         +0.110      +0.063      +0.110      +0.103
capture, slow, setup      +0.633      +0.232      +0.453      +0.311
capture, slow, hold       +0.329      +0.289      +0.329      +0.326
capture, typical, setup   +2.416      +2.235      +2.274      +2.240
capture, typical, hold    +0.190      +0.142      +0.191      +0.189
capture, fast, setup      +2.953      +2.931      +2.833      +2.807
capture, fast, hold       +0.110      +0.059      +0.110      +0.103
========================  ==========  ==========  ==========  ==========

Setup on 0.1.3 fell from +0.633 to +0.453 ns and stays above the +0.2 ns
goal. The worst path on both revisions is now the deinterleaving table,
from ``stage_slot[12]`` into ``stage_position`` inside ``dsp_core``. Hold on
0.1.4 rose from +0.059 to +0.103 ns, since the flow repairs with 0.1.4.

Global-route overflow
---------------------

The flow's fix of release 1.0's overflow (``flow-2.0.rst``) reached 0 on
the gated RTL before the delay-line rings. On the release layout global
routing ends with 6 tracks over on 6 edges, and 4 after the incremental
routes, all with free tracks, at x 2102 to 2189 um and y 288 to 338 um, the
same pocket between the soft-bit memories and ``ps_ram2``. The router leaves
no violation. It is open in ``tb/pending``.

Not run or open
---------------

- The kit's extra DRC rules on the release GDS (run 22 ran them on the
  layout before the table's move).
- The crossing check and the global-route overflow, above.
- The tester's place of the ``scan_clk`` capture edge (review row S13) and
  a read of ``PRSCORR`` after a reset of one side (S11).
