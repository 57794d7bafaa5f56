Release 3.0 (run 36)
====================

Release 3.0 is a new tape-out of every mask, built again from synthesis on
release 2.2's outline, die area, pins, pin order, macro placement, power
grid, clocks, modes and locked limits. It carries release 2.2's RTL change
in ``rtl/`` itself (review rows S40 to S42), mends S43 in the RTL, budgets
the skew that the SoC may leave between ``clk_cfg`` and ``clk_dsp``, rebuilds
the clock trees to recover ``clk_dsp``'s skew (S44), and places release
2.2's plan of 97 spare modules, each with a hold-delay cell (S29).

Release 3.0 is commit fcf9c02, and its release run is run 36. On a clean
clone of that commit with an empty build folder, ``make signoff THREADS=12``
took 62 min 47 s and exited 0::

    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dab_demod_kit: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded pass came first (29 passed on each, with the kit's extra DRC
rules, 0 markers), then the release pass. Every project script passed in
the same run:

- scan shift through all eight chains (957 shifts, 0 errors);
- the four-state reset run and both controller runs;
- the clock check on both revisions and the middle-row crossing check (0 of
  1,367 clock nets);
- the floorplan check and the spare list, with all 97 modules of the plan;
- idle power, 4.52 and 4.56 mW;
- the equivalence proof of the final netlist against the RTL (EQUIVALENT,
  1,886 of 1,886 compare points, 45 s, residue 30 of 30);
- both antenna decks, 0 markers (kit deck 707 s, strict copy 606 s).

In the same clone afterwards ``make views`` and ``make check-views`` passed
on both view sets (10 min 51 s). The constraints with numbers equal the
sign-off at every mode and corner, and those with reference registers lie
within 1.9 ps (0.1.3) and 8.8 ps (0.1.4). The largest model difference is
+13.1 ps (0.1.3) on the setup arc of ``s_axi_araddr[11]`` in shift at the
slow corner and +10.3 ps (0.1.4) on that of ``scan_en``, both inside 2% of
the arc. Every doctored view check failed its spoiled copy, as it must
(``check-views-sdc``, its endpoint and netlist forms, ``check-views-lib``,
``check-abstract`` and ``clock-relation``).

Earlier release runs
--------------------

Run 34 (commit bef818c) signed off but missed two of the release's targets:
``clk_fft``'s skew was 0.080 ns on both revisions, over release 2.2's 0.052
and 0.057 ns, and the plan's rules placed 96 spare modules where 97 were
asked for. Run 35 (commit fd3f911, 58 min 53 s) closed both with the plan of
release 2.2's sites and a routed pass that may grow clock buffers to the
largest size, and signed off. In the same clone ``make check-views`` then
failed on the kit set, whose constraints with reference registers missed
the sign-off by 10.8 ps at func and capture typical setup::

    check: FAIL reference func typ setup: 2.4978 ns against the sign-off's 2.5086 ns
    check: FAIL reference func typ setup endpoint u_out_stage.u_sb_ram0.u_macro/A_MEN: 2.4978 ns against the sign-off's 2.5086 ns

That form takes one register of each clock for every corner, and no
``clk_dsp`` register of run 35's tree tracked the three corners' own
registers closer than 13.8 ps. A register for each of ``-min`` and ``-max``
would have tracked them within 7.9 ps, but the timer keeps one reference pin
for a port's delays: a trial took the last one for both and missed by 36 ps,
so it was not kept. The routed pass had grown three ``clk_dsp`` buffers to
``sg13g2_buf_16`` although the domain met its figure. Commit fcf9c02 grows
buffers only in a domain over its figure, which is clk_fft alone, and the kit
set's register then tracks the corners within 8.8 ps
(``runs/clock-tree-3.0.rst``, attempt 21).

Run 36's final DEF (sha256 fbd80b87...) is the one that the working build
made at 5 threads, and the metal-only rehearsal ran on that build. Commit
ea8fc93, after the release run, has the routed pass's largest-size gate
measure the pass's own sinks, SRAM clock pins included, and ``make gds``
then wrote the same DEF byte for byte at 12 threads.

RTL and bench
-------------

Commit 6a98460 folds ``eco/rtl.patch`` and ``eco/bench.patch`` into ``rtl/``
and ``tb/``. Release 2.2's own commit aae32be keeps ``eco/`` and rebuilds
release 2.2.

S43 is mended in 0276961. ``AWREADY`` and ``WREADY`` are ``write_ready``
gated by a registered decode of a ``GAIN`` or ``OFFSET`` address and by
``config_hold``, so READY falls before a handshake in the cycle in which
``CFG_BUSY`` rises. The assertion ``accepted_while_idle`` states the rule.
Commit a5ebe55 drops the resend clear's ``config_write`` term, which the hold
left dead (a note of the review below).

The bench's ``config`` run now meets each of its 28 reset times after an even
and after an odd count of writes and resends, and it fails a write accepted
between the reset's arrival and its release. On release 2.2's RTL (``make
monitors-release22``, a copy of ``rtl/`` patched back and checked by sha256)
it fails after both counts::

    [767333000] ERROR GAIN write accepted at clk_cfg edge 1 after the arrival of rst_fft_n and before its release, so before the resend was acknowledged, after an even count of writes and resends, rst_fft_n fell 16.7 ns before it was presented
    [768183000] ERROR GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an odd count of writes and resends, rst_fft_n fell 16.7 ns before it was presented, STATUS 00000008, expected CFG_BUSY 0
           Time: 768098943  Scope: dab_demod_tb.dut.u_axi_regs.held_while_open

On ``rtl/`` it passes, with 23 of 28 writes held after each count. ``make
monitors-hold-fault`` shows the same run failing a register slave whose
hold follows ``CFG_BUSY`` alone, a hand mutant that had passed every bench
run.

The ``sink_stall`` run places each clear's drop at an offset from -3 to +3
``clk_dsp`` cycles and judges it at the ports, three times for each offset
and register. The monitor ``tests/clear_race.sv`` agrees on all 42 trials::

    dab_demod_tb: SB_OVERRUN clear trials at offsets -3 to 3: 3 3 3 3 3 3 3
    dab_demod_tb: DROPS clear trials at offsets -3 to 3: 3 3 3 3 3 3 3

On release 2.1's RTL (``make monitors-release21``) it fails at offset 0 on
both registers::

    [344158000] ERROR SB_OVERRUN clear: drop at offset 0 (bin 0 7.185 ns after a clk_dsp edge) reads 0 after the clear, expected 1

The changed RTL was read against the interface description before layout,
with a formal harness on ``axi_regs`` and short simulations. It gave no
serious finding. Its minor findings were documents that still called S43
open and the lack of a regression test for the odd count, both mended above.
Its notes, all judged harmless, were the dead resend term (removed), that the
fix relies on the master holding ``AWADDR`` as AXI requires, that
``AWREADY`` now passes through gates over seven ``clk_cfg`` registers, and
that a ``DROPS`` write clears whatever its ``WSTRB``, as before.

In runs 34 to 36 the sign-off's draw left the same survivors as release 2.2
(28 of 30 and 19 of 20, survivors 11, 32 and 102), and coverage was 99.871%
of lines and 99.891% of branches. The bench ran on the final netlists of
both revisions, 24 of 24 each.

The equivalence tool stayed undecided on survivor 11 at unit level in every
try, the last after about 440 s. Since it failed at that step, open tools now
stand in for it (``make correlator-proof``, ``runs/equivalence.rst``). prs_corr
and each of survivors 11 and 32 run side by side from one power-up state and
a reset, with the gate cell modelled as a latch, every register on its gated
clock and ``scan_en`` free. k-induction of depth 4 proves the sample
registers equal, and then every output, in 58 s for both. ``make
correlator-proof-fault`` shows the proof failing the mutant that holds
``sample_valid`` at 0 in the same enable, and a gate without its latch. Both
``tb/pending`` rows keep their ``tool:`` prefix, since the sign-off's draw
still cannot judge them, and now name that proof as the check that stands
in.

Clock alignment budget
----------------------

``constraints/func.sdc`` now carries 0.30 ns of inter-clock uncertainty
between ``clk_cfg`` and ``clk_dsp`` each way (``runs/alignment-3.0.rst``).
Repair closes it, and the sign-off's slack checks hold it. On run 36's layout
50 hold cells serve paths between the two clocks (17 from ``clk_cfg``, 33
from ``clk_dsp``, ``make clock-relation-holds`` on the working build of the
same layout), against 56 on run 34's and 14 in a trial build without the
budget.

The hand-off views of both sets (``make clock-relation`` in the same clone
after run 36) give these limits, and hold binds at every corner:

===================================  ==============  ==============
Limit at the pins                    Cells 0.1.3     Cells 0.1.4
===================================  ==============  ==============
``clk_cfg`` ahead, fast              0.543 ns        0.497 ns
``clk_cfg`` behind, fast             0.535 ns        0.493 ns
``clk_cfg`` ahead, typical           0.863 ns        0.806 ns
``clk_cfg`` behind, typical          0.847 ns        0.797 ns
``clk_cfg`` ahead, slow              1.464 ns        1.389 ns
``clk_cfg`` behind, slow             1.405 ns        1.335 ns
===================================  ==============  ==============

At every corner the lead binds from ``u_axi_regs.llr_shift`` into
``u_dsp_core.soft_bit_shift``. The lag binds from ``u_out_stage.sym_count``
into ``u_axi_regs.s_axi_rdata`` at the fast corner and from
``u_out_stage.drop_count`` at the others.

Clock trees
-----------

``runs/clock-tree-3.0.rst`` gives the attempts. Each SRAM clock pin has a
leaf of its own, no gate copy drives one register, and the free registers
are balanced to the gated ones on estimates that foretell extraction. A
narrowing pass sizes and pads the buffers on the paths to each domain's
earliest and latest sinks, within the clock slew limit, and runs again twice
on the routed wires. Only that routed pass may grow a buffer to
``sg13g2_buf_16`` or ``sg13g2_inv_16``, only in a domain over its figure
(``CLOCK_SKEW_TARGETS``) and only where the move narrows the domain, since
those cells chosen freely at the clock-tree stage had put the block over its
power goal. ``clk_dsp`` went from 0.328 / 0.347 ns to 0.102 / 0.086 ns and
``clk_fft`` from 0.052 / 0.057 ns to 0.050 / 0.052 ns. On run 34's tree,
before the routed pass could grow buffers, ``clk_fft`` was 0.080 ns on both
revisions. Run 35's, with buffers grown in ``clk_dsp`` too, gave ``clk_dsp``
0.076 / 0.075 ns.

``clk_fft`` meets release 2.2's 0.052 ns on 0.1.3 by 2 ps. The same spare
plan with run 34's hooks gave ``clk_fft`` 0.047 ns but ``clk_dsp`` 0.102
ns, so a change of placement alone moves these figures by more than that
margin.

Spare cells
-----------

The modules stand at the sites of release 2.2's 97 modules, which
``flow/spare_plan.csv`` holds (written by ``scripts/spare_plan.py`` from
release 2.2's final DEF). The rules that chose them in release 2.1 follow the
netlist and placement, and on release 3.0's they had given 96 modules. Every
module now holds 18 cells, with an ``sg13g2_dlygate4sd3_1`` (S29), so 8 of
them no longer fit at their site and moved by at most 5.76 um (module 87),
against a bound of one module width. The floorplan check and the spare list
hold the layout to the plan. Every point of the rows lies within 148.4 um of
a module (run 34: 144.1 um), and starting utilization is 53.6%.

The metal-only rehearsal ran on the working build, whose final DEF equals
run 36's, with ``make spare-eco-signoff THREADS=3`` (43 min). It moved
``u_axi_regs.config_gain[0]``'s D pin behind the inverter pair of module 9,
141.1 um away, and rerouted 4 nets with 0 violations and 0 antenna nets. The
sign-off gave ``SIGNOFF PASS dab_demod_eco: 30 passed``, with ``[frozen]``
ports, logic, placement, base layers, pins, pin order and outline held
against release 3.0's DEF (7 of 7). The spare list then faulted exactly the
four pins of the two inverters.

Against release 2.2
-------------------

Setup and hold of every mode and corner (``scripts/slack_table.py`` on the
two release passes):

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup 0.1.3   Setup 0.1.4   Hold 0.1.3    Hold 0.1.4
=======  ======  ============  ============  ============  ============
func     slow    +0.667        +0.521        +0.332        +0.326
func     typ     +2.626        +2.523        +0.193        +0.180
func     fast    +3.236        +3.156        +0.099        +0.081
shift    slow    +1.363        +1.301        +0.332        +0.326
shift    typ     +2.354        +2.312        +0.193        +0.180
shift    fast    +2.890        +2.859        +0.099        +0.081
capture  slow    +0.667        +0.521        +0.332        +0.326
capture  typ     +2.250        +2.211        +0.193        +0.180
capture  fast    +2.807        +2.777        +0.099        +0.081
=======  ======  ============  ============  ============  ============

Release 2.2 (run 33) gave +0.584 / +0.521 ns of setup at func slow and
+0.110 / +0.107 ns of hold at the fast corner, and run 34 +0.641 / +0.526 ns
and +0.110 / +0.104 ns. Hold on 0.1.4 at the fast corner gave up 23 ps
against run 34 and setup at the typical corner about 0.19 ns, both on paths
that the 97-module plan's placement moved (run 35 gave the same hold), and
both keep release 2.0's goals.

===========================================  =================  =================  =================
Figure (cells 0.1.3 / 0.1.4)                 Release 2.2        Run 34             Release 3.0
                                             (run 33)                              (run 36)
===========================================  =================  =================  =================
clk_dsp late skew, worst mode (ns)           0.328 / 0.347      0.083 / 0.078      0.102 / 0.086
clk_fft late skew, worst mode (ns)           0.052 / 0.057      0.080 / 0.080      0.050 / 0.052
clk_cfg late skew, worst mode (ns)           0.042 / 0.045      0.022 / 0.021      0.025 / 0.023
Insertion, worst, shift slow (ns)            2.351 / 2.405      2.261 / 2.290      2.244 / 2.273
Capture against functional, worst (ps)       within 150         117 / 118          122 / 123
clk_cfg may lead clk_dsp at the pins (ns)    0.164 / 0.125      0.513 / 0.471      0.543 / 0.497
clk_cfg may lag clk_dsp at the pins (ns)     0.263 / 0.221      0.534 / 0.499      0.535 / 0.493
Power, sustained workload (mW)               45.949 / 46.655    46.194 / 46.891    46.313 / 47.008
Idle power (mW)                              4.51 / 4.54        4.45 / 4.49        4.52 / 4.56
Clock network power (mW)                     6.008 / 6.225      5.954 / 6.169      6.171 / 6.385
Static IR drop, worst rail                   0.074% / 0.075%    0.055% / 0.056%    0.094% / 0.095%
Placed cells                                 61,658             61,057             60,851
Spare modules and cells                      97, 1,649          96, 1,728          97, 1,746
Cells after synthesis                        49,769             49,561             49,561
Registers                                    6,474              6,475              6,475
Utilization, sign-off                        54.83%             54.74%             54.71%
Scan chains (registers)                      8 (6,464)          8 (6,465)          8 (6,465)
Wire length (um)                             2,977,319          3,070,545          3,059,998
Vias                                         438,351            430,263            431,600
===========================================  =================  =================  =================

The chains hold 319, 872, 872, 873, 872, 872, 893 and 892 registers, as in
run 34. The clock network draws 0.22 mW more than in run 34, most of it the
buffers that the routed pass grew in clk_fft, and the block's power stays 97
and 112 uW inside the goals of 46.41 and 47.12 mW. Run 35, with buffers grown
in clk_dsp too, drew 46.340 and 47.035 mW. The wire is 3% longer than release
2.2's, on Metal2, Metal4 and Metal5 alike, and its cause was not traced. The
IR drop rose to 0.094% from run 34's 0.055% (release 2.2: 0.074%), far
inside the 3% limit, and was not traced either.

Not run or open
---------------

- The correlator survivors 11 and 32 keep their ``tool:`` rows, now with the
  open-tool proof as the check that stands in. Survivor 102 keeps its
  unit-level proof.
- The size estimate of about 32,000 placed instances stays missed.
- The rehearsal was signed off on the working build, not in run 36's clone,
  on the same final DEF.
- Thin margins: ``clk_fft`` meets release 2.2's figure on 0.1.3 by 2 ps, the
  spare plan's reach is 148.4 um against 150 um, and the kit set's reference
  constraints lie 8.8 ps from the sign-off against 10 ps. A later placement
  change can use any of them up.
- The routed pass chooses its moves on cell revision 0.1.4 alone. A pass
  that judged both revisions at once chose worse trees and was not kept
  (``runs/clock-tree-3.0.rst``).
