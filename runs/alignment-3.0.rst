Alignment budget of clk_cfg and clk_dsp (release 3.0)
=====================================================

Release 2.2 let the SoC leave ``clk_cfg`` only 0.164 / 0.125 ns ahead of
``clk_dsp`` at the pins and 0.263 / 0.221 ns behind (cells 0.1.3 / 0.1.4, run
33's views). No constraint asked for these figures. They were the hold slack
that the layout happened to leave between the two clocks, and a change of
placement could take them lower. Release 3.0 budgets 0.30 ns each way as
inter-clock uncertainty in ``constraints/func.sdc`` (commit fb4ee2b), the only
mode that times the two clocks together. Each figure is the capturing clock's
own uncertainty plus 0.30 ns: 0.55 ns setup into ``clk_dsp``, 0.80 ns setup
into ``clk_cfg`` and 0.35 ns hold both ways.

Every run here used 4 threads (``make route THREADS=4 NUM_CORES=4``, then
``make timing-route``, and sign-off slack with ``-j 4``).

Inter-clock uncertainty in OpenSTA
----------------------------------

We timed run 33's hand-off files at the fast corner on 0.1.3 with
``report_checks`` between the two clocks, first as they are and then with the
four figures added. The worst hold path from ``clk_cfg`` to ``clk_dsp``
before::

    0.050    0.923   clock uncertainty
             0.164   slack (MET)

and after::

    0.350    1.223   inter-clock uncertainty
            -0.136   slack (VIOLATED)

All four worst paths stayed the same and moved by exactly 0.300 ns (setup
7.140 to 6.840 and 6.707 to 6.407 ns, hold 0.164 to -0.136 and 0.263 to
-0.037 ns). The inter-clock figure therefore replaces the per-clock one and
is not added to it. Paths within one clock kept their 0.050 ns.

Cost in hold cells
------------------

Three runs to route were compared. Run A is commit 6a98460 without the
budget. Run B is the flow with the budget from synthesis on. Run C has the
budget but takes run A's synthesized netlist (``make route -o
build/synth/dab_demod.v``), so that only the layout sees the change.
Synthesis with the budget gave 49,554 cells against 49,777, although no path
between the two clocks is near its setup limit.

``make clock-relation-holds`` counts the hold cells of the routed stage and
files each under the clock pair of the worst hold path through it (fast
corner, cells 0.1.4). The limits are those of ``make clock-relation-route``
with the router's extraction.

=====================================  =========  =========  =========
Routed stage                           Run A      Run B      Run C
=====================================  =========  =========  =========
Budget                                 none       0.30 ns    0.30 ns
Hold cells in the layout               2,315      2,185      2,059
Of them between clk_cfg and clk_dsp    14         52         51
Lead limit, fast, 0.1.4 / 0.1.3 (ns)   0.247 /    0.507 /    0.502 /
                                       0.280      0.541      0.551
Lag limit, fast, 0.1.4 / 0.1.3 (ns)    0.213 /    0.628 /    0.508 /
                                       0.250      0.664      0.546
Setup between them, slow, 0.1.4 (ns)   5.389      3.878      4.292
Worst setup / hold, func (ns)          +0.606 /   +0.670 /   +0.633 /
                                       +0.113     +0.110     +0.105
=====================================  =========  =========  =========

The budget costs about 37 hold cells on the paths between the two clocks
(run C against run A). The total moves by more than that from run to run, so
it says nothing about the budget. The setup row is the budgeted slack in the
worse direction, and the worst setup and hold rows are ``make timing-route``'s.

Hold repair closed the budget without a change to the flow. The routed repair
(``ROUTED_HOLD_MARGIN``, 0.1 ns) started run B at a hold slack of -0.016 ns
and ended it at +0.110 ns::

    [INFO RCX-0910] Routed: setup slack 0.663, total 0.000, hold slack -0.016, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 0.670, total 0.000, hold slack 0.110, pins at or over limits 0.

The repair aims at 0.40 ns of limit (the budget and the margin) and reaches
0.50 to 0.66 ns at the fast corner. At the slow corner the delay it adds is
about 2.5 times larger, so the limits there reach 1.3 to 1.7 ns and the budgeted
setup slack between the clocks falls from 5.4 to 3.9 ns, which still does
not bind.

Binding paths
-------------

These are the worst paths between the two clocks after route, from run B at
the fast corner. Hold binds in both directions at every corner.

- Lead: ``u_axi_regs.overrun_clear`` to ``u_out_stage.sb_overrun`` (at the
  slow corner to ``u_out_stage.clear_seen``).
- Lag: ``u_out_stage.drop_count[1]`` to ``u_axi_regs.s_axi_rdata[1]``.

Without the budget (run A) the lead bound on ``u_axi_regs.overrun_clear`` to
``u_out_stage.clear_seen`` and the lag on ``u_out_stage.drop_count[5]`` to
``u_axi_regs.s_axi_rdata[5]``. In run C the lead at the fast corner on 0.1.4
bound on ``u_axi_regs.llr_shift[3]`` to ``u_dsp_core.soft_bit_shift[3]``.

Sign-off timing and hand-off files
----------------------------------

Run B was taken to GDS (``make gds``) and the sign-off's slack check passed
57 of 57 items on each revision, in 118 and 136 s::

    figures: period_ns=8.3333 setup_slack_ns=0.6947 hold_slack_ns=0.11039
    figures: period_ns=8.3333 setup_slack_ns=0.655 hold_slack_ns=0.10907

On the 0.1.3 configuration ``--only sdc,constrained,exceptions`` passed 35,
26 and 3 items in 309 s, so the sign-off reads the inter-clock figures
without complaint. ``signoff lock`` passed.

``make views-sdc`` wrote the functional hand-off files of both sets from that
run (``VIEWS_STAGES``, ``VIEWS_LAYOUT`` and ``VIEWS_CONFIG`` pointed at the
flow's own stage, ``HANDOFF_MODES=func``). They carry the four figures with
their comment, as the flow's ``6_final.sdc`` does in rise and fall form, so
``flow/handoff_sdc.tcl`` and ``scripts/write_mode_sdc.tcl`` needed no change.
``make check-views-sdc`` held the functional files within 1.6 ps (0.1.3) and
7.7 ps (0.1.4) of the sign-off, and failed only on the shift and capture files
that were not made. ``make clock-relation`` then passed on both sets:

=====================================  =============  =============
Limit at the pins (ns)                 Cells 0.1.3    Cells 0.1.4
=====================================  =============  =============
Lead, slow / typical / fast            1.330 / 0.798  1.270 / 0.750
                                       / 0.516        / 0.480
Lag, slow / typical / fast             1.719 / 1.034  1.650 / 0.982
                                       / 0.661        / 0.623
=====================================  =============  =============

``make clock-relation-doctored`` adds 0.50 ns of source latency to
``clk_cfg`` in copies of these files. On the 0.1.4 set the fast lag fell by
exactly 0.500 ns and failed, and nothing else did::

    relation: fast clk_cfg may lag clk_dsp at the pins by 0.123 ns (hold u_out_stage.drop_count[1]$_DFF_PP0_/Q to u_axi_regs.s_axi_rdata[1]$_DFF_P_/D)
    relation: FAIL fast clk_cfg may lag clk_dsp by less than 0.30 ns

``make check-views-sdc`` could not see a lost budget. On copies of the
functional hand-off files of 0.1.3 without the four figures it gave the same
slacks as on the files themselves, because it compares only the worst slack
and the worst 100 endpoints of each side, and no path between the two clocks
stands among them. ``make clock-relation`` therefore also fails any budget
under 0.30 ns, and ``make clock-relation-doctored`` has a second copy without
the budget. That copy failed the four budgets at each of the three corners
(12 lines) and nothing else, on both sets.

On release 2.2's own views (run 33) ``make clock-relation`` now fails. It
finds no budget at any corner, and the lead at the typical and fast corners
(0.258 and 0.164 ns on 0.1.3) and the lag at the fast corner (0.263 ns) are
under 0.30 ns. The limits themselves are run 33's.

Not run and open
----------------

- The whole sign-off, the shift and capture hand-off files, the timing models
  and the abstract of run B. None of it is a release, and the release run of
  3.0 will give its own figures.
- ``make check-views`` on release 2.2's views now fails at
  ``clock-relation``, and the view targets still build release 2.2's
  views until they are pointed at release 3.0's layout.
- Each hold cell is filed under the worst hold path through it alone, so a
  cell that serves paths of two clock pairs is counted once.
- The flow repairs hold at the fast corner on 0.1.4 with its own extraction.
  On 0.1.3 and with the sign-off's extraction the limits came out higher, but
  no step of the flow holds them there.
