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
corner, within its 0.6 ns limit. It was not traced to a cause.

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
