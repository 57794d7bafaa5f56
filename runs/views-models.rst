Hand-off timing models and abstract
===================================

The hand-off views of the routed block (layout of run 08) are an abstract LEF
and a Liberty timing model for each mode and corner. The SoC times the block
in all three modes of the specification, so we model func, shift and capture,
each at the slow and the fast corner. Each model is written by the flow's
generate_abstract stage in a session of its own, from the mode's constraints
as the router writes them for the routed block, without set_driving_cell.
``make check-views-lib`` compares every model with flat timing of the routed
block, and ``make check-abstract`` reads the LEF back against the pin script
and the die.

How the two sides are timed
---------------------------

Flat timing is a session of the router's timer with the routed netlist, its
SPEF and the kit's Liberty, one corner a session. The model side is the same
timer with the model as the one instance of a wrapper whose ports are the
block's ports. Both sides get the mode's clocks and uncertainties, the mode's
case analysis, inputs with no driver and zero transition, 10 fF on every
output, the 5% cell and wire derates, and every port delay at zero.

From the slacks at zero port delay we take, for each port:

- setup = period - setup uncertainty - setup slack, the latest input arrival
  after the clock edge at the port, which is the model's setup arc;
- hold = -(hold slack) - hold uncertainty, the time the input must hold after
  that edge;
- clock-to-output, max = period - setup uncertainty - setup slack, and min =
  hold slack + hold uncertainty.

Only paths captured by the port's own clock count. Insertion is the earliest
and latest arrival at the register clock pins, without derates, against the
model's min and max clock tree paths at zero input transition. The model's
clock tree paths are nominal delays, and the timer's latency report of the
wrapper gives none for clk_fft, so the model's side is read from its Liberty.
An arc fails when model and flat differ by more than 10 ps or 2% of the flat
value, whichever is larger.

The model's setup and hold arcs already hold the block's derated paths, and
the timer does not scale them again (that would need ``-cell_check``). Its
clock-to-output arcs are nominal and take the derate like any cell arc, so
the SoC must derate the block's instance with ``-cell_delay`` like its own
cells, and must not exempt it. Without the derate, sb_valid's clock-to-output
at the slow corner reads 136 ps short as a maximum and 132 ps long as a
minimum, which hides hold at the top.

Cause and fix
-------------

The first models missed flat timing on 474 arcs, the largest sb_ready setup
at the slow corner (1.231 against 1.369 ns). They were written from the
flow's platform copy of the cell Liberty, revision 0.1.3, while the kit's
file, which flat timing reads, is revision 0.1.4 with different tables.
Flat timing from the platform copy gave the model's values within 3 ps. The
views target now gives generate_abstract the kit's cell Liberty beside the
SRAMs' (``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``) and leaves the rest of the
flow as it was.

==================================  ======  ======  ======  =====  ======  =====
Arc (func)                          Corner  Flat    Before  Diff   After   Diff
==================================  ======  ======  ======  =====  ======  =====
sb_ready setup                      slow    1.369   1.231   -138   1.369   0.0
fft_* setup, worst                  slow    1.030   0.933   -97    1.034   +4.2
AXI inputs setup, worst             slow    0.950   0.840   -110   0.955   +4.7
sb_* clock-to-output, min           slow    2.395   2.437   +42    2.395   0.0
clk_dsp insertion, max              slow    2.136   2.049   -87    2.136   0.0
sb_ready setup                      fast    0.572   0.494   -78    0.572   0.0
clk_dsp insertion, max              fast    0.955   0.899   -56    0.955   0.0
==================================  ======  ======  ======  =====  ======  =====

Times are in ns and differences in ps. Note that the flow's own timing still
reads the platform copy, so the layout was closed on the older tables.

Comparison
----------

Functional mode. A worst value is the largest over the group's ports (the
smallest for clock-to-output, min), and insertion is rising clock to rising
clock pin.

====================================  ======  ======  ======  =====
Arc                                   Corner  Model   Flat    Diff
====================================  ======  ======  ======  =====
fft_* setup                           slow    1.034   1.030   +4.2
fft_* hold                            slow    1.468   1.468   0.0
sb_ready setup                        slow    1.369   1.369   0.0
sb_ready hold                         slow    1.416   1.416   0.0
AXI inputs setup                      slow    0.955   0.950   +4.7
AXI inputs hold                       slow    1.523   1.523   0.0
sb_* clock-to-output, max             slow    2.924   2.921   +2.9
sb_* clock-to-output, min             slow    2.395   2.395   0.0
AXI outputs clock-to-output, max      slow    2.832   2.828   +3.7
AXI outputs clock-to-output, min      slow    2.311   2.311   0.0
clk_fft insertion, min and max        slow    1.221   1.221   0.0
                                              1.976   1.976   0.0
clk_dsp insertion, min and max        slow    1.745   1.745   0.0
                                              2.136   2.136   0.0
clk_cfg insertion, min and max        slow    1.948   1.948   0.0
                                              2.021   2.021   0.0
fft_* setup                           fast    0.378   0.374   +3.3
fft_* hold                            fast    0.646   0.646   0.0
sb_ready setup                        fast    0.572   0.572   0.0
sb_ready hold                         fast    0.610   0.610   0.0
AXI inputs setup                      fast    0.376   0.370   +5.5
AXI inputs hold                       fast    0.661   0.661   0.0
sb_* clock-to-output, max             fast    1.234   1.233   +0.3
sb_* clock-to-output, min             fast    1.009   1.009   0.0
AXI outputs clock-to-output, max      fast    1.203   1.202   +0.3
AXI outputs clock-to-output, min      fast    0.982   0.982   0.0
clk_fft insertion, min and max        fast    0.519   0.519   0.0
                                              0.863   0.863   0.0
clk_dsp insertion, min and max        fast    0.728   0.728   0.0
                                              0.955   0.955   0.0
clk_cfg insertion, min and max        fast    0.832   0.832   0.0
                                              0.868   0.868   0.0
====================================  ======  ======  ======  =====

Shift mode, scan ports and scan_clk (every port is on scan_clk in shift):

====================================  ======  ======  ======  =====
Arc                                   Corner  Model   Flat    Diff
====================================  ======  ======  ======  =====
scan_in setup                         slow    -1.141  -1.141  0.0
scan_in hold                          slow    1.872   1.872   0.0
scan_en setup                         slow    4.630   4.630   0.0
scan_en hold                          slow    1.814   1.814   0.0
scan_out clock-to-output, max         slow    4.583   4.578   +4.8
scan_out clock-to-output, min         slow    2.151   2.151   -0.1
scan_clk insertion, min and max       slow    1.852   1.852   0.0
                                              2.244   2.244   0.0
scan_in setup                         fast    -0.488  -0.488  0.0
scan_in hold                          fast    0.809   0.809   0.0
scan_en setup                         fast    1.982   1.982   0.0
scan_en hold                          fast    0.785   0.785   0.0
scan_out clock-to-output, max         fast    1.950   1.949   +0.7
scan_out clock-to-output, min         fast    0.879   0.879   0.0
scan_clk insertion, min and max       fast    0.816   0.816   0.0
                                              1.002   1.002   0.0
====================================  ======  ======  ======  =====

The check prints 195 rows in all: the functional ports in shift and capture,
capture's clk_fft, clk_dsp and scan_clk insertion, and the falling-edge pairs
of every clock (the controllers' state registers run on the falling edge).
All lie within 10 ps or 2%::

    check-views-lib: largest difference +9.1 ps, AXI inputs setup at shift slow (s_axi_awaddr[11])
    check-views-lib: PASS, every arc within 10 ps or 2% of flat timing

The largest difference is s_axi_awaddr[11] setup at the slow corner in every
mode (0.365 against 0.356 ns in func), pessimistic, and 1 ps inside the bound.
Its cause was not found. The generate_abstract log warns that path exceptions
with ``-through`` or ``-to`` are left out of the model, which can only make it
tighter.

Abstract
--------

``scripts/check_abstract.tcl`` runs the pin script against stand-ins for the
database and holds the LEF to it and to the die of the flow settings. The
abstract passes:

- size 2585.28 by 1292.76 um and origin 0 0, as the die;
- all 237 signal pins of the pin script and no others, each one Metal2
  shape at the south edge within a track (0.48 um) of its planned place, and
  every bus ascending west to east (the soft-bit row's place depends on the
  SRAMs, so only its spacing is compared);
- VDD and VSS on TopMetal1 alone, 35 straps each;
- obstructions over the whole die on Metal1 to Metal5 and TopMetal1, and no
  shape on TopMetal2.

Against antennas every input that drives a gate (124 of 146) carries its
gate area, partial metal and cut areas and maximum ratios on its layers. The
22 others drive nothing in the netlist (s_axi_awaddr[1:0], s_axi_araddr[1:0],
s_axi_wdata[31:16], s_axi_wstrb[3:2]) and carry no gate area. No input has a
diode area yet. Outputs carry their drivers' diffusion area. The highest ratio
is sb_ready's, 133 on Metal5, because its first gate sits about 220 um north
of the pin.

The flow does write an input's diode area. ``make abstract-diode-trial``
wires an sg13g2_antennanp beside the first gate of fft_valid, sb_ready and
s_axi_wvalid in a scratch copy of the routed block and writes its abstract.
Those three pins, and no others, then carry ``ANTENNADIFFAREA 2.015400``
next to their gate areas. An unwired diode is left out (ODB-0691). Once the
diodes are in the layout, ``make check-abstract ABSTRACT_DIODES=require``
asks every loaded input for a diode area.

Checks shown failing
--------------------

``make check-views-lib-doctored`` runs the comparison on a copy of the models
whose sb_ready setup arcs are 50 ps short::

    check-views-lib: outside 10 ps or 2%: func slow sb_ready setup: model 1.3188 flat 1.3688
    check-views-lib: outside 10 ps or 2%: func fast sb_ready setup: model 0.5220 flat 0.5720
    check-views-lib: FAIL 2 arcs
    check-views-lib-doctored: the check failed the doctored model, as it must

``make check-abstract-doctored`` swaps fft_data[3] and [4], moves sb_valid to
Metal3 and adds a TopMetal2 obstruction::

    abstract: FAIL fft_data[3] at x 122.400, planned at 120.640
    abstract: FAIL fft_data[4] at x 120.480, planned at 122.560
    abstract: FAIL sb_valid on Metal3, not Metal2
    abstract: FAIL fft_data[4] at x 120.480 is not east of bit 3
    abstract: FAIL an obstruction on TopMetal2: 0 0 100 100
    abstract: FAIL 5 findings

The check on the first models is the failing run of the comparison itself
(474 arcs). With a layout built elsewhere, ``make views -o build/flow/final.gds``
writes the views without rebuilding it.

Not checked
-----------

- Only the first point of each table is compared (zero input transition,
  10 fF). Other slews and loads and the pins' limits are unchecked. The
  typical corner was unchecked too until the views added it on release 2.0's
  layout (hand-off constraints record, "Typical corner, release 2.0 layout").
- The reset ports (bounded by ``set_max_delay`` with hold cut), test_mode and,
  in capture, scan_in are not compared, nor minimum period and pulse width.
- In capture scan_out is held low by scan_en, and the four response outputs
  (s_axi_bresp, s_axi_rresp) are constant, so neither side times them.
- The TopMetal1 obstruction covers the supply pins too. No top has been built
  to show that its grid reaches them through it.
- The flow still implements the block with the platform copy of the Liberty.

Final layout, run 16
--------------------

``make views`` rebuilt every model from the layout of run 16 (commit f4e88c5),
now from the sign-off's own extraction of each corner, and
``make check-views-lib`` compared 195 arcs with flat timing from the same
extraction. Every arc lies within 10 ps or 2%::

    check-views-lib: largest difference +13.7 ps, AXI inputs setup at shift slow (s_axi_araddr[11])
    check-views-lib: PASS, every arc within 10 ps or 2% of flat timing

That port's setup is about 1 ns, so 13.7 ps is within 2%. ``make check-abstract`` passed with
every loaded input required to carry a diode area::

    abstract: 146 inputs, 124 with a gate area, 146 with a diode area
    abstract: 237 signal pins against the pin script, die 2585.28 by 1292.76
    abstract: PASS

The sign-off's cell Liberty, run 16 layout
------------------------------------------

The sign-off times the block with the flow platform's cell Liberty (revision
0.1.3) and the kit's SRAM views; the flow implements it with the same cell
library. The models above and the flat timing they were held to read the
later cell Liberty under the kit's own folder (revision 0.1.4), so they
agreed with each other but not with the sign-off: on 0.1.4 the block's func
setup at the slow corner reads +0.232 ns against the sign-off's +0.633 ns.
``make views`` now writes the models from the sign-off's libraries, and flat
timing, ``make clock-relation`` and ``make check-views-sdc`` read the same.
The hand-off netlist now also holds the input antenna diodes
(``runs/views.rst``). On the same layout ``make check-views-lib`` then gave::

    check-views-lib: largest difference +13.6 ps, AXI inputs setup at func slow (s_axi_araddr[11])
    check-views-lib: PASS, every arc within 10 ps or 2% of flat timing

and ``make check-abstract``, which now sets the netlist's diodes aside when it
judges which inputs drive a gate, passed with the same counts. The 22
unloaded inputs (``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]`` and the two
low address bits of each channel) carry a diode and no gate area.

With the sign-off's libraries ``make clock-relation`` gives the hold limits
between ``clk_cfg`` and ``clk_dsp`` at the fast corner as 0.160 ns (late) and
0.229 ns (early), where revision 0.1.4 had given 0.111 and 0.147 ns; the
integration notes now give the former.

``make kit-cell-revision`` times the block on revision 0.1.4 with the hand-off
netlist, SPEF and per-corner constraints:

=======  ======  ======  ======
Mode     Corner  Setup   Hold
=======  ======  ======  ======
func     slow    0.2315  0.2903
func     fast    3.0102  0.0651
shift    slow    1.4059  0.1586
shift    fast    2.8863  -0.0163
capture  slow    0.2315  0.2903
capture  fast    2.9349  0.0651
=======  ======  ======  ======

Slack in ns. Two endpoints miss hold in shift at the fast corner (the target
now prints the count of each session), the first stages of the FIFO
read-pointer synchronizers ``g_read_gray_sync[3]`` (-16.3 ps) and
``g_read_gray_sync[0]`` (-1.1 ps, from a session on the same files that
listed every violating endpoint), each from its pointer
register across the ``clk_dsp`` and ``clk_fft`` branches of ``scan_clk``. The
block is signed off on revision 0.1.3 only, and this stays open.
