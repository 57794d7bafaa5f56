Release 1.0, run 17
===================

Release 1.0 is commit 9e2caec. On a clean clone of it with an empty build
folder:

1. ``.ci/run`` (the README's test command, with an empty HOME) passed in
   7 minutes 11 seconds.
2. ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` rebuilt synthesis,
   floorplan, placement, clock trees, routing and GDS (the flow at its pinned
   8 threads), ran the sign-off with its release bars at 10 threads and then
   the project's own scripts, in 25 minutes 10 seconds. It exited 0.
3. ``make views THREADS=10`` built the hand-off views in 6 minutes 25 seconds,
   and every views check ran on them.
4. ``make -j 2 antenna-check`` ran both antenna decks on the release GDS.

The routed DEF equals, byte for byte, that of run 16, and every figure of the
sign-off equals run 16's. The hand-off views equal those built from the
layout of run 16 in the work tree, file for file; the two SPEF files differ
only in their date line.

Sign-off verdict
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        18 of 18 items passed, 103 s
    PASS  placement    3 of 3 items passed, 106 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 155 s
    PASS  crossings    13 of 13 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  macros       11 of 11 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  electrical   28 of 28 items passed, 314 s
    PASS  slack        57 of 57 items passed, 324 s
    PASS  corners      15 of 15 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  power        6 of 6 items passed, 742 s
    PASS  constrained  26 of 26 items passed, 790 s
    PASS  clocks       27 of 27 items passed, 790 s
    PASS  exceptions   3 of 3 items passed, 792 s
    PASS  sdc          35 of 35 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  routing      6 of 6 items passed, 809 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  rtl          7 of 7 items passed, 1146 s
    PASS  lvs          11 of 11 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` nothing may be open, and the pending list is empty. The
record check passed its 17 items against ``runs/signoff.csv`` (run 16), each
within 2%. In a release of over 10,000 cells the sign-off does not run the
kit's extra DRC rules, and says so in a note; run 16 ran them on the same
routed DEF with 0 markers.

Project scripts in the same run
-------------------------------

::

    scan_shift_tb: 957 shifts into 8 chains, 0 errors
    reset_x_tb: 400 cycles of clk_dsp after reset, 0 errors
    OCC PASS (make occ-sim), OCC PASS (make occ-sim-bound)
    clock check: all passed (85 items)
    crossings: 0 of 1119 clock nets cross the middle row outside the channel (1119 routed)
    check: all passed (floorplan; chains 318, 869 five times, 892, 893; 6448 of 6448 scan flops)

Hand-off views
--------------

``make check-views-sdc``: every mode and corner, each in a fresh session with
the hand-off netlist, its corner's SPEF and the sign-off's libraries, against
the slack figures of the sign-off (slack in ns, differences in ps)::

    =======  ======  ===========  ===============  ===============  ===============  ==============  ==============  ===============  =============
    Mode     Corner  Port delays  Setup, sign-off  Setup, hand-off  Difference (ps)  Hold, sign-off  Hold, hand-off  Difference (ps)  Unconstrained
    =======  ======  ===========  ===============  ===============  ===============  ==============  ==============  ===============  =============
    func     slow    numbers      0.6326           0.6296           -3.0             0.3287          0.3287          +0.0             0
    func     fast    numbers      3.0908           3.0911           +0.3             0.1100          0.1100          +0.0             0
    shift    slow    numbers      1.4136           1.4134           -0.2             0.2821          0.2819          -0.2             0
    shift    fast    numbers      2.8904           2.8901           -0.3             0.0580          0.0583          +0.3             0
    capture  slow    numbers      0.6326           0.6296           -3.0             0.3287          0.3287          +0.0             0
    capture  fast    numbers      2.9532           2.9572           +4.0             0.1074          0.1071          -0.3             0
    func     slow    reference    0.6326           0.6326           +0.0             0.3287          0.3287          +0.0             0
    func     fast    reference    3.0908           3.0905           -0.3             0.1100          0.1100          +0.0             0
    shift    slow    reference    1.4136           1.4198           +6.3             0.2821          0.2796          -2.5             0
    shift    fast    reference    2.8904           2.8899           -0.5             0.0580          0.0580          +0.0             0
    capture  slow    reference    0.6326           0.6326           +0.0             0.3287          0.3287          +0.0             0
    capture  fast    reference    2.9532           2.9532           +0.0             0.1074          0.1077          +0.3             0
    =======  ======  ===========  ===============  ===============  ===============  ==============  ==============  ===============  =============
    check: all 12 sessions within 10 ps of the sign-off, no unconstrained endpoint

``make check-views-lib``: 195 arcs of the six models against flat timing::

    check-views-lib: largest difference +13.6 ps, AXI inputs setup at func slow (s_axi_araddr[11])
    check-views-lib: PASS, every arc within 10 ps or 2% of flat timing

``make check-abstract``::

    abstract: 146 antenna diodes in the netlist set aside
    abstract: 146 inputs, 124 with a gate area, 146 with a diode area; 22 unloaded
    abstract: 237 signal pins against the pin script, die 2585.28 by 1292.76
    abstract: PASS

``make clock-relation``, the worst slack between ``clk_cfg`` and ``clk_dsp``
from the hand-off files::

    relation: slow clk_cfg to clk_dsp setup 5.959 hold 0.627 ns
    relation: slow clk_dsp to clk_cfg setup 4.998 hold 0.502 ns
    relation: fast clk_cfg to clk_dsp setup 7.229 hold 0.229 ns
    relation: fast clk_dsp to clk_cfg setup 6.767 hold 0.160 ns

Each check's ``-doctored`` target failed its spoiled copy, as it must
(``check-views-sdc``: 7 differences or gaps; ``check-views-lib``:
2 arcs, the sb_ready setup moved 50 ps in both func models;
``check-abstract``: 5 findings).

Antenna decks
-------------

``make -j 2 antenna-check`` on the release GDS, after the views::

    antenna: PASS build/antenna/kit.lyrdb: 0 failing markers, 0 standing up to 0
    antenna: PASS build/antenna/strict.lyrdb: 0 failing markers, 0 standing up to 220

The kit's deck took 1,936 s and the strict copy 1,634 s, side by side at 2
threads each.

Open at release
---------------

``make kit-cell-revision`` fails, as listed in the README: on the later cell
Liberty under the kit's own folder (revision 0.1.4), which neither the flow
nor the sign-off reads, shift hold at the fast corner is -16 ps::

    handoff: kit capture fast setup 2.934854 hold 0.065056 unconstrained 0
    handoff: kit capture slow setup 0.231504 hold 0.290302 unconstrained 0
    handoff: kit func fast setup 3.010195 hold 0.065056 unconstrained 0
    handoff: kit func slow setup 0.231504 hold 0.290302 unconstrained 0
    handoff: kit shift fast setup 2.886334 hold -0.016267 unconstrained 0
    handoff: kit shift slow setup 1.405915 hold 0.158554 unconstrained 0
    kit-cell-revision: FAIL 1 sessions with negative slack

The other open items stand as at run 16: 3 tracks of global-route overflow
east of ``ps_ram2`` after the repairs (the detailed router leaves no
violation), and 58,638 placed cells against the estimate of about 32,000,
which the specification's Size section explains.
