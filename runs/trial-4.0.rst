Trial of release 4.0
====================

Release 4.0 recovers standard-cell area (the specification's "Area recovery")
and shrinks the outline to match. This record holds the area figures of each
recovery and run 37, the trial layout on the derived outline, taken through
the clock tree and global routing. Every build below was made in one build
folder with ``make ... THREADS=12``, on the commit named in each step;
run 37 is commit c7f7471.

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
no other saving large enough to count.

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

Run 37
------

Run 37 on c7f7471: ``make grt``, ``make timing-cts`` and ``make timing-grt``
on both cell revisions (``REPORT_REVISION=0.1.3`` for the second), ``make
clock-crossings``, ``make check-floorplan`` and ``make picture``. The flow
closes on revision 0.1.4 as in release 3.0.

Global routing: 1 track of overflow on Metal3 (Max H 1) where 0 is asked
for; the tightest area is (2289.6, 302.4) to (2318.4, 331.2) um at 98%, in
the same pocket over the soft-bit banks. The build before it (the spare
sites scaled about the core's south edge, 1f build of c7f7471's parent)
ended with no overflow and the tightest area at 96%, but its spare reach of
152.2 um failed the floorplan check, so the pocket is still on the edge.

Setup and hold, worst of each mode, after the clock tree (placement
parasitics) and after global routing (global-route parasitics), with scan,
clock gates, OCV and uncertainty in:

========  ======================  ======================  ======================
Mode      Setup, slow, GRT        Hold, fast, GRT         Hold, slow, GRT
          (0.1.4 / 0.1.3)         (0.1.4 / 0.1.3)         (0.1.4 / 0.1.3)
========  ======================  ======================  ======================
func      +0.447 / +0.635 ns      +0.085 / +0.095 ns      +0.252 / +0.275 ns
shift     +1.351 / +1.391 ns      +0.031 / +0.073 ns      +0.219 / +0.275 ns
capture   +0.447 / +0.635 ns      +0.085 / +0.095 ns      +0.252 / +0.275 ns
========  ======================  ======================  ======================

After the clock tree: setup +0.548 / +0.777 ns, hold at least +0.033 /
+0.069 ns. The goal of +0.2 ns of setup at the slow corner holds in every
mode on both revisions.

Clock tree stage, slow corner, cells 0.1.4, late spread of each domain
(run 36's 4_cts, timed by the same script, in brackets):

=========  ======================  ======================
Domain     func                    shift
=========  ======================  ======================
clk_dsp    0.079 ns (0.093)        0.080 ns (0.093)
clk_fft    0.055 ns (0.051)        0.056 ns (0.052)
clk_cfg    0.026 ns (0.019)        0.026 ns (0.019)
=========  ======================  ======================

Insertion at most 2.255 ns (shift, slow, GRT; run 36's 4_cts: 2.284 ns).

Clock nets across the middle row: 1 of 1,326 at the clock-tree stage, where
0 is asked for. A clk_dsp net runs from a buffer at x 1275 um north of the
row to one at x 679 um south of it, so its pin box reaches outside the
channel. The check passes such a net once its routed wire runs through the
channel, which detailed routing would show; the run stopped before it. The
same check on run 36's clock-tree stage also finds 2 such nets (of 1,368),
and its routed layout none.

Floorplan check: pass, with starting utilization 53.1%, the die and core
of the derivation, the 97 scaled spare sites and every point of the rows
within 148.4 um of a module.

Placed cells (stage 3_place, spares excluded): 54,079 cells and 851,719 um2,
against run 36's 55,560 and 866,348 um2 (-2.7% and -1.7%). By origin:
registers 6,345, logic 39,329, tie cells 2,090, repair 6,066, port buffers
186, clock gates 57. The requirements' estimate of about 32,000 placed
instances stays far off.

.. image:: trial-4.0.png

Not run: detailed routing, the sign-off, the views, power and the
rehearsal of a metal-only change, which follow in the release's second part.
