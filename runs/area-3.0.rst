Area of release 3.0
===================

Where the standard-cell area of release 3.0 goes, as the reason for the area
recovery of release 4.0. The figures come from ``scripts/area_report.py``
(``make area-report``) on run 36's DEFs: the floorplan's
(``2_floorplan.def``, sha256 423fe237...) and the routed layout's
(``6_final.def``, sha256 fbd80b87...). The working build that the report read
holds run 36's layout: both DEFs are byte for byte those of run 36's clone.
Areas are Liberty areas of the slow corner's cell library; the eight SRAMs
(848,907 um2) and the fill cells are left out.

The report gives each instance one origin (the script's header lists the
rules) and gives registers, clock gates and ties the unit their name or
load's name starts with. A cell of logic or repair goes to the units of the
nearest registers, SRAMs and output ports that its output reaches, in equal
shares, so unit counts below have fractions. The four delay-line rings
(``u_estimate_line``, ``u_candidate_line``, ``u_noise_line``,
``u_previous_line``) stand as one row, apart from the units that hold them.
``make area-report-bad`` shows the script failing on a cell without an area,
a DEF cut off inside its nets and a missing Liberty.

The measure
-----------

The outline is derived from the standard-cell area at the floorplan, as
release 1.0's was (the specification's Floorplan section). Release 4.0's
target is therefore measured by this script on the floorplan's DEF, spares
excluded (spares are placed after the floorplan):

**Release 3.0: 874,500 um2 and 56,612 instances at the floorplan (run 36).**
A 10% recovery is 787,050 um2 or less.

The routed layout holds 60,851 placed cells and 938,476 um2; 59,105 cells and
910,141 um2 without the 1,746 spare cells. The sign-off's own figure for the
routed layout is 937,481 um2 (``runs/signoff.csv``); it differs by 995 um2 in
the area that it gives some cells, and this record uses the script's figure
throughout, so that both releases are measured alike.

By origin
---------

============== ===================== ===================== ==========================
Origin         Floorplan             Routed                Why it is there
============== ===================== ===================== ==========================
register       6,475 / 411,599 um2   6,475 / 412,573 um2   scan flops
                                                           (``sg13g2_sdfrbpq``, 63.5 um2
                                                           each), every register on a chain
logic          43,009 / 409,791      40,854 / 394,984      synthesized logic; layout
                                                           takes out 1,586 of its buffers
                                                           before global placement
tie            7,065 / 51,275        2,029 / 14,726        one tie cell a held pin at the
                                                           floorplan; placement merges
                                                           5,020 of them
clock gate     57 / 1,758            87 / 2,684            release 2.0's gates, and copies
clock tree     5 / 71                1,326 / 23,130        the three trees
port buffer    1 / 7                 166 / 1,506           one buffer at each input and
                                                           output
hold           0                     1,701 / 15,784        hold repair
repair         0                     6,318 / 43,945        timing and design-rule repair
antenna diode  0                     149 / 811             one diode at each input pin
spare          0                     1,746 / 28,336        97 spare modules
============== ===================== ===================== ==========================

By unit
-------

Spares excluded, logic and repair shared out by their loads as above.

===================  ====================  ====================
Unit                 Floorplan             Routed
===================  ====================  ====================
prs_corr             14,027 / 188,897 um2  13,869 / 192,263 um2
equalizer            9,833 / 119,433       10,050 / 120,892
dsp_core             7,900 / 132,220       9,079 / 144,198
delay-line rings     2,945 / 88,907        2,917 / 90,754
chan_est             4,731 / 67,389        4,708 / 67,427
demapper             5,655 / 65,052        5,822 / 66,597
cpe_loop             3,988 / 48,971        4,050 / 49,542
cdc_fifo             1,339 / 41,063        1,438 / 44,290
smooth_fir (4)       1,486 / 32,643        1,295 / 31,515
in_stage             2,034 / 28,367        2,095 / 29,450
axi_regs             751 / 24,547          1,246 / 29,969
out_stage            1,096 / 23,590        1,195 / 24,890
doppler_est          634 / 9,286           621 / 9,146
fft_bridge           121 / 2,662           127 / 2,822
others               73 / 1,475            593 / 6,386
===================  ====================  ====================

Registers by group (both stages alike): datapath pipeline 3,274
(208,275 um2), delay-line rings 1,174 (74,608), correlator 1,059 (67,378),
FIFO 544 (34,546), control and status 424 (26,791). The group of a register
follows its unit, and in the datapath units names of synchronizers, pointers,
states and counters count as control.

The ten largest items
---------------------

At the floorplan, spares excluded, with the share of 874,500 um2:

1. Logic of ``prs_corr``, 113,875 um2 (13.0%): the products of consecutive
   carriers of both antennas, nine complex
   accumulators of 28 bits a part, their magnitudes and the peak search
   (the specification's "Phase reference correlator").
2. Logic of the equalizer, 84,828 um2 (9.7%): twelve real products a carrier
   for maximum-ratio combining of both antennas, each in a stage of its own
   with its sum in the next (review finding R10).
3. Registers of ``dsp_core``, 1,175 / 74,771 um2 (8.6%): the landing
   registers of the SRAM reads, the advance pipeline and the bank addressing.
4. Registers of the delay-line rings, 1,174 / 74,608 um2 (8.5%): release
   2.0's four rings of gated words, which carry the estimates, candidates,
   noise terms and previous symbol alongside the pipeline.
5. Registers of ``prs_corr``, 1,059 / 67,378 um2 (7.7%): among them 18
   accumulator parts of 28 bits and nine 29-bit magnitudes.
6. Logic of the demapper, 50,051 um2 (5.7%): four products against the
   previous symbol.
7. Tie cells on register reset pins, 5,898 / 42,805 um2 (4.9%): 5,898 of the
   6,475 registers have no reset, and the library's only scan flops
   (``sg13g2_sdfrbpq``, ``sg13g2_sdfrbp``, ``sg13g2_sdfbbp``) all have a reset
   pin, which a tie-high cell holds. The floorplan gives each such pin a tie
   cell of its own; placement then takes out 5,020 tie cells whose loads a
   neighbour serves (the router's log of stage 3_4), so the routed layout
   keeps 899 on reset pins. The outline was sized with all 5,898.
8. Logic of ``dsp_core``, 39,231 um2 at the routed layout (4.3%): advance
   control, SRAM addressing and the read multiplexers of the rings.
9. Logic of the channel estimator, 37,252 um2 (4.1%): the decision-directed
   update and the noise estimate.
10. Registers of ``cdc_fifo``, 544 / 34,546 um2 (4.0%): eight 63-bit words
    and their Gray pointers.

In the routed layout the repair buffers named ``rebuffer``, 5,216 / 34,958
um2 (3.8% of the routed area), come ninth, and the clock trees, 1,326 /
23,130 um2, after them.

Tie cells and repair buffers against the Size section
-----------------------------------------------------

The specification's Size section counts 2,007 tie cells and 5,057 repair
buffers in release 1.0's routed layout. Run 36's routed layout has:

- 2,029 tie cells outside the spare modules: 899 on register reset pins, 816
  on SRAM BIST pins, 288 on the SRAMs' ``A_BM`` pins, 8 on ``A_DLY``, 12 on
  register data inputs (registers that hold a constant, which synthesis
  keeps so that the sign-off can pair them with the RTL), 2 on clock-gate
  pins and 4 with no load. So the Size section's cause ("one for each
  register pin held constant") is wrong in part: 1,112 of them hold SRAM
  pins. At the floorplan there are 7,065, one for each held pin: 5,898
  reset pins, 1,112 SRAM pins, 39 data inputs, 4 clock-gate pins and 12
  with no load.
- 6,318 cells of repair: 5,216 ``rebuffer`` and 885 ``fanout`` buffers, 77
  ``output`` and 10 ``input`` buffers of repair, 61 ``load_slew``, 60 buffers
  on the enables of clock-gate copies, 8 scan-out gates and one ``max_cap``.
  Global placement first takes out 1,586 of synthesis's buffers, then its
  timing-driven pass repairs design rules on the placed wires: +36,148 um2
  (4.1%, stage 3_3's log), against the library's fanout limit of eight and
  the slew and capacitance limits less the flow's 20% margin. After
  placement, 717 nets still break the fanout limit and get 718 buffers
  (stage 3_4). The worst setup slack at placement is +0.588 ns, so these are
  design-rule buffers, not timing ones.
- 1,701 hold cells, before SRAM pins (479), register data inputs (545), scan
  inputs (565), logic (102) and output ports (10), from three rounds: 1,135
  after the clock tree, 530 after global routing and 75 after detailed
  routing (the flow's hold margin is 0.1 ns, for the SRAMs).

Synthesis's own list of registers it would drop
-----------------------------------------------

The build of record keeps every register (the register policy ``keep``, so
that the reset check and the sign-off's RTL check can pair registers with
the RTL). A scratch build of the same RTL without that policy, which lists
what it removes, drops 130 of the 6,475 registers and 8,455 um2 of
synthesized area. Its list of removed register bits has 182 entries: 94 equal to another ("twins": 32 in
``combined_line``, 12 in each smoothing filter's ``delayed``, and the
estimator's ``pair_difference``, ``product_difference`` and two ring
pointers), 48 whose value nothing reads (20 bits of ``in_stage.product``, 8
of the estimator's ``noise_residual``, 5 low planes in each smoothing
filter), 32 constant from any state (sign and high planes of the smoothing
filters), 4 constant bits of ``s_axi_rdata`` and 4 read to no effect
(the smoothing filters' ``pre_added``). That build was made in a
scratch folder outside the repository and is not a project target.
