Hold ECO of release 1.1, runs 18 and 19
=======================================

Release 1.0 is signed off on the flow platform's copy of the cell Liberty,
revision 0.1.3. On the kit folder's own revision 0.1.4 the same layout misses
shift hold at the fast corner (``runs/library-revisions.rst`` gives the
cause). Release 1.1 adds hold delay cells to the routed release 1.0 database,
so that the block meets hold with margin on both revisions, and changes
nothing else.

Run 18 is the sign-off of release 1.0 on the kit folder's views
(``signoff/dab_demod_kit.toml``, ``--only timing``), which gives the
"before" figures. Run 19 is the ECO (``make eco``) and the recorded sign-off
of its layout on both library sets (``make signoff THREADS=10
SIGNOFF_FLAGS=--record``).

The failing path
----------------

Run 18 fails one item::

    FAIL  slack        56 of 57 items passed, 302 s
            fail hold/shift/fast_1p32V_m40C: -0.016371 ns (at least 0), u_cdc_fifo.read_gray[3]$_DFFE_PP0P_/Q
            to u_cdc_fifo.g_read_gray_sync[3].u_sync.meta$_DFF_PP0_/D; 2 of 19829 endpoints miss, by 0.01746 ns in all
    figures: period_ns=8.3333 setup_slack_ns=0.23175 hold_slack_ns=-0.016371 ...

The endpoint is the functional data pin D of the first stage of a FIFO
read-pointer synchronizer, an ``sg13g2_sdfrbpq_1``. That flop is a scan flop
on chain 6 (``clk_fft``), and its scan input SCD comes from the chain. The
launching register ``u_cdc_fifo.read_gray[3]`` sits next to it, so the data
path is a single clock-to-output of 0.15 ns. In functional and capture mode
the path crosses from ``clk_dsp`` to ``clk_fft`` and carries no hold check.
In shift both flops run on ``scan_clk``, the launch through the ``clk_dsp``
controller and tree and the capture through the ``clk_fft`` ones, whose
branches share only the ``scan_clk`` input buffer, and the capture clock
arrives 0.23 ns after the launch clock. The timer therefore times the
crossing as a same-clock hold path in shift.

In shift ``scan_en`` is high at every ``scan_clk`` edge, so the flop takes
SCD and D is not captured. An early capture on D is seen neither by the
tester, which shifts through SCD, nor by the pattern generator, which must
treat a synchronizer's first stage as unknown after capture anyway. The miss
is therefore no functional fault. We fixed it in the layout rather than by
a hold exception in shift: a false path inside ``scan_clk`` would need its
own proof and would have to be carried into the SoC's shift constraints, while
a delay cell on a crossing input costs nothing, because the crossing's bound
of one ``clk_dsp`` period leaves over 7 ns of setup. The hand-off constraints
therefore stay those of release 1.0.

On 0.1.4 the same loss of early-path capacitance also leaves narrow hold
margins elsewhere: the ports of the register slave in shift (up to 5.5 ps on
``config_gain[0]``, 20 ps on ``s_axi_rdata``), the other synchronizers between
clock branches, and the ``fft_*`` inputs in capture (38.6 ps). We gave every
endpoint under 0.06 ns a delay cell, so that both revisions keep at least the
margin of release 1.0 (+0.058 ns).

The ECO
-------

``make eco`` runs the stage from release 1.0's routed database
(``base/6_final.odb``) and the sign-off's extraction of it:

- Twelve timing sessions, one a mode and corner for each revision, list every
  endpoint under 0.06 ns of hold at the fast corner and the setup slack of
  each at the slow corner. 99 endpoints fall under the margin, all on 0.1.4
  (84 in shift, 15 in capture), and the least setup slack among them is
  3.98 ns.
- ``eco/select_pins.py`` gives each endpoint the smallest delay cell that
  covers its shortfall with 10 ps to spare and that its setup slack can take
  with 0.2 ns left: 98 ``sg13g2_dlygate4sd1_1`` and one
  ``sg13g2_dlygate4sd2_1`` (on ``g_read_gray_sync[3]``).
- ``eco/hold_delay.tcl`` locks every placed cell, takes out the fill cells
  within 6 um of each load, puts the delay cell in front of the load pin (for
  an output port, in front of its port buffer), legalizes only the new
  cells, fills the gaps, destroys the wires of every net that lost a load and
  routes incrementally. The flow's final stage and GDS merge then run on the
  result as the ``eco`` variant.

::

    eco: 99 delay cells, 505 fill cells removed
    max displacement          18.7 u
    [INFO DPL-0001] Placed 466 filler instances.
    [INFO DRT-0199]   Number of violations = 0.

The whole stage took 38 seconds after the timing sessions.

=====================================  ===========  ==========================
Loads                                  Delay cells  Place (x, y in um)
=====================================  ===========  ==========================
``s_axi_*`` outputs, ahead of their    37           1,077 to 1,279, 8 to 42
port buffers
``u_axi_regs`` registers               39           1,017 to 1,322, 8 to 95
``u_in_stage`` registers (``fft_*``)   15           240 to 533, 19 to 45
Synchronizer first stages              8            651 to 986, 8 to 336
=====================================  ===========  ==========================

The ``[frozen]`` table of ``signoff/eco.toml`` holds ports, logic, clock tree,
placement, pins, pin order and outline against the release 1.0 DEF. The
sign-off counts 99 cells added, none removed, resized or moved, and 219 nets
rerouted. Fill cells are left out of that comparison.

Global-route overflow. The incremental global route reroutes only the nets
that the edit touched: 197 nets whose pins changed, every pin of them west of
x = 1,322 um, while ``ps_ram2`` begins at x = 1,869 um. The sign-off's count
of 219 rerouted nets includes 22 more, which we did not trace. The full
global route is not run again, so the 3 tracks of overflow that release
1.0's global route left east of ``ps_ram2`` stay as they were, neither
removed nor added to. The detailed router leaves no violation.

Before and after
----------------

Worst slack in ns, from the sign-off's report of each run. "Platform" is
revision 0.1.3 (``dab_demod``, ``dab_demod_eco``), "kit" revision 0.1.4
(``dab_demod_kit``, ``dab_demod_eco_kit``).

========================  ==========  ==========  ==========  ==========
Mode, corner, check       R1.0 0.1.3  R1.0 0.1.4  ECO 0.1.3   ECO 0.1.4 
========================  ==========  ==========  ==========  ==========
func, slow, setup         +0.633      +0.232      +0.633      +0.232    
func, slow, hold          +0.329      +0.243      +0.329      +0.289    
func, typical, setup      +2.416      +2.235      +2.416      +2.235    
func, typical, hold       +0.190      +0.109      +0.190      +0.142    
func, fast, setup         +3.091      +2.949      +3.091      +2.949    
func, fast, hold          +0.110      +0.037      +0.110      +0.059    
shift, slow, setup        +1.414      +1.313      +1.412      +1.312    
shift, slow, hold         +0.282      +0.142      +0.329      +0.290    
shift, typical, setup     +2.371      +2.294      +2.371      +2.294    
shift, typical, hold      +0.143      +0.049      +0.190      +0.143    
shift, fast, setup        +2.890      +2.822      +2.890      +2.822    
shift, fast, hold         +0.058      -0.016      +0.110      +0.063    
capture, slow, setup      +0.633      +0.232      +0.633      +0.232    
capture, slow, hold       +0.329      +0.243      +0.329      +0.289    
capture, typical, setup   +2.416      +2.235      +2.416      +2.235    
capture, typical, hold    +0.190      +0.109      +0.190      +0.142    
capture, fast, setup      +2.953      +2.931      +2.953      +2.931    
capture, fast, hold       +0.107      +0.037      +0.110      +0.059    
========================  ==========  ==========  ==========  ==========

=============================  ===================  ===============================
Figure                         Release 1.0          ECO
=============================  ===================  ===============================
Delay cells (hold buffers)     367                  466, 99 added
Placed cells                   58,638               58,737
Cells moved, resized, removed  none                 none
Nets rerouted                  none                 219
Global-route overflow          3 tracks, 3 edges    unchanged, no full global route
Router DRC                     0                    0
Kit DRC with extra rules       0 (run 16)           0 (run 19, platform run)
Antenna (sign-off)             0                    0 in both runs
Antenna decks, kit and strict  0 and 0 (run 17)     0 and 0 (run 20)
=============================  ===================  ===============================

Not run or not judged
---------------------

- Run 18 ran the timing group only. Its layout is release 1.0's, whose other
  checks passed in run 17.
- The ECO gave a delay cell to every endpoint under 0.06 ns in its own
  sessions. The sign-off on 0.1.4 reads +0.059 ns at its worst endpoint (func
  and capture, fast), just under that margin. We did not trace which endpoint
  that is, nor the picosecond between the two timers.
- The run on 0.1.4 in run 19 left DRC out (``--only`` every other group),
  because DRC reads only the GDS, which is the one that the platform run
  checked with the kit's extra rules.
- No functional change was made, so the testbench is the locked one.
- ``eco/select_pins.py`` was seen to stop on a bad input: on an empty timing
  log it exits 1 ("holds no timing result"), and with a setup floor of 7.4 ns
  it refuses all 99 endpoints and exits 1.
- The ECO's make rules follow file dates, not content as the flow's stamps
  do, so an edit to ``eco/eco.mk`` alone reruns the stage.
