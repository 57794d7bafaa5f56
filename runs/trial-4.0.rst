Trial of release 4.0
====================

Release 4.0 recovers standard-cell area (the specification's "Area recovery")
and shrinks the outline to match. This record holds the area figures of each
recovery and runs 37 to 41, the trial layout on the derived outline. Every build
below was made in one build folder with ``make ... THREADS=12``, on the
commit named in each step.

Area at the floorplan
---------------------

Each recovery was measured on the build that has the ones before it, by
``make area-report`` on the floorplan's DEF, spares excluded. Release 3.0's
figure is run 36's.

=====================================  ========  ===========  ==========
Build                                  Cells     Area (um2)   Against 3.0
=====================================  ========  ===========  ==========
Release 3.0 (run 36)                   56,612    874,500      
A1, tie cells shared (9db962a)         50,756    832,000      -4.86%
A1 and A2, synthesis at high effort    49,449    825,288      -5.63%
(20f978b)
A1 to A3, redundant registers out of   49,187    816,320      -6.65%
the RTL (e1246da), run 37
=====================================  ========  ===========  ==========

The target of 10% (787,050 um2) is missed: the best figure is 816,320 um2,
6.65% under release 3.0. What limits it is in the specification's "Area
recovery". Registers are half of the figure (6,345 scan flops at 63.5 um2
at least), and the products and sums that the throughput needs are most of
the rest. The three recoveries were the three attempts; the report showed
no other saving large enough to count. Scratch builds of synthesis gave 1,154 um2
less with four tries at high effort on the final RTL (0.14%), and the same
netlist with the goal of area at medium effort on release 3.0's RTL; neither
was taken.

Synthesis of record on the final RTL: 48,032 cells, 6,345 registers
(release 3.0: 49,569 and 6,475), 1,564,509 um2 with the macros.

A1 changes the floorplan's figure far more than the placed layout: at
placement the router splits the shared tie nets again (it added 927
buffers behind tie cells that held too many pins or too much wire, stage
3_4 of the first A1 build), and the placed cell count came within 24 cells
of run 36's. Release 3.0's floorplan had counted 5,020 tie cells that
placement merged away.

Outline
-------

``make outline`` derives the outline from run 37's floorplan figure, with
release 3.0's 97 spare modules (28,336 um2) and the macros at 53%
(``scripts/outline.py``, which gives release 1.0's outline back from release
1.0's figure of 880,599 um2):

- die 2555.04 x 1277.64 um, 3,264,421 um2 (release 3.0: 2585.28 x 1292.76 um,
  3,342,300 um2), aspect 1.9998;
- core 2525.28 x 1262.52 um at (14.88, 7.56) um, starting utilization 53.1%
  with the spares by the floorplan check;
- middle row 423.36 um above the core's south edge, as in release 3.0.

The macros keep their size, so a 6.65% smaller cell area shrinks the die by
only 2.3%.

The first derivation put the middle row where the south band keeps release
1.0's share of the free core area, 415.80 um. Global routing then
overflowed by 2 tracks on Metal3 at (1843, 302) um, in the pocket between
the soft-bit banks and the middle row, the tightest area since release 2.0
(run 36 filled it to 104% there). With the row at 423.36 um the pocket keeps
its height and global routing ends with no overflow, so the derivation now
keeps the row at least that high.

The spare plan for the new outline follows the RTL freeze. The trial places
release 2.2's 97 sites scaled to the new core about the middle row
(``make spare-plan-trial``), on rows of their own orientation.

Runs 37 to 41
-------------

Each run: ``make gds`` (run 37 stopped at ``make grt``), ``make timing-cts``
and ``make timing-grt`` on both cell revisions (``REPORT_REVISION=0.1.3``
for the second), ``make clock-crossings`` at the clock-tree stage and, from
run 38 on, the routed one, ``make check-floorplan``, and from run 38 on the
sign-off's ``gatesim``, ``size``, ``equiv``, ``rtl`` and ``structure``. The
flow closes on revision 0.1.4 as in release 3.0.

- Run 37 (c7f7471) ended global routing with 1 track over on Metal3 at
  (2296.8, 338.4) um. 479 of the 579 cells in that spot belong to the
  deinterleave ROM, whose cloud the strip east of ps_ram2 now holds in 249
  um where release 3.0 had 265. The ROM's gates got three free sites a side
  in place of two (5aecf3a).
- Run 38 (5aecf3a) ended global routing with no overflow and routed every
  clock net through the channel. The sign-off's netlist checks errored: a
  shared tie net bore its tie cell's name, and the final netlist then named
  a wire and an instance alike. The net got a name of its own (3d92882).
- Run 39 (3d92882) passed ``gatesim`` (24 of 24), ``size``, ``equiv`` and
  ``structure``. ``rtl`` failed: it numbers packed bits from 0, and A3's
  narrowed registers (``noise_residual[12:4]`` and the like) kept their old
  bit numbers in the netlist, so 818 registers differed and 36 had no
  partner. They are now numbered from 0 (3e653de).
- Run 40 (3e653de). The renumbering changed
  the netlist's names and so the placement, and global routing ended with 2
  tracks over again, at (1800.0, 288.0) um in the pocket under ps_ram1 and
  ps_ram2, where the ROM's cloud now sits (its cells' median x is 1722 um)
  and where spare module 21 of the scaled trial plan stands. Two trials on
  the same netlist did not help: a fence for the ROM in the strip east of
  ps_ram2 (overflow 0, but the tightest area rose to 108 and 109% inside
  the fence) and the middle row two rows higher (2 tracks over). Both were
  taken out again, and moving spare module 21 out of the spot left 3 tracks
  over elsewhere in the same cloud.
- Run 41 fences the ROM into the strip east of ps_ram2 after all
  (``flow/rom_padding.tcl``, ``ROM_DENSITY``): global routing ends with no
  overflow, detailed routing with no violation, and the GRT estimate's
  tightest area, 108% inside the fence, did not stop the detailed router.
  It is the trial of record below.

Run 41
------

Run 41 is commit 4809d2c. Global routing ends with no overflow, and the
tightest area is (2419.2, 432.0) to (2448.0, 460.8) um at 108%, in the fence
beside the middle row's east end. Detailed routing ends with 0 violations.

Setup and hold, worst of each mode, after global routing (global-route
parasitics), with scan, clock gates, OCV and uncertainty in:

========  ======================  ======================  ======================
Mode      Setup, slow             Hold, fast              Hold, slow
          (0.1.4 / 0.1.3)         (0.1.4 / 0.1.3)         (0.1.4 / 0.1.3)
========  ======================  ======================  ======================
func      +0.347 / +0.515 ns      +0.079 / +0.089 ns      +0.240 / +0.266 ns
shift     +1.205 / +1.242 ns      +0.018 / +0.079 ns      +0.232 / +0.266 ns
capture   +0.347 / +0.515 ns      +0.079 / +0.089 ns      +0.240 / +0.266 ns
========  ======================  ======================  ======================

After the clock tree: setup +0.512 / +0.577 ns, hold at least +0.018 /
+0.072 ns. The goal of +0.2 ns of setup at the slow corner holds in every
mode on both revisions, and hold is repaired. The fence costs setup: run
40, with the ROM in the pocket, had +0.377 / +0.611 ns.

Clock-tree stage, slow corner, cells 0.1.4, late spread of each domain
(run 36's clock-tree stage, timed by the same script, in brackets):

=========  ======================  ======================
Domain     func                    shift
=========  ======================  ======================
clk_dsp    0.101 ns (0.093)        0.102 ns (0.093)
clk_fft    0.049 ns (0.051)        0.049 ns (0.052)
clk_cfg    0.027 ns (0.019)        0.027 ns (0.019)
=========  ======================  ======================

Insertion at most 2.252 ns (shift, slow, global routing; run 36's
clock-tree stage: 2.284 ns).

Clock nets across the middle row: 0 of 1,329, both at the clock-tree stage
and routed.

Floorplan check: pass, with starting utilization 53.1%, the die and core
of the derivation, the 97 scaled spare sites and every point of the rows
within 148.4 um of a module.

The sign-off's netlist checks (``signoff run ... --only
gatesim,size,equiv,rtl,structure``): all pass, gatesim 24 of 24.

The sign-off's own timing and electrical checks on the routed layout
(``signoff run ... --only slack,electrical``), though routing is not yet
closed: cells 0.1.3, slack 57 of 57 and electrical 28 of 28 pass, setup
+0.383 ns and hold +0.111 ns; cells 0.1.4, both pass too, setup +0.272 ns and
hold +0.110 ns. The electrical check
judges the slew and capacitance of the shared tie nets too (review row
S47).

Cells by origin, spares excluded (run 36's in brackets):

==============  ================  ================
Origin          Placed            Routed
==============  ================  ================
register        6,345 (6,475)     6,345 (6,475)
logic           39,310            39,310 (40,854)
tie             2,090             2,088 (2,029)
clock gate      57                69 (87)
clock tree      6                 1,308 (1,326)
port buffer     186               178 (166)
hold            0                 1,966 (1,701)
repair          6,295             6,643 (6,318)
antenna diode   0                 149 (149)
all             54,289 (55,560)   58,056 (59,105)
==============  ================  ================

Standard-cell area, spares excluded: 852,920 um2 placed (run 36: 866,348)
and 893,640 um2 routed (910,141), 1.8% under release 3.0. The requirements'
estimate of about 32,000 placed instances stays far off.

Run 41's placement density (``make trial-picture``). The fenced ROM is the
lighter column east of ps_ram2:

.. image:: trial-4.0.png

The proof against release 3.0's RTL (``make equivalence-release30``)
passed on run 38's netlist in 26 s and ended undecided on run 40's, whose
renumbered registers no longer matched release 3.0's bit names. With those
registers given release 3.0's numbers in the netlist copy, it proves run
41's netlist of global placement against release 3.0's RTL (EQUIVALENT, about
40 s), and ``make equivalence-release30-fault`` shows it failing on a spoiled
gate. Both now run in ``make test``.

Not run: the sign-off's timing, layout and power checks, the views and the
rehearsal of a metal-only change, which follow in the release's second
part.
