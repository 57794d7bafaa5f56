Release 1.1, run 20
===================

Release 1.1 is commit b920432: release 1.0's layout with the hold ECO of
``runs/eco.rst``, signed off on both cell Liberty revisions. On a clean clone
of it with an empty build folder:

1. ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` rebuilt release 1.0's
   layout (the flow at its pinned 8 threads), ran release 1.0's slack check,
   the ECO and its GDS, then the sign-off with its release bars on both
   library sets, one after the other, and the project's own scripts on the
   ECO'd layout. It took 57 minutes and exited 0.
2. ``make -j 2 antenna-check`` ran both antenna decks on the ECO's GDS, side
   by side with the sign-off, in 33 minutes.
3. ``make views THREADS=10`` built both view sets, and ``make check-views``
   and the four ``-doctored`` targets ran on them.
4. ``.ci/run`` (the README's test command, with an empty HOME) passed in
   10 minutes 16 seconds, beside the sign-off.

Release 1.0's routed DEF came out byte for byte as in run 17, and the ECO's
DEF and chosen cells as in run 19. The GDS differs from run 19's only in its
header's date.

Sign-off verdicts
-----------------

On the flow platform's cell Liberty (0.1.3)::

    PASS  slack        57 of 57 items passed, 400 s
    PASS  frozen       7 of 7 items passed, 677 s
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  lvs          11 of 11 items passed, 1383 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=57.281 period_ns=8.3333 setup_slack_ns=0.63261 hold_slack_ns=0.11 ...
    SIGNOFF PASS dab_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

On the kit folder's cell Liberty (0.1.4)::

    PASS  slack        57 of 57 items passed, 428 s
    PASS  frozen       7 of 7 items passed, 616 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  lvs          11 of 11 items passed, 1396 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=58.159 period_ns=8.3333 setup_slack_ns=0.23175 hold_slack_ns=0.059347 ...
    SIGNOFF PASS dab_demod_eco_kit: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed in both runs. The release bars leave out the kit's
extra DRC rules above 10,000 cells, and run 19 ran them on the same GDS with
no marker.

Project scripts
---------------

::

    scan_shift_tb: 957 shifts into 8 chains, 0 errors
    reset_x_tb: 400 cycles of clk_dsp after reset, 0 errors
    OCC PASS
    OCC PASS
    clock check: all passed      (cells 0.1.3)
    clock check: all passed      (cells 0.1.4)
    crossings: 0 of 1119 clock nets cross the middle row outside the channel (1119 routed)
    check: all passed            (floorplan and placed stages)

Antenna decks
-------------

::

    antenna: PASS build/antenna/kit.lyrdb: 0 failing markers, 0 standing up to 0
    antenna: PASS build/antenna/strict.lyrdb: 0 failing markers, 0 standing up to 220

Views
-----

``make views`` took 2 minutes 38 seconds for both sets. ``make check-views``
passed on each set against the sign-off of that set:

===================================  ===================  ===================
Check                                Set 0.1.3            Set 0.1.4
===================================  ===================  ===================
Constraints with numbers             within 4.0 ps        within 4.1 ps
Constraints, reference registers     within 6.3 ps        within 8.4 ps
Timing models, largest difference    6.6 ps               6.5 ps
Abstract read back                   PASS                 PASS
clk_cfg after clk_dsp, at most       0.191 ns             0.139 ns
clk_cfg before clk_dsp, at most      0.230 ns             0.147 ns
===================================  ===================  ===================

The constraint checks found no unconstrained endpoint in any of the 24
sessions. ``check-views-sdc-doctored``, ``check-views-sdc-netlist-doctored``,
``check-views-lib-doctored`` and ``check-abstract-doctored`` each saw their
check fail on the spoiled copy of the 0.1.3 set, as they must.

Release 1.0 alone
-----------------

After the views, ``make signoff-release-1.0 THREADS=10 SIGNOFF_FLAGS=--release``
ran in the same clone on release 1.0's rebuilt layout, in 20 minutes
37 seconds, and exited 0::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=57.273 period_ns=8.3333 setup_slack_ns=0.63261 hold_slack_ns=0.057976 ...
    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its project scripts passed too (957 shifts, 0 errors; reset 0 errors; OCC
PASS twice; clock check, crossings and floorplan check all passed).

Not run
-------

- The kit's extra DRC rules, as above.
- ``make signoff-release-1.0`` with ``RELEASE_1_0_CONFIG=dab_demod_kit``. Run
  18 timed release 1.0 on the kit folder's views (the timing group only), and
  the whole sign-off on those views ran on release 1.1 alone.
