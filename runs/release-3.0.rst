Release 3.0 (run 34)
====================

Release 3.0 is a new tape-out of every mask, built again from synthesis on
release 2.2's outline, die area, pins, pin order, macro placement, power
grid, clocks, modes and locked limits. It carries release 2.2's RTL change
in ``rtl/`` itself (review rows S40 to S42), mends S43 in the RTL, budgets
the skew that the SoC may leave between ``clk_cfg`` and ``clk_dsp``, rebuilds
the clock trees to recover ``clk_dsp``'s skew (S44) and adds a hold-delay
cell to every spare module (S29).

Release 3.0 is commit bef818c, and its release run is run 34. On a clean
clone of that commit with an empty build folder, ``make signoff THREADS=12``
took 57 min 36 s and exited 0::

    SIGNOFF PASS dab_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dab_demod_kit: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded pass came first (29 passed on each, with the kit's extra DRC
rules, 0 markers), then the release pass. Every project script passed in
the same run:

- scan shift through all eight chains (957 shifts, 0 errors);
- the four-state reset run and both controller runs;
- the clock check on both revisions and the middle-row crossing check (0 of
  1,344 clock nets);
- the floorplan check and the spare list;
- idle power, 4.45 and 4.49 mW;
- the equivalence proof of the final netlist against the RTL (EQUIVALENT,
  1,886 of 1,886 compare points, 44 s, residue 31 of 31);
- both antenna decks, 0 markers (kit deck 626 s, strict copy 552 s).

In the same clone afterwards ``make views`` and ``make check-views`` passed
on both view sets (10 min). The constraints with numbers equal the sign-off
at every mode and corner, and those with reference registers lie within 1.2
ps (0.1.3) and 6.6 ps (0.1.4). The largest model difference is +11.5 ps
(0.1.3) and +10.9 ps (0.1.4) on the setup arc of ``s_axi_araddr[8]`` in func
at the slow corner, inside 2% of the arc. Every doctored view check failed
its spoiled copy, as it must (``check-views-sdc``, its endpoint and netlist
forms, ``check-views-lib``, ``check-abstract`` and ``clock-relation``).

The final DEF (sha256 574761d9...) is the one that the working build of the
same commit made. Commit 64f9f6a, after the release run, folds two sizing
loops of the clock-tree hook into one, and ``make gds`` then wrote the same
DEF byte for byte. Commit 3404c03 folds two steps of the bench's ``regs``
run into one task, and the sign-off's bench check and the monitor runs pass
as before. Commit e34877f reads parasitics through one proc in four timing
scripts, and the clock check, the clock relation and the hold-cell count give
the same figures on this layout. ``make clock-faults`` failed on this layout:
its SRAM fault at 2.800 ns broke the insertion limit but no longer the skew
limit (0.588 ns), so ce80f0c sets it to 3.000 ns, which breaks both, and the
target passes. The other later commits change records only.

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

In run 34 the sign-off's draw left the same survivors as release 2.2 (28 of
30 and 19 of 20, survivors 11, 32 and 102), and coverage was 99.871% of lines
and 99.891% of branches. The bench ran on the final netlists of both
revisions, 24 of 24 each. Two more tries of survivor 11's unit-level proof,
with a budget of 3600 s, ended undecided again (``runs/equivalence.rst``).

Clock alignment budget
----------------------

``constraints/func.sdc`` now carries 0.30 ns of inter-clock uncertainty
between ``clk_cfg`` and ``clk_dsp`` each way (``runs/alignment-3.0.rst``).
Repair closes it, and the sign-off's slack checks hold it. On run 34's layout
56 hold cells serve paths between the two clocks (25 from ``clk_cfg``, 31
from ``clk_dsp``, ``make clock-relation-holds`` on the working build of the
same layout), against 14 in a trial build without the budget.

The hand-off views of both sets (``make clock-relation`` in the same clone
after run 34) give these limits, and hold binds at every corner:

===================================  ==============  ==============
Limit at the pins                    Cells 0.1.3     Cells 0.1.4
===================================  ==============  ==============
``clk_cfg`` ahead, fast              0.513 ns        0.471 ns
``clk_cfg`` behind, fast             0.534 ns        0.499 ns
``clk_cfg`` ahead, typical           0.789 ns        0.739 ns
``clk_cfg`` behind, typical          0.870 ns        0.819 ns
``clk_cfg`` ahead, slow              1.298 ns        1.230 ns
``clk_cfg`` behind, slow             1.447 ns        1.380 ns
===================================  ==============  ==============

At the fast corner the lead binds from ``u_axi_regs.llr_shift`` into
``u_dsp_core.soft_bit_shift`` and the lag from ``u_out_stage.drop_count``
into ``u_axi_regs.s_axi_rdata``. At the slow and typical corners the lead
binds into ``u_out_stage.clear_seen``.

Clock trees
-----------

``runs/clock-tree-3.0.rst`` gives the attempts. Each SRAM clock pin has a
leaf of its own, no gate copy drives one register, and the free registers
are balanced to the gated ones on estimates that foretell extraction. A
narrowing pass sizes and pads the buffers on the paths to each domain's
earliest and latest sinks, within the clock slew limit, and runs again on
the routed wires. ``clk_dsp`` went from 0.328 / 0.347 ns to 0.083 / 0.078 ns.
``clk_fft`` did not meet release 2.2's figure. The power goal keeps the hooks
from new ``sg13g2_buf_16`` cells, and with those cells ``clk_fft`` had met
0.057 ns.

Spare cells
-----------

Every module now holds 18 cells, with an ``sg13g2_dlygate4sd3_1`` (S29). The
plan's rules gave 96 modules on release 3.0's placement, not 97: 9 along the
channel's mouths, 78 on the lattice, 7 for gaps and 2 for dense logic (3 on
the spare work's own build). Every point of the rows lies within 144.1 um of
a module, and starting utilization is 53.6%.

The metal-only rehearsal ran on the working build, whose final DEF equals
run 34's, with ``make spare-eco-signoff THREADS=3`` (37 min). It moved
``u_axi_regs.config_gain[0]``'s D pin behind the inverter pair of module 18,
129.8 um away, and rerouted 4 nets with 0 violations and 0 antenna nets. The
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
func     slow    +0.641        +0.526        +0.329        +0.325
func     typ     +2.811        +2.725        +0.191        +0.189
func     fast    +3.354        +3.275        +0.110        +0.104
shift    slow    +1.342        +1.302        +0.329        +0.325
shift    typ     +2.342        +2.314        +0.191        +0.189
shift    fast    +2.891        +2.863        +0.110        +0.104
capture  slow    +0.641        +0.526        +0.329        +0.325
capture  typ     +2.206        +2.165        +0.191        +0.189
capture  fast    +2.781        +2.749        +0.110        +0.104
=======  ======  ============  ============  ============  ============

Release 2.2 (run 33) gave +0.584 / +0.521 ns of setup at func slow and
+0.110 / +0.107 ns of hold at the fast corner, and no figure of the table
moved by more than 0.06 ns.

=========================================  =======================  =======================
Figure (cells 0.1.3 / 0.1.4)               Release 2.2 (run 33)     Release 3.0 (run 34)
=========================================  =======================  =======================
clk_dsp late skew, worst mode (ns)         0.328 / 0.347            0.083 / 0.078
clk_fft late skew, worst mode (ns)         0.052 / 0.057            0.080 / 0.080
clk_cfg late skew, worst mode (ns)         0.042 / 0.045            0.022 / 0.021
Insertion, worst, shift slow (ns)          2.351 / 2.405            2.261 / 2.290
Capture against functional, worst (ps)     within 150               117 / 118
clk_cfg may lead clk_dsp at the pins (ns)  0.164 / 0.125            0.513 / 0.471
clk_cfg may lag clk_dsp at the pins (ns)   0.263 / 0.221            0.534 / 0.499
Power, sustained workload (mW)             45.949 / 46.655          46.194 / 46.891
Idle power (mW)                            4.51 / 4.54              4.45 / 4.49
Clock network power (mW)                   6.008 / 6.225            5.954 / 6.169
Placed cells                               61,658                   61,057
Spare cells                                1,649 (8 in use)         1,728
Cells after synthesis                      49,769                   49,561
Registers                                  6,474                    6,475
Utilization, sign-off                      54.83%                   54.74%
Scan chains (registers)                    8 (6,464)                8 (6,465)
Wire length (um)                           2,977,319                3,070,545
Vias                                       438,351                  430,263
=========================================  =======================  =======================

The chains hold 319, 872, 872, 873, 872, 872, 893 and 892 registers. The
wire is 3% longer, on Metal2, Metal4 and Metal5 alike, and its cause was not
traced.

Not run or open
---------------

- ``clk_fft``'s skew misses release 2.2's figure (``tb/pending``).
- The spare plan gave 96 modules, one fewer than release 2.1's and 2.2's 97.
- The correlator survivors 11 and 32 stay with their ``tool:`` rows, and
  survivor 102 with its unit-level proof.
- The size estimate of about 32,000 placed instances stays missed.
- The rehearsal was signed off on the working build, not in run 34's clone,
  on the same final DEF.
