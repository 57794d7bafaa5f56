Hand-off constraints, run 14
============================

The hand-off views carried the project's constraints as they are. They take
the port budgets from the sign-off's ``at_mean_arrival``, which counts them
from the mean clock arrival at the registers, and they source each other by
relative path, so they could not be read outside this checkout. ``make views`` now writes
self-contained constraints for every mode, and ``make check-views-sdc`` times
them against the figures of a slack run (``signoff ... --only slack``) on the
layout of run 08 with the constraints of commit 46d1b3f. That run passed 57 of
57 items, and its slack figures equal those of run 09.

Files
-----

=================================  ==========================================
File                               Contents
=================================  ==========================================
``dab_demod_<mode>.sdc``           port delays against a reference register,
                                   right at every corner
``dab_demod_<mode>_<corner>.sdc``  port delays as numbers for that corner
``dab_demod_<corner>.spef``        the sign-off's extraction of that corner
=================================  ==========================================

Every file holds the clocks, uncertainties, derates, drivers and loads, case
analysis, port delays and exceptions of its mode, with the reasons from the
constraints as comments, and propagated clocks with on-chip variation. The
reference register of a clock is the one ``at_mean_arrival`` finds nearest the mean
arrival with both corners loaded, and the numbers are its early arrival (for
``-min``) and late arrival (for ``-max``) at that corner::

    #   clk_dsp: u_dsp_core.u_chan_est.estimate_line[4][32]$_DFF_P_/CLK, mean arrival 2.006 ns slow, 0.877 ns fast
    set_input_delay -clock clk_dsp -max 4.6201 [get_ports sb_ready]
    set_output_delay -clock clk_dsp -min -0.8325 [get_ports {sb_data[*] sb_valid sb_sym_start sb_sym_count[*]}]

Causes and fixes
----------------

The flow's own SPEF (``6_final.spef``) left the slow setup slack of func at
+0.625 ns against the sign-off's +0.482 ns, 143 ps apart, while the fast
corner came within 5 ps. The flow's SPEF is one nominal extraction with the
flow platform's rules. The sign-off extracts afresh with the kit's rules and
via resistances, and writes each corner with its own capacitance scale (1.12
slow, 0.88 fast). The views therefore carry the sign-off's two SPEF
files. ``6_final.spef`` is still copied by the views step and should be left
out of the hand-off.

The reference-pin files came within 1.3 ps everywhere in OpenSTA, but the
router's timer put shift hold 48 ps (slow) and 54 ps (fast) below the
sign-off. Its worst path was the output hold of ``s_axi_rdata[31]``, for which
the router's timer takes the late arrival at the reference pin (0.970 ns at
fast) where the sign-off takes the early one (0.877 ns). Plain numbers are
read alike by both timers, but the mean arrival differs by more than 1 ns
between the corners, so they need one file a mode and corner. We ship both
forms and try each in the timer that reads it as the sign-off does.

Results
-------

``make check-views-sdc`` read each file into a fresh session with the
hand-off netlist, its corner's SPEF and the kit's Liberty with the SRAM views,
one corner a session. Slack in ns, differences in ps:

=======  ======  ===========  ========  ========  ====  ========  ========  ====
Mode     Corner  Timer        Setup,    Setup,    Diff  Hold,     Hold,     Diff
                              sign-off  hand-off        sign-off  hand-off
=======  ======  ===========  ========  ========  ====  ========  ========  ====
func     slow    router       0.4819    0.4806    -1.3  0.3278    0.3278    +0.0
func     fast    router       2.9910    2.9916    +0.6  0.1097    0.1097    +0.0
shift    slow    router       2.1114    2.1107    -0.7  0.2985    0.2987    +0.1
shift    fast    router       3.5319    3.5318    -0.0  0.1071    0.1075    +0.4
capture  slow    router       0.4819    0.4806    -1.3  0.3278    0.3278    +0.0
capture  fast    router       2.9267    2.9280    +1.3  0.1097    0.1097    +0.0
func     slow    OpenSTA      0.4819    0.4819    +0.0  0.3278    0.3278    +0.0
func     fast    OpenSTA      2.9910    2.9912    +0.2  0.1097    0.1097    +0.0
shift    slow    OpenSTA      2.1114    2.1116    +0.3  0.2985    0.2985    +0.0
shift    fast    OpenSTA      3.5319    3.5319    +0.0  0.1071    0.1071    +0.0
capture  slow    OpenSTA      0.4819    0.4819    +0.0  0.3278    0.3278    +0.0
capture  fast    OpenSTA      2.9267    2.9267    +0.0  0.1097    0.1097    +0.0
=======  ======  ===========  ========  ========  ====  ========  ========  ====

The router rows are the files with numbers, the OpenSTA rows those with
reference pins. No session found an unconstrained endpoint. The 22 input bits
that nothing reads (``s_axi_wdata[31:16]`` and the others of the interface
description) are listed by the router's timer as endpoints and are counted
apart, as they start no path.

``make check-views-sdc-doctored`` runs the same check on copies in which func
at the slow corner has no propagated clocks, sb_ready has 100 ps more input
delay in func, and shift has no output delays on scan_out. The target passes
only when the check fails, which it did::

    check: FAIL numbers func slow setup: -0.9093 ns against the sign-off's 0.4819 ns
    check: FAIL numbers func slow hold: -1.5564 ns against the sign-off's 0.3278 ns
    check: FAIL numbers shift slow: 8 unconstrained endpoints
    check: FAIL reference func fast setup: 2.8912 ns against the sign-off's 2.9910 ns
    check: FAIL 7 differences or gaps

Open
----

- The reference pin is chosen once for both corners, while the sign-off picks
  one at each corner, so the files differ from the sign-off by up to 1.3 ps.
- Only the worst slack of each mode and corner is compared. A port budget
  that is wrong but not worst would pass, as the sb_ready change shows only
  where that path is the worst.
- The typical corner is not written or checked (added later, see "Typical
  corner, release 2.0 layout" below).
- The views step still copies ``constraints/*.sdc`` and ``6_final.spef``.

Final layout, run 16
--------------------

``make views`` and ``make check-views-sdc`` ran on the layout of run 16
(commit f4e88c5, the closing sign-off), whose routed DEF the work tree
reproduced exactly, against a fresh slack run of the sign-off on it. Each
corner's file now takes the reference register that the sign-off picks with
that corner loaded, and the file for every corner the register whose early
and late arrivals lie nearest both corners' picks. No session reported an
unconstrained endpoint.

==========  ======  =========  ============  ============  =====  ===========  ===========  =====
Mode        Corner  Form       Setup, sign.  Setup, hand.  ps     Hold, sign.  Hold, hand.  ps
==========  ======  =========  ============  ============  =====  ===========  ===========  =====
func        slow    numbers    0.6326        0.6296        -3.0   0.3287       0.3287       +0.0 
func        fast    numbers    3.0908        3.0920        +1.2   0.1100       0.1100       +0.0 
shift       slow    numbers    1.4136        1.4180        +4.5   0.2821       0.2819       -0.2 
shift       fast    numbers    2.8904        2.8917        +1.3   0.0580       0.0583       +0.3 
capture     slow    numbers    0.6326        0.6296        -3.0   0.3287       0.3287       +0.0 
capture     fast    numbers    2.9532        2.9572        +4.0   0.1074       0.1065       -0.9 
func        slow    reference  0.6326        0.6326        +0.0   0.3287       0.3287       +0.0 
func        fast    reference  3.0908        3.0916        +0.8   0.1100       0.1100       +0.0 
shift       slow    reference  1.4136        1.4247        +11.2  0.2821       0.2777       -4.4 
shift       fast    reference  2.8904        2.8915        +1.2   0.0580       0.0580       +0.0 
capture     slow    reference  0.6326        0.6326        +0.0   0.3287       0.3287       +0.0 
capture     fast    reference  2.9532        2.9532        -0.0   0.1074       0.1072       -0.2 
==========  ======  =========  ============  ============  =====  ===========  ===========  =====

The per-corner files (numbers) lie within 4.5 ps of the sign-off in every mode
and corner, so they are the hand-off's constraints of record. The file for
every corner (reference) misses the 10 ps bound once: shift setup at the slow
corner reads 1.4247 ns in OpenSTA against the sign-off's 1.4136 ns (11.2 ps),
though its scan_clk register lies within 6.2 ps of both corners' picks. The
cause is not found, and ``make check-views-sdc`` fails on it.

Hand-off netlist with its diodes, run 16 layout
-----------------------------------------------

Cause of the 11.2 ps: the hand-off netlist was the flow's final netlist, which
leaves out physical-only cells, so the 146 input antenna diodes that the
sign-off's SPEF names were missing. OpenSTA warned 774 times that a pin or
node of the SPEF was not found and dropped them, and with them part of each
input net's load. ``make views`` now writes ``dab_demod.v`` from the routed
database with only the fillers removed (146 diodes kept), and every views
check reads it. The same layout, slack run and constraints then gave, with no
SPEF warning and no unconstrained endpoint:

==========  ======  =========  ============  ============  =====  ===========  ===========  =====
Mode        Corner  Form       Setup, sign.  Setup, hand.  ps     Hold, sign.  Hold, hand.  ps
==========  ======  =========  ============  ============  =====  ===========  ===========  =====
func        slow    numbers    0.6326        0.6296        -3.0   0.3287       0.3287       +0.0
func        fast    numbers    3.0908        3.0911        +0.3   0.1100       0.1100       +0.0
shift       slow    numbers    1.4136        1.4134        -0.2   0.2821       0.2819       -0.2
shift       fast    numbers    2.8904        2.8901        -0.3   0.0580       0.0583       +0.3
capture     slow    numbers    0.6326        0.6296        -3.0   0.3287       0.3287       +0.0
capture     fast    numbers    2.9532        2.9572        +4.0   0.1074       0.1071       -0.3
func        slow    reference  0.6326        0.6326        +0.0   0.3287       0.3287       +0.0
func        fast    reference  3.0908        3.0905        -0.3   0.1100       0.1100       +0.0
shift       slow    reference  1.4136        1.4198        +6.3   0.2821       0.2796       -2.5
shift       fast    reference  2.8904        2.8899        -0.5   0.0580       0.0580       +0.0
capture     slow    reference  0.6326        0.6326        +0.0   0.3287       0.3287       +0.0
capture     fast    reference  2.9532        2.9532        +0.0   0.1074       0.1077       +0.3
==========  ======  =========  ============  ============  =====  ===========  ===========  =====

Both forms now pass the 10 ps bound. The remaining 6.3 ps of the reference
form is the choice of one register for both corners: its late arrival at the
slow corner lies 6.5 ps below that of the register the sign-off picks there.
``make check-views-sdc-doctored`` still fails the three spoiled files
(7 differences or gaps).

``make check-views-sdc`` now also fails when any session warns of a SPEF pin
or node that the netlist lacks, and ``make check-views-sdc-netlist-doctored``
shows it failing, before any slack is compared, on a copy of the netlist
without the diodes. This was run on the views of the run 16 layout after
release 1.0, whose views it leaves unchanged.

Endpoints, release 1.1
----------------------

Release 1.0's views once had a register input 20 ps off the sign-off while
every worst slack matched, which ``make check-views-sdc`` could not see.
Each hand-off session now writes the slack of every endpoint it times
(``check_<form>_<mode>_<corner>.tsv``) and its worst 100 setup and hold
endpoints to its log. The comparison holds the hand-off's worst 100 of each
side, and the sign-off's own worst 100, to the other side's slack at the same
pin within 10 ps. An endpoint that either side does not time fails. A pin
takes its worst slack over the path groups that end at it, on both sides.

The reference is the sign-off's own endpoint list, the ``slack`` rows of
``timing/<mode>/<corner>/sta.tsv`` in the slack run of each set. Its worst row
must give the worst slack of ``report.json`` within 1 ps, and did so in all
six modes and corners of both sets. The worst-slack
comparison is kept as it was.

The first run timed the files with numbers in the router's timer, as before.
Their worst slack agreed, but single endpoints did not:

=========  =======  ==============  ==============  ==============  ==============
Mode       Corner   0.1.3 setup     0.1.3 hold      0.1.4 setup     0.1.4 hold
=========  =======  ==============  ==============  ==============  ==============
func       slow     5.8 / 0.0       1.6 / 1.8       6.3 / 0.0       1.4 / 1.5
func       fast     0.4 / 0.4       14.9 / 1.2      21.8 / 1.1      2.1 / 2.1
shift      slow     5.0 / 0.2       0.9 / 0.0       37.5 / 0.0      5.2 / 0.2
shift      fast     0.3 / 0.3       14.9 / 0.0      21.8 / 2.7      1.2 / 1.8
capture    slow     5.8 / 0.0       1.6 / 1.8       6.3 / 0.0       1.4 / 1.5
capture    fast     4.2 / 0.4       14.9 / 1.2      21.8 / 1.1      2.1 / 2.1
=========  =======  ==============  ==============  ==============  ==============

Largest endpoint difference in ps over the worst 100 endpoints, files with
numbers, router's timer / OpenSTA.

Two causes were found, both in the timer and not in the files, since the file
with reference pins gave the same slack in either timer at these pins:

- Hold at ``u_dsp_core.u_ce_ram2.u_macro/A_ADDR[7]`` (0.1541 ns against
  0.1689 ns). The router's timer takes inputs of one gate that carry the same
  signal as switching together, which cut 14 ps from ``_087656_``
  (sg13g2_a22oi_1, A2 to Y). With that timing turned off it gave 0.1692 ns.
- Setup at the falling-edge registers ``u_occ_dsp.state[*]`` and
  ``u_occ_fft.state[*]`` on the 0.1.4 cells (2.8915 ns against 2.9290 ns for
  ``state[2]`` in shift at the slow corner). The path launches on the rising
  and captures on the falling edge of clk_dsp, and the router's timer credits
  0.152 ns of reconvergence pessimism where the sign-off credits 0.189 ns.
  No setting of the router's timer was found to change this.

Both forms are therefore timed in OpenSTA, the sign-off's own timer, and
``tools/README.rst`` says why. ``make check-views`` then passed on both sets
(``make views THREADS=3`` on the ECO's layout, rebuilt in this work tree).
Largest difference in ps over the worst 100 endpoints of each side:

=========  =======  =========  =========  =========  =========
Mode       Corner   0.1.3      0.1.3      0.1.4      0.1.4
                    setup      hold       setup      hold
=========  =======  =========  =========  =========  =========
func       slow     0.0 / 0.0  1.8 / 1.0  0.0 / 0.0  1.5 / 0.4
func       fast     0.4 / 0.3  1.2 / 0.3  1.1 / 0.2  2.1 / 2.6
shift      slow     0.2 / 6.3  0.0 / 0.0  0.0 / 8.4  0.2 / 4.9
shift      fast     0.3 / 0.5  0.0 / 0.0  2.7 / 4.9  1.8 / 2.8
capture    slow     0.0 / 0.0  1.8 / 1.0  0.0 / 0.0  1.5 / 0.4
capture    fast     0.4 / 0.3  1.2 / 0.3  1.1 / 0.2  2.1 / 2.6
=========  =======  =========  =========  =========  =========

Each cell gives numbers / reference pins. The largest, 8.4 ps, is the worst
setup endpoint of shift at the slow corner with reference pins on the 0.1.4
set, the same choice of one register for both corners as above. No session
found an unconstrained endpoint, and the other three checks of
``make check-views`` gave the figures of release 1.1 (timing models within
6.6 ps and 6.5 ps, both abstracts PASS).

Spoiled inputs
--------------

``make check-views-sdc-endpoint-doctored`` gives ``sb_data[7]`` 30 ps more
output delay in func, in the file for every corner and in that for the fast
corner. Its setup endpoint ranks 99th at the fast corner on both sets, 0.98 ns
and 1.16 ns above the worst, so every session keeps its worst slack. The
target passes only when the check fails on that endpoint alone, which it did
on both sets::

    check: FAIL numbers func fast setup endpoint sb_data[7]: 4.0417 ns against the sign-off's 4.0714 ns
    check: FAIL reference func fast setup endpoint sb_data[7]: 4.0417 ns against the sign-off's 4.0714 ns
    check: FAIL 2 differences or gaps

The previous comparison script, run on the same logs, printed ``check: all
12 sessions within 10 ps of the sign-off`` on both sets.

``check-views-sdc-doctored`` failed with 25 differences or gaps on each set
(the former 7, and the endpoints behind them), and
``check-views-sdc-netlist-doctored`` failed on the SPEF warnings, now OpenSTA's
(772 in each session), as they must. The comparison was also run by hand on
copies with one endpoint taken out of a hand-off list, one taken out of the
sign-off's list, one sign-off endpoint list missing and one report figure
moved by 2 ps. Each failed with its own message. ``check-views-lib-doctored``
and ``check-abstract-doctored`` also failed their spoiled copies on both sets,
as they must.

Open
----

- Only the worst 100 endpoints of each side are compared. The typical corner
  was not yet checked (see the next section).
- The timing models, their flat timing and the clock relation still run in
  the router's timer, so its joint-input timing and its reconvergence credit
  across clock edges reach them unchecked against the sign-off.
- The reference is the sign-off's endpoint list in its run folder, which is
  not a documented output. A change of its format fails the check rather than
  passing it.

Typical corner, release 2.0 layout
----------------------------------

Both view sets now carry the typical corner (1.2 V, 25 C): the sign-off's
``typ_1p20V_25C`` SPEF, timing models of func, shift and capture written
with the cell Liberty of the set's revision and the SRAMs' typical views,
and constraints with numbers for that corner (``dab_demod_<mode>_typ.sdc``).
Each model is written in a session that loads its corner alone, as before.
The reference-register files now take one register for all three corners.
``check-views-lib``, ``check-views-sdc`` and ``clock-relation`` run at every
corner, and both comparison scripts fail when the typical logs are missing.

The views were rebuilt with commit b39413c on release 2.0's layout and
sign-off folders (run 24 of commit a5e2807), one set at a time with
``make views-set VIEW_SET=<set> NUM_CORES=3 -o build/flow/final.def -o
build/signoff-<config>/report.json``, so that neither the layout nor the
sign-off's slack run was redone. ``make views`` runs the same target for
both sets. Each set took 50 seconds. Every slow and fast model and
per-corner constraint file, the netlist, the abstract, the GDS and the SPEF
came out byte for byte as in run 24. Only the three reference-register files
changed, in their choice of register. ``make check-views`` then passed on
both sets in 3 minutes::

    check: all 18 sessions within 10 ps of the sign-off, at the worst slack and the worst 100 endpoints of each side, no unconstrained endpoint
    relation: typ clk_cfg to clk_dsp setup 6.865 hold 0.399 ns
    relation: typ clk_dsp to clk_cfg setup 6.116 hold 0.414 ns

(0.1.3; on 0.1.4 the typical hold figures are 0.349 and 0.363 ns.) Worst
slack at the typical corner, in ns, files with numbers / reference registers:

=======  =====  ========  ===============  ========  ===============
Mode     Set    Setup,    Setup,           Hold,     Hold,
                sign-off  hand-off         sign-off  hand-off
=======  =====  ========  ===============  ========  ===============
func     0.1.3  2.9792    2.9803 / 2.9795  0.1917    0.1917 / 0.1917
shift    0.1.3  2.2944    2.2942 / 2.2945  0.1917    0.1917 / 0.1917
capture  0.1.3  2.0926    2.0926 / 2.0926  0.1917    0.1917 / 0.1917
func     0.1.4  2.9119    2.9174 / 2.9180  0.1898    0.1898 / 0.1898
shift    0.1.4  2.2650    2.2645 / 2.2698  0.1898    0.1898 / 0.1898
capture  0.1.4  2.0487    2.0487 / 2.0487  0.1898    0.1898 / 0.1898
=======  =====  ========  ===============  ========  ===============

Largest difference in ps over the worst slack and the worst 100 endpoints
of each side, over the three modes, numbers / reference registers:

=====  =========  =========  =========
Set    Slow       Typical    Fast
=====  =========  =========  =========
0.1.3  0.3 / 0.1  1.1 / 0.3  0.4 / 0.6
0.1.4  0.4 / 4.6  5.6 / 6.1  5.7 / 5.3
=====  =========  =========  =========

Release 2.0's record gives 0.4 ps on 0.1.3 and 6.4 ps on 0.1.4 for the slow
and fast corners. The slow and fast files with numbers give the same figures
as there. The reference-register form moved (0.6 and 5.3 ps at the fast
corner), because its register is now chosen against three corners.

The 5.6 ps of func at the typical corner on 0.1.4 is the port delay of
``sb_ready``, which starts the worst setup path there. The sign-off counts
it from ``u_dsp_core.u_smooth_h1_q.high_planes[4]``, whose late arrival is
1.4544 ns, and the typical file from the register that the router's session
finds nearest the mean, ``u_dsp_core.u_previous_line.word[221]``, late at
1.4488 ns. The two sides measure the mean arrival differently, and they
picked different ``clk_dsp`` registers at all three corners of both sets. On
0.1.3 the picks lie within about 1 ps of each other,
and on 0.1.4 at the typical and fast corners up to 6 ps apart. This was not
changed.

``check-views-lib`` passed on both sets, with the slow figures of release
2.0 (6.0 and 6.4 ps). At the typical corner the largest difference is 5.5 ps
on 0.1.3 and 5.6 ps on 0.1.4, both on the setup arc of ``s_axi_araddr[5]``.
Both abstracts passed.

Every doctored target ran on both sets and failed its spoiled copy, as it
must:

- ``check-views-sdc-doctored`` now also removes the ``scan_out`` delays from
  the typical shift file and requires the typical sessions to fail. It failed
  with 34 differences or gaps on each set, among them
  ``check: FAIL numbers shift typ: 8 unconstrained endpoints``, and the
  ``sb_ready`` change of the reference file failed at the typical corner too
  (2.8795 ns against the sign-off's 2.9792 ns on 0.1.3).
- ``check-views-sdc-endpoint-doctored`` now also gives ``clk_cfg`` 20 ps more
  hold uncertainty in the typical func file. The worst hold slack there is on
  ``clk_dsp`` and stays, so only the endpoint comparison can see it, and the
  target requires it to fail on those endpoints and ``sb_data[7]`` alone. It
  did, with 8 differences or gaps on each set::

      check: FAIL numbers func typ hold endpoint u_axi_regs.config_gain[10]$_DFFE_PP0P_/D: 0.2003 ns against the sign-off's 0.2201 ns
      check: FAIL numbers func typ hold: 25 more endpoints
      check: FAIL numbers func fast setup endpoint sb_data[7]: 4.0071 ns against the sign-off's 4.0429 ns

  (0.1.4, 30 hold endpoints in all; on 0.1.3 there are 18, the first
  ``u_axi_regs.prs_correlation[122]$_DFF_PP0_/SCD``.)
- ``check-views-lib-doctored`` shortens the ``sb_ready`` setup arcs of the
  typical model too, and failed on 3 arcs on each set, one a corner
  (``func typ sb_ready setup: model -0.1088 flat -0.0588`` on 0.1.3).
- ``check-views-sdc-netlist-doctored`` failed on the SPEF warnings at every
  corner (744 in each session), and ``check-abstract-doctored`` on its 5
  findings.

The comparison script was also run by hand on the slow and fast logs alone.
It failed with ``no result line in the logs`` for each of the six typical
sessions.

Open
----

- The ``sb_data[7]`` endpoint of the older spoil is not among the worst 100
  at the typical corner (rank 381 on 0.1.3, 527 on 0.1.4), so a port budget
  that is wrong there alone passes, as at the other corners.
- The hand-off constraints and the sign-off pick different reference
  registers, which leaves up to 6.1 ps on 0.1.4 (above).
- The timing models, their flat timing and the clock relation still run in
  the router's timer.
- The sign-off itself was not rerun. The comparison holds the views to run
  24's sign-off folders.
