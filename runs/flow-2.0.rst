Layout flow of release 2.0
==========================

Release 2.0 rebuilds the layout in full on release 1.1's outline, pins,
macro placement and power grid. Before the clock-gated RTL arrived, the
flow was made to close timing on both revisions of the cell Liberty without
an ECO, and the global-route overflow east of ``ps_ram2`` was cleared; then
the clock gates of the new RTL were placed and checked. The figures up to the section on
clock gates are on release 1.1's RTL. Each layout was built by ``make gds
THREADS=5 NUM_CORES=5`` and timed by::

    signoff run signoff/dab_demod.toml --only slack -j 5 --out build/slack-platform
    signoff run signoff/dab_demod_kit.toml --only slack -j 5 --out build/slack-kit

"Before" is commit b491c1c (release 1.0's flow, whose routed DEF is byte
for byte that of main's build), and "after" is commit 9a319ed.

Cell Liberty
------------

``flow/libraries.mk`` picks the cell Liberty of each corner by revision
(``SLOW_CELL_REVISION``, ``FAST_CELL_REVISION``). Both default to 0.1.4,
the kit folder's own copy. Its delay and check tables equal those of 0.1.3,
and its input capacitance ranges load late paths with their top and early
paths with their bottom (``library-revisions.rst``), so it is the worse
revision for setup at the slow corner and for hold at the fast one. The
stage stamps hash the revisions, and ``make timing``, ``timing-cts`` and
``timing-route`` read the same files as the flow. Synthesis still maps on
0.1.3, whose tables are the same.

Switching the flow to 0.1.4 alone (commit 8a98239) left three misses:

- Shift setup from ``scan_en`` into ``u_occ_fft.u_scan_en_sync.meta`` was
  -2.45 ns on 0.1.4. Functional timing holds ``scan_en`` at 0, so the
  repairs buffered it for fanout only. Its path to the controllers became
  fourteen ``rebuffer`` cells of sizes 1 and 2, 4.0 ns long, against the
  6 ns bound into ``clk_fft``. Release 1.0 passed this by 1.4 ns with a
  chain of nine.
- Shift hold at the fast corner was +0.038 ns on 0.1.4, at
  ``u_fft_bridge.u_overflow_acknowledge_sync.meta``. The flow repaired func
  only, and shift is the one mode that times the scan chains and the
  synchronizers between the clock branches that ``scan_clk`` feeds.
- Func setup at the slow corner was +0.209 ns on 0.1.4, now on the
  deinterleave ROM (``u_dsp_core.stage_slot[13]`` into
  ``u_out_stage.carrier_position``). The flow read +0.734 ns on the same
  path. Timed with the sign-off's SPEF, the router's timer gives +0.209 ns,
  so the gap is the extraction: the sign-off writes the slow corner with
  ``*C_UNIT 1.12 PF`` and the fast one with 0.88, and the flow extracts at
  nominal. The path drives 40 to 100 fF from ``nand2_1`` and ``nor4_1``
  cells, so its delay follows wire capacitance.

The fixes (commit 9a319ed):

- ``flow/clock_tree_finish.tcl`` moves both controller synchronizers onto
  the ``scan_en`` port net behind a ``sg13g2_buf_4`` of their own, kept
  from the repairs. It fails if either is reached through anything but
  buffers or through an odd number of inverters.
- ``flow/route_finish.tcl`` reads shift as a second mode before the routed
  repair, which then repairs both. The first mode set takes over the
  stage's corners, so shift is set first and func gets corners of its own.
  Capture is not added. Read as a third mode its port budgets lost the
  clock latency (hold read -1.6 ns at the AXI inputs) and the repair padded
  them, which cost func 0.6 ns of setup in a trial. The sign-off times
  capture within 2 ps of func on both revisions.
- ``ROUTED_SETUP_MARGIN = 0.6`` makes the routed repair keep the ROM paths
  that much above the flow's nominal extraction. It took them from
  +0.205 ns to +0.480 ns in the flow, where SRAM read paths stop it.

Global-route overflow
---------------------

Release 1.0's global route shrank to 3 tracks on 3 edges and reported its
tightest area at (2462.4, 302.4) um, 103% of what detailed routing fills.
Switching to 0.1.4 moved it to (1900.8, 288.0) um at 106%, with 2 tracks
over on 2 edges at the end of global routing and 1 after each incremental
route of the repairs.

The tightest gcells lie in the deinterleave ROM, the 1,536-entry case table
of ``rtl/deinterleave_rom.sv`` between ``stage_slot[13]`` and
``carrier_position``. It is about 3,300 gates and 28,000 um2, placed in the
band between the soft-bit memories and the middle row, with decode lines of
40 to 240 loads. Its cone, traced back from ``carrier_position`` on the
0.1.4 layout, changed as follows:

==============================  =====  ==========  =======  ============
Stage                           Cells  ``fanout``  Rebuilt  ``rebuffer``
==============================  =====  ==========  =======  ============
Placement                       3,311  94          0        399
After the tree's repair         3,206  51          28       360
After global routing's repair   3,289  134         28       360
==============================  =====  ==========  =======  ============

The repair after the tree met every path before it started, yet it took out
1,202 buffers and rebuilt 319 cones of logic across the block for area. In
release 1.0 that merged the buffered decode line ``_005008_`` (30 loads
after placement) into one net of 158 loads, rebuffered with ``inv_1`` and
``buf_1`` chains. Global routing's ``repair_design`` then found the ROM's
nets over their limits and put 83 more buffers into the same gcells. The
repair of the tree stage now keeps buffers and logic
(``SKIP_BUFFER_REMOVAL = 1``, ``SKIP_PIN_SWAP = 1``): it adds 27 buffers and
removes none, and the ROM cone keeps placement's structure.

Two other trials did not help and were dropped. Giving the placer the
router's layer adjustments (0.25, 0.2, 0.15 in place of the platform's
0.05) left the pocket at 105% to 110%. A placement blockage of 40% density
over the band pushed the ROM west of ``sb_ram0``, where it reached 115%.
The floorplan therefore needs nothing new: outline, pins, macros and grid
are as in release 1.1.

============================  =================  =================  =================
Global route (5_1_grt)        Before (0.1.3)     0.1.4 alone        After
============================  =================  =================  =================
End of the global route       3 tracks, 3 edges  2 tracks, 2 edges  0
After each repair's reroute   not reported       1 track, 1 edge    0
Tightest area                 103%               106%               99%
============================  =================  =================  =================

The ROM cone now sits east of ``ps_ram2`` (x 2,223 to 2,505 um), and global
routing's ``repair_design`` still adds 48 buffers to it. The margin is
small. ``check_routability`` on the same placement, without timing weights,
puts the tightest area at 103% with 3 tracks above 115%.

Slack
-----

Worst slack in ns at the corner that binds each check. After the change,
setup at the typical and fast corners keeps at least 2.18 ns and hold at the
typical and slow ones at least 0.19 ns on both revisions.

========================  ==========  ==========  ==========  ==========
Mode, corner, check       Before      Before      After       After
                          0.1.3       0.1.4       0.1.3       0.1.4
========================  ==========  ==========  ==========  ==========
func, slow, setup         +0.633      +0.232      +0.448      +0.240
func, fast, hold          +0.110      +0.037      +0.111      +0.109
shift, slow, setup        +1.414      +1.313      +1.212      +1.161
shift, fast, hold         +0.058      -0.016      +0.111      +0.109
capture, slow, setup      +0.633      +0.232      +0.448      +0.240
capture, fast, hold       +0.107      +0.037      +0.111      +0.109
========================  ==========  ==========  ==========  ==========

Every target holds without the ECO: setup at least +0.2 ns at the slow
corner and hold at least +0.059 ns at the fast one, in every mode and on
both revisions. The detailed router ends with no violation and no antenna
fault. The sign-off's electrical check passes on both revisions (28 of 28),
its clock check on 0.1.4 (27 of 27, run with ``--only electrical,clocks``),
and ``make clock-check`` and ``make check-floorplan`` pass (52.9% starting
utilization).

Clock gates
-----------

The clock-gated RTL (main's merge into this branch, commit c4b86f6) adds 21
gates below the root gates. ``flow/clock_tree_prepare.tcl`` now places every
gate below the roots in the middle of its registers, parts them by side of
the middle row, and halves a part across its longer side, at its widest gap
when that is a quarter of ``GATE_SPREAD`` or more and at its median
otherwise, until each has at most ``GATE_FANOUT`` (1,200) registers within
``GATE_SPREAD`` (800 um). Each further part gets a copy of the gate on the
same clock, enable and test enable. A gate with many or far-flung registers
sees its clock long before they do, and that time is taken from its enable.
An SRAM clock pin goes to the copy whose registers lie nearest.

======================================  =========  ==========================
Gate                                    Registers  Parts
======================================  =========  ==========================
``u_dsp_core.u_datapath_gate``          3,696      875, 874, 874, 874, 88,
                                                   87, 23, 1
``u_prs_corr.u_gate``                   1,059      530, 265, 264
``u_dsp_core.g_landing[0].u_gate``      96         32, 32, 32
``u_dsp_core.g_landing[2].u_gate``      96         64, 32
``u_cdc_fifo.g_word[2..5].u_gate``      63 each    51 to 53, and 10 to 12
                                                   north of the row
======================================  =========  ==========================

The other 13 gates stay single. With the gates north of the row at their
registers, three branches of the ``clk_dsp`` root tree crossed the row
outside the channel (``make clock-crossings``). The north gates of each root
now take their clock from one buffer at the channel's north mouth (10 gates
of ``clk_dsp``, 4 of ``clk_fft``), and the check passes with 0 of 1,203 clock
nets.

The enable of every gate is timed as the setup check of its ``GATE`` pin
against the gate's own clock, which arrives 0.17 to 0.80 ns before its
earliest register's clock. The sign-off lists each of the 36 gates below the
roots among its setup endpoints (``timing/func/slow_1p08V_125C/sta.tsv``),
and on 0.1.4 its slack lies 0.03 to 0.25 ns under the flow's report of the
same layout (worst +1.418 ns, the spare gate). The
root gates' enables are timed only in capture. The worst enables, on 0.1.4
at the slow corner, from ``make clock-check``:

=====================================  =========  ===============
Gate                                   Mode       Enable slack
=====================================  =========  ===============
``u_occ_dsp.u_gate`` (root)            capture    +1.310 ns
``u_out_stage.u_spare_gate``           func       +1.563 ns
``u_out_stage.u_head_gate``            func       +2.108 ns
``u_occ_fft.u_gate`` (root)            capture    +2.607 ns
``u_out_stage.u_landing_gate``         func       +4.031 ns
=====================================  =========  ===============

The spare and head gates take their enable from the ``sb_ready`` port.

Clock check with the gates
--------------------------

``flow/report_clock_tree.tcl`` now lists every gate behind a root with its
level (the root gate is 0), clock arrival, the registers and SRAM pins it
clocks through buffers with their spread, the gates behind it and its
enable's setup slack, and names each such sink under its gate.
``scripts/check_clocks.py`` fails where a gated sink is left out of its
domain's figures, where a domain sink is behind no gate, where a gate has no
arrival, a short sink list or a spread over 0.6 ns, where an enable misses
setup in func or capture, and where capture moves a gate's clock more than
150 ps from func. Every register of the block sits behind a root gate and
the datapath registers behind a second gate, so the domain figures count two
levels of gates. On the gated layout (commit e56ad66) ``make clock-check``
passed every item:

=====================================  ==================  ========
Item                                   Worst               Limit
=====================================  ==================  ========
Insertion                              2.246 ns (shift,    2.7 ns
                                       slow, clk_dsp)
Skew, late                             0.250 ns (clk_dsp)  0.6 ns
Skew, early                            0.190 ns (clk_dsp)  0.6 ns
Capture against functional, sinks      119 ps (clk_cfg)    150 ps
Capture against functional, gates      119 ps (clk_cfg)    150 ps
Widest gate spread                     0.250 ns (root)     0.6 ns
Enable setup                           +1.310 ns           0 ns
=====================================  ==================  ========

``make clock-faults`` adds four spoiled copies of the reports, and the check
failed exactly one item on each::

    clock check: FAIL  shift slow clk_fft: 1785 sinks behind 16 gates at levels 0, 1, 1 left out of the domain's figures, ...
    clock check: FAIL  func slow clk_dsp: enable setup at 18 gates, worst -0.020 ns at u_dsp_core.u_datapath_gate.u_cell_copy1
    clock check: FAIL  capture against functional at the gates, slow clk_fft: 2536 ps at u_prs_corr.u_gate.u_cell_copy2 (at most 150)
    clock check: FAIL  func fast clk_cfg: 318 sinks behind 4 gates at levels 0, 1, 0 left out ..., 1 gates whose sink list is short

The first copy drops a correlator register from the shift figures and lowers
the domain's count to match, which the earlier items pass. The lost-sink
and unclocked faults now fail 4 and 6 items, since the gate items see them
too.

Timing of the gated layout
--------------------------

Commit e56ad66, ``make gds THREADS=5 NUM_CORES=5`` and the two sign-off runs
above:

========================  ==========  ==========
Mode, corner, check       0.1.3       0.1.4
========================  ==========  ==========
func, slow, setup         +0.550      +0.449
func, fast, hold          +0.111      +0.111
shift, slow, setup        +1.366      +1.329
shift, fast, hold         +0.111      +0.111
capture, slow, setup      +0.550      +0.449
capture, fast, hold       +0.111      +0.111
========================  ==========  ==========

Global routing ends with no edge over capacity (tightest area 99%), the
detailed router with no violation and no antenna fault. The sign-off's
electrical check passed on both revisions (28 of 28) on commit c32a167,
one commit before the channel buffers.

After the first release run
---------------------------

Release run 23 (commit 72c8730, ``release-2.0.rst``) left two layout items
open: 5 clock nets across the middle row, and 4 tracks of global-route
overflow in the pocket under ``ps_ram2``. Both were traced to their causes
on the build of commit 281c5dc in a work tree (the flow at its pinned 8
threads), and each fix was judged by the crossing check and the global
route before the next release run.

Crossings. The tree builder rebuilds the trees it is given and moves the
buffers already on them. It took the ``clk_fft`` channel buffer from the
channel's north mouth, (1292.6, 662.3) um where the hook had put it, to
(168.5, 699.3) um beside its gates at the row's west end, and added a copy
of it at (175.2, 574.6) um inside the row's band for the third copy of the
correlator gate. A leaf of the ``clk_fft`` root tree at (578.4, 262.8) um
then ran round the row's west end to both. The remaining crossing,
``clknet_4_3__f__000365_``, was a branch of the ``clk_dsp`` root tree round
the row's east end to registers that hang on the root itself north of the
row: the pointers of the four delay-line rings (14 registers), which came
with the rings and explain the 3 crossings that run 22 already had.

- ``flow/clock_tree_prepare.tcl`` now marks the channel buffers FIRM once
  legalized; the tree builder then leaves them in the channel and makes no
  copies of them. At the clock-tree stage 3 nets were still listed, all
  branches of the ``clk_dsp`` root to the ring pointers.
- The channel buffer now takes every register on a root's own net north of
  the row too, not only the gates. At the clock-tree stage two nets were
  still listed by their pin boxes (a root-tree buffer just beside the
  channel, driving one pin south of the row and the channel buffer), and
  both were routed through the channel: the routed layout had 0 of 1,356
  clock nets across the row.

Overflow. The tightest gcells of release run 23 lay at x 2102 to 2189 um,
y 252 to 360 um, all horizontal. Tracing back from ``stage_position``, the
deinterleave ROM is 2,732 gates (24,667 um2 at placement), and 2,925 of the
3,094 cells placed in the box x 1930 to 2290 um, y 219 to 411 um belonged to
it: the ROM alone filled the pocket between the soft-bit memories' halo and
``ps_ram2``'s, 300 um wide and 155 um tall, at 30 to 60% cell density per
14.4 um tile. Its decode nets ran mostly east and west across that flat
cloud. Three ways to change its shape were tried:

=====================================  ===============  =============  ==========================
Trial, each from placement             Overflow after   Tightest area  Routed repair's worst
                                       global route                    slack (0.1.4, flow's
                                                                       extraction)
=====================================  ===============  =============  ==========================
None (the crossing fix alone)          4 tracks on 4    104%           +0.586 ns
                                       edges
Placer's routability at 0.8            9 tracks on 9    102%           not recorded
                                       edges
Inclusive region east of ``ps_ram2``   0                96%            +0.430 ns
Two free sites beside each ROM gate    0                100%           +0.557 ns
=====================================  ===============  =============  ==========================

The second trial gave global placement
``-routability_target_rc_metric 0.8``; the region of the third spanned
x 2306 to 2568 um and y 220 to 650 um.

The placer's own routability could not relieve the pocket, whose height the
halos fix; aiming it lower only swelled cells elsewhere. Both other trials
took the ROM out of the pocket into the open strip east of ``ps_ram2``,
where it can also grow north past the row's east end. The region did that
by decree and lengthened the paths into ``stage_position``; the padding
about doubles the ROM's footprint, so that it no longer fits the pocket,
and lets the placer choose its place: the ROM's 5% to 95% extent became
x 2296 to 2534 um, y 261 to 533 um. ``flow/rom_padding.tcl`` gives each ROM
gate ``ROM_PADDING`` (2) free sites on either side before global
placement. Global routing now ends with no edge over capacity, and so do the
reroutes after the repairs, with its tightest area
at (2462.4, 388.8) um, 100% of what detailed routing fills. The detailed
router leaves no violation, and the crossing check passes with 0 of 1,328
clock nets. The sign-off's slack and power groups on the kit configuration
of that build gave setup +0.520 ns, hold +0.110 ns and 46.926 mW.

Slew margin. A clean-clone run of commit 543dbad, with both fixes, failed
the sign-off's electrical check on both revisions: the ROM's move had
changed where the ``g_landing[2]`` gate's registers lay, and its two copies
stood 1,300 um apart on one enable net driven by a ``nor3_2``. The flow read
2.357 ns of slew at their ``GATE`` pins, under the limit of 2.507 ns, and the
sign-off, whose slow extraction carries 12% more capacitance, read
2.617 ns. ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 in ``flow/config.mk``
make the repairs keep that much under the Liberty limits; in the release
run the worst slew is 2.304 ns on 0.1.3 and 2.307 ns on 0.1.4, at the same
pins, global routing still ends with no overflow, and the crossing check
passes with 0 of 1,325 clock nets (``release-2.0.rst``, run 24).

The floorplan still needs nothing new: outline, pins, macros and grid are as
in release 1.1.

Open
----

- The tightest global-route area, now in the strip east of ``ps_ram2``,
  routes at 100%, with little to spare.
- Synthesis still reads 0.1.3.
- The routed repair does not time capture mode.
- One copy of the datapath gate clocks a single register that lies apart
  from the others.
- The whole sign-off was not run on either layout, only slack, electrical
  and (on release 1.1's RTL, 0.1.4) clocks.
