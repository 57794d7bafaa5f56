Release 2.0, runs 21 to 24
==========================

Release 2.0 is commit a5e2807: the RTL with release 2.0's clock gates and
delay-line rings, laid out in full on release 1.1's outline, pins, macro
placement and power grid, and signed off on both cell Liberty revisions
without an ECO. Run 24 is its release run. On a clean clone of it with an
empty build folder:

1. ``make signoff THREADS=12`` built the layout (the flow at its pinned 8
   threads), signed it off with ``signoff/dab_demod.toml`` (cells 0.1.3) and
   ``signoff/dab_demod_kit.toml`` (0.1.4) side by side, first with
   ``--record`` and then with ``--release``, and ran the project's scripts
   and the idle power. It took 48 minutes and exited 0.
2. ``make views THREADS=6`` and ``make check-views`` ran on both view sets,
   and each doctored target on the platform set; ``make -j 2 antenna-check
   ANTENNA_THREADS=3`` ran both antenna decks on the GDS.
3. ``make power-breakdown`` split the release pass's power of each revision.
4. ``.ci/run`` with an empty HOME passed on a clean clone of the same commit
   in 4 minutes 22 seconds, and again on commit 004823b, with the
   correlator gate monitor below, in 4 minutes 15 seconds.

The recorded pass rewrote ``runs/signoff.csv`` for both configurations, and
that file is committed with this record, as is ``runs/routed.png`` (``make
runs-picture``). Commit a5e2807 differs from the first release run's commit,
72c8730 (run 23), only in the flow: three changes that closed run 23's two
layout misses and a sign-off failure that their first release run showed
(below, and ``flow-2.0.rst``, "After the first release run").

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
  position to the output stage from a register.
- The flow times and repairs with cell Liberty 0.1.4, the worse revision for
  setup and hold (``flow-2.0.rst``), and aims its routed repair at 0.8 ns of
  setup for the sign-off's heavier slow extraction. The ECO stage of release
  1.1 is retired.
- After run 23: the clock buffers at the channel's north mouth are held in
  place and also take the root trees' registers north of the middle row
  (637916c); the deinterleave ROM's gates get two free sites on each side in
  global placement, which takes the ROM out of the pocket under ``ps_ram2``
  (543dbad); and the flow's slew and capacitance repairs keep 20% under the
  Liberty limits (a5e2807).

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

Run 23 (commit 72c8730) was the first release run, on a clean clone with
``make signoff THREADS=12`` (43 minutes). Both passes gave SIGNOFF PASS on
both revisions: 46.165 and 46.868 mW, setup +0.453 and +0.311 ns, hold
+0.110 and +0.103 ns, idle 4.52 and 4.56 mW. Its recorded pass ran the kit's
extra DRC rules (862 rules, no marker on either revision); the release pass
leaves them out, and the first version of this record said wrongly that they
had not run on that GDS. Two items missed:

- The crossing check failed with 5 of 1,341 clock nets across the middle
  row. The tree builder had moved the ``clk_fft`` channel buffer from the
  channel's north mouth to the row's west end, and a branch of the
  ``clk_dsp`` root tree ran round the row's east end to the ring pointers,
  which hang on the root itself north of the row.
- Global routing ended with 4 tracks of overflow on 4 edges, all with free
  tracks, at x 2102 to 2189 um, y 252 to 360 um: the deinterleave ROM alone
  filled the pocket under ``ps_ram2`` as a flat cloud.

Both view sets passed their checks (endpoints within 3.4 and 9.5 ps), the
doctored targets failed as they must, both antenna decks gave no marker, and
``.ci/run`` passed. The causes and the fixes are in ``flow-2.0.rst``, "After
the first release run". A clean-clone run of commit 543dbad, with the first
two fixes, then failed the sign-off's electrical check on both revisions:
two copies of the ``g_landing[2]`` gate, now 1,300 um apart on one enable
net, read 2.617 ns of slew at their ``GATE`` pins against a limit of
2.507 ns, where the flow had read 2.357 ns and repaired nothing. The run was
stopped in its release pass, and ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20
(a5e2807) made the flow buffer against the sign-off's heavier extraction.

Sign-off verdicts
-----------------

Both passes gave SIGNOFF PASS on both revisions. The recorded pass ran the
kit's extra DRC rules (862 rules, 0 markers on each revision, 28 minutes).
The release pass, on the flow platform's cell Liberty (0.1.3)::

    PASS  slack        57 of 57 items passed, 316 s
    PASS  electrical   28 of 28 items passed, 306 s
    PASS  drc          3 of 3 items passed, 618 s
    PASS  lvs          11 of 11 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 819 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=46.601 period_ns=8.3333 setup_slack_ns=0.59751 hold_slack_ns=0.11068 ...
    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

On the kit folder's cell Liberty (0.1.4)::

    PASS  slack        57 of 57 items passed, 339 s
    PASS  drc          3 of 3 items passed, 600 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=47.266 ... setup_slack_ns=0.46027 hold_slack_ns=0.10937 ...
    SIGNOFF PASS dab_demod_kit: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are release 2.0's: power at most 48.7 mW (0.1.3) and 49.4 mW
(0.1.4), setup at least +0.2 ns and hold at least +0.059 ns. The worst slew
in the electrical check is 2.304 ns on 0.1.3 and 2.307 ns on 0.1.4, at the
same ``GATE`` pins, against 2.507 ns. Mutants catch 28 of 30 and 19 of 20.
The survivors are the two in the correlator gate's enable (held open, no
output changes) and, in the control draw, ``sum_prs`` stuck at 0 in the load
of ``shift_waiting`` in ``doppler_est``, which by reasoning changes no output
(the waiting shift it loads at a PRS is loaded again before it is read); all
three are listed in ``tb/pending``. After the release, commit 33f0fb4 added
``make correlator-gate``: a monitor beside the bench's workload run that
fails any rising edge of the correlator's gated clock while the correlator
is idle, judged from its ports and the gate's output alone. It passes (1
PRS, 2,062 gated edges while busy, 10,888 idle cycles with none), and
``make correlator-gate-faults`` holds each of the two enable terms at 1 in a
copy of ``rtl/prs_corr.sv``: both runs still print BENCH PASS, and both fail
the monitor with 10,905 gated edges while idle. The sign-off's draw runs
the locked bench alone (an extra bench would not count at a release), so the
two stay survivors there until the bench takes such a monitor. The ``rtl`` check notes that 843 of its
21,203 compare points, among them the address pins of ``ps_ram2``, rest on
20,000 random cycles and not on a proof; the project's ``make equivalence``
(in continuous integration) proves the netlist of global placement against
the RTL, and the sign-off's ``equiv`` the final netlist against synthesis.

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
    crossings: 0 of 1325 clock nets cross the middle row outside the channel (1325 routed)
    crossings: pass
    check: pass  utilization 52.8% at the start, macros included (53 +-1)
    check: all passed         (floorplan)
    figures: power_mw=4.5361  (idle, 0.1.3)
    figures: power_mw=4.5752  (idle, 0.1.4)

Clock figures, from the project's clock check on each revision (worst over
modes, slow corner unless named):

==========================================  ===========  ===========  =======
Item                                        0.1.3        0.1.4        Limit
==========================================  ===========  ===========  =======
Insertion (shift, slow)                     2.360 ns     2.385 ns     2.7 ns
Skew, late (``clk_dsp``)                    0.141 ns     0.139 ns     0.6 ns
Skew, early (``clk_dsp``)                   0.128 ns     0.130 ns     0.6 ns
Capture against functional (``clk_cfg``)    120 ps       121 ps       150 ps
Widest spread below one gate                0.069 ns     0.068 ns     0.6 ns
Worst enable setup at a gate (func)         1.832 ns     1.590 ns     0
Worst enable setup at a gate (capture)      1.029 ns     0.966 ns     0
Gray pointer, against the stage clocks      0.793 ns     0.916 ns     8.333 ns
==========================================  ===========  ===========  =======

The worst functional enable is a copy of ``u_dsp_core.u_held_gate``, whose
enable is the FIFO read; in capture it is the ``clk_dsp`` controller's own
gate. Skew fell from run 23's 0.312 and 0.337 ns; which change of the
tree gave that was not traced.

Views
-----

``make views`` built both sets in one minute, and ``make check-views``
passed on both::

    check: all 12 sessions within 10 ps of the sign-off, at the worst slack and the worst 100 endpoints of each side, no unconstrained endpoint
    check-views-lib: largest difference +6.0 ps, scan_en setup at shift slow (scan_en)
    check-views-lib: PASS, every arc within 10 ps or 2% of flat timing
    abstract: PASS
    relation: fast clk_cfg to clk_dsp setup 7.322 hold 0.233 ns
    relation: fast clk_dsp to clk_cfg setup 6.735 hold 0.249 ns

(0.1.3; on 0.1.4 the model difference is 6.4 ps, on the ``scan_out``
clock-to-output arc in shift at the slow corner, and the hold figures 0.195
and 0.211 ns.) The largest endpoint difference among the worst 100 is 0.4 ps
on 0.1.3 and 6.4 ps on 0.1.4, the latter with the reference-register
constraints in func at the fast corner (5.7 ps with the per-corner numbers).
The doctored targets (``check-views-sdc-doctored``, ``-endpoint-doctored``,
``-netlist-doctored``, ``check-views-lib-doctored``,
``check-abstract-doctored``) were run on the platform set, and each failed
its spoiled copy, as it must.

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
1.1: ``power-release-1.1.rst``; release 2.0: the release pass of run 24):

=======================  ===========  ===========  ===========  ===========
Class                    R1.1 0.1.3   R1.1 0.1.4   R2.0 0.1.3   R2.0 0.1.4
=======================  ===========  ===========  ===========  ===========
Clock network            7.88         8.29         6.56         6.73
Register clock pins      18.68        18.66        9.30         9.29
Register data            7.77         7.83         7.93         7.98
Combinational logic      9.16         9.58         9.65         10.09
SRAMs                    13.78        13.78        13.15        13.15
Leakage                  0.01         0.01         0.01         0.01
Total                    57.28        58.16        46.60        47.27
Change                                             -18.6%       -18.7%
Idle (register run)      14.63        14.81        4.54         4.58
=======================  ===========  ===========  ===========  ===========

Run 23 drew 46.16 and 46.87 mW. Run 24's clock network draws 0.52 mW more
on 0.1.3 (6.56 against 6.04 mW); where in the trees that arises was not
split out. The goal still holds with 2.1 mW to spare on both revisions.

By unit on 0.1.3 (the clock network split over the registers below it):

========================  ======  ======  ==========================================
Unit                      R1.1    R2.0    Change
========================  ======  ======  ==========================================
u_prs_corr                6.85    2.12    one gate, open only while a PRS is in it
u_cdc_fifo                3.23    1.82    one gate per word
u_dsp_core (own)          8.53    8.20    landing, held word and previous-symbol ring
u_chan_est                7.04    5.07    estimate, candidate and noise rings
u_equalizer               5.24    5.39
u_cpe_loop                1.93    1.98
u_demapper                2.67    2.93
u_smooth_* (4)            1.56    1.66
u_doppler_est             0.31    0.33
u_ce_ram0/1/2             6.90    6.50    no reads by PRS carriers
u_ps_ram0/1/2             3.72    3.51    no reads by PRS carriers
u_in_stage                1.65    1.89
u_fft_bridge              0.17    0.23
u_out_stage               2.95    1.29    landing, output, spare and count gates
u_sb_ram0/1               3.15    3.15
u_axi_regs                1.12    0.14    correlator copy, configuration, read data
others                    0.22    0.38
Total                     57.28   46.60
========================  ======  ======  ==========================================

The rings' read multiplexers count as combinational logic, while the rings'
registers take a clock edge once a pass.

Other figures:

=================================  ======================  ======================  ======================
Figure                             Release 1.1 (run 20)    Run 23                  Release 2.0 (run 24)
=================================  ======================  ======================  ======================
Clock gates in the RTL             4                       57                      57
Clock gates in the layout          5                       88 (copies included)    73 (copies included)
Registers behind a gate below      4,061 of 6,449          6,147 of 6,473          6,147 of 6,473 (the
the roots                                                                          same RTL)
Clock-tree buffers and inverters   1,108, 24 delay         1,250                   1,249
Cells after synthesis              50,675                  49,625                  49,625
Placed cells                       58,737                  59,929                  59,500
Global-route overflow              3 tracks on 3 edges     4 tracks on 4 edges     0
Clock nets across the middle row   0                       5 of 1,341              0 of 1,325
Router violations                  0                       0                       0
DRC markers (sign-off)             0                       0 on both revisions     0 on both revisions
Antenna (sign-off)                 0                       0                       0
Static IR drop, VDD                0.106%                  0.079% (0.1.3)          0.070% (0.1.3)
=================================  ======================  ======================  ======================

The clock-tree counts of runs 23 and 24 are the buffers and inverters on
the clock nets from the root muxes down, walked on each final database;
run 23's first record gave 1,267 with 13 delay cells by another count, and
release 1.1's figure is its record's. Run 24 has 15 fewer gate copies
because its placement differs: the word registers of five of the eight FIFO
gates now lie together and keep a single gate (run 23 split each word into
three parts), and one landing gate and one candidate-ring gate need one copy
fewer.

Worst slack in ns, from the sign-off's report of each run:

========================  ==========  ==========  ==========  ==========
Mode, corner, check       R1.1 0.1.3  R1.1 0.1.4  R2.0 0.1.3  R2.0 0.1.4
========================  ==========  ==========  ==========  ==========
func, slow, setup         +0.633      +0.232      +0.598      +0.460
func, slow, hold          +0.329      +0.289      +0.331      +0.327
func, typical, setup      +2.416      +2.235      +2.979      +2.912
func, typical, hold       +0.190      +0.142      +0.192      +0.190
func, fast, setup         +3.091      +2.949      +3.479      +3.419
func, fast, hold          +0.110      +0.059      +0.111      +0.109
shift, slow, setup        +1.412      +1.312      +1.269      +1.237
shift, slow, hold         +0.329      +0.290      +0.331      +0.327
shift, typical, setup     +2.371      +2.294      +2.294      +2.265
shift, typical, hold      +0.190      +0.143      +0.192      +0.190
shift, fast, setup        +2.890      +2.822      +2.854      +2.835
shift, fast, hold         +0.110      +0.063      +0.111      +0.109
capture, slow, setup      +0.633      +0.232      +0.598      +0.460
capture, slow, hold       +0.329      +0.289      +0.331      +0.327
capture, typical, setup   +2.416      +2.235      +2.093      +2.049
capture, typical, hold    +0.190      +0.142      +0.192      +0.190
capture, fast, setup      +2.953      +2.931      +2.710      +2.676
capture, fast, hold       +0.110      +0.059      +0.111      +0.109
========================  ==========  ==========  ==========  ==========

The worst setup path on both revisions is still the deinterleaving table,
from ``stage_slot[12]`` into ``stage_position`` inside ``dsp_core``. It is
0.145 ns better on 0.1.3 and 0.149 ns on 0.1.4 than in run 23, after the
three flow changes together. Hold on 0.1.4 rose from +0.059 to +0.109 ns against release
1.1, since the flow repairs with 0.1.4.

Not run or open
---------------

- The kit's extra DRC rules ran in the recorded pass on the release GDS; the
  release pass leaves them out, as the sign-off does above 10,000 cells.
- A read of ``PRSCORR`` after a reset of one side (review row S11). The
  tester's place of the ``scan_clk`` capture edge (S13) was open at the
  release. Commit fb78314 states it after the release, 80 ns or more after
  ``scan_en`` falls, and the controller testbench checks it (commit
  7d7f387). The capture constraints were unchanged and the slack and
  crossing checks of commit fa76d83 give this layout's figures again.
- Release 2.0's views leave out the typical corner. Views built later on
  the same layout carry it and pass its checks (hand-off constraints record,
  "Typical corner, release 2.0 layout").
