Cell Liberty revisions 0.1.3 and 0.1.4
======================================

The routed block (release 1.0) is signed off on the flow platform's copy of
the cell Liberty, revision 0.1.3. The kit's own library folder holds
revision 0.1.4 of the same files, and on it the worst func setup slack at the
slow corner falls to +0.232 ns and shift hold at the fast corner fails by
16 ps. We compared the two revisions over the masters of the routed netlist
and timed the worst paths on both. The cause is a single change. Revision
0.1.4 gives every input pin a real capacitance range, where 0.1.3 gives a
single value, and the delay and constraint tables are practically the same.

Libraries read
--------------

Every timing session below reads the hand-off netlist
(``build/views/dab_demod.v``), the mode's hand-off constraints, the corner's
SPEF from ``build/views`` and the kit's SRAM views, and differs only in the
cell Liberty. The SRAM views are the same ones the sign-off uses:

- The sign-off reads the platform's RM_IHPSG13_1P_512x64 Liberty through a
  copy that it mends, and the kit's RM_IHPSG13_1P_512x32 Liberty, since the
  platform has none. Its session script
  (``build/signoff-full/timing/func/slow_1p08V_125C/sta.tcl``) lists the
  three files.
- The flow reads the kit's views of both SRAMs (``ADDITIONAL_*_LIBS`` in
  ``flow/config.mk``).
- At each of the three corners the platform's and the kit's 512x64 files
  differ in one line only, the max_capacitance of the read data bus. The
  platform writes it in farads as the string "6.4e-14" in a file whose unit
  is pF, and the kit writes 0.064. The sign-off's mended copy is byte for
  byte the kit's file.

::

    $ diff .../platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
           .../libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    1462c1462
    < 	   max_capacitance  : "6.4e-14" ;
    ---
    > 	   max_capacitance  : 0.064 ;

What changed
------------

Both revisions hold the same 84 cells. Between them:

- Every input pin's ``rise_capacitance_range`` and ``fall_capacitance_range``
  now span a band around the pin capacitance, on average about 11% below it
  and 12% above it. In 0.1.3 both ends equal the rise or fall capacitance.
  Of the cells in the block the clock tree's inverters have the widest bands
  (sg13g2_inv_16 from -24% to +17% at the slow corner). A few latch,
  clock-gate and tristate pins reach +72% at the fast corner.
- The nominal pin capacitances are unchanged, except on the RESET_B pins of
  sg13g2_sdfrbp_1 and sg13g2_sdfrbp_2 (by at most 6%), which the block does
  not use.
- Delay and transition tables move by less than 0.5% anywhere in the files,
  and constraint tables by at most 3 ps.
- Internal power tables change by up to 23%, and there are textual changes
  (``sdf_edges``, ``&&`` in ``sdf_cond``, ``!`` in functions, footprint
  names) that do not enter timing.

The files carry no note on why the ranges were added. The router's timer
loads a net with the high end of each pin's range on late paths and with the
low end on early paths. The clk_dsp port net, for one, carries 10.3 fF on
both sides of a path on 0.1.3, and 11.3 fF on the late launch and 9.0 fF on
the early capture on 0.1.4. On 0.1.4 every late arrival therefore sees heavier
loads and every early arrival lighter ones, which slows the data and launch
clock of a setup path, speeds up its capture clock, and does the reverse for
hold. To show that nothing else matters we set every range of 0.1.4 back to
its pin's rise or fall capacitance (in a scratch copy under
``build/lib-compare/norange``), and both sessions then gave the 0.1.3 slacks
to the last digit::

    compare: 0.1.3 func slow setup 0.6296 hold 0.3287
    compare: 0.1.4 func slow setup 0.2315 hold 0.2903
    compare: 0.1.4-norange func slow setup 0.6296 hold 0.3287
    compare: 0.1.3 shift fast setup 2.8901 hold 0.0583
    compare: 0.1.4 shift fast setup 2.8863 hold -0.0163
    compare: 0.1.4-norange shift fast setup 2.8901 hold 0.0583

Note that 0.6296 ns is the hand-off session's figure for release 1.0. The
sign-off's own +0.633 ns is 3.0 ps higher (``runs/release.rst``).

Per class
---------

``scripts/compare_liberty.py`` reads both revisions of one corner and the
routed netlist, and lists every master of the flops, the clock tree, the other
buffers and inverters, the delay cells and the ten most used logic cells. It
interpolates each table at 50 ps input slew and 5 fF load, or at 50 ps data
and clock slew for checks. Early and late input capacitance are the low and
high ends of the ranges, and the FO4 delay is the cell driving four of its own
inputs at the early or the late capacitance. Class figures are means weighted
by instance count. The clock tree is traced from the four clock ports through
buffers, inverters, muxes, delay cells and clock gates.

=============  ======  =========  ==========  =========  =========  ======  ======
Class          Corner  Instances  Delays and  Input cap  Input cap  FO4     FO4
                                  checks      early      late       early   late
=============  ======  =========  ==========  =========  =========  ======  ======
Flops          slow    6,458      0.0         -6.6       +6.3
Clock tree     slow    1,147      0.0         -14.3      +13.8      -7.4    +7.2
Other buffers  slow    11,290     0.0         -11.0      +10.2      -4.8    +4.5
Delay cells    slow    367        0.0         -4.4       +4.3       -0.2    +0.2
Logic, top 10  slow    33,434     0.0         -11.9      +11.9      -6.9    +7.0
Flops          fast    6,458      0.0         -9.1       +7.8
Clock tree     fast    1,147      0.0         -10.4      +19.8      -5.5    +11.0
Other buffers  fast    11,290     0.0         -9.6       +15.1      -4.3    +7.0
Delay cells    fast    367        0.0         -6.8       +6.7       -0.4    +0.4
Logic, top 10  fast    33,434     0.0         -12.7      +13.3      -7.4    +7.5
=============  ======  =========  ==========  =========  =========  ======  ======

Changes are in percent, and the flops have no FO4 figure. The flops' clock
pins move by -7.1% and +6.3% (slow) and by -9.2% and +8.0% (fast). Their
clock-to-Q and the setup and hold of D, SCD and SCE stay within 0.2 ps at the
table points. From the slow report::

    liberty: slow flops, 6,458 instances: clock-to-Q +0.0%, D hold +0.0 ps, D setup +0.0 ps, input cap early -6.6%, input cap late +6.3%, clock pin cap early -7.1%, clock pin cap late +6.3%
    liberty: slow clock tree, 1,147 instances: delay +0.0%, input cap early -14.3%, input cap late +13.8%, FO4 delay early -7.4%, FO4 delay late +7.2%
    liberty: slow logic, 33,434 instances: delay +0.0%, input cap early -11.9%, input cap late +11.9%, FO4 delay early -6.9%, FO4 delay late +7.0%
    liberty: slow largest change of a listed delay or check at its table point -0.15 ps (sg13g2_dfrbpq_1 D hold rise)

The reports were written by::

    python3 scripts/compare_liberty.py \
      /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      build/views/dab_demod.v

and the same with ``fast_1p32V_m40C`` and ``typ_1p20V_25C``. The script exits
with status 1 when a library file is missing, when a master of the netlist
is missing from either revision, or when a table cannot be read. With one
instance renamed to a made-up master it stops with::

    liberty: FAIL masters of the netlist without a cell in the Liberty: sg13g2_nand2_7 (not in 0.1.3 or 0.1.4)

Worst setup path, func at the slow corner
-----------------------------------------

On 0.1.3 the worst path is the read of ``u_dsp_core.u_ce_ram2`` into
``u_dsp_core.estimate_landing[2][60]``, whose data time is almost all the
SRAM's own access time. On 0.1.4 it is the equalizer path from
``u_dsp_core.u_equalizer.antenna0_re[1]`` to ``weighted0_re[32]``, with 38
logic cells and about 7 ns of data, which was the second endpoint on 0.1.3 at
+0.657 ns. In both paths launch and capture share the clock tree down to
``clkbuf_0__000364_``. We reported each path by ``-from`` and ``-to`` on both
revisions and compared them stage by stage.

===============================  ==================  ==================
Effect on setup slack (ps)       antenna0_re[1] to   u_ce_ram2 to
                                 weighted0_re[32]    estimate_landing
===============================  ==================  ==================
Launch clock, late               -89.8               -94.6
Data, late                       -335.8              -10.7
Capture clock, early             -93.8               -96.2
Clock reconvergence pessimism    +96.6               +96.6
Library setup time               -2.3                -1.1
Slack on 0.1.3                   +0.6573 ns          +0.6296 ns
Slack on 0.1.4                   +0.2315 ns          +0.5234 ns
===============================  ==================  ==================

The data part of the equalizer path slows by 336 ps (4.8%), 334 ps of it in
the cells, since each cell drives late loads about 12% heavier. The late
launch clock and the early capture clock move apart by 184 ps, of which the
reconvergence credit on the common tree returns 97 ps. The SRAM path loses
only 106 ps, because the SRAM's access time comes from its own unchanged
Liberty. So the worst slack falls by 398 ps, and the worst path changes.

Shift hold at the fast corner
-----------------------------

The failing path runs from ``u_cdc_fifo.read_gray[3]`` to
``u_cdc_fifo.g_read_gray_sync[3].u_sync.meta`` (sg13g2_sdfrbpq_1, pin D).
In shift both flops take scan_clk, the launch through the clk_dsp root mux
and tree and the capture through the clk_fft ones. The two branches share only
the scan_clk input buffer, so the reconvergence credit is only 5 to 8 ps.

===============================  ==========
Effect on hold slack (ps)
===============================  ==========
Launch clock, early              -23.1
Data, early (clock-to-Q)         -4.4
Capture clock, late              -48.6
Clock reconvergence pessimism    +2.7
Library hold time                -1.3
Slack on 0.1.3                   +0.0583 ns
Slack on 0.1.4                   -0.0163 ns
===============================  ==========

The capture branch is built of sg13g2_inv_4, inv_8 and inv_16, whose late
input capacitance rises by 21% to 23% at the fast corner, while the launch
branch is mostly buffers, whose late capacitance rises by about 8%. Over all
19,916 hold endpoints of shift at the fast corner the slack falls by 28 ps at
the median and by 97 ps at the 10th percentile, so a loss of 60 to 75 ps is
not general. It is largest where launch and capture sit on different
branches:

- The four read-pointer synchronizers ``g_read_gray_sync[0..3]`` lose 74.5
  to 77.1 ps.
- The synchronizers between the clk_cfg and clk_fft branches
  (``u_axi_regs.u_acknowledge_sync``, ``u_axi_regs.u_report_sync``,
  ``u_fft_bridge.u_overflow_acknowledge_sync``) lose 61 to 70 ps.
- The AXI registers among the 25 worst endpoints lose 25 to 30 ps. The one
  we looked at, ``config_gain[0]``, is timed from the s_axi_wdata[0] port, so
  only its capture clock moves.

On 0.1.4 two endpoints fail, ``g_read_gray_sync[3]`` by 16.3 ps and
``g_read_gray_sync[0]`` by 1.1 ps.

How the paths were timed
------------------------

Each session of the router's timer read the cell Liberty of one revision,
the two SRAM views of the corner, the hand-off netlist, the mode's constraints
(``build/views/dab_demod_func_slow.sdc`` or ``dab_demod_shift_fast.sdc``)
and then the corner's SPEF. Recovery, removal and clock-gating checks were
counted, as in the sign-off. The paths come from ``report_checks
-path_delay max`` (or ``min``) ``-format full_clock_expanded -digits 4``,
with ``-from`` the start flop and ``-to`` its endpoint pin for the named
paths, and the endpoint slacks from ``-format end``. The scratch scripts and
their logs are in ``build/lib-compare``.

Not compared
------------

- Timing at the typical corner, func at the fast corner, shift at the slow
  corner and capture mode. The Liberty was compared at all three corners.
- Power tables, leakage and the SDF attributes. The 1.35 V, 1.50 V and
  1.65 V libraries were left out.
- The cells' LEF, GDS, CDL and Verilog views of the two revisions.
- The script's clock tree count was not held against the clock tree report.
