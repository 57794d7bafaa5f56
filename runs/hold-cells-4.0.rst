Hold cells of release 4.0
=========================

Release 4.0's trial layout (run 41, 4809d2c) holds 2,017 hold cells, against
1,740 in release 3.0's run 36 (fcf9c02). The area report counts 1,966 and
1,701 of them as hold cells. Its rules give the port buffer origin first, so
the difference is presumably the hold cells next to a port; that was not
checked cell by cell. This record traces the 277 extra cells to the routed repair.

``make hold-cells`` gives the figures below (``scripts/hold_cells.py`` and
``scripts/hold_slack.tcl``). It sorts the hold cells of ``5_route.def`` by
the stage that added them and by the pin at the end of their chain, with
the clock port that the pin's register or SRAM takes in func. It then times
the routed layout at the fast corner on cell revision 0.1.4 (``5_2_route_extracted.spef``)
in func and shift, and takes from each endpoint's hold slack the delay of the
hold cells in front of it. That estimate leaves out the load and wire that
taking the cells out would change. ``make hold-cells-bad`` shows the table
failing on a missing DEF and on a slack log that has lost an endpoint. Run
36's global-route DEF was written from its database into the build folder.

Where the cells come from
-------------------------

The three repairs add, by their logs (4_1_cts, 5_1_grt, 5_2_route):

============================  =======  =======
Repair                        Run 36   Run 41
============================  =======  =======
after the clock tree          530      507
after global routing          75       108
routed repair                 1,135    1,402
all                           1,740    2,017
============================  =======  =======

The area record of release 3.0 gives the first and last of these the wrong
way round. The routed repair starts from a hold slack of +0.005 ns (run 36)
and +0.034 ns (run 41) and finds 83 and 85 endpoints under the 0.1 ns margin,
yet adds 1,135 and 1,402 cells::

    [INFO RSZ-0046] Found 85 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1402 hold buffers.

By endpoint, all three repairs together:

==========================  =======  =======
Endpoint                    Run 36   Run 41
==========================  =======  =======
register D, clk_cfg         287      553
register SCD, clk_dsp       446      299
register SCD, clk_fft       108      250
register SCD, clk_cfg       7        7
register D, clk_dsp         187      209
register D, clk_fft         75       85
SRAM ``A_DIN``              417      410
SRAM ``A_ADDR``             60       66
SRAM ``A_BM``, ``A_WEN``,   5        9
``A_REN``, ``A_MEN``
output port                 110      78
logic                       38       51
==========================  =======  =======

Almost the whole rise is at the D pins of ``u_axi_regs.prs_correlation``
(218 cells on 141 bits in run 36, 451 on 230 bits in run 41) and at the SCD
pins of clk_fft (108 against 250), both from the routed repair. The SRAM
pins took about the same in both runs, most of them after the clock tree.

Cause
-----

The routed repair by default also pads endpoints that already meet the
margin narrowly. An option of the repair turns that off; ``tools/README.rst``
names it. Most cells sit at such endpoints. Without their hold cells, the endpoints
would keep at least the following worst slack over func and shift (cells):

============================  =======  =======
Slack without the cells       Run 36   Run 41
============================  =======  =======
below 0                       465      528
0 to 0.059 ns                 101      37
0.059 to 0.1 ns               78       199
0.1 ns or more                1,096    1,253
============================  =======  =======

The ``prs_correlation`` bits take the correlator's held results from clk_fft.
Func sets their hold false, but in shift both trees run on scan_clk, and the
scan flop's D hold check has no condition on SCE, so shift times it. Without
their cells those bits keep +0.103 to +0.179 ns in run 36 (median 0.137) and
+0.088 to +0.174 ns in run 41 (median 0.120), so on the smaller die more of
them fall within the band that the repair pads. The SCD pins of clk_fft keep
+0.112 ns or more without their cells in run 41. The 0.1 ns margin, the tie
cells, the ROM fence and the 130 removed registers are not what moved the
count: the SRAM pins, which the margin is for, kept their share.

Trials without the padding
--------------------------

A first trial builds the flow at f76b94a with the option that stops the padding
given to the routed repair's hold step, and nothing else changed. It was
routed with ``make route`` and timed with ``make timing-route``. The same
build without the option gave run 41's counts and slacks exactly.

==========================  ===================  ===================
Route stage, fast corner    Run 41               First trial
==========================  ===================  ===================
hold cells                  2,017                654 (507, 108, 39)
routed repair, hold         +0.111 ns            +0.097 ns
func hold                   +0.111 ns            +0.097 ns
shift hold                  +0.111 ns            +0.086 ns
capture hold                +0.111 ns            +0.097 ns
setup, slow, func/capture   +0.556 ns            +0.556 ns
setup, slow, shift          +1.204 ns            +1.205 ns
hold, slow, every mode      +0.330 ns            +0.258 ns
==========================  ===================  ===================

The sign-off's slack check, which the flow's own timing cannot stand in for,
was then run on release 4.0's spare plan (commit 97b5f5c) in three layouts,
all to GDS with no global-route overflow and no router violation. Each figure
is the sign-off's worst slack over every mode and corner, on cells 0.1.3 and
0.1.4:

==============================  ===========  ===================  ===================
Layout                          Hold cells   Setup                Hold
==============================  ===========  ===================  ===================
A, the flow as it is            2,233        +0.407 / +0.265 ns   +0.110 / +0.100 ns
B, no padding                   841          +0.407 / +0.265 ns   +0.082 / +0.060 ns
B2, no padding, margin 0.14 ns  1,852        +0.407 / +0.265 ns   +0.099 / +0.060 ns
==============================  ===========  ===================  ===================

In B and B2 the worst hold is in capture at the fast corner, into
``u_dsp_core.u_ce_ram2`` ``A_DIN[10]`` (+0.0601 ns on 0.1.4), from
``u_smooth_h0_i.smoothed[10]``. A larger margin did not move it, because
the flow's repairs time the functional mode, where the SRAM's clock arrives
through another path than in capture, and that endpoint meets even 0.14 ns
there. In layout A the padding happens to cover it (+0.0996 ns). The hold
target is +0.059 ns, so B and B2 would keep 1 ps. The flow keeps the
padding: release 4.0 is built as layout A. A repair that also times the
capture mode at the SRAM inputs would let the padding go; that is not done.

Not checked
-----------

- The first trial was not timed by the sign-off; B and B2 above were, on
  release 4.0's spare plan.
- The slack without hold cells is an estimate on the routed layout. No
  layout was timed with the cells taken out, and the clock-tree stage, which
  adds most SRAM cells, was not timed before its repair.
- Only the fast corner and cell revision 0.1.4 were timed by the table
  script. The capture mode was left out of its table because it follows
  func there.
- A smaller margin away from the SRAMs was not tried. The flow's repair
  commands take one hold margin for every endpoint.
