Release 2.1 (run 28)
====================

Release 2.1 is release 2.0 with 97 modules of spare cells in the layout
(specification, "Spare cells"; ``runs/flow-2.1.rst``), the bench's new
checks and the review rows S11 and S13 closed. The function, ports, clocks,
modes, outline, pins, macro placement and power grid are release 2.0's.

Run 28 is ``make signoff THREADS=12`` on a clean clone of commit b681202 with
an empty build folder. It took 43 min 14 s and exited 0::

    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dab_demod_kit: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both revisions passed the recorded pass (29 passed, with the kit's extra DRC
rules) and then the release pass. The project's scripts in the same run all
passed: scan shift through all eight chains, the four-state reset run, both
controller runs, the clock check on both revisions, the middle-row crossing
check (0 of 1,324 clock nets), the floorplan check (53.7%, every spare fixed
and tied, reach 149.4 um), the spare list and the idle power.

Against release 2.0
-------------------

=====================================  =====================  =====================
Figure                                 Release 2.0 (run 24)   Release 2.1 (run 28)
=====================================  =====================  =====================
Placed cells (sign-off)                59,500                 61,658
of which spare cells                   none                   1,649 (97 modules)
Starting utilization                   52.8%                  53.7% (52.8% without
                                                              spares)
Setup, 0.1.3 / 0.1.4 (ns)              +0.598 / +0.460        +0.584 / +0.521
Hold, 0.1.3 / 0.1.4 (ns)               +0.111 / +0.109        +0.110 / +0.107
Worst late skew, 0.1.3 / 0.1.4 (ns)    0.141 / 0.139          0.329 / 0.347
Worst insertion, 0.1.3 / 0.1.4 (ns)    2.360 / 2.385          2.351 / 2.405
Power, typical, 0.1.3 / 0.1.4 (mW)     46.601 / 47.266        45.941 / 46.647
Idle power, 0.1.3 / 0.1.4 (mW)         4.54 / 4.58            4.50 / 4.54
Global-route overflow                  0                      0
Tightest global-route area             100%                   96% (inside the
                                                              spares' keep-out)
Router violations                      0                      0
DRC markers (with extra rules)         0                      0
LVS                                    11 of 11               11 of 11
Antenna (sign-off)                     0                      0
Antenna decks, kit and strict          0 / 0                  not run
=====================================  =====================  =====================

The slack of every mode and corner is in the sign-off's report of each
revision. The spares draw no dynamic power, since every input is tied and
the flops are held in reset; their leakage at the typical corner is 0.34 uW
of the block's 14.1 uW, from the sign-off's power instance table.

The skew figure of the clock check rose from 0.14 to 0.33 ns at the slow
corner, within its 0.6 ns limit. Most of the rise comes from four SRAM
clock pins hung on split leaves ("Clock skew against release 2.0" below).

Other checks
------------

- ``make equivalence-final`` (outside CI) on the same layout, rebuilt in the
  working tree from commit bda7a3f on: EQUIVALENT, 1,886 of 1,886 compare
  points, 39 s, with its 14 clock-gate copies merged back as listed in
  ``flow/equivalence_residue`` (``runs/equivalence.rst``).
  ``make equivalence-final-fault`` failed its spoiled netlist and residue.
- The working build of the same commit gave the same final DEF byte for byte
  and the same GDS content (KLayout's layout comparison), so the database
  that a metal-only change starts from is rebuilt by ``make``.
- ``make views`` built both view sets, with the typical corner, in this clone.

Not run or open
---------------

- The antenna decks (``make antenna-check``) were not run on the release GDS.
- ``make check-views`` in the same clone passed on the platform set (0.1.3):
  constraints, timing models, abstract and clock relation. On the kit set
  (0.1.4) ``check-views-sdc`` failed::

      check: FAIL reference shift slow setup: 1.3042 ns against the sign-off's 1.2933 ns
      check: FAIL 3 differences or gaps

  The reference-register form of the shift constraints puts the setup of the
  controllers' ``scan_en`` synchronizers 10.9 ps above the sign-off's, over
  the check's 10 ps. The hand-off constraints and the sign-off pick different
  reference registers (noted with the typical corner in
  ``runs/views.rst``); this was not mended, and the kit set's remaining
  checks did not run after the failure.
- Continuous integration failed on b681202 itself: ``flow-ci``'s constraint
  check counted the 194 spare flops, whose clocks are tied low, as unclocked
  registers. Commit 4b8f0d8 passes exactly those and changes no layout
  input; ``.ci/run`` with an empty HOME passed on a clean clone of 4b8f0d8
  (4 min 39 s).
- No metal-only change using the spares has been rehearsed (review row S27).
- The sign-off's mutant draw still leaves the two correlator gate survivors
  and mutant 102 (28 of 30, 19 of 20); their rows in ``tb/pending`` give the
  bench assertion and the unit-level proof that answer them.

Clock skew against release 2.0
------------------------------

The whole rise is in clk_dsp, and it was there as soon as the tree was built.
The flow's own insertion report put the clk_dsp spread at 0.100 ns after the
clock tree hook in run 24 and at 0.312 ns in run 28, and at 0.138 and 0.345 ns
after routing. clk_dsp has no delay chain after its root gate in either run,
and the route-finish rounds changed only clk_cfg and clk_fft, so neither the
chain nor the balancing on routed wires moved it.

We traced every clk_dsp sink back to the root mux with
``scripts/clock_paths.tcl``, run by ``$(LAYOUT_SCRIPT)`` on the final database
of each run (``STAGE`` set to its ``6_final``, ``CLOCK_DOMAIN=clk_dsp``). It
times the extracted routes as the clock reports do, and its earliest and
latest arrivals match theirs. It prints each path stage by stage with cell,
arrival and routed net length, the buffer count above and below the level-one
gate of every sink, and the leaves that each SRAM clock pin could join.

Two things moved apart. At the late end, four SRAM clock pins were hung on
split leaves, which made them and 12 registers the latest sinks of the domain.
Without those 16 sinks run 28 spreads 0.176 ns, against 0.141 ns in run 24. At
the early end, the ungated registers north of the middle row now arrive ahead
of every gated register.

=============================================  =====================  =====================
clk_dsp, func, slow corner, 0.1.3 cells        Release 2.0 (run 24)   Release 2.1 (run 28)
=============================================  =====================  =====================
Late arrival, all sinks (ns)                   2.107 to 2.248         1.931 to 2.259
Mean late arrival (ns)                         2.166                  2.056
SRAM pins on a split leaf                      0 of 8                 4 of 8
Sinks on split leaves (ns)                     none                   16, 2.157 to 2.259
Spread without those sinks (ns)                0.141                  0.176
Gated sinks, without split leaves (ns)         4,218, 2.107 to 2.248  4,206, 1.997 to 2.107
Free sinks, without split leaves (ns)          150, 2.123 to 2.192    146, 1.931 to 2.075
Free registers north of the row (ns)           22, 2.130 to 2.166     19, 1.931 to 2.075
Buffers from root gate to those registers      12                     9 to 10
Buffers from root gate to datapath gates       6                      5
Deepest path, leaf buffers (tree builder)      19, 688                17, 643
Tree builder's own skew estimate (ps)          95.5                   134.0
Spread after hook, routing, sign-off (ns)      0.100, 0.138, 0.141    0.312, 0.345, 0.328
0.1.4 cells, with and without split leaves     0.139, 0.139           0.347, 0.199
=============================================  =====================  =====================

The check's figure of 0.329 ns is that of shift, 1 ps over func.

Split leaves
~~~~~~~~~~~~

The clock tree hook hangs each SRAM clock pin on a non-inverted leaf of its
gate's tree. It takes a leaf with fewer than 8 loads if that leaf lies within
50 um of the nearest leaf, and otherwise splits the nearest leaf: a new buffer
of the leaf driver's kind takes the SRAM pin and the three registers closest
to it. The hook's log of run 28::

    clock tree: u_dsp_core.u_ce_ram1.u_macro/A_CLK on a split of clknet_leaf_37_u_dsp_core_u_datapath_gate_u_cell_copy3_gclk, 83.0 um away
    clock tree: u_dsp_core.u_ps_ram0.u_macro/A_CLK on a split of clknet_leaf_32__000368_, 82.9 um away
    clock tree: u_dsp_core.u_ps_ram2.u_macro/A_CLK on a split of clknet_leaf_22__000368_, 54.8 um away
    clock tree: u_out_stage.u_sb_ram1.u_macro/A_CLK on a split of clknet_leaf_30__000365_, 58.4 um away

In run 24 all eight pins found a leaf with room. In run 28 the leaves near
these four were full. The tree builder gave ``u_datapath_gate.u_cell`` and its
copies 1 and 3 73 leaves each, 66 to 68 of them with 8 registers. In run 24
copies 1, 2 and 3 had 89, 98 and 80 leaves, more than half of them with 4 to 7
registers. The nearest leaf with room lay 101 to 411 um beyond the nearest
leaf::

    sram: u_dsp_core.u_ce_ram1.u_macro under u_dsp_core.u_datapath_gate.u_cell_copy3 on sram_clock19746, 73 leaves, 7 under 8 loads, nearest 83.0 um, nearest under 8 201.1 um
    sram: u_dsp_core.u_ps_ram2.u_macro under u_dsp_core.u_datapath_gate.u_cell on sram_clock19748, 73 leaves, 5 under 8 loads, nearest 54.8 um, nearest under 8 465.6 um

The hook expects a split to cost one small stage. At the slow corner it costs
0.13 to 0.18 ns, because an ``sg13g2_buf_4`` is added below the leaf's
inverter and drives the SRAM pin and three registers over 80 to 110 um of
wire::

    split: sram_clock19746 sg13g2_buf_4 in 2.077 out 2.259 loads u_dsp_core.u_ce_ram1.u_macro 2.259, u_dsp_core.combine_noise\[4\]$_DFF_P_ 2.259, ...
    split: sram_clock19748 sg13g2_buf_4 in 2.058 out 2.230 loads u_dsp_core.u_ps_ram2.u_macro 2.230, u_dsp_core.stage_address\[4\]\[0\]$_DFF_P_ 2.230, ...

These are the latest sinks of run 28. The rest of ``u_cell_copy3`` arrives
between 2.044 and 2.090 ns, and ``combine_noise[*]`` were at 2.145 ns in run
24, on an ordinary leaf of ``u_cell_copy2``.

Free registers
~~~~~~~~~~~~~~

The earliest sinks of run 28 are free registers north of the middle row, which
take the clock from the channel buffer. The tree builder pads them with small
buffers to meet the gated branches, and in run 28 the padding fell short. The
path to ``u_previous_line.pointer[0]`` (buffers from the channel buffer on,
arrival at the output of each, routed net length, abridged)::

    clk_dsp_channel19739                 sg13g2_buf_8   out 0.922 net  563.3 um
    clkbuf_1_0__f_clk_dsp_channel19726   sg13g2_buf_16  out 1.131 net 2001.4 um
    clkbuf_2_0__f_clk_dsp_channel19726   sg13g2_buf_16  out 1.368 net 1118.9 um
    clkbuf_leaf_4_clk_dsp_channel19726   sg13g2_buf_16  out 1.534 net  533.1 um
    clkbuf_4_1_0_clk_dsp_channel19726    sg13g2_buf_4   out 1.676 net    8.2 um
    clkbuf_5_1__f_clk_dsp_channel19726   sg13g2_buf_1   out 1.782 net   18.8 um
    clkbuf_leaf_26_clk_dsp_channel19726  sg13g2_buf_1   out 1.931 net   30.7 um

In run 24 the same register sat 12 buffers below the root gate and arrived at
2.166 ns, three buffers deeper than now. The gated registers north of
the row (the four large datapath parts) arrive with means of 2.041 to 2.072 ns
in run 28, and the 19 free ones with a mean of 1.984 ns. South of the row the
free sinks (131, from 2.017 ns) lie among the small datapath parts (means
of 2.003 to 2.048 ns). The whole tree is also one level shallower than in run
24. That moved 2,673 sinks more than 0.1 ns earlier, which by itself cost no
skew.

What changed it
~~~~~~~~~~~~~~~

The layout inputs of the tree differ from release 2.0 only by the spare
modules and the enable buffers of the gate copies. The enable buffers are on
no clock path. The spares moved the datapath registers, so the hook cut the
datapath gate into other parts (573, 573, 573, 573, 189, 48 and 7 registers in
run 24; 578, 577, 577, 577, 89, 88, 49 and 1 in run 28), and the SRAM pins
fell to other parts (``ce_ram1`` from copy 2 to copy 3, ``ps_ram0`` and
``ps_ram2`` from copy 3 to the original gate). How many leaves the tree
builder gives a part is its own choice. Its leaves are a little wider in run
28 (77 to 91 um across, against 64 to 84 um), as fuller leaves would be, and
we found nothing in the database that explains why three parts were packed
full. The tree builder's log also reports its skew budget differently in the
two runs ("Tools", section "Clock tree builder"). Whether the spares or the
enable buffers caused that was not tried, since that needs the clock tree
rebuilt with and without each.

A fix for a later release would keep the split leaf's depth and polarity. The
hook can take the split buffer from the leaf driver's input net, with the leaf
driver's own cell, so that the SRAM pin and its three registers arrive with
the rest of the leaf. A leaf size of 7 (``-sink_clustering_size`` in
``CTS_ARGS``) would leave room for an SRAM pin instead. Either way the free
registers north of the row need a look once the tree is rebuilt. A part of a
single register (``u_datapath_gate.u_cell_copy7``, run 28) should not get a
gate copy of its own. None of this was tried. The flow was not run for this
section, and only the slow corner of func was traced. The other modes, the
fast corner and the 0.1.4 cells were read from the clock reports alone.
