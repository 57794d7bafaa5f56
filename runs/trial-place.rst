Trial netlist through placement
===============================

These runs took the full RTL, all eight SRAMs and every unit, from the first
synthesis to detailed placement on the designed floorplan, and set
``SMOOTH_TAPS``.

Size
----

The first synthesis (run 01, 5 taps) gave 51,761 cells and 6,721 registers,
against the planned 32,000 placed instances. Per unit, from the hierarchical
count at 3 taps:

==================  ======  ==================================================
Unit                Cells   Main content
==================  ======  ==================================================
prs_corr            12,457  six 12 x 12 products, nine complex accumulators,
                            magnitudes and the peak search
equalizer            9,363  eight 12 x 12 and four 25 x 8 products
demapper             5,293  four 16 x 16 products
chan_est             4,140  1/sqrt(2) products, residual, update, noise
dsp_core (own)       3,965  advance control, landing registers, delay lines
out_stage            3,931  deinterleaving table, banks, readout
cpe_loop             3,878  four 16 x 10 products, table, slicer
cdc_fifo             2,026  eight 63-bit words
in_stage             1,914  scaling products, slot and flags
axi_regs             1,360  register bank, crossings
smooth_fir (x4)      1,105  distributed-arithmetic filter
others              ~1,300  ROMs, doppler_est, wrappers, roots
==================  ======  ==================================================

``SMOOTH_TAPS`` moves the size by about 1,000 cells (51,761 at 5 taps, 50,758
at 3), so no legal value comes near 32,000. We set it to 3, the value nearest
the planned size. The size miss stays open: the multipliers of the correlator,
the combiner, the loop and the demapper, each pipelined for 120 MHz at the
slow corner, are most of the logic. No function was cut.

Timing-driven placement
-----------------------

Run 02 placed without timing-driven placement and missed clk_dsp by 1.30 ns
(TNS -18.96 ns, 54 endpoints) on two kinds of path: from the FIFO word register
``u_dsp_core.held_word`` into the read pointer and advance control, and into the
address and enable pins of the north-row SRAMs through weak drivers on long
wires. Run 03 turned timing-driven placement back on (the flow's default), and
every clock met.

Outline at 3 taps
-----------------

At 3 taps the first placement gave 51.4% starting utilization against
53 +- 1, so the outline was resized from the cell area at the floorplan
(880,599 um2 with scan flops and ties) and the macros (848,907 um2): core
2555.5 x 1277.6 um, die 2585.3 x 1292.8 um, 53.0% (run 04).

Run 04 figures
--------------

Slow corner, functional mode, after detailed placement::

    timing: clk_dsp  WNS    0.566 ns  TNS      0.000 ns  failing endpoints 0
    timing: clk_fft  WNS    1.850 ns  TNS      0.000 ns  failing endpoints 0
    timing: clk_cfg  WNS    4.199 ns  TNS      0.000 ns  failing endpoints 0

Worst clk_dsp endpoints are the previous-symbol landing registers (SRAM read,
7.19 ns of 7.75) and the demapper's product registers; clk_fft's are the
correlator's products::

    u_dsp_core.previous_landing[0][12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.75    7.19    0.57 (MET)
    u_dsp_core.u_demapper.product_qi[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71    7.05    0.66 (MET)
    u_prs_corr.product_real[1][23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.53    7.68    1.85 (MET)

The floorplan check passed every item: 53.0% at the start, south band density
0.40 and core band 0.42 against the core's 0.39, halos clear, all pins on the
south edge in bus order, the macro rows and orientations, a 240 um clock channel,
and eight chains (318 in clk_cfg, five of 868 or 869 in clk_dsp, 893 and 892 in
clk_fft), none ending on a synchronizer's first stage.

The early sign-off run on the globally placed DEF passed lock, sdc (35 items),
constrained (26) and exceptions (3), with 48,575 timed endpoints.

Not checked here: hold, the clock trees, routing, IR drop, and any mode but
functional at placement. The picture is ``trial-place.png``.
