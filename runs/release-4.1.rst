Release 4.1
===========

Release 4.1 repairs release 4.0's phase reference and lays the block out
again on the same outline. A PRS that lost bins had served as the phase
reference, so data symbols after it were delivered with wrong soft bits.
This record covers the repair, the layouts of runs 46 to 48, the release
run 49 and the release run 50, which signs the same layout off again with
the locked bench that runs the case of ``reset_dsp_prs`` inside
``reset_dsp``.

Fault and repair
----------------

``rst_dsp_n`` held from before a PRS's bin 0 to its bin 300 clears the FIFO's
write side, so the input stage drops the PRS's first bins and moves
``start`` to the first word it writes afterwards, with ``damaged`` set.
Release 4.0's ``dsp_core`` took any PRS start that entered as the reference
and raised ``LOCKED`` with it. The PRS then rewrote only the carriers it
still had, and the data symbols after it were equalized against stale
estimates and demapped against stale previous-symbol words. The locked
bench's new run ``reset_dsp_prs`` shows it on release 4.0's RTL with 11
errors: both data symbols after the cut PRS were delivered, and
``SYMCOUNT`` read 4 for 2. A PRS that loses bins to a full FIFO does the
same, with its start moved or intact.

In release 4.1 a PRS start withdraws the reference, and only a PRS whose
last carrier enters without ``damaged`` gives it back and raises
``LOCKED``. The input stage marks every word after a lost bin damaged until
the next start, so a PRS that lost a bin ends with a damaged last word, or
with none where its last bins were lost. ``reset_dsp_prs`` passes at 3, 5
and 7 taps, and every other bench run and tap run passes as before.

The sign-off's bench holds at most twelve runs, and ``design.json`` already
holds twelve. With ``reset_dsp_prs`` as a thirteenth, the design check
failed (``bench/runs: 13 runs (at most 12)``), so the run is an extra bench
of the sign-off, which counts for mutants and coverage but not at a release,
and ``make test`` runs it at 3, 5 and 7 taps. The sign-off's draw then left
survivor 33, which keeps the reference through a PRS start. No bench run
lets a PRS lose bins while a reference stands, since a reset of either
domain clears the reference anyway. ``make reference-sim`` feeds
``dsp_core`` alone a whole PRS, one that lost slot 900, one that lost its
last six slots and, after a reset, one that lost slots 0 to 299, each
followed by a data symbol. Release 4.0's ``dsp_core`` fails six of its
seven steps, and ``make reference-sim-fault`` shows it failing survivor 33.
The bench fault ``damaged_reference`` takes a damaged last word as whole,
and ``reset_dsp_prs`` fails it.

``make flow-ci`` also ended a mode's failed run without a status. Each run
now ends the recipe on a failure, and each log must hold ``ci: all passed``.

Layouts
-------

All three were built in the working build, from synthesis, and routed
with no overflow and no router violation. Figures are on cells 0.1.3 /
0.1.4.

====  ================================  ===================  ===================  =============================
Run   Change                            Setup                Hold                 Result
====  ================================  ===================  ===================  =============================
46    the repaired RTL                  +0.386 (0.1.3)       +0.111 (0.1.3)       electrical failed
47    46, SRAM input slew stage         +0.386 / +0.353 ns   +0.111 / +0.110 ns   spare plan no longer derived
48    47, spare plan derived again      +0.534 / +0.501 ns   +0.088 / +0.078 ns   taken
====  ================================  ===================  ===================  =============================

Run 46 failed the sign-off's electrical check at one pin in every mode::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_dsp_core.u_ce_ram1.u_macro/A_DIN[14] 0.6089 ns (at most 0.5952)

The routed repair had left an ``sg13g2_inv_1`` (``rebuffer6528``) driving
270 um into the pin. The flow's extraction read 0.543 ns there, under the
SRAMs' limit of 0.5952 ns, so the repair saw nothing to mend. The route
stage now ends with ``flow/sram_slew.tcl``: every SRAM input over the limit
less ``SLEW_MARGIN`` (0.476 ns) gets its driver sized up a step, and only
those nets are routed again. In run 47 it took ``rebuffer6528`` to
``sg13g2_inv_2``, and in run 48 two drivers into ``ce_ram1`` ``A_DIN[15]``
and ``A_DIN[16]`` (0.492 and 0.508 ns on the flow's extraction), and the
electrical check passed on both revisions.

Run 47's spare plan was release 4.0's, and ``make spare-plan-check`` failed
on it: the derivation now gives 94 modules. The repaired RTL synthesizes
the deinterleave ROM into 2,567 cells (release 4.0: 2,684), and its fence
is 249.3 x 578.3 um (249.3 x 608.0). The plan was derived again and
committed (9683aef), and run 48 was built with it.

Run 48's residue of the final proof holds 17 gate copies of the clock tree
(release 4.0: 12), written again by ``make equivalence-residue``; the
routed netlist is proved equal to the RTL at 1,886 of 1,886 points.

Release run
-----------

Run 49 is ``make signoff THREADS=12`` on a clean clone of 550799c with an
empty build folder. It exited 0 after 97 min 43 s, with a run of
continuous integration on another clone of the same commit beside it for
its first 16 minutes, the two correlator proofs of ``tb/pending`` (4
threads each) later, and ``make views`` in the same clone for its last 13
minutes:

- **SIGNOFF PASS** on both cell revisions, first with ``--record`` (28
  passed, the kit's extra DRC rules, 0 markers) and then with ``--release``
  (29 passed). ``runs/signoff.csv`` holds the recorded figures. The end of
  the release pass on 0.1.4::

      PASS  gatesim      24 of 24 items passed, 1177 s
      PASS  mutants      2 of 2 items passed, 1249 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS dab_demod_kit: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

- Every project script passed: scan shift through 8 chains (6,335
  registers, 0 errors), the reset run, both clock controllers, the clock
  trees on both revisions, the clock nets across the middle row (0 of
  1,308), the floorplan check, the spare list (94 modules at their sites),
  idle power, the final proof against the RTL (1,886 of 1,886 points,
  residue 17 accounted for) and both antenna decks (0 markers each).

The final DEF is byte for byte that of run 48 in the working build (sha256
4ec18fec...), so the area report, the clock reports and the pictures of
the working build hold for run 49.

.. image:: routed.png

In the same clone ``make views`` built both view sets. ``make
check-views`` stopped at the first failure, and its remaining checks were
run one by one (``check-abstract``, ``clock-relation`` and all four on the
kit set):

- The constraints reproduce the sign-off within 0.0 / 0.1 ps with numbers
  and within 2.3 ps (0.1.3) and 7.6 ps (0.1.4) with reference registers, and
  the abstract matches the pin plan on both sets.
- ``clock-relation`` passes at every corner (its fast-corner limits are in
  the table below).
- The timing models fail their check. Every arc lies within 10 ps or 2% of
  flat timing but the setup arcs of two AXI address inputs::

      check-views-lib: largest difference +12.6 ps, AXI inputs setup at func slow (s_axi_awaddr[9])
      check-views-lib: outside 10 ps or 2%: func typ s_axi_awaddr[9] setup: model 0.4626 flat 0.4510
      check-views-lib: FAIL 6 arcs

  and 4 arcs on 0.1.4 (+12.3 ps). Release 4.0's largest were +7.0 and
  +8.5 ps, on the same group. The model's table at zero slew gives 0.4626 ns
  for a rising ``s_axi_awaddr[9]`` at func typ, while flat timing gives
  0.4510 ns in OpenSTA and 0.4508 ns in the router's own timer, from the
  netlist or from the routed database alike. So the gap lies in how the
  router writes the model, not in the timers. Its cause was not found. The
  model asks for more setup than the block needs, so a top that times with
  it errs on the safe side.

The five other doctored view checks (``check-abstract-doctored``, the three
``check-views-sdc-*-doctored`` and ``clock-relation-doctored``) then failed
their copies of release 4.1's views, as they must. ``check-views-lib-doctored``
was not run, since the check already fails on the real models. ``make
spare-eco-signoff`` gave SIGNOFF PASS on ``dab_demod_eco`` (29 passed, 40
min beside the view checks): spare module 3, 73.0 um away, takes the data
input of ``u_axi_regs.config_gain[0]``, 4 nets are rerouted with 0
violations, and the frozen check finds 0 changes, with the release's slack
(+0.534 and +0.088 ns on 0.1.3) and no DRC marker.

.. image:: spares-4.1.png

The spare modules in red, from ``make spares`` on run 48's layout, which
is run 49's.

Release run 50
--------------

The locked bench now runs the case of ``reset_dsp_prs`` inside the run
``reset_dsp``, after ``reset_dsp_run``, ``unlocked_run`` and
``overflow_burst_run``, from its own power-on reset, and the watchdog of
``reset_dsp`` is 1,200,000 ns; ``+test=reset_dsp_prs`` still selects the
case alone. The bench keeps twelve runs, so the extra bench of
``reset_dsp_prs`` and its ``tool:`` row in ``tb/pending`` were dropped
(d3c8cf0), and the sign-off's release bench, its gate simulations,
coverage and mutants run the case. ``make test`` keeps it alone at 5 and 7
taps. The RTL, constraints, flow and layout are run 49's.

Run 50 is ``make signoff THREADS=12`` on a clean clone of 8a1ea0b with an
empty build folder. It exited 0 after 113 min 33 s, with the two correlator
proofs of ``tb/pending`` (4 threads each) beside it for its first 33
minutes and a run of continuous integration on another clone for 14
minutes:

- The flow rebuilt the layout from synthesis to a final DEF byte for byte
  run 49's (sha256 4ec18fec...), so the layout, its figures and the views
  and metal-only rehearsal built on it in run 49 hold for run 50.
- **SIGNOFF PASS** on both cell revisions, with ``--record`` (28 passed) and
  then ``--release`` (29 passed). The recorded pass left
  ``runs/signoff.csv`` unchanged. From the recorded pass on 0.1.3::

      PASS  bench        18 of 18 items passed, 264 s
      PASS  coverage     3 of 3 items passed, 937 s
      PASS  mutants      2 of 2 items passed, 2231 s
      PASS  gatesim      24 of 24 items passed, 1896 s
      SIGNOFF PASS dab_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  and the end of the release pass on both::

      SIGNOFF PASS dab_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      SIGNOFF PASS dab_demod_kit: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

- The bench passed its twelve runs on the RTL of both sets, ``reset_dsp``
  among them, in 10.9 and 9.8 s of simulation for all runs together on the
  two sets (run 49: 9.6 and 10.3 s). The gate simulations passed ``test=reset_dsp`` with the rest on the
  synthesized and the final netlists, from all four starts (seed1, seed2,
  seed3, ones).
- Coverage is 99.87% of lines and 99.89% of branches, and mutants 27 of 30
  and 19 of 20, as in run 49, with the same survivors 11, 32, 33 and 104.
  Survivor 33 keeps the reference through a PRS start. The bench's case
  resets ``clk_dsp``, which clears the reference anyway, so the case cannot
  catch it; ``make reference-sim-fault`` still does.
- Every project script passed with run 49's figures: scan shift through 8
  chains (0 errors), the reset run, both clock controllers, the clock trees
  on both revisions, the clock nets across the middle row, the floorplan
  check, the spare list, idle power (4.288 and 4.326 mW), the final proof
  against the RTL (1,886 of 1,886 points, residue 17 accounted for) and
  both antenna decks.

Before and after
----------------

Run 45 is release 4.0's release run (ff4be96). Figures are on cells 0.1.3 /
0.1.4 where two are given.

Worst slack by mode and corner, in ns (``scripts/slack_table.py`` on run
49's recorded reports; run 45's from ``runs/release-4.0.rst``):

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup, run 45    Setup, run 49    Hold, run 45     Hold, run 49
=======  ======  ===============  ===============  ===============  ===============
func     slow    +0.407 / +0.265  +0.534 / +0.501  +0.329 / +0.310  +0.316 / +0.288
func     typ     +2.850 / +2.748  +2.812 / +2.718  +0.191 / +0.189  +0.185 / +0.166
func     fast    +3.379 / +3.296  +3.371 / +3.294  +0.110 / +0.100  +0.088 / +0.078
shift    slow    +1.033 / +0.979  +1.113 / +1.048  +0.329 / +0.310  +0.316 / +0.288
shift    typ     +2.179 / +2.141  +2.344 / +2.316  +0.191 / +0.189  +0.184 / +0.165
shift    fast    +2.807 / +2.775  +2.882 / +2.858  +0.110 / +0.100  +0.088 / +0.078
capture  slow    +0.407 / +0.265  +0.534 / +0.501  +0.329 / +0.310  +0.316 / +0.288
capture  typ     +2.269 / +2.232  +2.262 / +2.226  +0.191 / +0.189  +0.185 / +0.166
capture  fast    +2.824 / +2.795  +2.824 / +2.796  +0.110 / +0.100  +0.088 / +0.078
=======  ======  ===============  ===============  ===============  ===============

==========================================  ==========================  ==========================
Figure                                      Run 45                      Run 49
==========================================  ==========================  ==========================
skew ``clk_dsp``, widest mode and corner    0.094 / 0.097 ns            0.099 / 0.111 ns
skew ``clk_fft``                            0.053 / 0.069 ns            0.047 / 0.057 ns
skew ``clk_cfg``                            0.015 / 0.016 ns            0.018 / 0.018 ns
insertion, latest (shift, slow)             2.234 / 2.259 ns            2.242 / 2.265 ns
capture against functional (``clk_cfg``)    123 / 124 ps                125 / 126 ps
Gray pointer skew at the data pins, slow    0.560 / 0.656 ns            0.342 / 0.437 ns
``clk_cfg`` may lead ``clk_dsp``, fast       0.525 / 0.475 ns            0.518 / 0.473 ns
``clk_cfg`` may lag ``clk_dsp``, fast        0.540 / 0.497 ns            0.554 / 0.513 ns
power, sustained workload                   45.511 / 46.199 mW          45.574 / 46.254 mW
idle power                                  4.18 / 4.21 mW              4.29 / 4.33 mW
static IR drop, VDD                         0.066% / 0.067%             0.075% / 0.076%
routed wire length                          3,168,303 um, 433,363 vias  3,150,547 um, 430,504 vias
utilization, routed (sign-off)              55.59%                      55.53%
cells from synthesis (sign-off)             48,024                      47,798
placed cells with spares (sign-off)         59,740                      59,234
spare modules                               93                          94
hold cells (by origin, routed)              2,184                       1,800
==========================================  ==========================  ==========================

The worst setup path now runs from ``u_sb_ram1``'s read into
``u_out_stage.landed1[31]`` (+0.534 ns on 0.1.3), where run 45's ran from
the stage registers through the fenced deinterleave ROM. The worst hold is
in capture at the fast corner, from ``u_out_stage.carrier_llr[5]`` into
``u_sb_ram1`` ``A_DIN[13]`` (+0.078 ns on 0.1.4), an SRAM input in capture,
which the flow's repairs do not time. It clears the +0.059 ns target with
fewer hold cells than run 45 had.

Not checked
-----------

- ``make power-breakdown`` was not run on release 4.1.
- The stall figure of about 1,700 ``clk_dsp`` cycles in the interface
  description is a symbol period less the 768 reads of a bank. No stall
  sweep was run here to measure it.
- The spare plan's search is a heuristic, and proves no plan minimal.
- Coupling noise on the shared tie nets is judged by no check (review row
  S47).
- ``signoff lock`` was not rerun on the earlier release commits; against
  the present lock their limits or locked bench differ, as the README states.
