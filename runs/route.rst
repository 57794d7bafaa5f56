Clock trees, routing and GDS
============================

These runs took the placed design of run 04 through the power grid, the clock
trees, routing, fill and the GDS merge.

Power grid
----------

The first grid had no Metal5 straps in the core, because pdngen's channel
repair failed (PDN-0179). pdngen drops every rail via stack that a Metal5
strap covers, so the rails under a strap had no way up, and the repair could
only try Metal5, which runs parallel to the rails. The rails now reach
TopMetal1 through via stacks, Metal5 joins TopMetal1 where they cross, and each
2.2 um Metal5 strap (pitch 37.8 um) sits centred between two rails. An offset
taken from the strap's edge instead of its centre first left each strap 0.18 um
from the stack pads, which gave 1,539 Metal5 spacing markers in run 05. Every
VDD!, VDDARRAY! and VSS! port of the eight SRAMs is reached by a via.

Global-route overflow
---------------------

Run 05 overflowed by 88 tracks on 82 edges in the pocket east of ``ps_ram2``,
above the soft-bit SRAMs: dense output-stage logic, and full-width via stacks
under each 4 um TopMetal1 strap that blocked 8 vertical tracks. Four-cut
stacks and lighter capacity cuts on Metal2 and Metal3 (0.25 and 0.2) cleared it
(runs 06 to 08: no overflow).

Clock trees
-----------

The three trees are built apart and balanced after their root gates to a
2.1 ns functional target, which puts shift near 2.2 ns, and balanced again on
extracted parasitics after routing. The SRAM clock pins are taken off before the
tree and hung on the nearest leaf with room under a fanout of 8. From the
project's clock report after routing, slow corner::

    clocks: func    slow clk_dsp registers 4344  mean 2.020  min 1.978  max 2.183  spread 0.206 ns
    clocks: func    slow clk_fft registers 1785  mean 2.046  min 2.024  max 2.064  spread 0.041 ns
    clocks: func    slow clk_cfg registers  318  mean 2.107  min 2.102  max 2.113  spread 0.011 ns
    clocks: capture slow clk_cfg registers  318  mean 2.230  min 2.224  max 2.235  spread 0.011 ns
    clocks: shift   slow all     registers 6447  min 2.097  max 2.303  spread 0.206 ns

``scripts/check_clocks.py`` holds these to the targets and passed every item:
insertion at most 2.30 ns (limit 2.7), skew at most 0.263 ns (limit 0.6),
capture against functional 124 ps on clk_cfg at the slow corner (limit 150),
and the shift window 0.206 ns (limit 0.5). Given a copy of the slow capture
report with clk_cfg's mean raised to 2.935 ns, it failed that one item (824 ps
against 150) and exited 1. The clk_dsp trunk runs up the
240 um channel to the datapath clock gate, but six lower clock nets still cross
the middle SRAM row elsewhere (between ``ps_ram1`` and ``ps_ram2`` or around
``ce_ram2``), at 1.2 to 2.6 times their pin spread. That part of the plan is
not met.

Sign-off of slack, electrical and clocks on run 07
--------------------------------------------------

::

    PASS  electrical   28 of 28 items passed, 215 s
    FAIL  slack        51 of 57 items passed, 216 s
        fail setup/shift/slow_1p08V_125C: -11.889 ns (at least 0), scan_en to u_occ_dsp.u_scan_en_sync.meta$_DFF_PN0_/D
        fail setup/capture/slow_1p08V_125C: -10.768 ns (at least 0), scan_in[1] to u_dsp_core.held_word[4]$_DFFE_PP_/SCD
    PASS  clocks       27 of 27 items passed, 603 s

Functional setup was +0.482 ns (slow), +2.279 (typical) and +2.991 (fast), and
the worst hold +0.107 ns. Both misses were in the constraints, not the layout:
the 16 ns shift budget of ``scan_en`` and ``scan_in`` counted into the 8.33 ns
bounds on the controllers' synchronizers and on the scan_clk to at-speed
crossings. Commit 6569f18 gives ``scan_en`` a 2 ns budget, which the capture
protocol allows, and leaves ``scan_in`` without a budget in capture, where it
feeds only unused scan-data inputs and is bounded like an asynchronous input.
The layout did not change (run 08). The whole sign-off of run 08 is in
``signoff.rst``.

Not met here: the channel trunks for every clock net (above), and the size
(58,362 cells against about 32,000). The picture is ``routed.png``.
