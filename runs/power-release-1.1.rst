Power of release 1.1
====================

Release 1.1 (commit b920432) draws 57.28 mW on the flow platform's cell
Liberty (0.1.3) and 58.16 mW on the kit folder's (0.1.4), on the sustained
workload (``+test=workload``) at the typical corner. Release 2.0 must come
down to 48.7 mW and 49.4 mW, and is to do it mainly with clock gates. We
split the signed-off power by unit, class and clock domain, measured the duty
of every register group's load enable, and estimated each proposed gate from
those tables.

Inputs and commands
-------------------

The workload figures come from the sign-off's power group on the rebuilt
release 1.1 layout, in two folders of the main build: ``power/eco-platform``
and ``power/eco-kit`` (configurations ``signoff/dab_demod_eco.toml`` and
``signoff/dab_demod_eco_kit.toml``). A third, ``power/eco-idle``, holds the
whole ``regs`` run. The two workload folders, and the idle and window runs
below, were broken down with::

    make power-breakdown POWER_RUN=<folder>
    make power-gains POWER_RUN=<folder> POWER_REVISION=platform|kit

``scripts/power_split.tcl`` runs the folder's own power script in OpenROAD
twice on the same database, parasitics and activity. The first pass must give
every instance's power exactly as the sign-off's ``instances.tsv`` (it does,
on all 178,556 instances). The second pass sets every pin that carries no
clock in the functional mode to zero toggles, keeping its duty. What is left
in a register is the internal power of its clock pin, and the rest of the
register's power is its data part. ``scripts/power_breakdown.py`` then
attributes every instance:

- Registers and SRAMs go by their RTL names to the units of the
  specification's Size table. The SRAM rows hold the macros alone.
- A clock buffer, inverter, gate or mux (the sign-off's clock group) is
  split over the registers and SRAMs below it, in proportion to their count.
- A combinational cell goes to the units of the nearest registers that its
  output cone reaches. Where several cells are equally near, it takes the
  mean of their shares. Logic at
  SRAM pins counts with the unit around the SRAM. A cell whose cone reaches
  no register goes to the nearest registers of its input cone.
- Leakage is kept apart, whatever the cell.

The script fails on a missing file, an unparsed line, a re-run that differs
from the sign-off, or a table whose total is more than 5 uW off the
sign-off's ``power_mw``.

Where the power goes
--------------------

By class, in mW:

=======================  ============  ============  ===============
Class                    0.1.3         0.1.4         idle, 0.1.3
=======================  ============  ============  ===============
Clock network            7.88          8.29          4.20
Register clock pins      18.68         18.66         10.31
Register data            7.77          7.83          0.01
Combinational logic      9.16          9.58          0.02
SRAMs                    13.78         13.78         0.08
Leakage                  0.01          0.01          0.01
Total                    57.28         58.16         14.63
=======================  ============  ============  ===============

Clock pins and the clock tree together are 46% of the workload's power, and
the register data part is only 7.8 mW. Most registers are clocked far more
often than they load.

By unit, in mW (0.1.3 in detail, then the totals on 0.1.4 and idle):

========================  =====  =====  =====  =====  =====  =====  =====  =====
Unit                      Tree   Pins   Data   Comb.  SRAM   Total  0.1.4  Idle
========================  =====  =====  =====  =====  =====  =====  =====  =====
u_in_stage                0.25   0.58   0.42   0.39          1.65   1.68   0.98
u_prs_corr                1.63   4.23   0.29   0.71          6.85   6.98   6.11
u_cdc_fifo                0.81   1.82   0.20   0.39          3.23   3.29   3.13
u_fft_bridge              0.04   0.13   0.00   0.00          0.17   0.17   0.16
u_dsp_core (own)          1.58   3.60   2.10   1.25          8.53   8.66   0.73
u_chan_est                1.19   3.13   2.03   0.68          7.04   7.15   0.05
u_equalizer               0.48   1.13   1.28   2.34          5.24   5.41   0.02
u_cpe_loop                0.19   0.49   0.47   0.77          1.93   1.99   0.01
u_demapper                0.21   0.50   0.49   1.47          2.67   2.77   0.01
u_smooth_* (4)            0.32   0.84   0.33   0.08          1.56   1.59   0.01
u_doppler_est             0.06   0.16   0.05   0.05          0.31   0.32   0.00
u_ce_ram0/1/2                                         6.90   6.92   6.92   0.00
u_ps_ram0/1/2                                         3.72   3.73   3.73   0.00
u_out_stage               0.62   1.19   0.12   1.02          2.95   2.99   1.96
u_sb_ram0/1               0.01                        3.15   3.15   3.16   0.08
u_axi_regs                0.33   0.79   0.00   0.00          1.12   1.13   1.14
others                    0.14   0.08   0.00   0.00          0.22   0.22   0.22
Total                     7.88   18.68  7.77   9.16   13.78  57.28  58.16  14.63
========================  =====  =====  =====  =====  =====  =====  =====  =====

Leakage (13 uW in all) is left out of the columns but counted in the totals.
On 0.1.4 the clock tree draws 0.41 mW more and the combinational logic
0.42 mW more, and the registers and SRAMs draw the same.

By clock domain, in mW:

=======  =====  =====  =====  =====  =====  =====  =====
Domain   Tree   Pins   Data   Comb.  SRAM   0.1.3  0.1.4
=======  =====  =====  =====  =====  =====  =====  =====
clk_dsp  4.82   11.18  6.89   7.68   13.78  44.37  45.00
clk_fft  2.73   6.71   0.88   1.48   0.00   11.79  12.02
clk_cfg  0.33   0.79   0.00   0.00   0.00   1.12   1.14
=======  =====  =====  =====  =====  =====  =====  =====

The bench toggles ``scan_clk`` at 25 MHz, but in the functional mode it
reaches only its input buffer and the three clock muxes, about 3 uW.

Load enables
------------

Registers are grouped by RTL name without bit indices (289 groups). For each
flop the script takes the logic cone in front of D (up to 12 inputs) and
looks for a net, or a select and its inverse from two buffer trees (same
toggle rate, same duty), that makes D equal to Q. That net is the load
enable, and its duty in the simulation of the final netlist gives the
fraction of time the flop loads. A flop without one loads on every edge of
its clock, and its clock's duty is given instead (0.585 behind
``u_dsp_core.u_datapath_gate``). The saving assumes that a register's
clock-pin power scales with the share of clock edges that a gate on its
enable lets through, which is an estimate. The heaviest groups on 0.1.3:

==========================================  =====  =====  =====  ======  ======  =====
Group                                       Flops  Power  Pins   Enable  Clock   Saved
==========================================  =====  =====  =====  ======  ======  =====
u_cdc_fifo.memory                           504    1.82   1.67   0.099   1       1.49
u_chan_est.estimate_line                    432    1.50   1.01   none    0.585   0
u_chan_est.candidate_line                   312    1.48   0.71   none    0.585   0
u_dsp_core.previous_line                    256    1.17   0.59   none    0.585   0
u_prs_corr.accumulator_imag                 234    0.99   0.95   0.158*  1       0.02
u_prs_corr.accumulator_real                 234    0.97   0.92   0.158*  1       0.01
u_prs_corr.correlation                      234    0.95   0.95   0.0001  1       0.94
u_dsp_core.received                         144    0.80   0.33   none    0.585   0
u_axi_regs.prs_correlation                  234    0.58   0.58   0.0001  1       0.58
u_dsp_core.estimate_landing                 192    0.56   0.49   none    0.585   0
u_dsp_core.stage_slot                       143    0.47   0.33   none    0.585   0
u_chan_est.sample_line                      96     0.47   0.22   none    0.585   0
u_dsp_core.combined_line                    96     0.47   0.22   none    0.585   0
u_chan_est.noise_line                       160    0.44   0.44   none    0.585   0
u_dsp_core.stage_address                    153    0.43   0.36   none    0.585   0
u_dsp_core.held_word                        63     0.42   0.25   0.581   1       0.10
u_in_stage.product                          60     0.39   0.20   none    1       0
u_in_stage.input_data                       48     0.33   0.15   none    1       0
u_dsp_core.previous_landing                 96     0.32   0.25   none    0.585   0
u_prs_corr.product_real/imag/common         150    0.69   0.59   none    1       0
u_prs_corr.sample_previous                  48     0.22   0.19   0.158   1       0.16
u_prs_corr.sample_now                       48     0.22   0.19   0.158   1       0.14
u_out_stage.spare_data                      32     0.17   0.16   0.0000  1       0.16
u_out_stage.sb_data                         32     0.15   0.13   0.121   1       0.12
u_out_stage.landed0                         32     0.15   0.14   none    1       0
u_out_stage.landed1                         32     0.16   0.14   none    1       0
==========================================  =====  =====  =====  ======  ======  =====

Power, clock pins and saving are in mW, the saving counting clock pins
alone. The accumulators of ``u_prs_corr`` (marked \*) have an enable in the
RTL, but it is folded into the adder, so only 5 and 2 of their 234 flops show
a hold mux.
``make power-breakdown`` writes every group to ``groups.tsv`` and every flop
with its enable net to ``flops.tsv``.

Idle
----

The ``regs`` run of the locked testbench checks the registers with the
clocks running and no symbols, then sends symbols, so the whole run
(47.68 mW in ``power/eco-idle``) is not idle. ``tests/idle_window.sv`` is a
second top-level module beside the bench. It watches the bench's resets and
``fft_valid`` by hierarchical reference, and ``make power-idle-window`` writes
the stretch from the release of the resets to the first FFT bin into
``signoff/idle_workload.toml``: 322.942 to 7424.574 ns. ``make power-idle``
then ran the power group alone::

    signoff run signoff/dab_demod_eco_idle.toml --only power -j 2 --out build/power-idle-platform
    signoff run signoff/dab_demod_eco_kit_idle.toml --only power -j 2 --out build/power-idle-kit

    note: activity is counted from 322.942 to 7424.57 ns of the run's 256815
    figures: power_mw=14.625     (0.1.3)
    figures: power_mw=14.811     (0.1.4)

The window is 7.1 us, 852 cycles of clk_dsp and 426 of clk_cfg. Idle power is
almost all clock (14.5 of 14.6 mW), which repeats every cycle, so the window
is long enough for a steady figure. The register checks over AXI fall inside
it, but their data and logic draw only about 0.03 mW. The datapath gate stays
shut, and what remains is the ungated clk_fft units (``u_prs_corr`` 6.1 mW,
``u_cdc_fifo`` 3.1 mW, ``u_in_stage`` 1.0 mW), ``u_out_stage`` (2.0 mW) and
``u_axi_regs`` (1.1 mW).

Expected gains
--------------

``scripts/power_gains.py`` applies each proposed gate to the tables of the
workload. A gate lets through a share of the clock edges that its registers
now see (the "open" column). Their clock-pin power falls in proportion, and
so does the tree below the gate: the clock cells whose sinks all lie behind
it, or, for a gate finer than the tree, the leaf buffers' share of its
flops. Each new gate costs about 5 uW at full rate, as the five gates of
release 1.1 draw. The open shares:

a. The unit gate is open while the correlator's input stage holds a PRS bin
   (duty 0.1575), while the peak search runs (0.0007) and in the cycle of its
   results (0.0001), so 0.158.
b. A gate per FIFO word opens on that word's write, the enable found in
   front of 498 of its 504 flops (mean duty 0.099).
c. ``prs_correlation`` and ``prs_peak`` load on a correlator report, and
   ``config_gain``, ``config_offset`` and ``llr_shift`` on their writes, all
   at a duty under 0.001.
d. Each bank's landing registers load after a read of their SRAM. A read is
   taken as the memory enable minus the write, since a write comes with the
   enable (duty 0.194 for each bank), so 0.331 of the datapath clock's
   edges.
e. ``landed0`` and ``landed1`` load after a read of ``u_sb_ram0`` (duty
   0.145) or ``u_sb_ram1`` (0.097).
f. ``u_dsp_core.stage_prs`` is high 0.157 of the time, and the three units
   would lose that share of their clock edges.
g. Of the groups left, only ``u_out_stage.spare_data`` (loaded almost never)
   saves more than 0.2 mW. ``u_out_stage.sb_data`` (0.16 mW) and
   ``u_dsp_core.held_word`` (0.15 mW) come next.

Data power falls only where the gated registers now change while they are
not needed. The enabled registers of b, c and g already hold their value
between loads, and the landing registers of d and e take the SRAM's output,
which holds between reads, so their data part is nil. For a and f,
``tests/prs_windows.sv``, a second monitor beside the bench,
finds when the PRS passes the correlator (526.958 to 21481.278 ns of the
workload) and the datapath (570.879 to 21497.553 ns), and ``make
power-windows`` runs the power group on the datapath's PRS stretch and on the
correlator's stretch without a PRS (21481.278 ns to the last bin at
125490.978 ns)::

    figures: power_mw=58.29     (PRS in the datapath, 0.1.3)
    figures: power_mw=60.74     (no PRS in the correlator, 0.1.3)

In the state that a gate would shut, the data power of its registers and of
the logic that they alone feed is scaled by the time in that state (0.842 for
a, 0.157 for f). Logic that also takes another unit's outputs keeps
toggling and is not counted. In the PRS the demapper's own registers hold.
Of the 0.91 mW that f would stop while the PRS passes, 0.25 mW is in the
loop's registers, 0.38 mW in the loop's logic and 0.20 mW in the demapper
logic that only the loop feeds.

On the workload, in mW (``make power-gains``):

====  ================================================  =====  =====  =====  =====  =====  ======  ======
Item  Change                                            Flops  Open   Pins   Tree   Data   Saved   0.1.4
====  ================================================  =====  =====  =====  =====  =====  ======  ======
a     u_prs_corr, one gate for the unit                 1059   0.158  3.56   0.94   0.01   4.51    4.55
b     u_cdc_fifo memory, a gate per word                504    0.109  1.49   0.36   0      1.85    1.86
c     u_axi_regs correlator copy and configuration      263    0.000  0.65   0.16   0      0.81    0.82
d     landing registers, a gate per bank                288    0.331  0.50   0.11   0      0.60    0.60
e     landed0 and landed1 on soft-bit reads             64     0.121  0.25   0.08   0      0.33    0.33
f     u_demapper, u_cpe_loop, u_doppler_est in the PRS  484    0.843  0.18   0.04   0.14   0.35    0.36
g     u_out_stage.spare_data on its enable              32     0.000  0.16   0.05   0      0.21    0.21
\     Total                                                                                8.66    8.74
\     After the gates                                                                      48.62   49.42
\     Goal                                                                                 48.70   49.40
====  ================================================  =====  =====  =====  =====  =====  ======  ======

The saved column is net of the new gates (under 0.015 mW for each item). The
tree column (item h) adds up to 1.74 mW of the 7.88 mW clock network on
0.1.3.

With these gates the workload comes to about 48.6 mW on 0.1.3, 0.08 mW under
the goal, and 49.4 mW on 0.1.4, 0.02 mW over it. That is no margin for an
estimate of this kind. Gates on ``u_out_stage.sb_data`` (0.16 mW) and
``u_dsp_core.held_word`` (0.15 mW) would add about 0.3 mW. The largest
blocks left are the delay lines of ``u_chan_est`` and ``u_dsp_core``
(``estimate_line``, ``candidate_line``, ``previous_line``, ``received``:
4.9 mW in their registers and 1.1 mW in their tree share), which load on
every datapath edge and have no enable to gate on.

On the idle window the same gates a to g would save about 9.6 mW and leave
about 5.1 mW, most of it from a (5.6 mW) and b (2.5 mW). That figure is
``scripts/power_gains.py`` on ``build/power-idle-platform`` with no windows,
since no PRS passes.

What was checked and what was not
---------------------------------

- The re-run of each power script matched the sign-off instance by instance,
  and every table adds up to ``power_mw`` within 5 uW, on all eight runs
  broken down (two workload, two idle, four windows).
- ``make power-breakdown-bad`` hands the script a copy of the run with
  ``instances.tsv`` cut at 6,000,000 bytes. It stops with exit 1 at
  ``instances.tsv:125386: unparsed line``. Cut at a line boundary
  instead (100,000 lines), the re-run check stops it, and a ``report.json``
  with ``power_mw`` raised by 0.02 mW fails the totals.
- Gains are estimates from average duties. Two enables active at once are
  not known from single duties, so where a register has an enable and a
  gated clock the smaller share is taken, which understates the saving.
- The whole workload was not re-run here, and its figures are the sign-off
  folders' of b920432. The idle and window figures come from this branch's
  configurations on the same layout (``build/eco``, ``build/synth`` and
  ``build/flow`` copied from the main build). The window configurations are
  written into ``build/windows`` by ``make power-windows`` and are not
  committed.
- The clock-pin part of f uses the workload's average. The PRS window's own
  figure for the same registers (1.48 mW while the PRS passes) would give
  0.23 mW instead of 0.18 mW.
