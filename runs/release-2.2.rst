Release 2.2 (runs 32 and 33)
============================

Release 2.2 mends three register faults of release 2.1 in metal alone, on
release 2.1's spare cells. Release 2.1's RTL, bench and layout scripts stay as
they are, so make rebuilds its database; the RTL and bench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to a copy
(``build/release-2.2/source``), and ``flow/clear_strobe_eco.tcl`` is the
change on the routed database. Review rows S40 to S43 give the cases.

Release 2.2 is commit aae32be, and its release run is run 33. On a clean
clone of that commit with an empty build folder, ``make signoff THREADS=12``
took 57 min 3 s and exited 0. It rebuilt release 2.1, whose final DEF equals
run 31's byte for byte (sha256 d42c11e6...), applied the change, and signed
it off on both cell revisions::

    SIGNOFF PASS dab_demod_release22: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dab_demod_release22_kit: 31 passed; not applicable: rebuilt, levels, faults

The recorded pass came first (30 passed on each, 862 KLayout rules with the
kit's extra rules, 0 markers), then the release pass. Every project script
passed on the changed database and the patched sources: scan shift through
all eight chains (957 shifts, 0 errors), the four-state reset run, both
controller runs, the clock check on both revisions, the middle-row crossing
check (0 of 1,324 clock nets), the floorplan check and the spare list with
the used spares, the idle power (4.51 and 4.54 mW) and the equivalence proof
of the changed layout against the patched RTL (EQUIVALENT, 1,886 of 1,886
compare points, 25 s). Both antenna decks gave 0 markers on the changed GDS
(kit deck 695 s, strict copy 595 s). In the same clone afterwards ``make
views`` and ``make check-views`` ran on the changed layout (below).

Commit b751dd0, after the release run, moves the routing settings and the
reroute of ``flow/clear_strobe_eco.tcl`` into ``flow/eco_route.tcl``, which
the rehearsal's script shares. ``make eco-layout`` and ``make spare-eco``
then wrote the same DEFs byte for byte (sha256 e92a9a46... and
4c64a111...). Commit b0b9208 folds the script's two chain walks into one
and df5e445 reads design files through one make function. After b0b9208
``make eco-layout`` wrote the same DEF and list of used spares. df5e445
touches no layout input, and after it the bench runs of the patch and the
reset run passed with the same file lists.

Run 32 was the first sign-off of the change on the working build, on the
layout that run 33 rebuilt byte for byte (final DEF sha256 e92a9a46...), with
release 2.1's bench: a plain pass of both configurations, which failed only
the record for want of rows, and a recorded pass of the 0.1.3 configuration,
which passed. Its rows were not kept.

The faults on release 2.1
-------------------------

Before any change, the bench patch was run on release 2.1's RTL (``make
eco-bench-release21``, commit 3242a46). A monitor beside the bench
(``tests/clear_race.sv``) places each clear against the drop that meets it,
and the bench checks at the ports. Cases A and B failed; case C did not fail
its stated bound::

    [407074000] ERROR clear_race: SB_OVERRUN drop at offset 0 reads 0 after the clear, expected 1
    [427650000] ERROR SB_OVERRUN clear: drop at offset 0 (write 10 clk_cfg edges after bin 0, phase 0 of 5) reads 0 after the clear, expected 1
    [427926000] ERROR clear_race: DROPS drop at offset 0 reads 0 after the clear, expected 1
    [448503000] ERROR DROPS clear: drop at offset 0 (write 10 clk_cfg edges after bin 0, phase 0 of 5) reads 0 after the clear, expected 1
    clear_race: SB_OVERRUN trials at offsets -3 to 3: 3 2 2 3 3 2 2
    clear_race: DROPS trials at offsets -3 to 3: 3 2 3 2 3 2 3
    ERROR: tests/clear_race.sv:80: clear_race: 5 registers read wrong after a clear
    [746031000] ERROR GAIN write accepted in a cycle in which CFG_BUSY reads 1, rst_fft_n fell 34.1 ns before it was presented, STATUS 00000008, expected CFG_BUSY 0

Only offset 0 failed, on both registers: a drop in the clear strobe's first
``clk_dsp`` cycle was cleared again by its second. Case B failed at six
reset times, 19.6 to 34.1 ns before the write. On the patched copy every
offset from -3 to +3 was met two or three times for each register and all
passed, and 17 of 28 writes were held. Case C's monitor measured at most
10.07 ``clk_cfg`` cycles from the last dropped bin of a burst to a setting of
``FIFO_OVERFLOW`` on both releases; the interface now states 11.

The sign-off's own bench on release 2.1's RTL with the bench patch failed
the runs ``sink_stall`` and ``config`` on the same lines, and on the patched
copy it passed all twelve runs.

The change
----------

Case A takes one spare flop, ``clear_seen <= overrun_clear ||
drops_clear``, and each strobe acts only while it is low. No register of the
RTL carries the ``clk_cfg`` phase in ``clk_dsp``, so gates alone could not
do it. Case B adds ``fft_up_last && !fft_up`` to the hold term of
``write_ready``. The script finds every pin it changes by query, and its log
gives the choices::

    eco: overrun_clear reaches _049820_/A_N (sg13g2_nand2b_1)
    eco: drops_clear reaches _050089_/A (sg13g2_inv_1)
    eco: not_busy reaches _049830_/A (sg13g2_nor2_1)
    eco: strobe spares from module 4, 90.8 um from the strobe registers
    eco: hold spares from module 3, 160.7 um from write_ready
    eco: clock leaf clknet_leaf_15__000365_, reset net20784, scan enable net14612
    eco: chain link u_out_stage.drop_count\[15\]$_DFF_PP0_ to u_out_stage.drop_count\[12\]$_DFF_PP0_, 258.2 um longer
    eco: 25 nets rerouted, 0 violations, 0 antenna nets

================================  ========================  ==============================
Spare                             Cell                      Use
================================  ========================  ==============================
``spare_4_flop_0``                ``sg13g2_sdfrbpq_1``      ``clear_seen``
``spare_4_nor2``                  ``sg13g2_nor2_1``         NOR of the two strobes
``spare_4_inv_small``             ``sg13g2_inv_1``          OR of the two strobes
``spare_4_mux2``                  ``sg13g2_mux2_1``         ``overrun_clear && !clear_seen``
``spare_4_inv_large``             ``sg13g2_inv_4``          ``!drops_clear``
``spare_4_aoi21``                 ``sg13g2_a21oi_1``        ``drops_clear && !clear_seen``
``spare_3_inv_small``             ``sg13g2_inv_1``          ``config_busy``
``spare_3_aoi21``                 ``sg13g2_a21oi_1``        ``!config_hold``
================================  ========================  ==============================

Module 4 lies 90.8 um from the strobe registers. Module 3 is the nearest
module whose inverter and AOI are free once module 4 is taken, 160.7 um from
``write_ready``, in the ``clk_cfg`` domain, whose paths have 16.7 ns. The
flop takes the nearest leaf of the free ``clk_dsp`` tree with room under the
fanout limit (7 sinks of 8 afterwards), the ``clk_dsp`` domain reset and the
scan enable, as ``sb_overrun`` has them, and joins chain 3 between two
``drop_count`` registers (chain 3 grows from 872 to 873 registers). No
buffer or inverter pair was needed for hold in shift: hold at the fast corner
is release 2.1's in every mode. ``eco/used_spares.csv`` lists the eight
spares, and the checks accept them and still fault any other spare that is
not fixed and tied (``runs/spares-2.2.rst``).

The sign-off's ``[frozen]`` table holds ports, placement, base layers, pins,
pin order and outline against release 2.1's DEF: 0 changes each, 0 cells
added, removed, resized or moved, and 26 nets rerouted: the 25 that the
script names, and ``s_axi_rdata[30]``, an untouched net whose Metal2 jog near its
port the detailed router moved by 0.84 um while it routed the changed nets
beside it. A scratch run of the
same check with every routing layer held (``signoff run --only frozen``)
gives the masks that change: Metal1 (15 nets, through their Via1 landings),
Via1 (15), Metal2 (26), Via2 (24), Metal3 (24), Via3 (10), Metal4 (10), Via4
(5) and Metal5 (5). TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

Against release 2.1
-------------------

=====================================  =====================  =====================
Figure                                 Release 2.1 (run 31)   Release 2.2 (run 33)
=====================================  =====================  =====================
Placed cells (sign-off)                61,658                 61,658
Spare cells in use                     none                   8 (modules 3 and 4)
Cells after synthesis                  49,625                 49,769 (patched RTL)
Timed endpoints                        48,942                 48,952
Setup, 0.1.3 / 0.1.4 (ns)              +0.584 / +0.521        +0.584 / +0.521
Hold, 0.1.3 / 0.1.4 (ns)               +0.110 / +0.107        +0.110 / +0.107
Worst late skew, 0.1.3 / 0.1.4 (ns)    0.329 / 0.347          0.328 / 0.347
Worst insertion, 0.1.3 / 0.1.4 (ns)    2.351 / 2.405          2.351 / 2.405
clk_dsp registers (func, slow)         4,360                  4,361
Power, typical, 0.1.3 / 0.1.4 (mW)     45.941 / 46.647        45.949 / 46.655
Idle power, 0.1.3 / 0.1.4 (mW)         4.50 / 4.54            4.51 / 4.54
Wire length (um)                       2,975,408              2,977,319
Static IR drop, VDD, 0.1.3             0.074%                 0.074%
Router violations                      0                      0
DRC markers (with extra rules)         0                      0
LVS                                    11 of 11               11 of 11
Antenna (sign-off)                     0                      0
Antenna decks, kit and strict          0 / 0                  0 / 0
Scan chains (registers)                8 (6,463)              8 (6,464)
clk_cfg before clk_dsp at the pins,    0.259 / 0.207          0.164 / 0.125
at most, 0.1.3 / 0.1.4 (ns)
Equivalence with the RTL (points)      1,886 of 1,886         1,886 of 1,886
=====================================  =====================  =====================

Worst slack of every mode and corner (ns), from the release pass of each
run, printed by ``scripts/slack_table.py``. On cells 0.1.3 nothing moved:

=======  ======  ===================  ===================  ==================  ==================
Mode     Corner  Setup, 2.1 (run 31)  Setup, 2.2 (run 33)  Hold, 2.1 (run 31)  Hold, 2.2 (run 33)
=======  ======  ===================  ===================  ==================  ==================
func     slow    +0.584               +0.584               +0.329              +0.329
func     typ     +2.855               +2.855               +0.192              +0.192
func     fast    +3.388               +3.388               +0.110              +0.110
shift    slow    +1.357               +1.357               +0.329              +0.329
shift    typ     +2.356               +2.356               +0.192              +0.192
shift    fast    +2.904               +2.904               +0.110              +0.110
capture  slow    +0.584               +0.584               +0.329              +0.329
capture  typ     +2.182               +2.182               +0.192              +0.192
capture  fast    +2.770               +2.770               +0.110              +0.110
=======  ======  ===================  ===================  ==================  ==================

On cells 0.1.4:

=======  ======  ===================  ===================  ==================  ==================
Mode     Corner  Setup, 2.1 (run 31)  Setup, 2.2 (run 33)  Hold, 2.1 (run 31)  Hold, 2.2 (run 33)
=======  ======  ===================  ===================  ==================  ==================
func     slow    +0.521               +0.521               +0.322              +0.322
func     typ     +2.761               +2.761               +0.187              +0.187
func     fast    +3.316               +3.315               +0.107              +0.107
shift    slow    +1.293               +1.299               +0.322              +0.322
shift    typ     +2.313               +2.312               +0.187              +0.187
shift    fast    +2.867               +2.867               +0.107              +0.107
capture  slow    +0.521               +0.521               +0.322              +0.322
capture  typ     +2.135               +2.135               +0.187              +0.187
capture  fast    +2.734               +2.734               +0.107              +0.107
=======  ======  ===================  ===================  ==================  ==================

The bench, its mutants and coverage ran on the patched copy. The mutant draw
left the same three survivors as release 2.1 (28 of 30, 19 of 20), none in
the changed logic, and coverage is 99.87% of lines and 99.89% of branches.
The one uncovered branch of ``out_stage`` is ``drop_count``'s saturation, as
in release 2.1.

Hand-off views
--------------

In the same clone, ``make views THREADS=8`` built both view sets from the
changed layout and ``make check-views THREADS=8`` passed on both (11 min
33 s together): all 18 constraint sessions of each set within 10 ps of the
sign-off, the models within 10.4 ps (0.1.3) and 10.6 ps (0.1.4), inside 2%
of the arc, and the abstract against the pin script. The clock relation of
the views gives the hold of the paths between ``clk_cfg`` and ``clk_dsp``
at the fast corner: 0.263 and 0.164 ns on 0.1.3, 0.221 and 0.125 ns on
0.1.4. The second figure was 0.259 and 0.207 ns in release 2.1. The new
path from ``u_axi_regs.overrun_clear`` through ``spare_4_nor2`` and
``spare_4_inv_small`` to ``spare_4_flop_0/D`` binds it, with 0.06 ns of
logic. Module 4's free buffer could lengthen that path; it was
not tried, and the integration notes give the new limits.

The doctored view checks (``check-views-lib-doctored``,
``check-abstract-doctored``, ``check-views-sdc-doctored``,
``check-views-sdc-endpoint-doctored`` and ``check-views-sdc-netlist-doctored``)
then failed their spoiled copies of the 0.1.3 set, as they must.

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean
clone of 4b1b45a (314 s), which adds records to aae32be and runs the
patched copy's design and bench sign-off and the bench runs of the patch on
both releases. ``signoff lock`` passes on main and on clean checkouts of
b920432, a5e2807 and 40f66b4.

What stays open
---------------

- A ``GAIN`` or ``OFFSET`` write whose ``AWREADY`` rises at the edge at which
  the ``clk_fft`` reset arrives, after an odd number of such writes, is still
  accepted with ``CFG_BUSY`` at 1 and fails ``held_while_open`` (S43, ``make
  eco-bench-odd-request``, ``tb/pending``). Release 2.1 has it too.
- The port-level check of case A sees offset 0 only; the offsets -3 to +3
  rest on the monitor, which runs on RTL alone.
- The equivalence proof's fault on release 2.1's layout ends at
  ``write_ready`` alone, and the same proof with release 2.1's ``out_stage``
  in the reference ends undecided (``runs/equivalence.rst``).
- The tighter limit on ``clk_cfg`` ahead of ``clk_dsp`` at the pins (above).
- The clock-skew fix of release 2.1's record is not part of this release: it
  needs the clock tree rebuilt, a change of the base layers.
