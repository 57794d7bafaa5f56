Spare checks of release 2.2
===========================

Release 2.2 is a metal-only change on release 2.1's routed database. It uses
eight spares: the flop, NOR2, both inverters, AOI21 and MUX2 of module 4 for
the clear strobes of ``u_out_stage`` (the flop is the new ``clk_dsp``
register ``u_out_stage.clear_seen``, joining
``u_out_stage.sb_overrun$_DFFE_PP0P_``), and the small inverter and AOI21 of
module 3 for the write hold of ``u_axi_regs``. The change's log::

    eco: clock leaf clknet_leaf_15__000365_, reset net20784, scan enable net14612
    eco: chain link u_out_stage.drop_count\[15\]$_DFF_PP0_ to u_out_stage.drop_count\[12\]$_DFF_PP0_, 258.2 um longer
    eco: 25 nets rerouted, 0 violations, 0 antenna nets

The figures below were made with the scripts of commit b78fd8e and the make
targets of commit 84ade76, on the change's routed DEF (sha256 e92a9a46...)
and its list ``eco/used_spares.csv``, each script on one thread and make at
``-j 3``. A run of the floorplan check on a routed DEF takes about 32 s and
0.5 GB.

Cause and fix
-------------

Until now both spare checks failed on any used spare, by design (review row
S38), and the floorplan check knew placed layouts alone. Both scripts now read
the list as ``USED_SPARES``. A listed spare must be a fixed spare whose output
drives a load, every other spare is held to the old rules, and a listed flop
is held to the plan's rules for its clock leaf, reset and scan link, one line
a rule.

On a routed layout the chain walk stopped at the hold repair's delay cells,
which sit in many scan links, so seven of the eight chains looked cut. With
``STAGE=routed`` the walk passes through them, fill cells are counted and left
out of every area, the starting utilization stays with the release's
floorplan, and signal wires above Metal5 fail. On release 2.1's own routed
DEF (``build/flow/final.def``):

====================================================  ==================  ======================
Line                                                  Placed rules        Routed rules
====================================================  ==================  ======================
chains 0 to 7 from scan_in to scan_out                7 of 8 failed       8 passed
every scan flop but the spares in exactly one chain   3,084 of 6,463      6,463 of 6,463
chains of ``clk_dsp`` balanced                        1 18 497 336 129    873 871 872 872 872
signal wires above Metal5                             not checked         0 of 928,996
result                                                9 failed            all passed
====================================================  ==================  ======================

Release 2.2
-----------

``make check-floorplan-eco`` passed every line, among them::

    check: pass  every spare but the 8 listed fixed and tied, none clocked (0: )
    check: pass  every one of the 8 listed spares fixed and in use (0: )
    check: pass  spare_4_flop_0 clock on leaf clknet_leaf_15__000365_ (7 loads of 8) behind u_occ_dsp.u_gate.u_cell in clk_dsp, as u_out_stage.sb_overrun$_DFFE_PP0P_ (u_occ_dsp.u_gate.u_cell, clk_dsp)
    check: pass  spare_4_flop_0 reset from _049530_/X through 0 inverters, as u_out_stage.sb_overrun$_DFFE_PP0P_ (_049530_/X, 0)
    check: pass  spare_4_flop_0 scan enable from port scan_en, as u_out_stage.sb_overrun$_DFFE_PP0P_ (port scan_en), linked from u_out_stage.drop_count\[15\]$_DFF_PP0_/Q (clk_dsp) to u_out_stage.drop_count\[12\]$_DFF_PP0_/SCD (clk_dsp)
    check: pass  chains of clk_dsp balanced: 873 871 873 872 872
    check: all passed

``make spares-eco`` found the list equal to the change's own copy, listed the
eight spares in use and the same three rules as passed, and ended with
"every spare but the 8 listed fixed and tied, outputs open, and the listed
ones in use". Without the list the floorplan check fails twice: 27 spare
faults, and 6,464 flops in chains of 6,463 expected, one of them a spare.

Faults
------

Each target below must fail on the line given, and did. The rehearsal
targets run on ``build/eco/final.def``, the others on release 2.2's DEF.

==================================  ==============================================================
Target                              Failing line (total failed lines of the floorplan check)
==================================  ==============================================================
spare-eco-list                      no list: 4 list faults on ``spare_9``'s two inverters
spare-eco-list-fault                on release 2.1's DEF the same list check finds none of them
spare-eco-list-unlisted             ``spare_9_inv_large`` not listed: 2 list faults (1)
spares-eco-unlisted                 ``spare_3_aoi21`` not listed: 4 list faults (1)
spares-eco-misnamed                 ``spare_4_buffer`` drives nothing, and
                                    ``u_out_stage.sb_overrun$_DFFE_PP0P_`` is no spare (1)
spares-eco-doctored-clock           clock on a ``clk_fft`` leaf behind ``u_occ_fft``'s gate, and
                                    chain 3 mixes ``clk_dsp`` and ``clk_fft`` (2)
spares-eco-doctored-gated           clock on a leaf behind ``u_dsp_core.u_datapath_gate`` (1)
spares-eco-doctored-fanout          clock on a full leaf of the same gate, 9 loads of 8 (1)
spares-eco-doctored-scan-in         scan input from logic 0, chain 3 cut after 2 registers,
                                    5,593 of 6,464 flops in chains, ``clk_dsp`` unbalanced (4);
                                    the spare list fails on the scan rule alone
spares-eco-doctored-reset           reset from logic 0 (1)
spares-eco-doctored-scan-enable     scan enable from logic 0 (1)
==================================  ==============================================================

A list whose header is wrong, or that names a spare twice, stops either
script with an error (exit 1), which was seen once each by hand.
``make check-floorplan``, ``make spares`` and ``make spares-doctored`` on
release 2.1 give the same results as before.

Not checked
-----------

- The shift simulation of the longer chain (review row S30), the sign-off of
  release 2.2 and its timing, hold on the new scan link included, were not
  run here.
- The checks do not judge the logic that the used gates form, nor whether
  the cut chain link was the nearest one. Both are left to the change's
  sign-off.
- The reset rule compares the source and the parity of inversions with the
  joined register's. It does not know which reset is the domain's own, and
  any tie-high matches a register without reset.
- A register clock net that also drives an SRAM clock buffer does not count
  as a leaf. Four such nets exist in release 2.1's tree, so a flop on one of
  them would fail the clock rule.
- In the spare list a ``scan_out`` port counts as a link of any domain. The
  floorplan check's chain walk still fails a chain of two domains.
