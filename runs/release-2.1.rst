Release 2.1 (runs 28 to 31)
===========================

Release 2.1 is release 2.0 with 97 modules of spare cells in the layout
(specification, "Spare cells"; ``runs/flow-2.1.rst``), the bench's new
checks and the review rows S11 and S13 closed. The function, ports, clocks,
modes, outline, pins, macro placement and power grid are release 2.0's.

Release 2.1 is commit 40f66b4, and its release run is run 31. On a clean
clone of that commit with an empty build folder, ``make signoff THREADS=12``
took 48 min 52 s and exited 0::

    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dab_demod_kit: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both revisions passed the recorded pass (29 passed, with the kit's extra DRC
rules) and then the release pass. The project's scripts in the same run all
passed: scan shift through all eight chains (957 shifts, 0 errors), the
four-state reset run, both controller runs, the clock check on both
revisions, the middle-row crossing check (0 of 1,324 clock nets), the
floorplan check (53.7%, every spare fixed and tied, reach 149.4 um), the
spare list and the idle power (4.50 and 4.54 mW). In the same clone
afterwards:

- ``make views`` built both view sets, and ``make check-views`` passed on
  both (11 min 42 s): constraints, timing models, abstract and clock
  relation. The doctored view checks failed their spoiled inputs, as they
  must.
- ``make -j 2 antenna-check`` gave 0 markers on the kit's antenna deck
  (754 s) and 0 on its stricter copy (640 s).
- ``make spare-eco-signoff THREADS=6`` rehearsed a metal-only change on the
  release's database and signed it off ("Metal-only change" below).
- ``make power-breakdown`` split the release pass's power of each revision,
  with the breakdown script of bc5a114 (below).

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean
clone of 310cdea (5 min 12 s), which adds to 40f66b4 only records, report
scripts and the wording of two ``tb/pending`` rows. ``signoff lock`` passes
on 40f66b4 and on clean checkouts of b920432 and a5e2807.

The final DEF of run 31 is byte for byte that of run 28, the first release
run (commit b681202), and its GDS has the same content by KLayout's layout
comparison. The commits between the two change no input of the layout.
They mend the CI constraint check and the hand-off views, and add the
rehearsal, the trace of the clock skew, the proof targets of the
correlator survivors and the records.

Against release 2.0
-------------------

=====================================  =====================  =====================
Figure                                 Release 2.0 (run 24)   Release 2.1 (run 31)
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
Antenna decks, kit and strict          0 / 0                  0 / 0
=====================================  =====================  =====================

Worst slack of every mode and corner (ns), from the release pass of each
run, printed by ``scripts/slack_table.py``. On cells 0.1.3:

=======  ======  ===================  ===================  ==================  ==================
Mode     Corner  Setup, 2.0 (run 24)  Setup, 2.1 (run 31)  Hold, 2.0 (run 24)  Hold, 2.1 (run 31)
=======  ======  ===================  ===================  ==================  ==================
func     slow    +0.598               +0.584               +0.330              +0.329
func     typ     +2.979               +2.855               +0.192              +0.192
func     fast    +3.479               +3.388               +0.111              +0.110
shift    slow    +1.269               +1.357               +0.330              +0.329
shift    typ     +2.294               +2.356               +0.192              +0.192
shift    fast    +2.854               +2.904               +0.111              +0.110
capture  slow    +0.598               +0.584               +0.330              +0.329
capture  typ     +2.093               +2.182               +0.192              +0.192
capture  fast    +2.710               +2.770               +0.111              +0.110
=======  ======  ===================  ===================  ==================  ==================

On cells 0.1.4:

=======  ======  ===================  ===================  ==================  ==================
Mode     Corner  Setup, 2.0 (run 24)  Setup, 2.1 (run 31)  Hold, 2.0 (run 24)  Hold, 2.1 (run 31)
=======  ======  ===================  ===================  ==================  ==================
func     slow    +0.460               +0.521               +0.327              +0.322
func     typ     +2.912               +2.761               +0.190              +0.187
func     fast    +3.419               +3.316               +0.109              +0.107
shift    slow    +1.237               +1.293               +0.327              +0.322
shift    typ     +2.265               +2.313               +0.190              +0.187
shift    fast    +2.835               +2.867               +0.109              +0.107
capture  slow    +0.460               +0.521               +0.327              +0.322
capture  typ     +2.049               +2.135               +0.190              +0.187
capture  fast    +2.676               +2.734               +0.109              +0.107
=======  ======  ===================  ===================  ==================  ==================

Power by class on the sustained workload at the typical corner (mW), from
``make power-breakdown`` on the release pass of each run (run 31's with the
breakdown script of bc5a114, which passes over the spare flops' tied
clocks):

===================  ==============  ==============  ==============  ==============
Class                2.0, 0.1.3      2.1, 0.1.3      2.0, 0.1.4      2.1, 0.1.4
===================  ==============  ==============  ==============  ==============
Clock network        6.56            6.00            6.73            6.22
Register clock pins  9.30            9.29            9.29            9.28
Register data        7.93            7.92            7.98            7.97
Combinational        9.65            9.56            10.09           10.00
SRAMs                13.15           13.15           13.15           13.15
Leakage              0.01            0.01            0.01            0.01
Total                46.60           45.94           47.27           46.65
===================  ==============  ==============  ==============  ==============

The spares draw no dynamic power, since every input is tied and the flops
are held in reset. Their leakage at the typical corner is 0.34 uW of the
block's 14.1 uW, from the sign-off's power instance table (run 28).

The skew figure of the clock check rose from 0.14 to 0.33 ns at the slow
corner, within its 0.6 ns limit. Most of the rise comes from four SRAM
clock pins hung on split leaves ("Clock skew against release 2.0" below).

Hand-off views
--------------

Run 28's kit view set failed ``check-views-sdc`` (below). The reference
register of each clock, which the port delays of the hand-off constraints
count from, was picked in the router's timer, where the sign-off's
procedure for the pick has a reduced form that leaves the falling-edge
registers out of the mean. It took other registers than the sign-off did.
Since 504efcb the pick runs in OpenSTA on the sign-off's own database and
extraction, one session a mode and corner (``flow/handoff_arrivals.tcl``),
and takes the sign-off's register. The per-corner files with numbers now
equal the sign-off in all 18 sessions of both sets. The reference forms lie
within 1.0 ps (0.1.3) and 8.5 ps (0.1.4, hold at the worst 100 endpoints at
the typical corner) in run 31.

The timing models were judged against flat timing in the router's timer,
which also writes them. Judged in OpenSTA, the models of run 28's kit set
read up to 38 ps more hold slack than flat timing at 54 arcs, all at inputs
(``fft_bin[9]`` in func at the slow corner, 1.2271 ns against 1.1913 ns),
which is optimistic for the SoC's hold. The router's timing of the inputs of
one gate that carry the same signal as switching together was the cause.
Since 40f66b4 the models are written without it and ``check-views-lib`` and
``clock-relation`` run in OpenSTA. In run 31 every arc of both sets is within
10 ps or 2% of flat timing. The largest difference is the clock-to-output arc
of ``scan_out[6]`` in shift at the slow corner, +10.3 ps on 0.1.3 and
+10.5 ps on 0.1.4, inside 2% of it.

Metal-only change
-----------------

``make spare-eco-signoff`` rehearses the change that the specification's
"Spare cells" section describes, on the release's routed database
(``flow/spare_eco.tcl``). It moves the data input of
``u_axi_regs.config_gain[0]`` behind the inverter pair of the nearest spare
module whose inverters are free, so the function stays and the netlist
gains an inverter pair. The flow log of run 31::

    eco: u_axi_regs.config_gain[0]$_DFFE_PP0P_/D on _006719_ moves behind spare module 9, 127.0 um away
    eco: 4 nets rerouted, 0 violations, 0 antenna nets

The two inverters leave their tie net, the four nets whose pins changed lose
their wires and are routed again (incremental global route, then detailed
route), and the stock final stages write the DEF and GDS. Nothing is placed,
added or resized, and the fill stays. ``signoff/dab_demod_eco.toml`` holds
ports, logic, placement, base layers, pins, pin order and outline frozen
against the release's DEF. The spare list of the changed DEF faults exactly
the two used inverters, each for its input off its tie and its output in
use, and ``make spare-eco-list-fault`` shows that list check failing on the
release's own DEF.

In run 31 (``make spare-eco-signoff THREADS=6``, about 30 min, most of it the
sign-off's DRC) the sign-off of the change passed every check::

    PASS  frozen       7 of 7 items passed, 219 s
    PASS  rtl          7 of 7 items passed, 754 s
    PASS  lvs          11 of 11 items passed, 559 s
    PASS  drc          3 of 3 items passed, 1753 s
    SIGNOFF PASS dab_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: 0 cells added, removed, resized or moved, 4 nets rerouted, 0
DRC markers and 0 router violations, setup +0.584 ns and hold +0.110 ns (the
release's, on 0.1.3), power 45.941 mW. The edit and its routing took under a
minute, and the stock final stages a few more. The same rehearsal on run 28's
layout (run 30) gave the same DEF and GDS content, and passed every check but
the record, for want of ``--record``.

Review row S27 is closed by it. The rehearsal used no flop, so the rules
for a used flop's clock, reset and scan link are still untried.

First release run (run 28)
--------------------------

Run 28 is ``make signoff THREADS=12`` on a clean clone of commit b681202
with an empty build folder. It took 43 min 14 s, exited 0 and gave SIGNOFF
PASS on both revisions, with the same figures as run 31. Its other checks:

- ``make equivalence-final`` (outside CI) on the same layout, rebuilt in the
  working tree from commit bda7a3f on: EQUIVALENT, 1,886 of 1,886 compare
  points, 39 s, with its 14 clock-gate copies merged back as listed in
  ``flow/equivalence_residue`` (``runs/equivalence.rst``).
  ``make equivalence-final-fault`` failed its spoiled netlist and residue.
- The working build of the same commit gave the same final DEF byte for byte
  and the same GDS content (KLayout's layout comparison), so the database
  that a metal-only change starts from is rebuilt by ``make``.
- ``make views`` built both view sets, with the typical corner, in this clone.

What run 28 left failing or unrun, and where it stands:

- The antenna decks were not run on its GDS. Run on it afterwards in the
  same clone, they gave 0 markers on both decks (596 s and 515 s), and again
  in run 31.
- ``make check-views`` passed on the platform set, but the kit set (0.1.4)
  failed ``check-views-sdc``, and its remaining checks did not run::

      check: FAIL reference shift slow setup: 1.3042 ns against the sign-off's 1.2933 ns
      check: FAIL 3 differences or gaps

  The reference-register form of the shift constraints put the setup of the
  controllers' ``scan_en`` synchronizers 10.9 ps above the sign-off's, over
  the check's 10 ps. Mended by 504efcb ("Hand-off views" above); on run 28's
  layout both sets then passed every view check (run 29).
- Continuous integration failed on b681202 itself: ``flow-ci``'s constraint
  check counted the 194 spare flops, whose clocks are tied low, as unclocked
  registers. Commit 4b8f0d8 passes exactly those and changes no layout
  input; ``.ci/run`` with an empty HOME passed on a clean clone of 4b8f0d8
  (4 min 39 s).
- No metal-only change had been rehearsed (review row S27). Run 30 on run
  28's layout passed every check of the rehearsal's sign-off but the record,
  since that run lacked ``--record``; run 31 repeats it with the record.
- The sign-off's mutant draw leaves the two correlator gate survivors and
  mutant 102 (28 of 30, 19 of 20), in run 31 too. Their rows in
  ``tb/pending`` give the bench assertion, the unit-level proof of 102 and
  the undecided unit-level proofs of the two survivors
  (``runs/equivalence.rst``).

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
