Antenna diodes at the input pins, run 15
========================================

The abstract that the SoC receives carries no antenna figures, so a long SoC
wire into one of our input pins can break the antenna rule at the gate behind
the pin while the SoC's own check passes. Run 15 adds one ``sg13g2_antennanp``
on every input port's net, placed before global routing beside the gate nearest
the pin, and then legalizes and routes as before. The pin table is in the
specification's section on the floorplan.

Placement
---------

The hook runs ahead of global routing on the layout after the clock trees.
It finds each input port and the load nearest its pin by query, creates the
diode beside that load, joins it to the port's net and to the supplies, and
legalizes. Of the 146 input ports, 121 drive one gate, 22 are never read and
get their diode beside the pin, and three drive several gates: ``clk_dsp``
(its root mux and the root buffer of its own tree), ``clk_fft`` (its root mux
and a root buffer) and ``test_mode`` (eight gates). For these the diode goes
beside the gate nearest the pin, since the SoC's wire reaches that one first
and the diode protects the whole net from Metal1 up. From the routing log::

    input antennas: 146 diodes placed, the farthest (on scan_in[4]) 15.72 um from its gate or pin
    input antennas: 146 input ports, 146 with exactly one diode

The count runs again on the routed database (``make check-input-antennas``),
and it fails the flow if any input port has no diode or more than one. Run on
the layout after the clock trees, which has none, it printed
``146 input ports, 0 with exactly one diode`` and an error naming the first
ports, and exited 1. The flow's own antenna repair added no diode to these
nets.

Results
-------

Timing is from the flow's reports after routing (extracted parasitics,
propagated clocks). The figures before are those of run 08's layout.

============================  ==================  ==================
Figure                        Run 08              Run 15
============================  ==================  ==================
func setup, slow / fast       +0.625 / +2.987     +0.613 / +3.098
func hold, slow / fast        +0.328 / +0.110     +0.328 / +0.110
shift setup, slow / fast      +2.234 / +3.525     +2.219 / +3.523
shift hold, slow / fast       +0.289 / +0.069     +0.275 / +0.065
capture setup, slow / fast    +0.625 / +2.910     +0.613 / +2.906
capture hold, slow / fast     +0.328 / +0.110     +0.328 / +0.110
func insertion, slow          1.978 to 2.183 ns   1.983 to 2.190 ns
instances without fill        58,370              58,530
antenna cells                 0                   146
router DRC                    0                   0
router antenna check          0 nets              0 nets
============================  ==================  ==================

The 160 new instances are the 146 diodes and 14 cells more from repair after
global routing. Detailed routing again met antenna faults on its first pass
(79 nets, against 72 in run 08) and cleared them with 81 jumpers, with no
diode. The routing stages took 78 s at 8 threads.

Antenna decks
-------------

``make -j 2 antenna-check`` runs the kit's antenna deck and a copy of it made
under ``build/`` at run time, in which a diode counts for a layer only if it is
joined at that layer or below. The kit's deck counts a diode that only a
higher metal joins. Both ran on ``final.gds`` (top cell ``dab_demod``), side by
side at 2 threads each:

==========  =========  =======================================
Deck        Run time   Result
==========  =========  =======================================
kit         1,981 s    0 markers
strict      1,814 s    0 markers, so no ratio from 200 to 220
==========  =========  =======================================

The check fails on any marker of the kit's deck, on any marker of the strict
copy but a cumulative metal ratio up to 220, on a report that is missing or
lacks a rule, and on a strict copy in which an edit did not take. KLayout
exits 0 even when it cannot write its report, which happened once with a
relative path, so each report is moved into place only once it exists. On the
sample GDS of ``make antenna-samples`` (a bare gate with Metal1 at 461 times its
area, and two gates with Metal2 at 302 and 212 times theirs and a diode that
only Metal3 joins) the check printed::

    antenna: FAIL build/antenna-samples/kit.lyrdb: 7 failing markers, 0 standing up to 0
    antenna: FAIL build/antenna-samples/strict.lyrdb: 13 failing markers, 6 standing up to 220

and make exited 2. The kit's deck passed both late diodes, and the strict copy
let the one at 212 stand.

Sign-off
--------

``signoff run --only antenna,drc -j 4`` passed antenna in 83 s (``0 nets break
an antenna rule``), but drc had not ended after 30 minutes and was stopped
there, so DRC is unchecked on this layout. The antenna check alone then passed
again in 65 s::

    PASS  antenna      1 of 1 items passed, 65 s

Open
----

- The block's GDS alone has no SoC wire, so neither deck can show what the
  diodes protect against. That needs the SoC's GDS.
- Copied from another tree, the build reran the clock-tree stage once, because
  the stage stamps hold absolute paths (the router's settings and repair
  scripts). The two routing runs after it gave the same figures, but the
  clock-tree result was not compared with run 08's.
- The strict deck was not run on run 08's layout.
- The sign-off drc check did not finish (above). Run 09's DRC on the layout
  without diodes took 57 minutes at 12 threads.
