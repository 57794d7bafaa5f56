Release 4.0
===========

Release 4.0 is the area recovery of release 3.0 on a smaller outline. Its RTL
was frozen at 567cf4d (``runs/trial-4.0.rst``), its outline derived from the
floorplan's area, and this record covers what came after: a spare plan of the
outline's own, the trace of the hold cells, the closing runs 42 to 44 and
the release run 45.

Release run
-----------

Run 45 is ``make signoff THREADS=12`` on a clean clone of ff4be96 with an
empty build folder. It exited 0 after 48 min 33 s:

- **SIGNOFF PASS** on both cell revisions, first with ``--record`` (28 passed,
  the kit's extra DRC rules, 0 markers) and then with ``--release`` (29
  passed). ``runs/signoff.csv`` holds the recorded figures. The end of the
  release pass on 0.1.4::

      PASS  lvs          11 of 11 items passed, 351 s
      PASS  drc          3 of 3 items passed, 412 s
      PASS  mutants      2 of 2 items passed, 554 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS dab_demod_kit: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

- Every project script passed: scan shift through 8 chains (6,335 registers,
  0 errors), the reset run, both clock controllers (``occ-sim``,
  ``occ-sim-bound``), the clock trees on both revisions, the clock nets
  across the middle row (0 of 1,313), the floorplan check, the spare
  list, idle power, the final proof against the RTL (1,886 of 1,886 points,
  residue 12 accounted for) and both antenna decks (0 markers each).

The final DEF is byte for byte that of the working build of run 42 (sha256
6f0ecd4e...), so the figures of the area report, the clock reports, the
spare list and the pictures hold for run 45.

.. image:: routed.png

In the same clone ``make views`` built both view sets (1 min 39 s) and ``make
check-views`` passed on both (7 min). The constraints reproduce the sign-off
within 0.0 ps with numbers and within 0.9 ps (0.1.3) and 5.9 ps (0.1.4) with
reference registers, the timing models lie within +7.0 and +8.5 ps of flat
timing, the abstract matches the pin plan, and ``clock-relation`` passes at
every corner (its fast-corner limits are in the table below). The six
doctored view checks (``check-views-lib-doctored``, ``check-abstract-doctored``,
the three ``check-views-sdc-*-doctored`` and ``clock-relation-doctored``)
then failed their copies of release 4.0's views, as they must. ``make
spare-eco-signoff`` gave SIGNOFF PASS on ``dab_demod_eco`` (29 passed, 21 min): spare module 4, 75.2 um away, takes the data input of ``u_axi_regs.config_gain[0]``, 4 nets are rerouted with 0 violations, and the frozen check finds 0 changes to ports, logic, placement, base layers, pins, pin order and outline, with the release's slack (+0.407 and +0.110 ns on 0.1.3) and no DRC marker.

Before and after
----------------

Run 36 is release 3.0's release run (fcf9c02). Figures are on cells 0.1.3 /
0.1.4 where two are given.

Worst slack by mode and corner on cells 0.1.3, in ns (``scripts/slack_table.py``):

=======  ======  =============  =============  ============  ============
Mode     Corner  Setup, Run 36  Setup, Run 45  Hold, Run 36  Hold, Run 45
=======  ======  =============  =============  ============  ============
func     slow    +0.667         +0.407         +0.332        +0.329
func     typ     +2.626         +2.850         +0.193        +0.191
func     fast    +3.236         +3.379         +0.099        +0.110
shift    slow    +1.363         +1.033         +0.332        +0.329
shift    typ     +2.354         +2.179         +0.193        +0.191
shift    fast    +2.890         +2.807         +0.099        +0.110
capture  slow    +0.667         +0.407         +0.332        +0.329
capture  typ     +2.250         +2.269         +0.193        +0.191
capture  fast    +2.807         +2.824         +0.099        +0.110
=======  ======  =============  =============  ============  ============

Worst slack by mode and corner on cells 0.1.4, in ns (``scripts/slack_table.py``):

=======  ======  =============  =============  ============  ============
Mode     Corner  Setup, Run 36  Setup, Run 45  Hold, Run 36  Hold, Run 45
=======  ======  =============  =============  ============  ============
func     slow    +0.521         +0.265         +0.326        +0.310
func     typ     +2.523         +2.748         +0.180        +0.189
func     fast    +3.156         +3.296         +0.081        +0.100
shift    slow    +1.301         +0.979         +0.326        +0.310
shift    typ     +2.312         +2.141         +0.180        +0.189
shift    fast    +2.859         +2.775         +0.081        +0.100
capture  slow    +0.521         +0.265         +0.326        +0.310
capture  typ     +2.211         +2.232         +0.180        +0.189
capture  fast    +2.777         +2.795         +0.081        +0.100
=======  ======  =============  =============  ============  ============

==========================================  ==========================  ==========================
Figure                                      Run 36                      Run 45
==========================================  ==========================  ==========================
skew ``clk_dsp``, widest mode and corner    0.102 / 0.111 ns            0.094 / 0.097 ns
skew ``clk_fft``                            0.050 / 0.052 ns            0.053 / 0.069 ns
skew ``clk_cfg``                            0.025 / 0.024 ns            0.015 / 0.016 ns
insertion, latest (shift, slow)             2.244 / 2.273 ns            2.234 / 2.259 ns
capture against functional (``clk_cfg``)    122 / 123 ps                123 / 124 ps
Gray pointer skew at the data pins, slow    0.338 / 0.416 ns            0.560 / 0.656 ns
``clk_cfg`` may lead ``clk_dsp``, fast      0.543 / 0.497 ns            0.525 / 0.475 ns
``clk_cfg`` may lag ``clk_dsp``, fast       0.535 / 0.493 ns            0.540 / 0.497 ns
power, sustained workload                   46.313 / 47.008 mW          45.511 / 46.199 mW
idle power                                  4.52 / 4.56 mW              4.18 / 4.21 mW
static IR drop, VDD                         0.094% / 0.095%             0.066% / 0.067%
routed wire length                          3,059,998 um, 431,600 vias  3,168,303 um, 433,363 vias
die                                         2585.28 x 1292.76 um        2555.04 x 1277.64 um
die area                                    3,342,147 um2               3,264,421 um2
utilization at the start, with spares       53.6%                       53.1%
utilization, routed (sign-off)              54.71%                      55.59%
cells from synthesis (sign-off)             49,561                      48,024
placed cells with spares (sign-off)         60,851                      59,740
registers                                   6,475                       6,345
scan chains                                 319; 872, 872, 873, 872,    314; 847, 847, 848, 847,
                                            872; 893, 892               847; 893, 892
==========================================  ==========================  ==========================

Skew and insertion are the widest over func, shift and capture at both
corners, late and early, gated sinks and SRAM pins included
(``make clock-check-revisions``, which now holds each domain to its
target). The wire grows 3.5% on the smaller die, and setup falls by about
0.26 ns at the slow corner, on the paths from the stage registers through
the fenced deinterleave ROM that the trial already showed (``runs/trial-4.0.rst``).

Cells and area by origin, spares excluded (``make area-report`` and the same
script on the placed DEF; run 41 is the trial of ``runs/trial-4.0.rst``):

==============  ================  ================  ================
Origin          Run 36, routed    Run 41, routed    Run 45, routed
==============  ================  ================  ================
register        6,475             6,345             6,345
logic           40,854            39,310            39,308
tie             2,029             2,088             2,090
clock gate      87                69                69
clock tree      1,326             1,308             1,291
port buffer     166               178               182
hold            1,701             1,966             2,184
repair          6,318             6,643             6,446
antenna diode   149               149               151
all             59,105            58,056            58,066
area (um2)      910,141           893,640           897,393
==============  ================  ================  ================

At placement run 45 holds 54,105 cells without spares (851,806 um2; run 36:
55,560 and 866,348 um2), and synthesis gives 48,024 cells by the sign-off's count (run 36:
49,561). The spares add 1,674 cells and 27,167 um2 (run 36: 1,746 and
28,336). Against run 41, hold cells rose by 218 and repair cells fell by
197; synthesis gives the same netlist in both.

Spare plan
----------

Release 3.0 placed release 2.2's 97 sites, and run 41 the same sites scaled
to the new core. Release 4.0 derives its own (``make spare-plan``,
``scripts/spare_sites.tcl`` and ``scripts/spare_sites.py``): the free area is
read from the database before global placement, as the placement hook sees
it, with the ROM's fence in place, and the sites are chosen on it. The
specification's "Spare cells" gives the method. The first two attempts found
no plan at all. At a single target of 135 or 145 um, the points in the middle
of the clock channel cannot be reached: the channel and its mouths leave
283.5 um between the nearest module rows, so a point there lies 141.75 um
from any site before the module's spacing is counted. Modules along both
mouths, staggered, reach it within 148.3 um, and that is now the plan's worst
figure. The first search for the rest also ran in circles where two sites
that each reached one point stood too close to each other; the search now
takes the site that reaches the most points.

The plan holds 93 modules (97 before), every point within 148.3 um, and
within 133.7 um outside the channel, the fence and the pocket (release 3.0:
148.4 um everywhere). The fence and the pocket cannot be left empty: the
middle of the pocket lies 322 um from any row outside it, and the fence's
east edge about 250 um. Holding their points to 135 um put seven modules in
the fence and six in the pocket; holding them to the channel's 148.3 um puts
four in each. ``make spare-plan-check`` holds the committed table to the
derivation, and all 93 modules stand at their sites.

.. image:: spares-4.0.png

The modules in red, from ``make spares`` on run 45's layout. The fenced
ROM is the sparse column at the east edge.

Hold cells
----------

``runs/hold-cells-4.0.rst`` traces run 41's rise from 1,701 to 1,966 hold
cells (2,017 counted by name). The routed repair pads endpoints that already
meet its 0.1 ns margin, mostly ``u_axi_regs.prs_correlation`` D pins in shift
and the clk_fft scan inputs, which the smaller die brought within the padded
band. Runs 43 and 44 turned the padding off, and the sign-off's hold then
fell to +0.060 ns on 0.1.4, at ``u_ce_ram2`` ``A_DIN[10]`` in capture, which
the flow's repairs do not time. That leaves 1 ps over the +0.059 ns target,
so release 4.0 keeps the padding, and the cause of the rise stays in the
flow.

Deinterleave ROM's fence
------------------------

The fence holds the ROM's 2,684 cells in 249.3 x 608.0 um east of ``ps_ram2``
(53,046 um2 with their padding, 35% of the fence). Run 41's global route
estimated its tightest tile at 108% of what detailed routing can fill. In run
45 the tightest tile, (2462.4, 489.6) to (2491.2, 518.4) um, lies inside the
fence at 103%, and 0.1% of the die is above 100%. The global route ends with
no overflow, and the detailed router ends with 0 violations, inside the fence
as everywhere else. No path fails, so nothing there was changed.

Runs 42 to 44
-------------

All three were built from the derived spare plan and routed with no overflow
and no router violation, and the sign-off's slack and electrical checks
passed on each. Hold cells are counted by name in the final DEF, which
includes those that the area report files as port buffers.

====  ==========================  ===========  ===================  ===================
Run   Change                      Hold cells   Setup                Hold
====  ==========================  ===========  ===================  ===================
42    the spare plan              2,233        +0.407 / +0.265 ns   +0.110 / +0.100 ns
43    42, no hold padding         841          +0.407 / +0.265 ns   +0.082 / +0.060 ns
44    43, hold margin 0.14 ns     1,852        +0.407 / +0.265 ns   +0.099 / +0.060 ns
====  ==========================  ===========  ===================  ===================

Run 42 also gave 45.511 mW on 0.1.3 on the sustained workload. Its IR check
failed, because the committed feed points were still release 3.0's grid
(a point at x = 2567.48 um lies on no strap of the narrower die). ``make
signoff`` writes them from the final grid, and the file was committed anew
from run 42's layout (d3332c7).

Not checked
-----------

- ``make power-breakdown`` was not run on release 4.0, so the integration
  notes give only the sign-off's classes.
- The spare plan's search is a heuristic. No proof says that fewer modules,
  or fewer in the fence and the pocket, cannot reach the same figures.
- The flow's hold repairs do not time capture mode at the SRAM inputs. The
  sign-off does, and run 45 keeps +0.100 ns there on 0.1.4 only because the
  routed repair pads.
- Coupling noise on the shared tie nets is judged by no check (review row
  S47).
- ``signoff lock`` was not rerun on the earlier release commits; against
  the present lock their die-area limits differ, as the README states.
- Survivor 32's equivalence proof was not tried again; survivor 11's was,
  twice (``tools/README.rst``).
