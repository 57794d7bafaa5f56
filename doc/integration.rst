Integration notes
=================

``dab_demod`` is a hardened block of 2555.04 x 1277.64 um with every signal pin
on its south edge, its supplies on TopMetal1 and TopMetal2 left free. It runs
on three functional clocks (``clk_fft``, ``clk_dsp``, ``clk_cfg``) and on
``scan_clk`` in test, and holds eight SRAMs. These notes give what the SoC
needs to place, connect, time, test and power it. Ports and registers are
described in the interface description, and the function in the
specification.

Release 4.1 (commit 8a1ea0b, release run 50, ``runs/release-4.1.rst``) repairs
release 4.0's phase reference and is a new set of every mask on release
4.0's outline. It signs off on both revisions of the cell Liberty, the flow
platform's copy (0.1.3) and the kit folder's own (0.1.4). Setup is +0.534
and +0.501 ns, hold +0.088 and +0.078 ns, power 45.6 and 46.3 mW and idle
power 4.29 and 4.33 mW, on 0.1.3 and 0.1.4. Its final DEF is byte for byte
that of run 49, which signed off commit 550799c with the same RTL,
constraints and flow, so the figures below are run 49's where they name no
other run.

Release 4.1
-----------

What software sees change:

- After a PRS that lost bins, to a full FIFO or to the FIFO clear of a
  ``clk_dsp`` reset, the block discards data symbols without a count until a
  PRS that lost none has entered. Release 4.0 took such a PRS as the
  reference and delivered the data symbols after it, with wrong soft bits on
  the carriers the PRS had lost.
- ``LOCKED`` rises as the last carrier of the first whole PRS after a
  ``clk_dsp`` reset enters the datapath, 1,535 carriers later than in
  release 4.0, which raised it with the first carrier of any PRS.
- The register map, every field, reset value and access are release 4.0's.

What the SoC sees change:

- Die, core, supply straps and SRAM places are release 4.0's, and all 237
  signal pins stand at release 4.0's positions (``doc/ports-4.0.csv``).
- The scan chains keep release 4.0's lengths (314, 847, 847, 848, 847, 847,
  893 and 892 registers), but the netlist changes, so the test patterns must
  be generated again for release 4.1's netlist.
- Insertion delays change by up to 0.07 ns ("Clocks" below), so the trees
  must be balanced against the new table.
- The 94 spare modules stand at new sites ("Spare cells" below).
- Power is 45.6 and 46.3 mW on the sustained workload ("Power" below).
- Every mask changes. The views must be taken from release 4.1.

Release 4.0
-----------

What software sees change: nothing. The register map, every field, reset
value and access, and the block's outputs are release 3.0's. The testbench
and its test cases are unchanged and pass bit-exact, and ``make
equivalence-release30`` proves the new netlist equal to release 3.0's RTL at
every output. The 130 registers taken out of the RTL were ones that
synthesis proved equal to another, constant or never read.

What the SoC sees change:

- The die shrinks from 2585.28 x 1292.76 um to 2555.04 x 1277.64 um
  (3,264,421 um2, 2.3% less), and the core from 14.88 7.56 2570.40 1285.20
  um to 14.88 7.56 2540.16 1270.08 um.
- Every signal pin keeps its edge (south), layer (Metal2), width and order,
  and the pitch within each group. The groups move west as below, and
  ``doc/ports-4.0.csv`` lists every pin's old and new position, in order from
  west to east (``make release-changes``):

  ==============================  ====  ==================  ==================
  Group                           Pins  Release 3.0 x (um)  Release 4.0 x (um)
  ==============================  ====  ==================  ==================
  ``fft_*``                       63    114.72 to 233.76    114.72 to 233.76
  AXI4-Lite slave (``s_axi_*``)   106   1027.20 to 1228.80  1011.84 to 1213.44
  scan and test                   18    1232.64 to 1265.28  1217.76 to 1250.40
  clocks                          4     1276.80 to 1340.64  1261.44 to 1325.76
  resets                          3     1348.80 to 1352.64  1333.44 to 1337.28
  ``sb_*``                        43    1594.56 to 1675.20  1564.32 to 1644.96
  ==============================  ====  ==================  ==================

  The clock pins stand at 1261.44 (``clk_fft``), 1285.44 (``clk_dsp``),
  1309.44 (``clk_cfg``) and 1325.76 um (``scan_clk``).
- The supplies stay on vertical TopMetal1 straps at the same pitch, now 33
  VDD and 34 VSS straps, and TopMetal2 stays free.
- The SRAMs keep their rows, order and orientation, and move as follows
  (origin of the macro's box, um):

  ===============================  ==================  ==================
  SRAM                             Release 3.0         Release 4.0
  ===============================  ==================  ==================
  ``u_out_stage.u_sb_ram0``        1697.28 7.56        1667.04 7.56
  ``u_out_stage.u_sb_ram1``        2153.76 7.56        2123.52 7.56
  ``u_dsp_core.u_ce_ram2``         388.32 430.92       372.96 430.92
  ``u_dsp_core.u_ps_ram1``         1412.64 430.92      1397.76 430.92
  ``u_dsp_core.u_ps_ram2``         1869.12 430.92      1854.24 430.92
  ``u_dsp_core.u_ce_ram0``         259.68 1092.42      244.80 1077.30
  ``u_dsp_core.u_ce_ram1``         1084.32 1092.42     1069.44 1077.30
  ``u_dsp_core.u_ps_ram0``         1908.96 1092.42     1893.60 1077.30
  ===============================  ==================  ==================

- The scan chains hold 314, 847, 847, 848, 847, 847, 893 and 892 registers
  (release 3.0: 319, 872, 872, 873, 872, 872, 893 and 892), so the test
  patterns must be generated again for release 4.0's netlist.
- Insertion delays change ("Clocks" below). The ``clk_dsp`` registers now
  arrive about 0.08 ns earlier and the ``clk_cfg`` registers about 0.08 ns
  later than in release 3.0 at the slow corner, so the trees must be
  balanced against the new table.
- Power falls to 45.5 and 46.2 mW on the sustained workload, from 46.3 and
  47.0 mW ("Power" below).
- Every mask changes. The views must be taken from release 4.0.

Release 3.0
-----------

What software sees change:

- A write to ``GAIN`` or ``OFFSET`` that meets a ``clk_fft`` reset is now
  always held until the resent copy is acknowledged, whatever the count of
  earlier writes, and no such write is accepted in a cycle in which
  ``CFG_BUSY`` reads 1. ``AWREADY`` and ``WREADY`` can fall again without a
  handshake in the cycle in which the reset arrives (interface description,
  "Writes that meet a clk_fft reset").
- The clears of ``SB_OVERRUN`` and ``DROPS`` and the ``FIFO_OVERFLOW``
  latency behave as in release 2.2.

What the SoC sees change:

- No port, pin, outline, power pin or clock changes.
- The SoC may leave the ``clk_cfg`` pin up to 0.30 ns ahead of or behind the
  ``clk_dsp`` pin, a budget that the constraints now carry and the sign-off
  checks ("Clocks" below). Release 2.2 allowed only 0.164 / 0.125 ns ahead.
- Insertion delays change, and the spread of ``clk_dsp`` falls from about
  0.33 to 0.10 ns. The trees must be balanced against the new table under
  "Clocks".
- The scan chains hold 319, 872, 872, 873, 872, 872, 893 and 892 registers
  ("Test" below), so the test patterns must be generated again for release
  3.0's netlist.
- Every mask changes. The views must be taken from release 3.0.

Release 2.2
-----------

Release 2.2 (commit aae32be, run 33, ``runs/release-2.2.rst``) changed release
2.1's metal and via masks alone, on eight of its spare cells.

What software sees change:

- A write that clears ``STATUS.SB_OVERRUN`` or ``DROPS`` no longer loses a
  drop that comes in the clear's first ``clk_dsp`` cycle. A drop from that
  cycle on is kept, and one before it is cleared (interface description,
  "Clears that meet a drop").
- A write to ``GAIN`` or ``OFFSET`` presented in the ``clk_cfg`` cycle in
  which a ``clk_fft`` reset arrives is now held until the resent copy is
  acknowledged, as the interface description states. One case remains, a
  write whose ``AWREADY`` has already risen at that edge (interface
  description, "Writes that meet a clk_fft reset").
- ``FIFO_OVERFLOW`` can set again up to 11 ``clk_cfg`` cycles after the last
  bin of a burst of drops. This is stated now, and the hardware is
  unchanged.

What the SoC sees change:

- No port, pin, outline, power pin or clock changes, and the worst slack of
  every mode and corner moves by at most 6 ps. The views are rebuilt from
  the changed layout.
- The skew that the SoC may leave with ``clk_cfg`` ahead of ``clk_dsp`` at
  the pins falls from 0.259 to 0.164 ns (0.1.3) and from 0.207 to 0.125 ns
  (0.1.4), set by the new path into ``clear_seen`` ("Clocks" below).
- Scan chain 3 holds one register more, 873 (the new register
  ``clear_seen``, between two ``drop_count`` registers). Test patterns must
  be generated for release 2.2's chains.
- The masks of Metal1 to Metal5 and Via1 to Via4 change. TopVia1,
  TopMetal1, TopVia2 and TopMetal2, the front-end layers and the fill are
  release 2.1's.

Views
-----

``make views`` builds two sets of hand-off views from the routed database,
``build/views/platform`` on cell revision 0.1.3 and ``build/views/kit`` on
0.1.4, each with the kit's SRAM views. The SoC must take the set of the
revision that it times its own logic with. Each set covers three corners:
slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, with the
SRAMs' -55 C views). Each set takes the SPEF of each corner and its reference
figures from the sign-off of that set (``dab_demod`` or ``dab_demod_kit``),
and writes the rest from the same database. The layout, abstract, netlist
and SPEF are the same in both sets, and the timing models and the
constraints with numbers differ.

==================================  ================================================
File                                Content
==================================  ================================================
``final.gds``                       layout, cells and SRAMs merged
``dab_demod.lef``                   abstract: size, pins, supply straps, obstructions
``dab_demod.v``                     routed netlist: scan chains and input antenna
                                    diodes included, fillers left out
``dab_demod_<corner>.spef``         sign-off extraction of ``slow``, ``typ`` and
                                    ``fast``
``dab_demod_<corner>.lib``          timing model, functional mode
``dab_demod_<mode>_<corner>.lib``   timing models of shift and capture
``dab_demod_<mode>.sdc``            constraints of func, shift and capture, port
                                    delays against a reference register
``dab_demod_<mode>_<corner>.sdc``   the same with the port delays as numbers
==================================  ================================================

Each timing model is written in a timer session that loads its corner
alone. With several corners loaded, the fast model would take the slow
clock-to-output delays and hide hold misses at the top.

The constraints source no file and name no path. ``make check-views`` runs
every check on both sets. ``make check-views-sdc`` reads each constraint file
into a fresh timer session with the netlist and SPEF of its corner. Both
forms reproduce the set's sign-off within 10 ps in every mode and corner, at
the worst setup and hold slack and at the worst 100 endpoints of each side,
with no unconstrained endpoint. A reference register is one register for all
three corners, while the sign-off counts from a register near each corner's
own mean, so the per-corner files with numbers are usually the closer ones.
The largest differences on run 49's layout, in ps:

=========  =========  =========  =========
Set        Slow       Typical    Fast
=========  =========  =========  =========
0.1.3      0.0 / 0.6  0.0 / 2.0  0.0 / 2.3
0.1.4      0.0 / 7.6  0.1 / 7.1  0.0 / 6.3
=========  =========  =========  =========

Each cell gives the files with numbers / with reference registers. The
reference register of each corner is picked in OpenSTA on the sign-off's
own database and extraction, as the sign-off picks it, so the files with
numbers give the sign-off's slack.

``make check-views-lib`` compares every timing model with flat timing of the
routed block within 10 ps or 2%, both in OpenSTA. The models are written
without the router's joint-input timing, which made their hold arcs at some
inputs up to 38 ps optimistic in OpenSTA. On run 49's layout the check
fails: the setup arcs of ``s_axi_awaddr[9]`` and ``s_axi_awaddr[11]`` lie
outside the limit in 6 arcs on 0.1.3 and 4 on 0.1.4, by at most +12.6 ps
(0.1.3, func slow) and +12.3 ps (0.1.4, shift slow), where release 4.0's
largest were +7.0 and +8.5 ps on the same group of inputs. The models ask
for more setup than flat timing there, so a top that times with them errs
on the safe side by up to 12.6 ps. Every other arc lies within the limit.
``make check-abstract`` reads the LEF back against the pin plan.

Cell library. Revision 0.1.4 gives every cell input a capacitance range
(about 11% below and 12% above the pin capacitance) where 0.1.3 has one
value, and the timer loads late paths with the top of the range and early
paths with the bottom (``runs/library-revisions.rst``). The flow therefore
times and repairs the layout with 0.1.4, and release 4.0 is signed off on
both revisions, with +0.407 ns of setup and +0.110 ns of hold on 0.1.3 and
+0.265 ns and +0.100 ns on 0.1.4.

The timing models' setup and hold arcs already contain the block's own 5%
derate. Their clock-to-output arcs are nominal, so the SoC must derate the
block's instance with ``-cell_delay`` like its own cells.

Pins
----

All 237 signal pins are on Metal2 at the south edge (y = 0), 0.2 um wide, at a
pitch of 1.92 um. Within a bus the bits ascend from west to east. The groups
lie from west to east:

.. list-table::
   :header-rows: 1
   :widths: 50 30 10

   * - Group
     - x (um)
     - Pins
   * - ``fft_data``, ``fft_bin``, ``fft_sym_start``, ``fft_sym_type``,
       ``fft_valid``
     - 114.72 to 233.76
     - 63
   * - AXI4-Lite slave in channel order (AW, W, B, AR, R)
     - 1011.84 to 1213.44
     - 106
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - 1217.76 to 1250.40
     - 18
   * - ``clk_fft``, ``clk_dsp``, ``clk_cfg``, ``scan_clk``
     - 1261.44, 1285.44, 1309.44, 1325.76
     - 4
   * - ``rst_fft_n``, ``rst_dsp_n``, ``rst_cfg_n``
     - 1333.44 to 1337.28
     - 3
   * - ``sb_data``, ``sb_valid``, ``sb_ready``, ``sb_sym_start``,
       ``sb_sym_count``
     - 1564.32 to 1644.96
     - 43

Every input pin carries an antenna diode (``sg13g2_antennanp``) beside the
first gate that it drives, and the abstract gives each input's gate and diode
area, so the SoC's router can judge its own wires into the block.

Clocks
------

The SoC balances its trees against these insertion delays, measured on the
routed layout of release 4.1 (run 49) from each clock pin to the register clock pins,
SRAM clock pins included and every register behind a clock gate counted, in
a timing session of each mode, corner and cell revision with the routed
extraction (``make clock-check-revisions``). Shift moves every register onto
``scan_clk``. In capture, ``clk_dsp`` and ``clk_fft`` pulse at speed through
the clock controllers, and the ``clk_cfg`` registers take ``scan_clk``.

.. list-table:: Insertion from the clock pin to the register and SRAM clock pins (ns), latest arrival, range and mean, on each cell revision
   :header-rows: 1

   * - Mode
     - Clock pin
     - Registers
     - Slow, 0.1.3
     - Fast, 0.1.3
     - Slow, 0.1.4
     - Fast, 0.1.4
   * - func
     - ``clk_dsp``
     - 4,236 and 8 SRAMs
     - 1.990 to 2.089, mean 2.034
     - 0.844 to 0.906, mean 0.877
     - 2.025 to 2.136, mean 2.082
     - 0.864 to 0.931, mean 0.906
   * - func
     - ``clk_fft``
     - 1,785
     - 2.079 to 2.126, mean 2.098
     - 0.892 to 0.915, mean 0.903
     - 2.104 to 2.148, mean 2.128
     - 0.907 to 0.928, mean 0.919
   * - func
     - ``clk_cfg``
     - 314
     - 2.086 to 2.104, mean 2.097
     - 0.882 to 0.892, mean 0.888
     - 2.113 to 2.128, mean 2.121
     - 0.894 to 0.904, mean 0.901
   * - shift
     - ``scan_clk``
     - all 6,335 and 8 SRAMs
     - 2.108 to 2.242
     - 0.895 to 0.965
     - 2.144 to 2.265
     - 0.915 to 0.982
   * - capture
     - ``clk_dsp``
     - 4,236 and 8 SRAMs
     - 1.990 to 2.089, mean 2.034
     - 0.844 to 0.906, mean 0.877
     - 2.025 to 2.136, mean 2.082
     - 0.864 to 0.931, mean 0.906
   * - capture
     - ``clk_fft``
     - 1,785
     - 2.079 to 2.126, mean 2.098
     - 0.892 to 0.915, mean 0.903
     - 2.104 to 2.148, mean 2.128
     - 0.907 to 0.928, mean 0.919
   * - capture
     - ``scan_clk``
     - the 314 of ``clk_cfg``
     - 2.210 to 2.228, mean 2.221
     - 0.935 to 0.945, mean 0.941
     - 2.238 to 2.254, mean 2.247
     - 0.948 to 0.958, mean 0.955

The table is printed from the clock reports by ``scripts/insertion_table.py``.
Release 4.1 has 74 clock gates in the layout, 57 in the RTL and their
copies. The clock-tree check lists each gate with its arrival, the spread of
its sinks (at most 0.099 ns, at the ``clk_dsp`` controller's gate) and the
setup slack of its enable (at least +1.233 ns, at the same gate in capture),
and gives every figure per register. Each SRAM clock pin has a leaf of its
own, balanced to its gate's registers, as in release 3.0
(``runs/clock-tree-3.0.rst``).

``clk_cfg`` must be ``clk_dsp`` divided by two, with its rising edges on every
other rising edge of ``clk_dsp`` at the pins. The constraints time the paths
between the two as synchronous, with the pins' edges aligned, so any skew
between the ``clk_cfg`` and ``clk_dsp`` pins comes out of the slack of those
paths.

From release 3.0 the SoC may leave the ``clk_cfg`` pin up to 0.30 ns ahead of
or behind the ``clk_dsp`` pin. The functional constraints budget that skew as
inter-clock uncertainty on every path between the two clocks (specification,
"Clocks"), so the flow's hold repair closes it and the sign-off's slack check
holds it at every corner on both cell revisions. The hand-off constraints
carry the same four figures.

``make clock-relation`` gives the limits from the hand-off files of each view
set at every corner. It times the paths between the two clocks once as
constrained and once with the inter-clock uncertainty taken out, which counts
the budget back in and keeps the 50 ps hold uncertainty, and prints each limit
as "clk_cfg may lead (or lag) clk_dsp at the pins by X ns" with its binding
path. It fails if either limit is under 0.30 ns at any corner, or if the
hand-off constraints carry less than the 0.30 ns budget on any of the four
checks, which the hand-off check of the constraints does not see. On run
49's layout the views give these limits, and hold binds at every corner:

=========================================  ==============  ==============
Limit at the pins, release 4.1 (run 49)    Cells 0.1.3     Cells 0.1.4
=========================================  ==============  ==============
``clk_cfg`` before ``clk_dsp``, fast       0.518 ns        0.473 ns
``clk_cfg`` after ``clk_dsp``, fast        0.554 ns        0.513 ns
``clk_cfg`` before ``clk_dsp``, typical    0.815 ns        0.756 ns
``clk_cfg`` after ``clk_dsp``, typical     0.877 ns        0.817 ns
``clk_cfg`` before ``clk_dsp``, slow       1.374 ns        1.294 ns
``clk_cfg`` after ``clk_dsp``, slow        1.456 ns        1.374 ns
=========================================  ==============  ==============

At every corner the lead binds on the path from ``u_axi_regs.drops_clear``
into ``u_out_stage.drop_count`` and the lag on that from
``u_out_stage.drop_count`` into ``u_axi_regs.read_data``. Release 4.0 (run
45) gave 0.525 / 0.475 ns of lead and 0.540 / 0.497 ns of lag at the fast
corner, and release 3.0 (run 36) 0.543 / 0.497 ns and 0.535 / 0.493 ns (``runs/alignment-3.0.rst`` for the budget's cost in hold cells).

Release 2.2 carries no budget, and its limits are only the hold slack that its
layout happened to leave (run 33's views):

=========================================  ==============  ==============
Limit at the pins, release 2.2             Cells 0.1.3     Cells 0.1.4
=========================================  ==============  ==============
``clk_cfg`` after ``clk_dsp``, at most     0.263 ns        0.221 ns
``clk_cfg`` before ``clk_dsp``, at most    0.164 ns        0.125 ns
Setup slack between them, slow corner      4.974 ns        4.867 ns
=========================================  ==============  ==============

The first limit is the hold slack of the paths from ``clk_dsp`` to
``clk_cfg``, the second that of the paths from ``clk_cfg`` to ``clk_dsp``,
with the 50 ps hold uncertainty already counted. At the typical corner the
two limits are 0.422 and 0.258 ns on 0.1.3 and 0.364 and 0.208 ns on 0.1.4,
and at the slow corner above 0.38 ns. Release 2.2 tightened the second limit
from release 2.1's 0.259 and 0.207 ns, and its binding path runs from the
clear strobes through two spare gates into ``clear_seen``
(``u_axi_regs.overrun_clear`` to ``spare_4_flop_0/D``, 0.06 ns of logic at
the fast corner).

``clk_fft`` is asynchronous to both. Nothing in the block depends on the phase
between ``clk_fft`` and ``clk_dsp``.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released inside the block through a two-stage synchronizer.

=============  =============================================  ====================
Reset          Clears                                         Minimum low time
=============  =============================================  ====================
``rst_fft_n``  input stage, correlator, FIFO write side       8 ``clk_cfg`` cycles
``rst_dsp_n``  DSP pipeline control, output stage, FIFO read  8 ``clk_cfg`` cycles
               side
``rst_cfg_n``  register bank and AXI slave                    8 ``clk_cfg`` cycles
=============  =============================================  ====================

The 8 ``clk_cfg`` cycles (133 ns) hold with every clock running. Any order of
the resets is allowed, alone or together. ``rst_cfg_n`` is the interconnect's
reset and must not be asserted with an AXI transfer outstanding. After
``rst_dsp_n`` or ``rst_fft_n`` the block discards data symbols until a phase
reference symbol that lost no bin, and the soft-bit output leaves a gap in
``sb_sym_count``. Memory contents are not cleared by any reset. In test mode
the reset synchronizers are bypassed, and the test controller must hold the
reset pins high through shift and capture.

Test
----

``test_mode`` is high in shift and capture and static within a test session.
``scan_en`` is high in shift and low in capture. The test controller must keep
to these limits:

- ``scan_clk`` (25 MHz) is low whenever ``scan_en`` changes, and has no rising
  edge within 40 ns after either edge of ``scan_en``;
- ``scan_en`` stays low for at least three ``scan_clk`` periods (120 ns);
- while ``scan_en`` is low, ``scan_clk`` gives exactly one pulse, rising no
  earlier than 80 ns (two ``scan_clk`` periods) after ``scan_en`` falls;
- the port budgets against ``scan_clk`` are those of the specification's
  section on scan (``scan_in`` 4 to 16 ns, ``scan_en`` 0.5 to 2 ns,
  ``scan_out`` 0 to 16 ns), counted from the ``scan_clk`` edge at the block's
  registers.

In each capture pattern the controller at the root of ``clk_dsp`` and the one
at the root of ``clk_fft`` each give exactly two pulses at the functional
period, and none in shift. The ``clk_cfg`` registers capture on the one
``scan_clk`` pulse, after both controllers' pulses. Times are from the fall of
``scan_en`` at the block's pin, with ``scan_en`` inside its budget:

==============================  ============================================
Time                            Event
==============================  ============================================
0                               ``scan_en`` falls, ``scan_clk`` low
33.3 to 56.3 ns                 two ``clk_dsp`` pulses
40.7 to 65.0 ns                 two ``clk_fft`` pulses
80 ns or later                  ``scan_clk`` rises, the ``clk_cfg`` capture
                                edge
120 ns or later                 ``scan_en`` rises, ``scan_clk`` low
40 ns or more after that        first shift edge of ``scan_clk``
==============================  ============================================

The ``clk_cfg`` edge thus trails the last ``clk_fft`` pulse by at least
14.9 ns and the last ``clk_dsp`` pulse by at least 23.7 ns. The pattern
generator must model this order. The ``clk_dsp`` and ``clk_fft`` registers
capture the configuration shifted into the ``clk_cfg`` registers, and these
capture the status left by both pulses. ``make occ-sim`` shows the pulses and
the order at 16 phases of each clock, and ``make occ-sim-bound`` with
``scan_en`` as late as its bounds allow.

The eight chains are stitched by location, each in one domain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock in capture
     - Registers
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``scan_clk`` (``clk_cfg`` registers)
     - 314
   * - 1 to 5
     - ``scan_in[1]`` to ``scan_out[1]``, and so on
     - ``clk_dsp``
     - 847, 847, 848, 847 and 847
   * - 6 and 7
     - ``scan_in[6]`` to ``scan_out[6]``, and so on
     - ``clk_fft``
     - 893 and 892

``scan_out[k]`` is gated by ``scan_en`` and stays low outside shift. The clock
controllers' own registers are in no chain.

Power
-----

VDD and VSS come in on vertical TopMetal1 straps, 4 um wide at a pitch of
75.6 um, 33 for VDD and 34 for VSS on release 4.0's narrower die, which are
also the block's supply pins. Metal5 straps run horizontally under them, and
the SRAMs are joined through Metal5 straps over their Metal4 supply stripes.
TopMetal2 is left to the SoC.

On the sustained workload (one data symbol every 2,500 ``clk_dsp`` cycles) the
block draws 45.6 mW at the typical corner (1.2 V, 25 C) on 0.1.3, about
38 mA, and 46.3 mW on 0.1.4, whose power tables differ. Release 4.0 drew
45.5 and 46.2 mW, release 3.0 46.3 and 47.0 mW, release 2.2 45.9 and
46.7 mW, and release 1.1 57.3 and 58.2 mW. With the clocks running and no
symbols (the register run from the release of the resets to its first bin)
it draws 4.29 mW on 0.1.3 and 4.33 mW on 0.1.4, where release 4.0 drew 4.18
and 4.21 mW, release 3.0 4.52 and 4.56 mW and release 1.1 14.6 mW. By the
sign-off's classes on 0.1.3 (run 49, with release 3.0's run 36 and release
4.0's run 45 for comparison):

=======================  =======  =======  =======
Class                    Run 36   Run 45   Run 49
=======================  =======  =======  =======
SRAMs                    13.16    13.17    13.17
Registers                17.31    16.76    16.79
Combinational logic      9.67     10.08    9.87
Clock network            6.17     5.51     5.75
Leakage                  0.01     0.01     0.01
All                      46.31    45.51    45.57
=======================  =======  =======  =======

The registers draw less, with 130 fewer of them, and so does the clock
network, whose trees reach a smaller die. ``make
power-breakdown`` splits release 3.0's figure by unit: ``dsp_core`` with its
datapath draws most (25.3 mW without its SRAMs), then the correlator
(2.1 mW, most of it while a PRS passes) and the FIFO (2.0 mW). It was not run
on releases 4.0 and 4.1. The spare cells draw no dynamic power. The power follows the
workload: the correlator draws only during a phase reference symbol, and the
datapath only while carriers advance.

The static IR drop is 0.075% on VDD (0.91 mV) on 0.1.3 and 0.076% (0.91 mV) on
0.1.4 (release 4.0: 0.066% and 0.067%, release 3.0: 0.094% and 0.095%), judged with feed points where the
SoC's TopMetal2 straps are assumed to cross each TopMetal1 strap, every
100 um along it. The block so uses under 3% of the 3% budget per rail, and
the rest is left to the SoC's grid. With feed points further apart the SoC
must recompute the block's share.

SRAMs
-----

The eight memories (three 512x64, five 512x32) are the kit's single-port
macros. Their BIST ports and bit masks are tied off inside the block, and
``A_DLY`` is tied high. The memories are therefore covered neither by scan nor
by any BIST path from outside the block: scan reaches only the logic around
them, and the SoC's memory test cannot reach them. Their contents are
undefined after power-up and are not cleared by reset. Each phase reference
symbol that lost no bin rewrites every estimate and previous-symbol word
before a data symbol reads them, and a soft-bit bank is written before it is
read.

Spare cells
-----------

The block carries 94 modules of spare cells for a fix in the metal and via
masks alone, 1,692 cells and 27,459 um2 in all, fixed in place and kept apart
from the function's cells in every figure above. Each module, two rows of
about 39.4 x 7.6 um, holds:

========================  =====  ==========================================
Cell                      Count  Connection as delivered
========================  =====  ==========================================
``sg13g2_inv_1``          1      input low, output open
``sg13g2_inv_4``          1      input low, output open
``sg13g2_buf_8``          1      input low, output open
``sg13g2_nand2_1``        1      inputs low, output open
``sg13g2_nor2_1``         1      inputs low, output open
``sg13g2_xor2_1``         1      inputs low, output open
``sg13g2_mux2_1``         1      inputs low, output open
``sg13g2_a21oi_1``        1      inputs low, output open
``sg13g2_o21ai_1``        1      inputs low, output open
``sg13g2_sdfrbpq_1``      2      clock, data, scan data, scan enable and
                                 reset low (held in reset, Q at 0)
``sg13g2_dlygate4sd3_1``  1      input low, output open
``sg13g2_tielo``          5      six inputs each at most
``sg13g2_tiehi``          1      output open
========================  =====  ==========================================

Spread:

- The modules stand at the sites of ``flow/spare_plan.csv``, which ``make
  spare-plan`` derives from release 4.0's outline and macros and release
  4.1's ROM fence (specification, "Spare cells"). All 94 stand at their
  sites.
- Every point of the standard-cell rows lies within 148.3 um (Manhattan) of a
  module's box. The clock channel sets that figure; outside it, the
  deinterleave ROM's fence and the pocket between the soft-bit memories and
  the middle row, every point lies within 134.9 um.
- None stands in the channel, within 45 um of its ends, within a macro's
  20 um halo, or in the strip east of ``ps_ram2`` where release 2.0's global
  route was tightest (x 2318 to 2520 um, y 331 to 446 um). Four stand in the
  ROM's fence and six in the pocket (one in both), where no site outside
  reaches.

``make spares`` writes the list of every spare with its cell, module, place,
orientation, tied inputs and use (``build/spares/spares.csv``) from the routed
DEF. It fails on a spare that is not fixed and tied, on a planned module that
is missing, on a module outside the plan and on one that stands a module
width or more from its site. A change lists the spares it uses, and the
register that a used flop joins, in a list that the checks read
(``USED_SPARES``). The spare checks then accept those spares,
fail one that is used and not listed, and hold a used flop to the rules of its clock
leaf, reset and scan link given in the specification's "Spare cells"
section. Release 4.0 uses no spare. Release 2.2 used eight on its own
layout, and their checks stand in its commit.

A metal-only change uses them as follows:

- An input is cut from its tie's net and wired to the fix. The tie-high gives
  a logic 1.
- A flop's clock goes to a leaf net behind the same clock gate as the
  registers it joins, and its reset to that domain's synchronized reset or to
  the tie-high, as the RTL register has it. To be tested by scan, it is linked
  into its domain's nearest chain (``SCD`` from the link before it, ``Q`` to
  the link after it, ``SCE`` on ``scan_en``).
- The change destroys the wires of the nets it touches and routes them again,
  places nothing, adds no cell and leaves the fill as it is. Antenna faults
  are mended by layer changes, and hold by the module's buffer or an inverter
  pair.
- The sign-off of the change holds base layers, placement, outline and pins
  frozen against this release.

``make spare-eco-signoff`` rehearses such a change on the release's routed
database (``flow/spare_eco.tcl``). It moves the data input of
``u_axi_regs.config_gain[0]`` behind the two inverters of the nearest spare
module with both free, module 3, 73.0 um away on release 4.1's layout,
reroutes the four nets whose pins changed and writes the DEF and GDS through
the stock final stages. In release run 49's clone, the sign-off of the
result (``signoff/dab_demod_eco.toml``) gave SIGNOFF PASS, 4 nets rerouted with 0 violations, 0 changes to ports, logic, placement, base layers, pins, pin order and outline, no DRC marker and the release's slack, with ports, logic,
placement, base layers, pins and outline frozen against the release. The
edit and its routing took under a minute and the final stages a few more, so
most of a change's time goes to its sign-off. ``ECO_PIN`` names another load
pin.

The clean-clone build of the release gives the same DEF, byte for byte, and
the same GDS content as the working build of the same commit, so a change can
start from the database that ``make`` rebuilds.
