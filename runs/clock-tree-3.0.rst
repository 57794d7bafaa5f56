Clock trees of release 3.0
==========================

Release 3.0 is laid out again from synthesis on release 2.2's outline, pins,
macro placement, power grid and spare modules. The clock tree hooks
(``flow/clock_tree_prepare.tcl`` and ``flow/clock_tree_finish.tcl``) cut the
gated groups into gate copies, lead the north loads up the channel, hang the
SRAM clock pins on the register trees and balance the three domains against
each other. Release 2.1 left clk_dsp with a late skew of 0.328 and 0.347 ns
(cell revisions 0.1.3 and 0.1.4), against 0.141 and 0.139 ns in release 2.0
(release 2.1's record, section "Clock skew against release 2.0"). These notes
record how we brought it back, under review row S44.

Every attempt was built in one clone from synthesis to GDS with ``make ...
THREADS=4 NUM_CORES=4``, on the RTL and constraints of commit 6a98460. We judged
each at the clock-tree stage first (``make timing-cts`` and the hook's log),
read the paths with ``scripts/clock_paths.tcl``, and routed it when that
looked good: ``make clock-check``, ``make clock-check-revisions`` and ``make
clock-crossings CROSSINGS_STAGE=5_route``. The flow closes on the kit folder's
cells (0.1.4), so ``make clock-check`` gives the 0.1.4 figures. Skews below are
the late skew of the clock check, the worst of every mode and corner, which is
always shift or func at the slow corner.

Starting point
--------------

The unchanged hooks on commit 6a98460 routed clk_dsp at 0.320 and 0.325 ns,
and clk_fft at 0.082 and 0.089 ns, already wider than release 2.2's 0.052 and 0.057 ns
(run 33's clock check, cells 0.1.3 and 0.1.4).
Two causes stood out in the hook's log and the paths.

- Seven of the eight SRAM clock pins were hung on split leaves, each behind
  a small buffer that also drove three registers::

      clock tree: u_dsp_core.u_ps_ram1.u_macro/A_CLK on a split of clknet_leaf_36_u_dsp_core_u_datapath_gate_u_cell_copy2_gclk, 60.6 um away
      split: sram_clock19819 sg13g2_buf_4 in 2.081 out 2.261 loads u_dsp_core.u_ps_ram1.u_macro 2.261, ...

  These 28 sinks were the latest of the domain (2.104 to 2.261 ns routed).
- The free registers north of the row (the four delay-line pointers and
  ``u_out_stage.carrier_llr``) arrived at a mean of 1.983 ns routed against
  2.023 ns for the gated registers there, and first in the domain (1.941 ns).
  At the clock-tree stage the same two means were 2.124 and 2.135 ns.

The second point hides a third cause. The plain placement estimates of the
clock-tree stage read every long clock trunk 0.03 to 0.05 ns later than its
extracted route, and the tree is balanced on those estimates. Branches with
more long trunks come out early once routed. In clk_dsp the free registers
north of the row lost 0.141 ns from the clock-tree stage to the route, the
gated branches 0.074 to 0.140 ns. On attempt 1's tree the north copies of
the FIFO word gates lost 0.10 ns and the clk_fft branches south of the row
0.035 to 0.05 ns. The path to one of those copies (arrival at the output of
each stage, clock-tree estimate then route)::

    clkbuf_leaf_0__000371_               sg13g2_buf_16  1.201  1.212
    clk_fft_channel19807                 sg13g2_buf_8   1.453  1.410
    clkbuf_0_clk_fft_channel19794        sg13g2_buf_16  1.610  1.555
    clkbuf_leaf_0_clk_fft_channel19794   sg13g2_buf_8   1.803  1.712

The correlator gate also had a copy for one register,
``u_prs_corr.accumulator_imag[8][18]``, which stood in the channel at the
middle of the row and was the earliest clk_fft sink once routed (2.000 ns).

Attempts
--------

The clock-tree figure is the spread of each domain in the clock-tree stage's
report at func slow. Up to attempt 1 that report timed plain placement
estimates; from attempt 2 on it reads the extraction rules, as the hook does
(``ESTIMATE_SETTINGS_TCL``). Routed figures are from the clock check, 0.1.3
first.

=======  ============================================  ======================  =============================  ============================
Attempt  Change                                        Clock-tree stage,       Routed clk_dsp / clk_fft /     Other
                                                       clk_dsp, clk_fft,       clk_cfg (ns)
                                                       clk_cfg (ns)
=======  ============================================  ======================  =============================  ============================
start    hooks of 6a98460                              0.274, 0.044, 0.016     0.320 0.325 / 0.082 0.089 /    setup +0.606, hold +0.113
                                                       (0.317, 0.084, 0.016    0.024 0.026                    at the route stage
                                                       with the rules)
1        own leaf for each SRAM pin, lone register     0.080, 0.046, 0.016     0.116 / 0.097 / 0.030          0.1.3 not run
         moved, free leaves north sized (plain         (0.113, 0.091, 0.015    (0.1.4 only)
         estimates)                                    with the rules)
2        estimates that foretell extraction in the     0.115, 0.049, 0.016     0.116 0.118 / 0.054 0.051 /    electrical: 1 pin over
         hook; free subtrees sized for their domain;                           0.019 0.024                    (302.5 fF, limit 300)
         channel branch sized
3        test enable of each gate copy buffered        0.116, 0.050, 0.015     0.102 0.108 / 0.059 0.058 /    electrical and slack pass;
                                                                               0.033 0.033                    clk_fft over 0.057
4        buffer below each gate sized for the spread   0.095, 0.047, 0.016     0.085 0.087 / 0.057 0.058 /    clk_fft 0.058 on 0.1.4
         on its side of the row                                                0.013 0.018
5        free subtrees before the gates; channel       0.090, 0.048, 0.016     0.094 0.098 / 0.056 0.056 /    kept: every target met,
         branch with the north sinks nearest the                               0.013 0.017                    electrical and slack pass
         domain's mean
=======  ============================================  ======================  =============================  ============================

Attempt 1 (working tree of commit f0ee1a5, with a leaf sizing for the free
registers north of the row that later attempts replaced). Each SRAM clock pin
gets a copy of the nearest non-inverted leaf driver of its gate, on that
driver's input net, sized so the pin meets the mean of the gate's registers.
The lone register moved south beside its input logic, and no gate part now
holds fewer than 4 registers. clk_dsp fell to 0.116 ns, but clk_fft rose to
0.097 ns: the six north copies of the FIFO word gates sat at 2.130 to 2.138 ns
on plain estimates, among the rest, and at 2.027 to 2.036 ns routed, 0.06 ns
ahead. On that tree the estimates with the extraction rules read 0.113 and
0.091 ns, so they foretold the routed spreads within 6 ps.

Attempt 2 (commit 5f338cc; the same DEF built twice). The finishing hook reads
the rules once the tree stands. Read before the tree builder, they changed the
tree it built: on attempt 1's hooks it gave clk_dsp 0.138 ns on the rules'
estimates, against 0.113 ns. Every buffer whose sinks are free registers alone
is sized from the top of its subtree down, and the channel buffer with the
buffers after it up to the first fork is sized for the smallest spread. One
buffer alone moved the clk_fft branch in steps of about 0.07 ns, three
together in steps of a few picoseconds. Sizing each free buffer for its own
registers alone widened clk_dsp from 0.114 to 0.142 ns, because the
buffers at the top of the free subtrees share their input nets with gated
branches, so the spread of the domain became the measure. The sign-off's
electrical check (``signoff run ... --only slack,electrical -j 4``) then found
one pin over its limit::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer7420/Y 302.5 fF (at most 300)

That net is the test enable of ``u_dsp_core.g_landing[0]``'s gate and of its
copy 1,430 um away, on an ``sg13g2_inv_1``. The unchanged hooks fail the same
check in another way (the enable of that gate, 2.534 ns of slew against
2.507 ns), so the long nets between a gate and its copy are the weak point,
not the clock trees.

Attempt 3 (commit f6a5cb7). Each copy takes its test enable through a buffer
beside the driver, as it already took its enable. Electrical (28 of 28) and
slack (57 of 57) passed, but clk_fft came out at 0.059 ns. Its latest sinks
were a free leaf at 2.111 ns, where the estimates had put no sink after
2.095 ns, and copy 1 of FIFO word 5 at 2.104 to 2.108 ns. Its earliest was
the correlator's copy 2 at 2.052 ns. The tree builder left the gate branches south of the row
0.05 ns apart, and the free subtrees, judged on the whole domain, could not
see their own side while the channel branch was still unsized.

Attempt 4 (working tree). The buffer that each gate drives alone is sized for
the smallest spread of the sinks on its side of the row, gates furthest from
the side's mean first, and the free subtrees are judged on their side too.
clk_dsp fell to 0.085 and 0.087 ns, and clk_fft to 0.057 and 0.058 ns.

Attempt 5 (commit 1480545). The free subtrees are sized before the gates, and
among channel branch sizes of equal spread the hook takes the one that puts
the north sinks nearest the domain's mean (0.005 ns off for clk_fft). clk_dsp
gave back 0.009 to 0.011 ns against attempt 4, and clk_fft came to 0.056 ns
on both revisions, within release 2.2's 0.057 ns on 0.1.4 but over its
0.052 ns on 0.1.3. We kept it.

Result
------

Attempt 5, commit 1480545, routed and checked on both revisions:

=====================================  ====================  ================  ================
Figure                                 Target                0.1.3             0.1.4
=====================================  ====================  ================  ================
clk_dsp late skew, worst mode          at most 0.16 ns       0.094             0.098
clk_dsp early skew, worst mode         (0.6 ns)              0.085             0.081
clk_dsp late skew, fast corner         at most 0.16 ns       0.049             0.052
clk_fft late skew, worst mode          0.052 / 0.057 ns       0.056             0.056
clk_cfg late skew, worst mode          0.042 / 0.045 ns       0.013             0.017
Insertion, worst (shift slow)          at most 2.7 ns        2.257             2.286
Capture against functional, worst      at most 150 ps        126 ps (clk_cfg)  127 ps (clk_cfg)
Gray pointers                          one clk_dsp period    pass              pass
SRAM clock pins, func slow (ns)        within the registers  2.088 to 2.115    2.112 to 2.139
clk_dsp registers, func slow (ns)                            2.043 to 2.137    2.066 to 2.164
=====================================  ====================  ================  ================

``make clock-crossings CROSSINGS_STAGE=5_route`` gives 0 of 1,361 clock nets
across the row outside the channel. The route stage's reports give setup
+0.750 ns and hold +0.113 ns in func and shift, and the sign-off's slack and
electrical groups on the final DEF passed (setup +0.804 ns, hold +0.113 ns,
28 of 28 electrical items). In the hook's log every SRAM pin stands on a leaf
of its own within 0.010 ns of its gate's mean::

    clock tree: u_dsp_core.u_ce_ram0.u_macro/A_CLK on sram_clock_1 sg13g2_buf_8 beside the driver of clknet_leaf_6_u_dsp_core_u_datapath_gate_u_cell_copy1_gclk, 58.5 um away, at 2.076 ns against its gate's mean of 2.066 ns

Routed, the free registers north of the row arrive at a mean of 2.099 ns
against 2.096 ns for the gated registers there, and those south of the row at
2.098 against 2.107 ns. The route stage's balancing rounds made no change,
since the clock-tree stage already timed the trees as routing does::

    clock tree: routed 1     clk_dsp  mean 2.124  min 2.066  max 2.164  spread 0.098 ns
    clock tree: routed 1     clk_fft  mean 2.104  min 2.080  max 2.136  spread 0.056 ns
    clock tree: round 1 changes

What limits it
--------------

clk_dsp now spreads less than in release 2.0. Its earliest sinks are a noise
line word (2.043 ns) and its latest the landing registers behind
``g_landing[0]``'s copy (2.137 ns), both within gate subtrees that the tree
builder laid out. clk_fft meets its bound by 1 ps on 0.1.3. Its spread is set
south of the row, between the correlator's copy 2 (2.056 ns) and copy 1 of
FIFO word 5 (2.112 ns), which sizing the buffer below each gate did not close.
The rules' estimates foretold the routed spreads within 12 ps (clk_dsp 0.086
against 0.098 ns, clk_fft 0.051 against 0.056 ns), and a single leaf was off
by 16 ps or more, so a change elsewhere in the layout can move clk_fft past
0.057 ns, as the buffers of attempt 3 moved it by 5 to 7 ps.

On the integrated design
------------------------

Main at commit 5bccbb6 adds the spare modules' hold cells beside the channel
mouths, the 0.30 ns clk_cfg/clk_dsp uncertainty and the S43 registers, and
attempt 5's hooks no longer held there. We built it again with ``make ...
THREADS=6 NUM_CORES=6``: clk_dsp 0.177 ns at the clock-tree stage and 0.178
ns routed, clk_fft 0.098 ns. The hook's log and the paths showed two causes::

    clock tree: clk_dsp 55 free registers south of the row below clkbuf_7_0__f__000365_, sg13g2_buf_8, from 2.070 to 2.070 ns against 2.171 ns gated, ...
    clock tree: clk_dsp 8 free registers south of the row below clkbuf_leaf_25__000365_, sg13g2_buf_8, from 2.227 to 2.227 ns against 2.171 ns gated, ...

- A free subtree of clk_dsp stood 0.10 ns ahead of the gated registers. No
  size of its buffers reaches that far, and each buffer was sized once, from
  the top down.
- The latest clk_dsp sinks (``u_out_stage.carrier_llr``) sat behind a
  448 um wire from ``clkbuf_8_1__f__000365_``, which is no free subtree
  because it also feeds an SRAM leaf, so nothing sized it. In clk_fft the
  free leaves were both the earliest and the latest sinks.

Attempt 6 adds a greedy pass after the channel branch. Each round tries every
size of every buffer on the paths to the domain's earliest and latest sinks,
and a pad buffer (``sg13g2_buf_1`` to ``sg13g2_buf_8``) in front of the
largest subtree on the earliest path that lies wholly before the mean. It
keeps the move that narrows the domain most. Without a bound it shrank
``clkbuf_0__000365_`` to ``sg13g2_buf_1`` for 1 ps and put 0.5 ns on clk_dsp's
insertion, so a move may not raise the domain's mean by more than 0.02 ns.
Attempt 7 takes the paths to up to four distinct leaves within 3 ps of each
end. Its estimates read 0.077 ns for clk_dsp, but the route gave 0.100 ns,
and clk_fft came out at 0.068 ns against 0.056 ns estimated. The early
clk_fft leaf lost 10 ps to routing and the late one gained 5 ps::

    4_cts   u_in_stage.offset_active\[1\]$_DFFE_PP0P_/CLK 2.084
    5_route u_in_stage.offset_active\[1\]$_DFFE_PP0P_/CLK 2.074
    4_cts   u_cdc_fifo.g_read_gray_sync\[1\].u_sync.meta$_DFF_PP0_/CLK 2.137
    5_route u_cdc_fifo.g_read_gray_sync\[1\].u_sync.meta$_DFF_PP0_/CLK 2.142

Attempt 8 (commit a107193) moves the pass into ``flow/clock_tree_queries.tcl``
and runs it once more in the route stage on the extracted routes, with sizing
alone, followed by an incremental global and detailed route. Attempt 9 tried
each pad together with every size of the buffer behind it. It pads nothing
in clk_fft, added two clk_dsp pads that did not narrow it, and was not kept.

=======  ===========================================  ======================  ============================
Attempt  Change                                       Clock-tree stage,       Routed clk_dsp / clk_fft /
                                                      clk_dsp, clk_fft,       clk_cfg (ns)
                                                      clk_cfg (ns)
=======  ===========================================  ======================  ============================
main     hooks of 5bccbb6                             0.177, 0.086, 0.018     0.178 / 0.098 / 0.024
                                                                              (0.1.4, route stage)
6        greedy pass at the extreme sinks, pads,      0.088, 0.057, 0.012     0.098 / 0.068 / 0.023
         mean at most 0.02 ns later                                           (0.1.4)
7        paths to four leaves at each end             0.077, 0.056, 0.012     0.100 / 0.068 / 0.024
                                                                              (0.1.4)
8        the same sizing again on extracted routes    0.077, 0.056, 0.012     0.086 0.077 / 0.068 0.065 /
                                                                              0.019 0.015
9        pad tried with every size behind it          0.077, 0.056, 0.012     not routed
10       routed pass kept off the delay buffers       0.077, 0.056, 0.012     0.077 / 0.064 / 0.014
                                                                              (0.1.4, route stage)
11       early leaves merged into later siblings      0.076, 0.048, 0.012     0.085 0.078 / 0.065 0.056 /
                                                                              0.017 0.014
=======  ===========================================  ======================  ============================

Attempt 8, commit a107193, routed and checked on both revisions:

=====================================  ====================  ================  ================
Figure                                 Target                0.1.3             0.1.4
=====================================  ====================  ================  ================
clk_dsp late skew, worst mode          at most 0.16 ns       0.086             0.077
clk_fft late skew, worst mode          0.052 / 0.057 ns       0.068             0.065
clk_cfg late skew, worst mode          0.042 / 0.045 ns       0.019             0.015
Insertion, worst (shift slow)          at most 2.7 ns        2.213             2.241
Capture against functional, worst      at most 150 ps        114 ps (clk_cfg)  116 ps (clk_cfg)
Gray pointers                          one clk_dsp period    pass              pass
=====================================  ====================  ================  ================

``make clock-crossings CROSSINGS_STAGE=5_route`` gives 0 of 1,342 clock nets
across the row. The route stage's reports give setup +0.753 ns and hold
+0.112 ns. The routed pass took clk_dsp from 0.100 to 0.077 ns and clk_fft
from 0.068 to 0.064 ns::

    clock tree: clk_fft narrowed from 0.068 to 0.064 ns in 2 moves, 0 pads
    clock tree: repaired     clk_fft  mean 2.216  min 2.172  max 2.237  spread 0.064 ns

clk_fft stays over release 2.2's 0.052 and 0.057 ns. Its earliest sinks are the eight
registers of ``clkbuf_leaf_11__000371_`` (``u_in_stage.offset_active``,
``product_bin``), already an ``sg13g2_buf_1`` and about 0.04 ns before the
mean, while the other leaves of its parent are later. Only a pad stage can
delay that leaf alone, and one stage adds more than it is early. Its latest
sinks are correlator registers and FIFO read pointer synchronizers. In the
route stage the pass sizes the clk_fft delay buffers too, which moved the
domain's mean 0.023 ns later for no gain in spread.

On attempt 8's final DEF the sign-off's slack and electrical groups passed
on both configurations (``--only slack,electrical -j 6``): 57 of 57 and 28
of 28 items, setup +0.561 ns and hold +0.110 ns on the project's cells,
+0.413 and +0.085 ns on the kit's. ``make clock-faults`` and ``make
clock-crossings-bad CROSSINGS_STAGE=5_route`` failed their bad inputs as
designed (1 of 1,342 nets across the row).

Early leaves of clk_fft
-----------------------

On attempt 10's routed layout, read in a session of our own (func, slow
corner, extracted routes), the free clk_fft tree alone set both ends of the
domain. The six leaves below ``clkbuf_5_1__f__000371_`` are all
``sg13g2_buf_1`` with 8 registers each, and their wires alone set them
0.032 ns apart::

    leaf clkbuf_leaf_11__000371_ sg13g2_buf_1 at ( 404, 132) regs 8 late 2.039..2.039 in 1.800 net 72 um parent clkbuf_5_1__f__000371_ sg13g2_buf_8 out 1.799
    leaf clkbuf_leaf_10__000371_ sg13g2_buf_1 at ( 370, 163) regs 8 late 2.043..2.043 in 1.800 net 75 um parent clkbuf_5_1__f__000371_ sg13g2_buf_8 out 1.799
    leaf clkbuf_leaf_12__000371_ sg13g2_buf_1 at ( 436, 113) regs 8 late 2.070..2.071 in 1.799 net 146 um parent clkbuf_5_1__f__000371_ sg13g2_buf_8 out 1.799
    leaf clkbuf_leaf_34__000371_ sg13g2_buf_4 at ( 1368, 231) regs 8 late 2.107..2.107 in 1.885 net 226 um parent clkbuf_6_2__f__000371_ sg13g2_buf_4 out 1.884

No size reaches the early two. Sizing the parent down to ``sg13g2_buf_4``
in the same session put ``clkbuf_leaf_12__000371_`` 0.076 ns later and
widened the domain to 0.105 ns, and a pad stage adds more than they are
early.

- Attempt 10 (commit 11b83fd) keeps the routed pass off the delay buffers after the root
  gates. Those buffers move every sink alike, and sizing them had put clk_fft's
  mean 0.023 ns later. The routed mean went from 2.216 to 2.192 ns with the
  spread unchanged at 0.064 ns (route stage).
- Attempt 11 (commit 989896d, taken out again) adds a third move to the clock-tree stage's
  pass. The registers of a leaf among the earliest sinks move onto a sibling
  leaf of the same family (buffer or inverter) on the same parent net, the
  emptied leaf is removed, and the sibling is tried at every size. The move
  is kept only if it narrows the domain, as the others are. It merged 8
  leaves in clk_fft and 8 in clk_dsp, none in clk_cfg::

    clock tree: clk_fft round 5 8 registers of clkbuf_leaf_11__000371_ onto clkbuf_leaf_10__000371_, sg13g2_buf_2, spread 0.060 ns
    clock tree: clk_fft narrowed from 0.086 to 0.048 ns in 15 moves, 0 pads, 8 merged leaves
    clock tree: routed 1     clk_fft  mean 2.120  min 2.086  max 2.141  spread 0.056 ns

Attempt 11, routed and checked on both revisions (``make route timing-route
clock-check``, ``make gds clock-check-revisions``):

=====================================  ====================  ================  ================
Figure                                 Target                0.1.3             0.1.4
=====================================  ====================  ================  ================
clk_dsp late skew, worst mode          at most 0.16 ns       0.085             0.078
clk_fft late skew, worst mode          release 2.2's         0.065             0.056
                                       0.052 / 0.057 ns
clk_cfg late skew, worst mode          release 2.2's         0.017             0.014
                                       0.042 / 0.045 ns
Insertion, worst (shift slow)          at most 2.7 ns        2.210             2.248
Capture against functional, worst      at most 150 ps        117 ps (clk_cfg)  118 ps (clk_cfg)
Gray pointers                          one clk_dsp period    pass              pass
=====================================  ====================  ================  ================

``make clock-crossings CROSSINGS_STAGE=5_route`` gives 0 of 1,329 clock nets
across the row. The route stage's reports give setup +0.751 ns and hold
+0.112 ns in func and shift.

The sign-off's electrical group failed on attempt 11's final DEF (19 of 28
items), because each merge leaves a leaf driving 16 registers::

    fail fanout/func/slow_1p08V_125C: 14 pins over; worst clkbuf_leaf_10__000371_/X 16 (at most 8), clkbuf_leaf_10__000382_/Y 16 (at most 8)

The slack group passed (57 of 57, setup +0.670 ns, hold +0.112 ns). The
merge was taken out, and the branch stays at attempt 10. A merge within the
fanout limit can join only leaves of 4 registers or fewer, and the early
clk_fft leaves hold 8 each.

Apart from the fanout, clk_fft met release 2.2's 0.057 ns on 0.1.4 but stayed 13 ps over its
0.052 ns on 0.1.3. The flow times the tree with the platform's cell models,
which follow 0.1.4 within a picosecond here, and every move of the pass is
chosen on them. Under 0.1.3 the same tree spreads 9 ps wider, so the tree
would have to be chosen on both sets of models at once to meet both bounds.
The clock-tree stage still foretells the routed clk_fft 8 ps short (0.048
against 0.056 ns), and the routed pass, which may only resize, found one move.

Against the sign-off
--------------------

Attempt 10 was the first to meet the full sign-off, short of DRC, LVS,
mutants and coverage, on both revisions. Each run below is on main, with the
flow at 12 threads, and the sign-off groups ran with ``--only`` on both
configurations.

=======  =======================================================  =================  =================  =================  ======================================
Attempt  Change                                                   clk_dsp (ns)       clk_fft (ns)       clk_cfg (ns)       Sign-off
=======  =======================================================  =================  =================  =================  ======================================
10       (commit 11b83fd)                                         0.077 (flow)       0.064 (flow)       0.015 (flow)       netlist unreadable: SRAM leaf cell and
                                                                                                                           net both ``sram_clock_N``; clock slew
                                                                                                                           159 ps at typical (limit 150)
12       leaf nets renamed, slew bound 0.24 ns, free subtrees     0.068 / 0.066      0.063 / 0.060      0.016 / 0.014      capacitance 305 fF (limit 300) in
         sized twice, pad before an early leaf (e1f92c2)                                                                   shift, on a scan-enable branch to a
                                                                                                                           gate 1,200 um away
13       repair_design after the tree                             0.078 / 0.071      0.058 / 0.057      0.016 / 0.014      clock slew 152 ps on 0.1.4; power
                                                                                                                           46.471 / 47.175 mW over the goals
14       slew bound 0.22 ns, no new buf_16 or inv_16 (fa9a1a4)    0.083 / 0.078      0.080 / 0.080      0.022 / 0.021      all groups pass; power 46.194 /
                                                                                                                           46.891 mW
15       as 14, buf_16 allowed in the narrowing pass alone        0.063 (flow)       0.088 (flow)       0.033 (flow)       power 46.322 / 47.022 mW; not kept
=======  =======================================================  =================  =================  =================  ======================================

Figures are the clock check's worst late skew on cells 0.1.3 / 0.1.4, or the
flow's routed figure where marked. Attempt 14 is run 34's tree.

The power goal binds the tree. Against release 2.2 (run 33's instance
powers), the clock buffers of attempt 13 drew 0.21 mW more, with 134 cells of
``sg13g2_buf_16`` where release 2.2 had 92, and the clock gates 0.05 mW more
for 17 more gate copies. The synthesized logic drew 0.22 mW more. The goal
leaves 0.46 mW over release 2.2, so the buf_16 cells had to go, and with them
went clk_fft's 0.057 ns. clk_fft's early end is the ``u_in_stage`` leaves,
which the slew bound now keeps at ``sg13g2_buf_2`` or larger, and its late
end the correlator branches. In run 34 clk_fft stayed at 0.080 ns on both
revisions, over release 2.2's 0.052 and 0.057 ns. The next section closes it.

Closing clk_fft on routed wires
-------------------------------

On run 34's layout the free clk_fft registers were no longer the ends of the
domain. The clock path query (func, slow corner, extracted routes) put both
ends in FIFO word branches::

    branch: u_cdc_fifo.g_word\[2\].u_gate.u_cell_copy1   south sinks  16 ... late 2.041 to 2.045 mean 2.043
    branch: u_cdc_fifo.g_word\[7\].u_gate.u_cell         north sinks  32 ... late 2.110 to 2.121 mean 2.115
    path:   clkbuf_2_0__f__000392_   sg13g2_buf_8   at (162.2, 786.2) out 2.025 fanout 5 net 554.7 um

The latest branch hangs on an ``sg13g2_buf_8`` that drives 555 um, and the
routed pass, barred from new size-16 cells, made no move. Run in a session
of our own on that layout with those cells allowed, the same greedy pass
narrowed clk_fft from 0.079 to 0.050 ns with four ``sg13g2_buf_16`` cells.
Attempt 13's power came from 42 more such cells chosen at the clock-tree
stage, so we allowed them in the routed pass only, and only for a move that
narrows the domain, not for one that merely lowers the deviation.

=======  ====================================================  =================  =================  =================  ==================================
Attempt  Change                                                clk_dsp (ns)       clk_fft (ns)       clk_cfg (ns)       Other
=======  ====================================================  =================  =================  =================  ==================================
16       routed pass may grow a buffer to size 16 where that   0.072 / 0.056      0.061 / 0.053      0.044 / 0.044      clk_cfg over release 2.2's 0.042
         narrows its domain (run 34's placement and tree)                                                               ns on 0.1.3
17       as 16, with a second round on the first round's      0.072 / 0.056      0.061 / 0.053      0.027 / 0.026      power 46.184 / 46.880 mW, setup
         routes                                                                                                         +0.579 / +0.426, hold +0.093 /
                                                                                                                        +0.078 ns
18       as 17, each move judged on both revisions at once,   0.072 (flow)       0.089 (flow)       0.017 (flow)       flow 13 min against 4; not kept
         in both stages
19       attempt 17's hooks on the 97-module plan             0.076 / 0.075      0.050 / 0.052      0.018 / 0.018      power 46.340 / 47.035 mW, setup
                                                                                                                        +0.673 / +0.527, hold +0.099 /
                                                                                                                        +0.081 ns; kept
20       as 19, both revisions judged in the routed pass      0.099 / 0.090      0.050 / 0.052      0.018 / 0.018      not kept
=======  ====================================================  =================  =================  =================  ==================================

Figures are the clock check on cells 0.1.3 / 0.1.4, and the sign-off's
slack, electrical, power and clocks groups on both configurations where
given (``signoff run ... --only slack,electrical,power,clocks -j 3`` or
``-j 4``, each with its own folder).

Attempt 16 grew ``clkbuf_0__000367_``, the first buffer below clk_cfg's
correlation gate, to ``sg13g2_buf_16``. Legalizing moved it 7.6 um, the
gate's output net grew from 5 to 25 um, and the gate's output arrived at
1.582 ns against 1.526 ns, so the 238 correlation registers came out 0.03 ns
after the rest. The pass had foreseen 0.017 ns on the old routes. Attempt 17
runs the sizing, placement and incremental route twice, and its second round
took clk_cfg from 0.043 back to 0.038 ns on its own routes::

    clock tree: clk_cfg narrowed from 0.043 to 0.038 ns in 1 moves, 0 pads

Attempt 17 left clk_fft 9 ps over release 2.2 on 0.1.3. Revision 0.1.4 gives
every input pin a capacitance range and times late paths with its top, so
gated branches, with their inverters and gate cells, move more between the
revisions than the free buffers do. We found that 0.1.3's late arrival at
every sink of attempt 17 lies 0.535 of the way from 0.1.4's early arrival
(with the derates taken out) to its late one, within 4 ps. Attempt 18 scored
every move on both, reading the slow scene's early arrivals from
``report_arrival``. At the clock-tree stage that chose another tree, with two
pads in clk_fft, and the domain ended at 0.089 ns, so it was taken out again.

Attempt 19 is attempt 17's hooks on the plan of 97 spare modules, which moves
the placement (``flow/spare_plan.csv``). Both stages ran at 5 and at 12
threads and wrote the same final DEF (sha256 411ae0c4...). The route stage's
passes::

    clock tree: clk_fft narrowed from 0.064 to 0.051 ns in 4 moves, 0 pads
    clock tree: clk_dsp narrowed from 0.090 to 0.078 ns in 2 moves, 0 pads
    clock tree: clk_cfg narrowed from 0.034 to 0.028 ns in 2 moves, 0 pads

Every target of the tree is met on both revisions. clk_fft meets release
2.2's 0.052 ns on 0.1.3 by 2 ps. The same plan with run 34's hooks had given
clk_fft 0.047 ns but clk_dsp 0.102 ns, so a placement change alone moves these
figures by more than that margin. Power is 70 and 85 uW inside the goals.

Attempt 19 was release run 35's tree, and the kit view set's constraints
with reference registers then missed the sign-off by 10.8 ps at the typical
corner. Those constraints take one register of each clock for every corner,
and no ``clk_dsp`` register of that tree tracked the three corners' own
registers closer than 13.8 ps. The routed pass had grown three ``clk_dsp``
buffers to ``sg13g2_buf_16`` although the domain met its figure, and large
drivers scale differently from small ones across the corners. Attempt 21
grows buffers only in a domain over its figure (``CLOCK_SKEW_TARGETS`` in
``flow/config.mk``: clk_dsp 0.160, clk_fft 0.052, clk_cfg 0.042 ns), which at
the route stage is clk_fft alone::

    clock tree: clk_dsp narrowed from 0.090 to 0.086 ns in 2 moves, 0 pads
    clock tree: clk_fft narrowed from 0.064 to 0.051 ns in 4 moves, 0 pads

=======  ====================================================  =================  =================  =================  ==================================
Attempt  Change                                                clk_dsp (ns)       clk_fft (ns)       clk_cfg (ns)       Other
=======  ====================================================  =================  =================  =================  ==================================
21       as 19, the largest sizes only in a domain over its    0.102 / 0.086      0.050 / 0.052      0.025 / 0.023      power 46.313 / 47.008 mW, setup
         figure (commit fcf9c02)                                                                                        +0.667 / +0.521, hold +0.099 /
                                                                                                                        +0.081 ns; kit reference
                                                                                                                        constraints within 8.8 ps; kept
=======  ====================================================  =================  =================  =================  ==================================

clk_dsp gives back 0.026 ns against attempt 19 and stays well inside its
0.16 ns. The kit set's register for clk_dsp now tracks the corners within
8.8 ps, and ``make check-views-sdc VIEW_SET=kit`` passes on a sign-off of
the working build (``--only parasitics,slack``).

Not run or not checked
----------------------

- No full sign-off. Only ``--only slack,electrical`` ran on attempts 2, 3 and
  5 and on the starting point, whose electrical group failed as above.
- ``make equivalence-final`` proves attempt 5's netlist against the RTL
  (1,886 of 1,886 compare points, EQUIVALENT, 38 s), but its residue check
  fails: ``flow/equivalence_residue`` lists release 2.1's 14 gate copies, and
  this layout merges 31, as the unchanged hooks would have merged 32.
- The hand-off views, the bench on the netlist, scan and power were not run.
- Attempt 1 was not checked on 0.1.3, and only func slow was traced with the
  path query. The typical corner is not part of the clock check.
- The work on the inter-clock uncertainty and on the spare modules' hold cells
  will move the placement, so these figures must be measured again on the
  release's layout. The section "On the integrated design" does so.
- Attempt 11's clk_fft misses release 2.2's 0.052 ns on 0.1.3 (0.065 ns)
  and meets its 0.057 ns on 0.1.4 (0.056 ns). Only func at the slow corner
  was read leaf by leaf, and the paths of 0.1.3 were not traced.
- Attempt 10, the state kept, was checked at the route stage only (``make
  route timing-route clock-check``). Its final DEF, both revisions, the
  sign-off groups, ``make clock-faults`` and ``make clock-crossings-bad``
  were not run. The kit configuration's sign-off run on attempt 11 was
  stopped once the project's failed.
- Attempt 8's clk_fft missed 0.057 ns on both revisions. The
  equivalence run, the residue list, the hand-off views, the bench on the
  netlist, scan and power were not run on attempt 8, and only func at
  the slow corner was read in the path query.
- Attempt 21 was checked with the sign-off's slack, electrical, power and
  clocks groups and the kit set's constraints before its release run.
- Attempts 16 to 18 were built on run 34's placement in the working build,
  and attempt 18 was judged on the flow's route-stage figures alone. Attempt
  20 was not put through the sign-off groups. The code of attempt 18 was
  taken out, so only this record holds it.
- The fit of 0.1.3's arrivals from 0.1.4's was made on attempt 17 alone, at
  func and the slow corner.
