Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases through it. Each finding
below gives the failing case, its severity, the fix now in the specification,
and the test, assertion or run that covers it. Findings R1 to R16 come from the
first review, S1 to S6 from a second reading of the plan, S7 to S18 from a
review of release 2.0's clock-gating plan, S19 to S26 from a review of its
delay-line rings, S27 to S39 from a review of release 2.1's spare-cell plan
(which also read the first spared build), S40 to S43 from a reading of
release 2.1's RTL against the interface description, each reproduced by a
bench run before release 2.2 changed anything, S44 from the plan of release
3.0's clock trees, S45 to S53 from a review of release 4.0's area recovery
plan by a reviewer who had only the requirements and the specification with
the plan, and F1 to F3 from the first runs of the model, the
testbench and the reset simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One or two drain bubbles between back-to-back symbols put a read and a
       write-back on the same single-port bank whenever the bubble count is
       congruent to the write-back latency modulo 3.
     - serious
     - A carrier enters only on an advance whose phase equals its bank, so
       bubbles keep the bank schedule; write-back latency ``L mod 3 != 0``.
     - SVA assertion in ``dsp_core`` (no bank read and written in one cycle),
       on the workload run at 3, 5 and 7 taps
   * - R2
     - Soft-bit readout on advance stalls once a symbol drains, so the last
       symbol's beats wait for the next symbol.
     - serious
     - The readout has its own enable, independent of advance.
     - bench run ``isolated``
   * - R3
     - A nonzero offset breaks the slot-to-carrier order when slots are counted
       by arrival; an offset written mid-symbol shifts every later symbol.
     - serious
     - The input stage computes the slot from bin and offset; gain changes at a
       symbol start, offset at a PRS start; the edge rule uses segments.
     - bench runs ``frame`` at offsets -4, 0, +4, and ``regs`` (mid-symbol
       writes)
   * - R4
     - Odd data symbols lie on the diagonals, on an axis slicer's boundaries.
     - serious
     - Parity from the PRS; the loop adds an eighth turn on odd symbols and the
       update undoes it with 181/256.
     - bench ``frame`` runs: no LLR sign error on a clean channel, and a rotated
       channel
   * - R5
     - Beats of (I, Q) pairs are not the standard's stream order (EN 300 401
       clause 14.5).
     - serious
     - Write-side deinterleaving by the generated table, four positions a word,
       two reads a beat.
     - bench reference order from the model; ``FIGURE symbol_cycles``
   * - R6
     - A stalled sink had no defined outcome.
     - serious
     - A symbol without a free bank is dropped whole, with a sticky flag, a count
       and a gap in ``sb_sym_count``.
     - bench run ``sink_stall``
   * - R7
     - A reset of one domain alone corrupts the FIFO pointers.
     - serious
     - Either reset clears both pointers; bins are dropped in reset; clk_dsp waits
       for a symbol start.
     - bench runs ``reset_fft``, ``reset_dsp``
   * - R8
     - The capture window was shorter than the controllers' pulse latency, and a
       mux on ``scan_en`` could switch mid-pulse.
     - serious
     - Mux select and gate enable from the controller's state, gate shut while
       switching; protocol limits in the specification.
     - clock-controller simulation at the shortest limits
   * - R9
     - The clk_dsp trunk detoured around the middle SRAM row, about 2.3 mm.
     - serious
     - A channel of at least 200 um in the middle row over the clock roots,
       a copy of the datapath clock gate for its registers south of the row,
       and the few root-tree registers north of the row moved south of it
       before the tree.
     - floorplan check; clock-tree check on the routed layout (runs 10 and
       13), which passes insertion and skew; the crossing check (``make
       clock-crossings``) passes after the tree and after routing (run 13)
   * - R10
     - A 16 x 16 product and its sum do not fit one stage at the slow corner.
     - serious
     - A product and its sum always take separate stages.
     - placed timing at the slow corner (runs/)
   * - R11
     - The first data symbol's reference came from a stale estimate.
     - minor
     - The PRS writes the reference phase weighted by the fresh channel state.
     - bench ``frame`` runs after random memory contents
   * - R12
     - Shift skew was unbudgeted across three trees, and the scan path missed a
       gate.
     - minor
     - The same mux and gate pair at every root; one window of +-0.25 ns.
     - clock-tree check (``scripts/check_clocks.py``) in shift mode, run 08
   * - R13
     - The clk_cfg to clk_fft held-register crossing had no acknowledge.
     - minor
     - An acknowledge toggle holds the next write.
     - bench run ``regs`` (back-to-back writes)
   * - R14
     - ``rst_cfg_n`` alone could strand an AXI response.
     - minor
     - ``rst_cfg_n`` is the interconnect's reset, never asserted with a transfer
       outstanding.
     - specification; reset runs keep to it
   * - R15
     - ``SMOOTH_TAPS`` moves the write-back latency.
     - minor
     - Padding keeps ``L mod 3 != 0`` for 3, 5 and 7 taps.
     - bank assertion at 3, 5 and 7 taps
   * - R16
     - The core band was denser than the outline.
     - minor
     - The middle row's height comes from the trial area per unit; the floorplan
       check holds each band's density.
     - floorplan check in CI
   * - S1
     - The plan's slot ``k + 1535`` for negative carriers gives carriers 768 and
       -768 the same slot 767 and leaves slot 1535 unused, so two carriers share
       an estimate and two consecutive arrivals fall in one bank.
     - serious
     - ``slot = k + 1536`` for ``k = -768..-1``; the model checks that the map is
       one-to-one onto 0..1535.
     - model self-test; bank assertion; ``frame`` runs
   * - S2
     - A readout enabled by "bank full and ``sb_ready``" never raises
       ``sb_valid`` for a sink that waits for valid before ready, and the output
       hangs.
     - serious
     - The first beat is fetched as soon as a bank is full; later beats when the
       output register is empty or being accepted.
     - bench run ``sink_stall`` with a ready-after-valid sink
   * - S3
     - A reset of one domain alone cleared the other domain's FIFO pointer
       asynchronously while its datapath ran, so the empty flag, advance, the
       clock gates and SRAM enables could glitch.
     - serious
     - The other domain's reset arrives through a two-stage synchronizer; that
       side stops transfers and clears its pointer on a clock edge. The minimum
       reset length covers it.
     - bench runs ``reset_fft`` and ``reset_dsp``, swept over a FIFO transfer
   * - S4
     - ``rst_fft_n`` at its minimum length after slot 700 (or 699) of a data
       symbol, at offsets 0 and +-4. The clk_dsp side kept its lock, so the
       next data symbol entered and was demapped against previous-symbol and
       estimate banks that the cut symbol had half rewritten: it was
       delivered as the next count with 384 of 384 beats wrong, before any
       PRS. The bank schedule held.
     - serious
     - After a reset of either domain, data symbols are discarded, without a
       count, until a PRS has entered. The cut symbol drains, gives no beats,
       keeps its count (a gap in ``sb_sym_count``) and is counted in
       ``DROP_COUNT``. ``LOCKED`` stays high.
     - bench runs ``cut_symbol`` at slots 699 and 700, offsets 0 and +-4, at
       3, 5 and 7 taps
   * - S5
     - With ``scan_clk`` rising exactly 40 ns after each ``scan_en`` edge, both
       controllers give two pulses a pattern and lose no shift pulse at any of
       16 phases. But the ``clk_fft`` gate opens up to 35.6 ns after
       ``scan_en`` reaches its synchronizer, and the crossing bound of
       8.333 ns let ``scan_en`` arrive that late: the first shift pulse was
       then lost in 25 of 64 patterns.
     - serious
     - The shift constraints bound ``scan_en`` into the ``clk_fft``
       controller at 6 ns, the tester's 2 ns budget included, so it arrives
       within 4 ns of the port. The controller is unchanged.
     - ``make occ-sim`` (16 phases of each clock at each edge),
       ``make occ-sim-bound`` (each synchronizer as late as its bound
       allows), ``make occ-sim-early`` (fails with the edge at 30 ns)
   * - S6
     - Two ``GAIN`` writes (request toggle back at 0), or a write in flight,
       then ``rst_fft_n`` alone. The clk_fft copies of gain and offset
       returned to reset values with the registers unchanged. The register
       slave already sent both again after the release, but a PRS starting
       within a few cycles of the release took the reset gain and offset 0
       for its whole frame.
     - serious
     - While clk_fft is in reset its copies load the registers, which clk_cfg
       holds still by then, and the resend follows as before. ``CFG_BUSY``
       falls when the resend is acknowledged and the next write is accepted.
     - bench runs ``config_reset`` and ``config_sweep`` (20 reset times over
       the request and acknowledge)
   * - S7
     - ``rst_fft_n`` asserts in mid data symbol. While the synchronized FIFO
       clear holds ``advance`` low, the datapath gate is shut, so any register
       that the clear must change and that sits behind that gate keeps its
       value, and the next data symbol is demapped against half-rewritten
       banks.
     - serious
     - No change needed: the registers that the clear sets (``seeking``,
       ``referenced``, ``symbol_open``, ``held_valid``, the drain count and the
       phase) are on the free ``clk_dsp``; only stage data sits behind the
       gate.
     - bench runs ``reset_fft`` and ``cut_symbol`` (S4) on the gated RTL and on
       both netlists
   * - S8
     - A FIFO word gate opened by any write attempt lets a bin dropped while
       the FIFO is full overwrite the oldest visible word.
     - minor
     - The word gates take the input stage's FIFO write, which is already
       qualified by not full and not cleared.
     - bench run ``regs`` (FIFO overflow with ``clk_dsp`` slowed), sign-off
       equivalence
   * - S9
     - An asynchronous reset of one side moves its Gray pointer by several
       bits at once, so the other side can see a false full or read a stale
       word before its own clear arrives.
     - note
     - Not caused by the gates. Each side's reset reaches the other only
       through a ``sync_cell`` (S3), which clears that side on a clock edge;
       the case is left as it stood in release 1.1.
     - bench runs ``reset_fft``, ``reset_dsp`` and ``reset_all``
   * - S10
     - A landing gate's branch clocks the landing registers earlier than the
       SRAM clock pin, and the 0.8 ns left after the SRAM's clock-to-output
       is lost; a bank's gate also spans macros far apart.
     - minor
     - One gate per bank, placed with its landing registers at the macro pins,
       balanced by the tree builder with the datapath gate's branch, and
       timed by the sign-off at both corners on both cell revisions.
     - sign-off slack (SRAM read paths into the landing registers), project
       clock-tree check of every gate and its sinks
   * - S11
     - After an odd number of reports, a reset of one side alone makes the
       register bank see a report toggle with no new PRS and reload the
       correlator copies.
     - minor
     - Not caused by the gates: the copy gate opens on exactly the old load
       condition. The reload takes the correlator's held results, and
       ``PRS_VALID`` follows the ``clk_fft`` reset as before. The interface
       now states the outcome of a reset of each side: ``clk_fft`` keeps the
       results and clears ``PRS_VALID``, ``clk_cfg`` returns all three to 0.
     - closed: bench runs ``reset_fft`` (``clk_fft`` reset after two reports
       and after one) and ``reset_cfg`` (``clk_cfg`` reset after two and
       after one), each reading ``STATUS`` from the first cycle after the
       release, then ``PRSPEAK`` and every ``PRSCORR`` word
   * - S12
     - The copy group was given 238 flops, while nine 29-bit magnitudes and
       the offset need 265.
     - note
     - The correlator keeps 26-bit sums, which hold every reachable result
       exactly (specification, correlator); the copies are 26 bits each and
       read back zero-extended to 29.
     - bench ``check_correlator`` reads every ``PRSCORR`` word
   * - S13
     - In capture, the first allowed ``scan_clk`` edge can reach the
       ``clk_cfg`` registers before the at-speed pulses of the other domains
       have been captured, so paths into ``clk_cfg`` race.
     - minor
     - Not caused by the gates. The capture protocol now gives the window
       exactly one ``scan_clk`` pulse, rising 80 ns or more after
       ``scan_en`` falls, and both controllers' pulses end by 65.0 ns with
       ``scan_en`` at its bounds. The ``clk_cfg`` registers hold their shifted
       values through the pulses and capture at least 14.9 ns after the last
       one, so nothing races. The capture constraints already agreed: their
       8.333 ns bound lies under that gap and hold is taken off, now with
       the order as the written reason.
     - ``make occ-sim`` and ``make occ-sim-bound`` (every pulse leads the
       ``clk_cfg`` edge by the crossing bound, at least 19.0 and 15.1 ns
       over the sweeps), ``make occ-sim-faults`` (fails with the edge at
       40 ns on both roots and at 65 ns on ``clk_fft``), sign-off slack and
       crossings of commit fa76d83 on release 2.0's layout (PASS; capture
       setup +0.598 ns and hold +0.111 ns worst, as in the release)
   * - S14
     - The phase of ``clk_cfg`` against ``clk_dsp`` at the ports has no
       range, and a lag from the SoC's divider cuts hold on paths between
       them.
     - minor
     - Not caused by the gates. From release 3.0 the functional constraints
       budget 0.30 ns of skew between the two pins each way as inter-clock
       uncertainty, which hold repair closes and the sign-off checks.
     - ``make clock-relation`` on both view sets (fails a limit or a budget
       under 0.30 ns), ``make clock-relation-doctored``
   * - S15
     - Capture insertion on ``clk_cfg`` passes a different mux input and the
       ``scan_clk`` buffer, so it does not match functional insertion by
       construction.
     - minor
     - Measured at every ``clk_cfg`` pin, behind the new gates too.
     - project clock-tree check (capture against functional, 150 ps)
   * - S16
     - The plan gives no budget for the enable paths into the gates, whose
       clocks arrive before their registers' clocks.
     - note
     - The clock-gating setup and hold checks stay on in every mode and
       corner, and the worst of each gate is reported.
     - sign-off slack, project clock-tree check (gate list)
   * - S17
     - The plan's rule that a gated group holds exactly the free-clock values
       is false for the landing gates and the PRS reads.
     - note
     - The specification now says which words go stale and that nothing reads
       them; the outputs are unchanged.
     - bench (every beat and register against the model) on the RTL and both
       netlists
   * - S18
     - The correlator gate must see every PRS bin, guard bins and bin 0
       included, and the input stage's gain and offset copies (20 flops) have
       no stated reason to stay ungated.
     - note
     - The gate opens on the input stage's PRS valid, which covers every bin
       of a PRS; the copies are listed as ungated with their saving.
     - bench runs ``frame`` at offsets 0 and +-4 (``check_correlator``)
   * - S19
     - The plan said every tap reads the word under the pointer, so the
       estimate's tap at 8 of 9 advances would give the word written 9
       advances ago, one carrier late.
     - serious
     - The specification gives the rule: in a ring of ``N``, word
       ``(p + N - d) mod N`` was written ``d`` advances ago, so the second tap
       reads word ``p + 1``.
     - bench: with the second tap reading word ``p``, all 12 runs fail
       (197 of 384 beats differ from the model in the ``frame`` run)
   * - S20
     - A binary pointer and read multiplexer toggle about as many nodes per
       advance as the shift stages did, giving back the saving.
     - minor
     - Kept binary; the saving is measured, not estimated: the sign-off's
       power of the layout with the rings against the one without.
     - sign-off power on both revisions (release 2.0 record)
   * - S21
     - The read multiplexer sits in the consumer's stage unbudgeted.
     - minor
     - Timed as any datapath path; the worst ring path has about 0.5 ns of
       setup slack at the slow corner.
     - sign-off slack on both revisions
   * - S22
     - Forty-five gates now take their enables from ``advance``, with an
       early clock at each gate.
     - minor
     - The clock-gating checks stay on in every mode, and the project's
       clock check lists each gate's enable slack.
     - sign-off slack, project clock-tree check
   * - S23
     - A pointer outside its ring after scan (for example 15 in a ring of 9)
       has no defined tap.
     - minor
     - The taps read words 0 and 1 for an illegal pointer, and the pointer
       counts up to its wrap and back to word 0, in the RTL and the netlist
       alike.
     - sign-off equivalence of the netlist with the RTL, scan shift run
   * - S24
     - New hold paths cross between the ring branches and the datapath gate's
       branches, with up to 0.6 ns of skew allowed.
     - note
     - The tree builder balances every gated branch of ``clk_dsp`` to one
       insertion target, and hold is repaired on both revisions.
     - sign-off slack at the fast corner, project clock-tree check
   * - S25
     - The read multiplexers add cells, so the starting utilization of the
       frozen outline moves.
     - note
     - The floorplan check measures utilization on every build; the outline
       stays release 1.1's.
     - ``make check-floorplan``
   * - S26
     - The datapath gate's count was called unchanged though its rings moved
       out, and the pointer's reset was not named.
     - note
     - The table gives 2,613 flops behind the datapath gate, and the pointer
       is reset by the ``clk_dsp`` reset alone.
     - none (wording)
   * - S27
     - A metal-only fix is claimed but was never tried, and the flow's ECO
       steps (antenna diodes, routed repair, fill removed and put back) would
       change the base layers and fail a frozen ``base_layers`` sign-off.
     - serious
     - The plan gives the change's rules: reconnect spares and ties, destroy
       and reroute the touched nets, new GDS; no placement, no new cell, no
       sizing, fill untouched, antennas by layer changes, sign-off with the
       base layers, placement, outline and pins frozen.
     - ``make spare-eco-signoff``: an inverter pair from spare module 9 on
       release 2.1's routed database, signed off with ports, logic,
       placement, base layers, pins and outline frozen (0 cells added,
       moved or resized, 4 nets rerouted, DRC 0)
   * - S28
     - The rule "reset to the domain's synchronized reset" is wrong for the
       4,581 of 6,473 registers that have no reset, and a module has no
       logic 1 to tie such a reset high.
     - serious
     - The reset follows the RTL register: the domain's synchronized reset,
       or the module's new ``sg13g2_tiehi``.
     - floorplan check (modules of 17 cells, every spare tied); on release
       2.2 the used flop's reset rule (``make check-floorplan-eco``), which
       ``make spares-eco-doctored-reset`` fails
   * - S29
     - The module has no hold-delay cell, and a used flop's data path in
       shift may need about 0.2 ns at the fast corner, as release 1.1's hold
       ECO did.
     - minor
     - Release 3.0 adds an ``sg13g2_dlygate4sd3_1`` to every module (0.24 ns
       or more at the fast corner), the kind that the hold repair uses most.
       The 97 modules then hold 1,746 cells and 28,335 um2, and the starting
       utilization stays at 53.7%. Release 2.1's estimate of 53.9% was too
       high. The wider modules stand at release 2.2's 97 sites, or at the
       nearest free place less than a module width away where one no
       longer fits (8 modules, 5.76 um at most).
     - floorplan check (97 modules of 18 cells, a hold-delay cell in each,
       every cell in its place, reach 148.4 um of 150) and ``make spares``
       at commit 5ce5a7d, and with the site plan at commit c22cf71; ``make
       spares-doctored-delay`` fails both on a module without the cell,
       with it untied, moved or of another kind, and ``make
       spares-doctored-plan`` on modules off their sites
   * - S30
     - A flop added by a fix stays outside every chain, untested by scan.
     - minor
     - The plan gives the metal-only link into the domain's nearest chain and
       the scan shift simulation on the longer chain.
     - ``make check-floorplan-eco`` on release 2.2: the used flop linked
       between two ``clk_dsp`` registers of chain 3 (873 registers), which
       ``make spares-eco-doctored-scan-in`` fails; the shift simulation of
       the longer chain is not part of this check
   * - S31
     - "A leaf net of its domain's tree" would clock a register of a gated
       group on every cycle.
     - minor
     - A used flop takes a leaf behind the same gate as the registers it
       joins.
     - ``make check-floorplan-eco`` on release 2.2 (a leaf behind the
       ``clk_dsp`` root gate, 7 loads of 8); ``make spares-eco-doctored``
       fails a ``clk_fft`` leaf, a gated leaf and a full leaf
   * - S32
     - The dense-logic modules followed a density-only trial: 2 of 25 stood
       in a bin that was dense in the routed layout.
     - minor
     - The trial takes the stage's routability and timing modes; 4 bins are
       now over 1.25 times the average. Release 3.0 keeps release 2.2's
       sites rather than running the trial again.
     - ``spare cells:`` line of the placement logs of releases 2.1 and 2.2
   * - S33
     - The 150 um reach came from samples every 10 um on every third row,
       which could pass a real gap of about 156 um (every row at 0.48 um gave
       148.6 um).
     - minor
     - Gaps were filled to 139.3 um on the coarse samples up to release 2.2,
       whose sites release 3.0 keeps, and the floorplan check bounds the
       reach from samples every 2 um and at the ends of every row, plus the
       sampling's error.
     - floorplan check (149.4 um), ``make spares-doctored`` (a moved module
       fails it)
   * - S34
     - Utilization sits at 53.8% of 53 +-1, so little later growth fits.
     - minor
     - The function's cells alone give 52.8% and the spares 53.7% with the
       tie-high; the plan states both.
     - floorplan check
   * - S35
     - A post-tape-out change needs the release database rebuilt exactly; any
       difference moves cells under the new masks.
     - minor
     - The release record compares the clean-clone build's placed cells with
       the working build of the same commit.
     - release record of release 2.1
   * - S36
     - The keep-out is typed in rather than found by query.
     - note
     - It comes from release 2.0's global route; the release record gives the
       spared build's tightest area and whether it falls inside.
     - release record
   * - S37
     - The channel buffers end 2 um inside the 45 um mouth keep-out.
     - note
     - Accepted; a wider mouth leaves the channel's middle beyond 150 um.
     - floorplan check (keep-outs)
   * - S38
     - After a change, used spares fail the floorplan check and ``make
       spares`` by design.
     - note
     - The plan says that used spares must be listed first. Release 2.2
       lists its eight in ``eco/used_spares.csv``, and the checks take a
       listed spare as used and still fail an unlisted one.
     - ``make check-floorplan-eco`` and ``make spares-eco``; ``make
       spares-eco-unlisted`` and ``make spare-eco-list-unlisted`` fail on a
       spare left out of the list
   * - S39
     - A reach of 150 um means up to 300 um of wire to and from a spare, which
       a ``nand2_1`` drives slowly at the slow corner.
     - note
     - The module has ``inv_4`` and ``buf_8`` for long nets.
     - none
   * - S40
     - The clear strobes ``overrun_clear`` and ``drops_clear`` are
       ``clk_cfg`` registers, so ``out_stage`` sees each on two ``clk_dsp``
       edges. A drop in the first of them sets ``SB_OVERRUN`` (or counts 1)
       and the second clears it again, so software reads no overrun and no
       drop after one. The interface says that an event meeting the clear
       wins.
     - serious
     - Release 2.2 adds one ``clk_dsp`` register, ``clear_seen <=
       overrun_clear || drops_clear``, and each strobe acts only while it is
       low, so only the first cycle clears. One register serves both, because
       writes are at least three ``clk_cfg`` cycles apart. No register of the
       netlist gives the ``clk_cfg`` phase in ``clk_dsp``, so gates alone could
       not do it. Metal-only, on spare module 4.
     - ``make monitors-release21`` (fails on release 2.1 at offset 0 for both
       registers), bench run ``sink_stall`` (every offset from -3 to +3 placed
       and judged at the ports), ``make monitors`` (the monitor agrees on
       every trial's offset)
   * - S41
     - A ``GAIN`` or ``OFFSET`` write presented in the ``clk_cfg`` cycle in
       which the synchronized ``clk_fft`` reset has just fallen sets
       ``write_ready``, because ``config_busy`` rises only at the next edge,
       and completes while ``CFG_BUSY`` reads 1.
     - minor
     - The hold term takes ``config_busy || (fft_up_last && !fft_up)``, an
       inverter and an AOI of spare module 3.
     - ``make monitors-release21`` (12 failing steps after an even write count
       and 6 after an odd one on release 2.1), bench run ``config``
   * - S42
     - After a burst of dropped bins (a ``clk_dsp`` reset alone in a symbol)
       the overflow handshake still carries a drop, and ``FIFO_OVERFLOW`` can
       set again about 10 ``clk_cfg`` cycles after a clear, where the interface
       said 4 cycles of the event.
     - minor
     - No change of a few gates was found. The interface gives the bound after
       a burst, 11 ``clk_cfg`` cycles from the last dropped bin, and the first
       clear that holds after the release.
     - bench run ``reset_dsp``, ``make monitors`` (worst 10.1 cycles), ``make
       monitors-faults``
   * - S43
     - A ``GAIN`` or ``OFFSET`` write whose ``AWREADY`` rises at the very edge
       at which the ``clk_fft`` reset arrives, after an odd number of such
       writes, is accepted with ``CFG_BUSY`` at 1 and fails the assertion
       ``held_while_open``, on release 2.1 and 2.2 alike. After an even
       number it is accepted at the next edge with ``CFG_BUSY`` still at 0,
       before the resend, which no assertion sees.
     - minor
     - None in metal: holding it needs acceptance that sees the reset in the
       same cycle. Mended in 0276961 for release 3.0: ``AWREADY`` and
       ``WREADY`` fall in that cycle when the write is to ``GAIN`` or
       ``OFFSET`` and ``config_hold`` is set, from the registered decode of
       its address, and the assertion ``accepted_while_idle`` states the rule.
     - bench run ``config`` (every reset time after an even and an odd count,
       and no acceptance between the reset's arrival and its release), ``make
       monitors-release22`` (fails on release 2.2 after both counts, with
       ``held_while_open`` after an odd count), ``make monitors-hold-fault``
       (fails ``AWREADY`` gated by ``CFG_BUSY`` alone after an even count)
   * - S44
     - The late skew of ``clk_dsp`` rose from 0.141 and 0.139 ns (release
       2.0) to 0.328 and 0.347 ns (release 2.1, cell revisions 0.1.3 and
       0.1.4). Four SRAM clock pins hung on split leaves, which put them and
       12 registers 0.13 to 0.18 ns behind the rest, and the free registers
       north of the middle row arrived about 0.18 ns ahead of the gated ones.
       A part of a single register also took a gate copy of its own.
     - minor
     - Each SRAM clock pin gets a leaf of its own gate, a copy of the nearest
       leaf driver on that driver's input net, sized so that the pin meets the
       mean of the gate's registers. No gate copy drives a single register:
       such a part joins the nearest part on its side of the row, or moves
       across the row to the rest of its group. The free registers north of
       the row are balanced to the gated registers there. No clock net may
       cross the middle row outside the channel.
     - At the clock-tree stage (``make timing-cts`` and the hook's log):
       every SRAM pin on a leaf of its own within 0.02 ns of its gate's
       mean, no gate part under two registers, and the ``clk_dsp`` spread.
       On the routed layout: ``make clock-check`` and ``make
       clock-check-revisions`` with the ``clk_dsp`` late skew at most 0.16
       ns in every mode and corner, ``clk_fft`` and ``clk_cfg`` no wider than
       in release 2.2's clock check (run 33: clk_fft 0.052 and 0.057 ns,
       clk_cfg 0.042 and 0.045 ns on cells 0.1.3 and 0.1.4), insertion at most 2.7 ns, capture
       within 150 ps and the Gray pointer check passed, on both revisions;
       the free registers north of the row against the gated ones there
       (``scripts/clock_paths.tcl``); ``make clock-crossings`` at 0 nets.
       Commit 1480545 (attempt 5 of "Clock trees of release 3.0"): SRAM
       pins within 0.010 ns of their gates' means, smallest gate part 4
       registers, clk_dsp 0.090 ns at the clock-tree stage; routed, clk_dsp
       0.094 and 0.098 ns, clk_fft 0.056 and 0.056 ns, clk_cfg 0.013 and
       0.017 ns (0.1.3, 0.1.4), insertion 2.286 ns, capture 127 ps, the
       pointers passed, free registers north of the row at 2.099 ns against
       2.096 ns gated, 0 crossings. On the integrated design, commit
       a107193 (attempt 8, section "On the integrated design"): clk_dsp
       0.077 ns at the clock-tree stage; routed, clk_dsp 0.086 and 0.077
       ns, clk_fft 0.068 and 0.065 ns (over 0.052 and 0.057 ns, open), clk_cfg 0.019
       and 0.015 ns, insertion 2.241 ns, capture 116 ps, the pointers
       passed, 0 crossings. Attempt 11 (section "Early leaves of
       clk_fft") brought clk_fft to 0.065 and 0.056 ns routed, but its
       merged leaves drive 16 registers against the sign-off's fanout limit
       of 8, and it was taken out. Against the sign-off (section "Against the
       sign-off"), attempt 14 (commit fa9a1a4) holds the hooks to the clock
       slew limit and to the power goal: clk_dsp 0.083 and 0.078 ns, clk_cfg
       0.022 and 0.021 ns, clk_fft 0.080 ns on both revisions (run 34).
       Section "Closing clk_fft on routed wires": the routed pass may grow
       a buffer to size 16 where that narrows its domain, in two rounds.
       Commit fab77c2 on the 97-module plan (attempt 19): clk_dsp 0.076 and
       0.075 ns, clk_fft 0.050 and 0.052 ns, clk_cfg 0.018 and 0.018 ns,
       power within its goals, but the kit views' reference constraints
       10.8 ps off the sign-off. Commit fcf9c02 grows buffers only in a
       domain over its figure (attempt 21, release run 36): clk_dsp 0.102
       and 0.086 ns, clk_fft 0.050 and 0.052 ns, clk_cfg 0.025 and 0.023 ns,
       kit reference constraints within 8.8 ps
   * - S45
     - Recovery A1 saves 42,500 um2 at the floorplan, but the routed layout
       keeps about as many tie cells as before, so the outline sized from
       the floorplan figure leaves the placed layout denser than release
       3.0's.
     - serious
     - The plan says so: at the floorplan every held pin had a tie cell of
       its own, which placement merged again. Placement of the shared ties
       rebuilds the same structure (buffers behind tie cells that hold too
       much wire), and the placed count stays within 24 cells. The outline
       is still sized from the floorplan figure, as in every release, and
       the trial judges the denser placement.
     - trial run record: placed cells by origin, global-route overflow,
       starting utilization
   * - S46
     - Taking out tie cells with no load could delete the spare modules'
       tie-high cells.
     - serious
     - The tie sharing runs in the floorplan hook, before global placement
       adds the spare modules, so their tie cells are never seen.
     - floorplan check on the placed DEF (every spare input tied inside its
       module)
   * - S47
     - A shared tie net spans up to six loads, which placement may put far
       apart. Slew, capacitance, antenna and coupling on held reset and BIST
       pins are then at risk.
     - serious
     - Placement repair splits a tie net that holds too many pins or too
       much wire. Slew, capacitance and antennas are judged by the sign-off
       in the release run. No check of the project or the sign-off judges
       coupling noise on held pins.
     - trial placement log; sign-off electrical and antenna checks in the
       release run; coupling left open
   * - S48
     - The plan gives no outline, and the middle row, channel, spare sites,
       keep-out and power grid were derived for release 1.0's die.
     - serious
     - ``scripts/outline.py`` derives die, core and middle row from the
       floorplan figure with the spares and macros at 53%, and gives
       release 1.0's outline back from release 1.0's figure. The scripts
       find macros, channel, roots and straps by query. The trial scaled
       release 2.2's spare sites to the new core. After the freeze the spare
       plan is derived by query from the outline, the macros and the ROM's
       fence (``make spare-plan``, release run 45).
     - floorplan check (outline against the derivation, utilization, pins,
       macros, layers); trial run
   * - S49
     - Changing the RTL, synthesis and limits may break the rebuild of the
       earlier releases.
     - serious
     - Each earlier release rebuilds from a clean clone of its own commit,
       against the limits and testbench of that commit. Against the current
       lock (the die area is now release 4.0's outline, 3,264,300 to
       3,264,600 um2) ``signoff lock`` fails on those commits, which the
       README states.
     - ``signoff lock`` on each release commit
   * - S50
     - Recoveries A2 and A3 may overlap, so their estimates cannot be added.
     - serious
     - Each recovery is measured on the build that has the ones before it,
       by the same script.
     - area figures of release 4.0 in the trial run record
   * - S51
     - Synthesis proves registers equal from reset, not from any state, and
       could remove a clock controller, a synchronizer or a copied enable
       register.
     - serious
     - Recovery A3 takes out only the registers its list names, none of
       them in a controller, synchronizer, clock gate or copied enable. The
       locked testbench at 3, 5 and 7 taps, the reset simulation and the
       proof of the flow's netlist against the new RTL cover it. No
       sequential proof of the old RTL against the new was run.
     - bench runs, ``make bench-taps``, ``make reset-sim``, ``make
       equivalence``
   * - S52
     - Recovery A2 is judged on setup alone.
     - serious
     - The trial reports setup and hold in every mode at both corners after
       the clock tree and after global routing, on both cell revisions.
       Power is judged in the release run.
     - trial run record; power in the release run
   * - S53
     - The correlator runs on ``clk_fft`` (10.17 ns), so the plan's reason
       against three products per complex product does not hold for it.
     - serious
     - The correlator already forms each complex product from three
       products (``product_common``, ``product_real``, ``product_imag``).
       The equalizer and demapper, with four, run on ``clk_dsp``. The plan
       is corrected.
     - ``rtl/prs_corr.sv``
   * - F1
     - The plan added the eighth turn of odd symbols to the loop phase, so the
       rotated symbol that reaches the demapper and the previous-symbol memory
       was turned too; consecutive symbols were compared 45 degrees apart, and
       the first model and the RTL agreed on about 370 LLR sign errors per
       clean symbol.
     - serious
     - The eighth turn applies to the slicer input alone (a sum and difference);
       the rotated symbol keeps the diagonal.
     - model self-test and bench ``frame`` runs: no sign error on a clean
       channel
   * - F2
     - Stage flags on the advance-gated clock saw no clock edge in reset, so a
       reset held from power-up left them at random: a false first carrier and
       ``DOPPLER`` reading 0 instead of 2.
     - serious
     - The datapath clock gate is open while reset is low.
     - bench runs ``regs`` and ``reset_all`` (random start)
   * - F3
     - ``sb_sym_start`` shared a register block without reset with the beat data
       and was unknown after reset.
     - minor
     - ``sb_sym_start`` has its own reset.
     - four-state reset simulation
