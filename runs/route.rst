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

Clock check with the SRAM pins and the Gray pointers
----------------------------------------------------

The clock report now lists every register and SRAM clock pin of a domain with
its late and early arrival, and each Gray pointer bit at its first
synchronizer stage. Earlier the SRAM pins were left out of the domain figures,
a register without a pin or an arrival was dropped without a word, capture was
judged on the domain means alone, and the pointer skew was not measured. On
the layout rebuilt with the constraints of commit e3cce22, ``make clock-check``
passed all 85 items::

    clock check: pass  shift slow clk_dsp skew, late 0.206 ns (at most 0.6)
    clock check:       shift slow clk_dsp SRAM clock pins 2.148 to 2.303 ns, registers 2.097 to 2.303 ns
    clock check: pass  capture against functional, slow clk_cfg: means 124 ps, worst sink 125 ps ...
    clock check: pass  pointer write_gray into clk_dsp, slow: skew 0.280 ns at the data pins, 0.477 ns against the stage clocks (at most 8.333)

Every SRAM clock pin lies inside the register spread of ``clk_dsp`` in every
mode and corner. ``ce_ram2`` and ``ps_ram1`` are the earliest (2.028 and
2.041 ns, functional, slow), and ``ps_ram2`` ties the latest register
(2.183 ns). The SRAMs therefore leave insertion and skew as they were.

=====================================  ===================  ===================  ========
Item (worst over modes and corners)    Before               Now                  Limit
=====================================  ===================  ===================  ========
Insertion                              2.303 ns             2.303 ns             2.7 ns
Skew, late                             0.206 ns             0.206 ns             0.6 ns
Skew, early at the fast corner         not measured         0.087 ns             0.6 ns
Sinks without a pin or an arrival      not counted          0                    0
Capture against functional             124 ps (means)       125 ps (one pin)     150 ps
Pointer skew, write_gray               not measured         0.477 ns (slow)      8.333 ns
Pointer skew, read_gray                not measured         0.458 ns (slow)      8.333 ns
=====================================  ===================  ===================  ========

``make clock-faults`` spoils a copy of the reports in five ways, and the check
exited 1 on each with exactly the spoiled items failed::

    clock check: FAIL  shift slow clk_dsp insertion 2.750 ns (at most 2.7)
    clock check: FAIL  shift slow clk_dsp skew, late 0.653 ns (at most 0.6)
    clock check: FAIL  func fast clk_fft: 1784 of 1785 registers and 0 of 0 SRAM clock pins timed, 1 without a pin or an arrival
    clock check: FAIL  func fast clk_cfg: 317 of 318 registers and 0 of 0 SRAM clock pins timed, 1 without a pin or an arrival
    clock check: FAIL  capture fast clk_fft skew, early 0.706 ns (at most 0.6)
    clock check: FAIL  capture against functional, slow clk_cfg: means 125 ps, worst sink 438 ps ...
    clock check: FAIL  pointer write_gray into clk_dsp, slow: skew 8.807 ns at the data pins, 9.004 ns against the stage clocks (at most 8.333)

The spoiled capture report keeps the clk_cfg mean within 150 ps, so the old
check would have passed it. It also runs one real report session on a copy of
the functional constraints with the clk_cfg root gate disabled, which left
every clk_cfg register without an arrival::

    clock check: FAIL  func slow clk_cfg: 0 of 318 registers and 0 of 0 SRAM clock pins timed, 318 without a pin or an arrival
    clock check: FAIL  capture against functional, slow clk_cfg: sinks differ or no figures

A register without a clock pin was shown only on a spoiled report. The
pointer skew is judged in functional mode only, and the shift window still
counts registers alone.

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
