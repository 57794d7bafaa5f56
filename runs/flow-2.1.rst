Spare cells in the flow (runs 25 to 27)
=======================================

Release 2.1 adds modules of spare cells to release 2.0's layout, placed and
fixed before global placement by ``flow/spare_cells.tcl`` (specification,
"Spare cells"). The RTL, constraints, outline, pins, macro placement and
power grid are release 2.0's. The flow runs from synthesis to GDS in about
two minutes on eight threads, so each change was taken to a routed layout
and judged there.

Run 25: first spared build
--------------------------

Commit 6a294c8 placed 112 modules of 16 cells (1,792 cells, 30,075 um2)::

    spare cells: 112 modules (78 on the lattice, 9 for gaps, 25 for dense logic), 1792 cells, 30075 um2
    spare cells: every point of the rows within 145.9 um of a module

The global route ended with no overflow, its tightest area at 98%
(2476.8, 374.4 um, inside the keep-out), and the router left no violation.
The whole sign-off on 0.1.3 passed every check but two:

- ``record``, since cell area and excepted endpoints moved from release
  2.0's recorded figures, as a new layout must (a recorded run renews them).
- ``electrical``, on the slow corner in every mode::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _052737_/Y 314.2 fF (at most 300)

The pin drives the enable of the ``g_landing[0]`` clock gate and of its copy,
which stand at their registers 1,470 um apart (x 657 and 2125 um). The routed
flow read 280 fF on that net, over the repair's 240 fF aim, but the repair at
global routing had found it within the margin and nothing repaired it after
detailed routing. Release 2.0 met the same kind of net on ``g_landing[2]``
as a slew miss and mended it with margins; the spares moved the gates
further apart. The rest of the run: setup +0.526 ns, hold +0.113 ns, power
46.077 mW, DRC 0 with the kit's extra rules, LVS 11 of 11, equiv, rtl,
structure, clocks and gatesim passed, so the spares themselves were seen by
no check.

Run 26: a buffer for each copy's enable
---------------------------------------

Commit 2348fc0 gives each gate copy its enable through an ``sg13g2_buf_4`` of
its own, placed beside the enable's driver (13 buffers), so that no enable
net spans two copies. The sign-off's electrical and slack checks passed on
both revisions: setup +0.521 and +0.471 ns, hold +0.111 and +0.101 ns.

Run 27: after the review of the plan
------------------------------------

Review rows S27 to S39 led to commit b0b9644:

- a tie-high cell in each module, the logic 1 for a flop added without reset;
- the trial placement with the stage's routability and timing modes, after
  which only 4 bins are over 1.25 times the average density (the
  density-only trial found 25, of which 2 were dense in the routed layout);
- gaps filled to 139.3 um on the coarse samples, and a finer bound in the
  floorplan check.

::

    spare cells: 97 modules (78 on the lattice, 15 for gaps, 4 for dense logic), 1649 cells, 26752 um2
    check: pass  utilization 53.7% at the start, macros included (53 +-1)
    check: pass  every point of the rows within 149.4 um of a spare module (150)

Global routing ends with no overflow and its tightest area at 96%
(2462.4, 374.4 um, inside the keep-out); the router leaves no violation.
Electrical and slack passed on both revisions, with structure and clocks on
0.1.3: setup +0.584 and +0.521 ns, hold +0.110 and +0.107 ns. The scan,
reset, clock, crossing and floorplan scripts passed on run 26's layout.

=============================  =================  ===============  ===============
Figure                         Release 2.0 (24)   Run 25           Run 27
=============================  =================  ===============  ===============
Spare modules, cells           none               112, 1,792       97, 1,649
Starting utilization           52.8%              53.8%            53.7%
Tightest global-route area     100%               98%              96%
Overflow, router violations    0, 0               0, 0             0, 0
Setup, 0.1.3 and 0.1.4 (ns)    +0.598, +0.460     +0.526, not run  +0.584, +0.521
Hold, 0.1.3 and 0.1.4 (ns)     +0.111, +0.109     +0.113, not run  +0.110, +0.107
Electrical, 0.1.3              pass               314.2 fF         pass
=============================  =================  ===============  ===============

Not run on runs 25 to 27: the kit configuration's whole sign-off, the views
and the antenna decks. The release run covers them.
