Equivalence of the final netlist
================================

We proved the netlist of release 2.0's routed layout (run 24, commit a5e2807)
equal to the RTL with ``make equivalence-final`` at 4 threads. The netlist is
written from the routed database with the clock trees, hold and repair
buffers, tie cells and the 146 input antenna diodes. The fillers, the scan
output ports with their 8 port buffers, and 16 clock gate copies are taken off
the copy. The reference leaves out the scan outputs, and scan_en and
test_mode are held at 0.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Compare points of the RTL
     - 1,886: 83 outputs, 171 sequential inputs, 1,632 SRAM pins
   * - Proved
     - 1,886, with the certificate accepted by the checker
   * - Undecided
     - 0
   * - Registers
     - 6,582 in the reference, 6,530 in the netlist
   * - Netlist edits
     - 16 clock gate merges, each listed in ``flow/equivalence_residue``
   * - Time
     - 39 s of proof, 40 s for the whole target, 1.4 GB peak

No point rests on random cycles. The 52 registers of the reference without a
partner (28 not found, 16 constant, 8 unobserved) are the same as in the proof
of the globally placed netlist, which the same job passes in 40 s. The proof
assumes that the reference powers up in whatever state serves, and it does
not look for glitches on clocks and resets.

Clock gate copies
-----------------

The clock tree hook copies clock gates whose registers call for more than one
gate. Left in the netlist, every copy was reported as a register without
partner, and the SRAM address pins of ``ce_ram0`` stayed open::

    diagnosis: registers without partner (clock gates): candidate u_cdc_fifo.g_word[5].u_gate.u_cell_copy1, ... and 12 more
    diagnosis: not decided (no-reset): u_dsp_core.u_ce_ram0.u_macro.A_ADDR[3] (796 gates over 15 inputs and registers), ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...

None of the checker's settings that we tried closed it:

.. list-table::
   :header-rows: 1

   * - Setting
     - Budget
     - Result
   * - mode replace
     - 900 s
     - exit 2, budget spent
   * - mode replace, cloned_gates allowed
     - 900 s
     - exit 2, budget spent
   * - mode replace, the three resets named, 2 cycles
     - 900 s
     - exit 2, no relation found
   * - mode replace, clock gates as enables
     - 900 s
     - exit 2, budget spent
   * - mode settled, cloned_gates allowed
     - 600 s
     - exit 2, budget spent
   * - registers paired, cloned_gates allowed
     - 600 s
     - exit 2 at once, 6,153 points on unpaired registers
   * - copies merged into their gates
     - 900 s
     - exit 0 in 39 s

The netlist script therefore merges each ``<gate>_copy<n>`` into its gate, and
only after it has traced CLK, GATE and SCE of both through buffers and delay
cells to the same nets. A copy then computes exactly what its gate computes,
except for the latch state before the clock is first low. The merge is a
checked edit and not part of the proof, so we list it as residue.

Spare cells and faults
----------------------

Spare cells of release 2.1 will stay in the netlist. We put three spare
modules (4 flops held in reset, a NAND2, NOR2, inverter, A21OI and MUX2, and
their tie cells) into a copy of the final netlist. The proof passed in 37 s,
with the 4 spare flops read as registers that nothing observes (6,534 in the
netlist). Two spare modules put into a copy of the routed database and
written by the router, with their open outputs left out of each instance,
gave the same pass in 40 s (``make equivalence-final-spares-db``). Nothing is
removed, so no spare needs a check of its own.

The checks were seen to fail:

- one AND2 swapped for an OR2 gives exit 1 in 56 s, at an address pin of
  ``sb_ram0``;
- a spare NOR2 wired to an input of the logic gives exit 1 in 33 s;
- a residue file without one of the merges fails the residue check.

Mutant 102
----------

Control mutant 102 holds sum_prs at 0 in the load condition of
``shift_waiting`` in ``doppler_est``. At the top we compared the reference of
the RTL with the synthesized mutant at 2 threads. In mode replace the checker
ended with exit 2 after 505 s, with ``shift_waiting`` apart and no run that
shows it at a port. With the three resets named (mode reset) it ended with
exit 2 after 539 s. Neither is a proof.

The module alone differs (exit 1 at ``shift[1]``), because its free inputs
can bring a first PRS carrier to the sum stage while two data symbols are
counted. In dsp_core the sum stage takes its flags from the update stage one
datapath tick later, under the same reset, so the PRS has already cleared the
count. ``tests/doppler_pipeline.sv`` wires the module the same way, and in it
``make equivalence-mutant`` proves the mutant equal to the original from reset
(6 outputs, 65 registers, 0.5 s). The synthesized mutant is proved against its
own RTL as well. Holding sum_first at 1 instead gives exit 1, so the harness
does not hide a real difference. The harness is taken to match dsp_core by
reading its stage registers, which was not proved.

Correlator gate mutants
-----------------------

Survivors 11 and 32 of the sign-off's mutant draw hold the enable of the
correlator's clock gate at 1, through ``finished`` and through ``!reset_n``.
Either way the enable becomes a constant 1, and synthesis gives the same
netlist for both. The draw was repeated on commit 504efcb with
``signoff run signoff/dab_demod.toml --only mutants -j 4`` (174 s), and left
the same three survivors.

We proved ``prs_corr`` alone, without a harness. Outside the enabled cycles
every gated register already holds what the free clock would load, whatever
the inputs do, so the claim needs nothing from the way dab_demod feeds the
unit. scan_en is left free. Each mutant is compared with the reference of the
original RTL and with its own, from one tick of reset with the clock gate
read as an enable (commit 099aa97, 4 threads)::

    make -k equivalence-correlator-mutants THREADS=4
    make equivalence-correlator-mutants-fault THREADS=4

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Compare points
     - Time
   * - Survivor 11 against the original
     - exit 2, undecided
     - 242 (239 outputs, 3 sequential inputs), none closed
     - 447 s, 1.6 GB
   * - Survivor 11 against its own RTL
     - exit 0, EQUIVALENT
     - 242, all proved
     - 3.2 s
   * - Survivor 32 against the original
     - exit 2, undecided
     - 242, none closed
     - 443 s, 1.6 GB
   * - Survivor 32 against its own RTL
     - exit 0, EQUIVALENT
     - 242, all proved
     - 3.6 s
   * - Fault, sample_valid held at 0
     - exit 1, difference at ``report``
     - 242
     - 16 s

Each design has 1,060 registers, the 1,059 flops and the latch of the gate.
The survivor target fails, as it must on exit 2, after 15 minutes. Both
undecided runs end with the input of the gate cell (``u_gate.u_cell``) as the
one point that differs, no run found that reaches an output, and the
search's time budget used up after 444 s. The tools README gives the lines.

The checker keeps the enable pin of the gate cell inside ``clock_gate`` as a
compare point even when clock gates are read as enables. The mutation changes
exactly that pin (0 in the original with reset_n high and every valid flag
low, 1 in the mutant), so the point can never close, although no run was
found that reaches an output. The original unit against its own netlist
passes the same job in 3.3 s. We did not edit the RTL to get round it.

Survivor 11 was also run by hand with other settings of the checker, each
with exit 2 and the same point open:

- clock gates read as cells, 300 s;
- clock gates as enables, 300 s;
- 4 ticks of reset, 150 s, also with unset registers coupled;
- mode replace with 4 ticks of reset, 150 s;
- unset registers chosen after the reset, 150 s, a let-off that would have
  weakened the claim.

The sweep that lists open points was refused (exit 4), since it wants paired
registers. A Lean proof given to the checker as a hint was not tried. The
two survivors therefore stay unproved at the unit level as well as at the
top.

In release 2.2's session ``make equivalence-correlator-mutants THREADS=2``
was run again on commit aae32be with the same checker, on the ``tool:`` rows
of both survivors. Survivor 11 against the original ended undecided again
(exit 2) after 498 s, with the search's budget used up and no relation found
between the registers; against its own RTL it passed (exit 0). The target
stopped there, so survivor 32 was not run again. The rows stay open.

In release 3.0's session survivor 11 was tried twice more against the
original, with ``make equivalence-correlator-mutant-11 THREADS=2`` on commit
0be7cdf and a copy of ``tools/equivalence_correlator.yaml`` that raised the
budget to 3600 s. Both ended undecided (exit 2), the first after 1,547 s and
the second after 1,393 s, each with the enable input of the gate cell as the
one point that parts and no run found that reaches it. The first run's
diagnosis proposed that registers which no reset sets be chosen after the
reset, so the second run added that setting, which lets something off, and
it did not decide either. The job file was left as it is, and the rows stay
open.

Correlator gate mutants with open tools
---------------------------------------

Since the checker stays undecided on survivors 11 and 32, we proved them with
Yosys and yosys-smtbmc (Yices) on commit 6af6c0d, one thread each::

    make correlator-proof
    make correlator-proof-fault

The target builds each mutant of ``prs_corr`` with the same sed line as the
equivalence targets and checks that the file changed. The original and the
mutant run side by side on shared inputs. Each register is exposed, the gate
cell is a behavioural latch on GATE or SCE while CLK is low, ANDed with CLK
(``tests/slgcp_model.sv``), and clk2fflogic puts every register on its own
gated clock. clk, reset_n, scan_en and the sample inputs are free at every
step, so scan_en is held neither way and inputs may change in either clock
phase. Both copies start from one arbitrary power-up state, with clk low and
reset_n asserted in the first step, after which reset_n is free as well.

The latch feeds back through the gated registers to its own enable, which
clk2fflogic cannot take, so Yosys rewrites it as a flop on the rising edge of
CLK, ANDed with CLK. ``correlator-proof-gate`` proves that form equal to the
latch behind one register with free inputs (ABC ``pdr``). The form differs
from the latch only while CLK is high from the start, which the miter rules
out.

The proof runs in two parts, each as k-induction of depth 4 with a base case
of the same depth. The first proves the sample registers equal. The second
lets the mutant read the original's sample registers, which the first part
allows, and proves the outputs equal at every step together with three
lemmas: the control, input, step, accumulator and peak registers agree, and
the product and difference stages agree while their valid flag is set. The
original keeps in those stages what a reset or the power-up left there, so
they may differ while idle. Without the shared samples the induction step
had not finished after 90 s, on two multiplier copies that SAT had to prove
equal.

.. list-table::
   :header-rows: 1

   * - Run
     - Survivor 11
     - Survivor 32
   * - Sample registers, base case
     - passed, 0.7 s
     - passed, 0.9 s
   * - Sample registers, induction
     - passed, 0.4 s
     - passed, 0.4 s
   * - Outputs and lemmas, base case
     - passed, 8.4 s
     - passed, 8.5 s
   * - Outputs and lemmas, induction
     - passed, 12.6 s
     - passed, 13.7 s

The whole target took 58 s. The miter holds 2,120 register bits (1,059 flop
bits and the gate latch in each copy) and 4,402 state bits after clk2fflogic.

The checks were seen to fail:

- with sample_valid held at 0 in the enable, the base case finds the sample
  registers apart in step 2, and a search over 24 steps that compares only
  the outputs finds them apart at step 10 (5 s);
- a gate without a latch, ``CLK && (GATE || SCE)``, differs from the latch
  in frame 1;
- with the gate cell as a plain wire the sample_valid fault passes all four
  runs, so that model would have proved any enable mutant.

The checker was tried once more on survivor 11 in the same session, with
``make equivalence-correlator-mutant-11 THREADS=4`` and the job file as it
stands (600 s budget). Against the original it ended undecided again (exit 2
after about 440 s, the gate cell's input the one point that differs, no run
reaching it), and against its own RTL it passed (exit 0). The target took
449 s and failed, as it must.

The proof covers prs_corr alone with a zero-delay model. It does not look at
glitches, setup or hold, and it says nothing about the gate cell beyond the
latch function.

Release 2.2
-----------

We proved the netlist of release 2.2's metal-only change (the ECO layout with
sha256 844aebc2, copied to ``build/release-2.2/layout/eco.odb``) against the
patched copy of the RTL with ``make equivalence-release22`` at 4 threads, on
commit e44c38e. The job and the 14 clock gate merges are those of release
2.1. The fault on release 2.1's own layout, which must differ, was run
first. The ECO layout against the patched copy with release 2.1's
``out_stage`` must not pass.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Compare points
     - Time
   * - ECO layout against the patched RTL
     - exit 0, EQUIVALENT, residue 14 of 14
     - 1,886, all proved
     - 25 s of proof, 26 s in all, 1.5 GB
   * - Release 2.1's layout (fault)
     - exit 1, difference at ``write_ready``
     - 1,886
     - 151 s of proof, 153 s in all, 1.6 GB
   * - ECO layout, release 2.1's ``out_stage`` (fault)
     - exit 2, undecided
     - none of 1,886 compared
     - 128 s of proof, 129 s in all, 1.5 GB

The checker counts 6,583 registers in the reference, with clear_seen the one
register bit that the reference of release 2.1's RTL lacks, and 6,724 in the
netlist with every spare flop. The ECO uses ``spare_4_flop_0`` for
clear_seen, on the clock leaf and reset buffer of the upper bits of
``drop_count``. Registers are free, so the proof names no partner for it. In
a run by hand with registers paired, which ends undecided on both layouts,
clear_seen is without partner on release 2.1's layout and paired on the ECO
layout, with ``spare_4_flop_0`` the one spare flop not reported dead.

The first fault shows only the write path. The checker stops at the first
difference (``s_axi_awready`` after 1,260 frames, through ``write_ready``),
so ``sb_overrun`` and ``drop_count`` were not reported there. clear_seen is
left without partner, which the fault target also requires. The second fault
covers ``out_stage`` only as an undecided run, and with the three resets
named for 2 ticks it ended undecided after 533 s as well. An ECO layout that
lost the ``out_stage`` part would therefore fail the target without a
difference to point at it.

Not run
-------

- ``make test`` and the sign-off. The netlist script writes the netlist of
  global placement byte for byte as before, and that proof passed by hand in
  40 s at 4 threads.
- Spare cells placed and routed by the flow. The spares of the database test
  are unplaced instances added to a copy.
- Scan mode, which the proof holds off.
