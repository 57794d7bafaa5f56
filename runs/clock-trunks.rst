Clock nets across the middle SRAM row
=====================================

The clock roots sit at the south centre under the 240 um channel of the middle
SRAM row, and the clk_dsp trunk runs up the channel to the datapath clock gate
in the core band. After run 08 six lower-level clock nets still crossed the
row outside the channel. Each run here started again from the placed layout
of run 08 at the clock tree, at 8 threads for runs 10 to 12 and at 4 for
run 13.

Query
-----

``scripts/clock_crossings.tcl`` (``make clock-crossings``, with
``CROSSINGS_STAGE=5_route`` after routing) walks the clock network from the
three root muxes. A net is listed when its pins lie on both sides of the row
and its pin box reaches outside the channel, when its routed wire runs over
the row's SRAMs or the gaps between them outside the channel, or when it
carries a branch on from a clock buffer that stands in the row's own band
beside ce_ram2 or ps_ram2 into the other band. Every listed net fails the
check.

On the layout of run 08 it lists the six known nets and one more, which takes
``u_dsp_core.held_word[45]`` past the west end of ce_ram2 through a buffer
west of the SRAM. Two of the six were routed through the 40 um gap between
ps_ram1 and ps_ram2 (wire at x 1836 and 1857 um)::

    crossings: clknet_5_9_0__000366_  driver clkbuf_5_9_0__000366_ (sg13g2_buf_16)
    crossings:   pins south 2 row 0 north 5  box x 1589 to 1945, y 369 to 697 um  (x spread 356, y spread 328)
    crossings:   leaves south 104 row 0 north 219  wire across the row at x 1857
    ...
    crossings: 7 of 1120 clock nets cross the middle row outside the channel (1120 routed)
    crossings: FAIL

``make clock-crossings-bad`` moves one south register of the clk_cfg tree
60 um north of the row in a copy of the layout and runs the check on it. On
the layout of run 10 it listed the doctored leaf besides the net that run 10
leaves, and failed::

    doctored: u_axi_regs.config_gain\[0\]$_DFFE_PP0P_ moved north of the row
    crossings: clknet_leaf_10__000365_  driver clkbuf_leaf_10__000365_ (sg13g2_inv_8)
    crossings:   pins south 7 row 0 north 1  box x 1072 to 1092, y 66 to 684 um  (x spread 20, y spread 618)
    ...
    crossings: 2 of 1127 clock nets cross the middle row outside the channel (0 routed)
    crossings: FAIL

On the layout of run 13, which has no crossing of its own, it lists the
doctored leaf alone and fails::

    crossings: clknet_leaf_10__000365_  driver clkbuf_leaf_10__000365_ (sg13g2_inv_8)
    crossings:   pins south 7 row 0 north 1  box x 1072 to 1092, y 66 to 684 um  (x spread 20, y spread 618)
    crossings: 1 of 1115 clock nets cross the middle row outside the channel (0 routed)
    crossings: FAIL

Cause
-----

Five of the six nets belonged to the tree of the datapath clock gate
(``_000366_``). The gate is placed in the channel and the clock-tree step moved
it into the core band, but 192 of its 3,984 registers stand just south of the
middle row, under ce_ram2, ps_ram1 and ps_ram2: the pipeline alignment stages
(``stage_slot``, ``stage_last``, ``stage_damaged``), ``received``,
``soft_bit_shift`` and ten registers of the demapper. The builder's upper
branches divide the die by area and not by band, so a branch serving a region
across the row took sinks from both bands. The sixth net
(``clknet_7_0__f__000364_``) and the extra one were on the free clk_dsp tree,
which has exactly two registers north of the row: ``held_word[42]`` and
``held_word[45]``, placed beside their loads ``received[1][42]`` and
``received[1][45]`` near the north-west corner of ce_ram2. The SRAM clock-pin
hook, the scan clock and clk_cfg were not involved: every SRAM pin hangs on a
leaf on its own side, and clk_cfg and clk_fft have no register north of the
row.

Fix
---

Before the tree is built, the clock-tree hook now gives a clock gate below the
roots whose registers lie on both sides of the row a copy on the same clock,
enable and test enable (``u_dsp_core.u_datapath_gate.u_cell_south``). The copy
stands in the channel 40 um south of the row and takes the 194 registers south
of the row's centre line; the original keeps the core band. The tree builder
then balances the copy's tree against the rest: after the tree, at the slow
corner, its 194 registers arrive at 2.043 ns on average against 2.046 ns for
the core band's. Every one of the six nets is gone (run 10).

The two ``held_word`` registers are still fed past the west end of ce_ram2,
from a buffer in the row's band west of the SRAM, so the check still fails on
one net::

    crossings: clknet_6_0__f__000364_  from clkbuf_4_0_0__000364_ (south band) past an end of the row, 2 pins in the other band
    crossings: 1 of 1128 clock nets cross the middle row outside the channel (1128 routed)

We tried the same rule on the root gate of clk_dsp (run 11), which gave those
two registers a copy of ``u_occ_dsp.u_gate.u_cell`` north of the row. The tree
builder then buffered the root mux's output with a leaf driver at x 1100 um,
outside the channel, and the copy's enable from the controller's state
register arrived over a long wire with a 1.36 ns transition: shift setup
failed by 2.201 ns at the slow corner and by 0.729 ns at the fast one. That
change was not kept.

Run 12 left the root gate single and put the two registers behind a buffer of
their own (``sg13g2_buf_8``, kept from the tree builder and the repairs) in
the channel 40 um north of the row. In that run registers in the row's own
band stayed on their gate, so the south copy took 192. The tree builder fed that buffer from one of its branches under
ce_ram2, whose driver stands at x 706 um in the south band, so one net still
crossed after the tree (pin box x 706 to 1269 um, 72 registers south and the
two north). That run stopped at the tree and was not kept either.

Run 13 takes the two registers out of the north band instead, since no
branch is needed when they stand south of the row. The data logic of both
comes from the south band (``_067456_`` at y 400.7 um and ``rebuffer11315``
at y 404.5 um) and from the row's own band west of ce_ram2, and only their
loads ``received[1][42]`` and ``[45]`` hold them north. Before the tree, the
clock-tree hook now looks at the registers hung straight on each root gate.
Where one side of the row holds no more than one cluster of them (8) and the
other side more, each of the few moves beside the nearest driver of its D
logic on the other side, together with the single-load gates that feed its
D pin from the old side, and detailed placement legalizes them. Registers in
the row's own band, beside the SRAMs, count on neither side. Only the clk_dsp
root gate qualifies here, with 2 registers north of the row, 47 in its band
and 311 south (clk_fft and clk_cfg have none north)::

    clock tree: clk_dsp register u_dsp_core.held_word\[42\]$_DFFE_PP_ and 1 input gates moved from (561.1, 642.6) to (548.2, 400.7) um
    clock tree: clk_dsp register u_dsp_core.held_word\[45\]$_DFFE_PP_ and 3 input gates moved from (506.9, 646.4) to (483.4, 404.5) um

Both now hang on ``clknet_leaf_6__000364_`` (driver at x 491.5, y 396.9 um,
6 loads), and no clock net crosses the row outside the channel, after the
tree or after routing::

    crossings: 0 of 1116 clock nets cross the middle row outside the channel (1116 routed)
    crossings: pass

The data nets from the two registers to ``received[1][42]`` and ``[45]`` now
cross ce_ram2 instead, which the check does not count. Run 13 is kept.

Results
-------

Before is the layout of run 08, rebuilt from the tree at commit de66de7 (the
same clock-tree DEF). Insertion is the latest register arrival and skew the
spread of the register arrivals. After the tree, on placement estimates
(``make timing-cts``, ``scripts/check_clocks.py`` on ``4_cts``, every item
passing in every run):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 08 (before)
     - Run 10 (after)
     - Run 13 (kept)
   * - Insertion / skew, func slow (clk_dsp, clk_fft, clk_cfg)
     - 2.225 / 0.217, 2.127 / 0.019, 2.113 / 0.011 ns
     - 2.233 / 0.213, 2.115 / 0.019, 2.110 / 0.011 ns
     - 2.221 / 0.210, 2.125 / 0.019, 2.106 / 0.011 ns
   * - clk_dsp insertion / skew, shift slow and func fast
     - 2.344 / 0.217, 1.031 / 0.155 ns
     - 2.350 / 0.213, 1.040 / 0.149 ns
     - 2.340 / 0.210, 1.034 / 0.147 ns
   * - Hold buffers of the tree's repair
     - 471
     - 530
     - 539
   * - Worst setup (func and capture slow) / worst hold (shift fast)
     - +0.570 / +0.044 ns
     - +0.560 / +0.049 ns
     - +0.560 / +0.052 ns

After routing, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 08 (before)
     - Run 10 (after)
     - Run 13 (kept)
   * - Crossing nets after the tree
     - 7 (6 by pin box or wire, 1 past ce_ram2)
     - 1 (past ce_ram2, 2 registers)
     - 0
   * - Crossing nets after routing
     - 7
     - 1
     - 0
   * - clk_dsp insertion / skew, func slow
     - 2.183 / 0.206 ns
     - 2.232 / 0.224 ns
     - 2.240 / 0.235 ns
   * - clk_fft insertion / skew, func slow
     - 2.064 / 0.041 ns
     - 2.068 / 0.039 ns
     - 2.070 / 0.040 ns
   * - clk_cfg insertion / skew, func slow
     - 2.117 / 0.012 ns
     - 2.126 / 0.014 ns
     - 2.122 / 0.014 ns
   * - clk_dsp insertion / skew, shift and capture slow
     - 2.303 and 2.183 / 0.206 ns
     - 2.346 and 2.232 / 0.224 ns
     - 2.356 and 2.240 / 0.235 ns
   * - clk_dsp insertion / skew, func fast
     - 0.955 / 0.096 ns
     - 0.974 / 0.104 ns
     - 0.976 / 0.100 ns
   * - Shift window, slow / fast
     - 0.206 / 0.096 ns
     - 0.224 / 0.104 ns
     - 0.235 / 0.100 ns
   * - Capture against functional, clk_cfg slow
     - 124 ps
     - 120 ps
     - 121 ps
   * - Hold buffers (tree, global route, routed repair)
     - 471, 109, 248
     - 530, 105, 270
     - 539, 118, 238
   * - Worst setup, slow (func, shift, capture)
     - +0.625, +2.234, +0.625 ns
     - +0.557, +2.268, +0.557 ns
     - +0.584, +2.294, +0.584 ns
   * - Worst setup, fast (func, shift, capture)
     - +2.987, +3.525, +2.910 ns
     - +3.043, +3.546, +2.934 ns
     - +2.969, +3.544, +2.944 ns
   * - Worst hold (shift, fast)
     - +0.069 ns
     - +0.055 ns
     - +0.076 ns
   * - Global-route overflow (final report)
     - 0
     - 1 track on 1 Metal3 edge
     - 0 (1 track on 1 edge after the repairs)
   * - Router DRC
     - 0
     - 0
     - 0

Timing is met in every mode at both corners in runs 10 and 13, and ``make
clock-check`` passes every item on both routed layouts. In run 10 the worst
functional setup at the slow corner fell by 68 ps and 77 more hold buffers
were needed in all. Run 13 won back 27 ps of that setup and 10 hold buffers,
and its worst hold rose by 21 ps. Runs 10 and 13 differ in thread count as
well as in the move, and we did not rerun run 10 at 4 threads, so the
picoseconds are not all due to the move.

In run 10 the one track of overflow lay at (2368.8, 367.2) um in the dense
output-stage pocket east of ps_ram2, which already reached 102% in run 08.
It was over the global router's reduced Metal3 capacity only, since the
global router reported free tracks on that edge. In run 13 the first global
route ends with no overflow, but the incremental routes after the timing
repairs leave 1 track on one horizontal edge in the same pocket, at
(2412.0, 367.2) um, again with free tracks. Detailed routing ended with no
violation in both runs. The overflow is still a miss against a clean global
route. At the scale of the final picture the layout of run 10 looks as in
run 08, with the same dense pocket east of ps_ram2, and the copied gate and
its buffers are too small to see there. No picture of run 13 was made.

Sign-off of run 10, check by check:

- ``equiv``: the final netlist, copied gate included, is equal to synthesis
  (6 of 6 items, with scan_en held at 0).
- ``slack``: 57 of 57 items pass, but the worst setup is +0.298 ns at the slow
  corner in func and capture, against +0.482 ns in run 09, and the worst hold
  +0.079 ns (shift, fast) against +0.107 ns. The worst path runs from
  ``u_dsp_core.stage_slot[13][1]``, now on the south copy's tree, to
  ``u_out_stage.carrier_position[3]`` on the free tree: 7.27 ns of logic with
  the launch clock at 2.184 ns and the capture clock at 1.935 ns. The flow's
  own report put that corner at +0.557 ns, so its margin over sign-off grew
  from 0.14 to 0.26 ns.
- ``clocks``: 27 of 27 items pass.
- The scan shift simulation (``make scan-sim``) passes on the final layout
  (``SCAN PASS``, eight chains, 957 shifts, no error).

Sign-off of run 13:

- ``slack``: 57 of 57 items pass, and the worst setup is back to +0.484 ns at
  the slow corner in func and capture (+0.298 ns in run 10), with the worst
  hold at +0.110 ns at the fast corner in every mode (+0.079 ns)::

      PASS  slack        57 of 57 items passed, 401 s
      figures: period_ns=8.3333 setup_slack_ns=0.48405 hold_slack_ns=0.11015

  The worst path now stays inside the equalizer, from
  ``u_dsp_core.u_equalizer.antenna0_re[3]`` to ``weighted0_re[31]``, with
  7.20 ns of logic, the launch clock at 2.144 ns and the capture clock at
  1.930 ns. The path of run 10 into ``u_out_stage.carrier_position[3]`` is
  not among the 25 worst of that corner. The flow's own report puts the
  corner at +0.584 ns, 0.10 ns above sign-off.
- The scan shift simulation passes on the final layout (``SCAN PASS``, eight
  chains, 957 shifts, no error).

Not checked here: the rest of the whole sign-off of runs 10 and 13, the
equivalence with the RTL among it, and for run 13 also ``equiv`` and
``clocks``.
