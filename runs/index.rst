Runs
====

Every run here was made on this machine with 8 threads, except run 13 with 4;
in runs 16 to 20 the flow ran at 8 threads and the sign-off at 10 (run 18 at 6),
in runs 21 to 24 the flow at 8 and each revision's sign-off at 6, side by side,
and in runs 28, 31, 33 to 36, 45, 49 and 50 the flow at 12 and each revision's sign-off at 6 (run 33's metal-only change at 8); in runs 42 to 44 each revision's sign-off ran at 3 or 4, and in run 48 at 5.
Timing is at the slow corner (1.08 V, 125 C) in functional mode, with ideal
clocks, 5% derates and the specification's uncertainties. Area is standard-cell area from synthesis, macros
excluded (the eight macros add 848,907 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - 01 synth-5taps
     - (RTL before 35b9bbc)
     - synthesis
     - +0.36 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 51,761 cells / 756,217 um2
   * - 02 place-5taps-plain
     - (RTL before 35b9bbc)
     - detailed placement
     - clk_dsp -1.30
     - -18.96
     - not run
     - not run
     - not run
     - 57,081 instances
   * - 03 place-5taps
     - (RTL before 35b9bbc)
     - detailed placement
     - clk_dsp +0.747, clk_fft +1.486, clk_cfg +3.989
     - 0
     - not run
     - not run
     - not run
     - 57,081 instances
   * - 04 place-3taps
     - 962b2f2
     - detailed placement
     - clk_dsp +0.566, clk_fft +1.850, clk_cfg +4.199
     - 0
     - not run
     - not run
     - not run
     - 50,758 cells / 735,810 um2; 56,018 instances

   * - 05 route-first
     - (flow before b48ee5b)
     - global route
     - CTS +0.699
     - 0
     - +0.100 (CTS)
     - 88 tracks on 82 edges
     - 1,539 (Metal5 spacing)
     - 56,018 instances
   * - 06 route-extracted
     - (flow before b48ee5b)
     - detailed route
     - +0.599
     - 0
     - +0.330 slow, +0.111 fast
     - 0
     - 0
     - 58,362 cells
   * - 07 final
     - b48ee5b
     - GDS
     - func +0.482 slow, +2.991 fast; shift -11.889; capture -10.768
     - shift -23.1, capture -74.1
     - +0.107
     - 0
     - 0
     - 58,362 cells, 0.891 mm2, 53.3%
   * - 08 final-constraints
     - 6569f18
     - GDS (layout of run 07)
     - see the whole sign-off record
     -
     -
     - 0
     - 0
     - 58,362 cells
   * - 09 whole sign-off
     - b48ee5b layout, 6569f18 constraints
     - GDS, every check
     - +0.482
     - 0
     - +0.107
     - 0
     - 0 (kit DRC, extra rules), 0 router
     - 58,362 cells, 53.3%
   * - 10 trunks-gate-copy
     - ffdbee6
     - GDS
     - func +0.557 slow (sign-off +0.298), +3.043 fast; shift +2.268; capture +0.557
     - 0
     - +0.055
     - 1 track on 1 edge (free tracks)
     - 0
     - 58,461 cells; 1 clock net past ce_ram2
   * - 11 trunks-root-copy
     - (ffdbee6 and a copy of the clk_dsp root gate, not kept)
     - GDS
     - func +0.630 slow; shift -2.201 slow, -0.729 fast
     - shift -2.201
     - +0.081
     - 1 track on 1 edge (free tracks)
     - 0
     - 1 clock net from outside the channel
   * - 12 trunks-root-tap
     - (ffdbee6 and a buffer in the channel for the two held_word registers,
       not kept)
     - clock tree
     - func +0.561 slow (tree)
     - 0
     - +0.048 (tree)
     - not run
     - not run
     - 1 clock net from south of ce_ram2
   * - 13 trunks-stray-move
     - ea5e196
     - GDS
     - func +0.584 slow (sign-off +0.484), +2.969 fast; shift +2.294; capture +0.584
     - 0
     - +0.076
     - 1 track on 1 edge after the repairs (free tracks), 0 before them
     - 0
     - 21 cells fewer than run 10; no clock net across the row outside the channel
   * - 14 hand-off constraints
     - b48ee5b layout, 46d1b3f constraints
     - hand-off views
     - within 1.3 ps of the sign-off, every mode and corner
     -
     - within 0.4 ps
     -
     -
     - 58,362 cells
   * - 15 input-antennas
     - 1b37117
     - GDS
     - func +0.613 slow, +3.098 fast; shift +2.219; capture +0.613
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0 router; antenna decks 0 (kit and strict)
     - 58,530 instances, 146 of them input diodes
   * - 16 closing sign-off
     - f4e88c5
     - GDS, every check, from a clean clone
     - +0.633 (func slow)
     - 0
     - +0.058 (shift fast)
     - 3 tracks on 3 edges after the repairs (free tracks)
     - 0 (kit DRC, extra rules), 0 router, antenna decks 0
     - 58,638 cells, 53.3%, SIGNOFF PASS
   * - 17 release 1.0
     - 9e2caec
     - GDS, every check with the release bars, and the hand-off views, from a clean clone
     - +0.633 (func slow)
     - 0
     - +0.058 (shift fast)
     - as run 16 (the routed DEF is the same)
     - 0 (kit DRC, extra rules left out by the release), 0 router, antenna decks 0 (kit and strict)
     - 58,638 cells, SIGNOFF PASS
   * - 18 release 1.0 on cell Liberty 0.1.4
     - cc64917 configuration, 9e2caec layout
     - timing sign-off on the kit folder's views
     - +0.232 (func slow)
     - 0
     - -0.016 (shift fast), 2 endpoints
     - as run 17
     -
     - 58,638 cells, SIGNOFF FAIL (slack)
   * - 19 hold ECO
     - ba292ef
     - ECO on the routed database, every check on both cell revisions
     - +0.633 (0.1.3), +0.232 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.059 (0.1.4)
     - 3 tracks on 3 edges, from release 1.0's global route; the ECO reroutes 219 nets incrementally
     - 0 (kit DRC, extra rules, 0.1.3 run), 0 router
     - 58,737 cells (99 delay cells added), SIGNOFF PASS on both
   * - 20 release 1.1
     - b920432
     - GDS, ECO, every check with the release bars on both cell revisions, and both view sets, from a clean clone
     - +0.633 (0.1.3), +0.232 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.059 (0.1.4)
     - as run 19 (the ECO's DEF is the same)
     - 0 (kit DRC, extra rules left out by the release), 0 router, antenna decks 0 (kit and strict)
     - 58,737 cells, SIGNOFF PASS on both
   * - 21 gated layout
     - cb16800
     - GDS, every check on both cell revisions, one plain pass
     - +0.618 (0.1.3), +0.528 (0.1.4), func slow
     - 0
     - +0.111 (0.1.3), +0.102 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules), 0 router
     - SIGNOFF FAIL on both (power goals 48.824 and 49.535 mW, record)
   * - 22 delay-line rings
     - 58f4cb9
     - GDS, every check on both cell revisions, one plain pass, project scripts
     - +0.383 (0.1.3), +0.206 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.104 (0.1.4)
     - 2 tracks on 2 edges (free tracks)
     - 0 (kit DRC, extra rules), 0 router
     - SIGNOFF FAIL on both (record alone), power 46.466 and 47.173 mW; 3 clock nets across the middle row
   * - 23 release 2.0
     - 72c8730
     - GDS, every check with --record and then the release bars on both cell revisions, project scripts, both view sets, from a clean clone
     - +0.453 (0.1.3), +0.311 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.103 (0.1.4)
     - 4 tracks on 4 edges (free tracks)
     - 0 (kit DRC, extra rules in the recorded pass), 0 router
     - 59,929 cells, SIGNOFF PASS on both, power 46.165 and 46.868 mW; 5 clock nets across the middle row
   * - 24 release 2.0
     - a5e2807
     - GDS, every check with --record and then the release bars on both cell revisions, project scripts, both view sets, from a clean clone
     - +0.598 (0.1.3), +0.460 (0.1.4), func slow
     - 0
     - +0.111 (0.1.3), +0.109 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, antenna decks 0 (kit and strict)
     - 59,500 cells, SIGNOFF PASS on both, power 46.601 and 47.266 mW; 0 clock nets across the middle row
   * - 25 spares
     - 6a294c8
     - GDS, every check on 0.1.3
     - +0.526 (0.1.3), func slow
     - 0
     - +0.113 (0.1.3)
     - 0
     - 0 (kit DRC with extra rules), 0 router
     - 112 spare modules, 1,792 spare cells; SIGNOFF FAIL (electrical 314.2 fF on a gate enable, record); power 46.077 mW
   * - 26 copy enables
     - 2348fc0
     - GDS, electrical and slack on both revisions
     - +0.521 (0.1.3), +0.471 (0.1.4)
     - 0
     - +0.111 (0.1.3), +0.101 (0.1.4)
     - 0
     - 0 router
     - electrical passes on both
   * - 27 spares after review
     - b0b9644
     - GDS, electrical and slack on both revisions, structure and clocks on 0.1.3
     - +0.584 (0.1.3), +0.521 (0.1.4)
     - 0
     - +0.110 (0.1.3), +0.107 (0.1.4)
     - 0
     - 0 router
     - 97 spare modules, 1,649 spare cells, utilization 53.7%, tightest global-route area 96%
   * - 28 release 2.1
     - b681202
     - GDS, every check with --record and then the release bars on both cell revisions, project scripts, both view sets built, from a clean clone
     - +0.584 (0.1.3), +0.521 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.107 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router
     - 61,658 cells of which 1,649 spare, SIGNOFF PASS on both, power 45.941 and 46.647 mW; 0 clock nets across the middle row
   * - 29 views after release 2.1
     - 504efcb
     - both view sets rebuilt on run 28's layout with the reference registers picked as the sign-off picks them, make check-views; then the models judged in OpenSTA
     - +0.584 (0.1.3), +0.521 (0.1.4), from run 28
     - 0
     - +0.110 (0.1.3), +0.107 (0.1.4)
     - 0
     - not run
     - check-views passed on both sets; judged in OpenSTA, 54 hold arcs of the kit set's models were up to 38 ps optimistic
   * - 30 metal-only rehearsal
     - 63dcc4a (script trimmed after the run, same DEF)
     - make spare-eco-signoff on run 28's layout, without --record
     - +0.584 (0.1.3)
     - 0
     - +0.110 (0.1.3)
     - 0
     - 0 (kit DRC), 0 router
     - 30 checks passed, frozen included (0 cells added, moved or resized, 4 nets rerouted); record failed for want of --record
   * - 31 release 2.1
     - 40f66b4
     - GDS, every check with --record and then the release bars on both cell revisions, project scripts, both view sets built and checked, antenna decks, metal-only rehearsal, from a clean clone
     - +0.584 (0.1.3), +0.521 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.107 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - layout of run 28 byte for byte, SIGNOFF PASS on both, power 45.941 and 46.647 mW
   * - 32 release 2.2 trial
     - ec2fd98 (from the working tree just before it, with release 2.1's bench)
     - metal-only change on the working build, plain sign-off of both configurations, then a recorded pass of the 0.1.3 one
     - +0.584 (0.1.3), +0.521 (0.1.4)
     - 0
     - +0.110 (0.1.3), +0.107 (0.1.4)
     - 0
     - 0 (kit DRC), 0 router
     - every check passed; the plain pass failed the record for want of rows, the recorded pass passed; rows not kept
   * - 33 release 2.2
     - aae32be
     - release 2.1 rebuilt (DEF of run 31 byte for byte), metal-only change, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, both view sets built and checked, from a clean clone
     - +0.584 (0.1.3), +0.521 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.107 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, 8 spares used, 26 nets rerouted, 0 cells added or moved, power 45.949 and 46.655 mW
   * - 34 release 3.0
     - bef818c
     - synthesis to GDS, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, both view sets built and checked, from a clean clone
     - +0.641 (0.1.3), +0.526 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.104 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, 61,057 placed cells, clk_dsp skew 0.083 and 0.078 ns, power 46.194 and 46.891 mW; clk_fft skew 0.080 ns and 96 spare modules missed release 3.0's targets
   * - 35 release 3.0
     - fd3f911
     - synthesis to GDS, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, both view sets built and checked, from a clean clone
     - +0.673 (0.1.3), +0.527 (0.1.4), func slow
     - 0
     - +0.099 (0.1.3), +0.081 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, 60,878 placed cells, 97 spare modules, skew clk_dsp 0.076 and 0.075 ns, clk_fft 0.050 and 0.052 ns, power 46.340 and 47.035 mW; the kit views' reference constraints missed the sign-off by 10.8 ps
   * - 36 release 3.0
     - fcf9c02
     - synthesis to GDS, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, both view sets built and checked, from a clean clone
     - +0.667 (0.1.3), +0.521 (0.1.4), func slow
     - 0
     - +0.099 (0.1.3), +0.081 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, 60,851 placed cells, 97 spare modules, skew clk_dsp 0.102 and 0.086 ns, clk_fft 0.050 and 0.052 ns, power 46.313 and 47.008 mW, views checked on both sets
   * - 37 trial-4.0
     - c7f7471
     - synthesis to global routing on the derived outline of release 4.0, timed on both cell revisions
     - +0.447 (0.1.4), +0.635 (0.1.3), func slow, global-route parasitics
     - 0
     - +0.031 (0.1.4), +0.069 (0.1.3)
     - 1 track
     - not run
     - 48,032 cells after synthesis, 816,320 um2 at the floorplan (spares excluded), die 2555.04 x 1277.64 um
   * - 38 trial-4.0
     - 5aecf3a
     - as run 37 with three sites of ROM padding, to GDS, the sign-off's netlist checks
     - +0.503 (0.1.4), +0.747 (0.1.3), func slow, global-route parasitics
     - 0
     - +0.052 (0.1.4)
     - 0
     - not run
     - sign-off netlist checks errored on a tie net named like its cell
   * - 39 trial-4.0
     - 3d92882
     - as run 38
     - as run 38
     - 0
     - as run 38
     - 0
     - not run
     - gatesim 24 of 24, size, equiv, structure pass; rtl fails on bit numbers
   * - 40 trial-4.0
     - 3e653de
     - synthesis to GDS, timed on both cell revisions after the clock tree and global routing, the sign-off's netlist checks
     - +0.377 (0.1.4), +0.611 (0.1.3), func slow, global-route parasitics
     - 0
     - +0.030 (0.1.4), +0.070 (0.1.3)
     - 2 tracks
     - not run
     - gatesim, size, equiv, rtl, structure pass; 57,745 routed cells without spares
   * - 41 trial-4.0
     - 4809d2c
     - as run 40 with the deinterleave ROM fenced east of ps_ram2
     - +0.347 (0.1.4), +0.515 (0.1.3), func slow, global-route parasitics
     - 0
     - +0.018 (0.1.4), +0.079 (0.1.3)
     - 0
     - 0 router violations
     - gatesim, size, equiv, rtl, structure pass; 58,056 routed cells without spares; 0 clock nets across the middle row
   * - 42 closing-4.0
     - 3c6c56e
     - synthesis to GDS with release 4.0's derived spare plan; sign-off slack, electrical, power and IR
     - +0.407 (0.1.3), +0.265 (0.1.4), func slow, sign-off
     - 0
     - +0.110 (0.1.3), +0.100 (0.1.4)
     - 0
     - 0 router violations
     - 93 spare modules, reach 148.3 um; 2,233 hold cells; power 45.511 mW (0.1.3); IR failed on release 3.0's feed points
   * - 43 closing-4.0
     - 3c6c56e, routed repair without hold padding
     - to GDS; sign-off slack and electrical
     - +0.407 (0.1.3), +0.265 (0.1.4), sign-off
     - 0
     - +0.082 (0.1.3), +0.060 (0.1.4)
     - 0
     - 0 router violations
     - 841 hold cells; not taken, hold 1 ps over the target
   * - 44 closing-4.0
     - as run 43 with a routed hold margin of 0.14 ns
     - to GDS; sign-off slack and electrical
     - +0.407 (0.1.3), +0.265 (0.1.4), sign-off
     - 0
     - +0.099 (0.1.3), +0.060 (0.1.4)
     - 0
     - 0 router violations
     - 1,852 hold cells; not taken, the same SRAM input in capture
   * - 45 release 4.0
     - ff4be96
     - synthesis to GDS, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, both view sets built and checked, metal-only rehearsal signed off, from a clean clone
     - +0.407 (0.1.3), +0.265 (0.1.4), func slow
     - 0
     - +0.110 (0.1.3), +0.100 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, 59,740 placed cells, 93 spare modules, power 45.511 and 46.199 mW, idle 4.177 and 4.211 mW, 48,024 cells from synthesis
   * - 46 repair-4.1
     - a3e3ad2 (the repaired RTL)
     - synthesis to GDS; sign-off slack and electrical on 0.1.3
     - +0.386 (0.1.3), func slow, sign-off
     - 0
     - +0.111 (0.1.3)
     - 0
     - 0 router violations
     - electrical failed: ``ce_ram1`` ``A_DIN[14]`` at 0.609 ns of slew (at most 0.5952)
   * - 47 repair-4.1
     - 520f0e0 (SRAM input slew stage)
     - synthesis to GDS; sign-off slack and electrical
     - +0.386 (0.1.3), +0.353 (0.1.4), sign-off
     - 0
     - +0.111 (0.1.3), +0.110 (0.1.4)
     - 0
     - 0 router violations
     - electrical passed; not taken, the spare plan no longer the derivation's (94 modules)
   * - 48 repair-4.1
     - 9683aef (spare plan derived again)
     - synthesis to GDS; sign-off slack and electrical; final proof's residue written
     - +0.534 (0.1.3), +0.501 (0.1.4), sign-off
     - 0
     - +0.088 (0.1.3), +0.078 (0.1.4)
     - 0
     - 0 router violations
     - 94 spare modules; final DEF equal to run 49's
   * - 49 release 4.1
     - 550799c
     - synthesis to GDS, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, both view sets built and checked, metal-only rehearsal signed off, from a clean clone
     - +0.534 (0.1.3), +0.501 (0.1.4), func slow
     - 0
     - +0.088 (0.1.3), +0.078 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, 59,234 placed cells, 94 spare modules, power 45.574 and 46.254 mW, idle 4.288 and 4.326 mW, 47,798 cells from synthesis
   * - 50 release 4.1
     - 8a1ea0b (the locked bench's reset_dsp runs the PRS case)
     - synthesis to GDS, every check with --record and then the release bars on both cell revisions, project scripts, antenna decks, from a clean clone
     - +0.534 (0.1.3), +0.501 (0.1.4), func slow
     - 0
     - +0.088 (0.1.3), +0.078 (0.1.4)
     - 0
     - 0 (kit DRC, extra rules in the recorded pass), 0 router, 0 on both antenna decks
     - SIGNOFF PASS on both, final DEF equal to run 49's; bench 12 runs with reset_dsp_prs's case in reset_dsp, gatesim 24 of 24, mutants 27 of 30 and 19 of 20

Records: ``trial-place.rst`` (runs 01 to 04), ``route.rst`` (runs 05 to 08),
``signoff.rst`` (run 09), ``clock-trunks.rst`` (runs 10 to 13), ``views.rst``
(run 14, the views of run 16, and the typical corner on release 2.0's layout), ``input-antennas.rst`` (run 15),
``closure.rst`` (run 16), ``release.rst`` (run 17, release 1.0),
``library-revisions.rst`` (the two cell Liberty revisions), ``eco.rst`` (runs 18
and 19), ``release-1.1.rst`` (run 20, release 1.1), ``power-release-1.1.rst``
(where the power of release 1.1 goes), ``flow-2.0.rst`` (the flow of release
2.0), ``release-2.0.rst`` (runs 21 to 24, release 2.0), ``flow-2.1.rst`` (runs 25
to 27, the spare cells), ``release-2.1.rst`` (runs 28 to 31, release 2.1), ``release-2.2.rst`` (runs 32 and 33, release 2.2), ``equivalence.rst`` (the final netlist of run 24
against the RTL, and mutant 102), ``views-models.rst`` (hand-off timing models
and abstract of the layout of run 08), ``bench-checks.rst`` (the gate
probe, the gated-clock assertions and the correlator reads of review row S11,
after release 2.0), ``spares-2.2.rst`` (the spare checks on release 2.2's
metal-only change), ``clock-tree-3.0.rst`` (the clock-tree attempts of
release 3.0), ``alignment-3.0.rst`` (the ``clk_cfg`` and ``clk_dsp``
alignment budget) ``release-3.0.rst`` (runs 34 to 36, release 3.0), ``area-3.0.rst`` (where release 3.0's area goes) ``trial-4.0.rst`` (the area recovery and runs 37 to 41, the trial of release 4.0), ``hold-cells-4.0.rst`` (the hold cells of runs 36 and 41), ``release-4.0.rst`` (runs 42 to 45, release 4.0) and ``release-4.1.rst`` (runs 46 to 50, release 4.1). Timing in runs 05 to 08 and 10 to 13 is after the clock
tree, with propagated clocks, and from extracted parasitics after routing.
