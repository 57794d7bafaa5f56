DAB demodulator specification
=============================

``dab_demod`` is the two-antenna coherent OFDM demodulator for DAB transmission
mode I in the car-radio SoC, built on IHP SG13G2 as one flat level. It takes
FFT bins from both antenna paths on ``clk_fft``, processes one carrier of both
antennas per ``clk_dsp`` cycle, and hands frequency-deinterleaved 4-bit soft
bits to the time deinterleaver in 32-bit beats. Eight single-port SRAMs hold the
channel estimates, the previous combined symbol and the soft bits.

We cite two documents:

- ETSI EN 300 401, *Radio Broadcasting Systems; Digital Audio Broadcasting
  (DAB) to mobile, portable and fixed receivers*, clauses 14.3.2 (phase
  reference symbol), 14.5 (QPSK symbol mapper) and 14.6 (frequency
  interleaving).
- M. Yazhini and R. Ramesh, *FIR Filter Implementation using Modified
  Distributed Arithmetic Architecture*, sections 3.4 to 3.7.

Ports and registers are specified in the interface description
(``doc/interface.rst``). This document gives the arithmetic, the pipeline, the
clocks, the resets and the floorplan.

Overview
--------

.. code-block:: text

   fft_* --> in_stage --> cdc_fifo ==> dsp_core ---------------------------> out_stage --> sb_*
     (clk_fft)  |  prs_corr              | ce_ram0..2  ps_ram0..2             sb_ram0..1
                |                        | chan_est, smooth_fir, doppler_est
                |                        | equalizer, cpe_loop, demapper
   s_axi_* --> axi_regs (clk_cfg) <------+

=============  ==========  ===================================================
Unit           Clock       Job
=============  ==========  ===================================================
in_stage       clk_fft     keep the 1,536 carriers, scale by gain, number slots
prs_corr       clk_fft     correlate the phase reference symbol at offsets -4..+4
cdc_fifo       both        8-word Gray-coded FIFO, the only clk_fft to clk_dsp path
dsp_core       clk_dsp     advance control, memory banks, pipeline alignment
chan_est       clk_dsp     initial and decision-directed channel estimate, noise
smooth_fir     clk_dsp     symmetric smoothing across carriers
doppler_est    clk_dsp     update weight from the residual of each data symbol
equalizer      clk_dsp     maximum-ratio combining with channel-state weights
cpe_loop       clk_dsp     decision-directed common-phase-error loop
demapper       clk_dsp     differential demapping to 4-bit LLRs
out_stage      clk_dsp     frequency deinterleaving, soft-bit beats
axi_regs       clk_cfg     AXI4-Lite slave and register bank
occ            clk_dsp,    clock controllers at the roots of clk_dsp and clk_fft
               clk_fft
=============  ==========  ===================================================

Carriers and slots
------------------

Mode I has 1,536 carriers, ``k = -768..-1`` and ``1..768``. With integer
frequency offset ``m`` (register ``OFFSET``, -4 to +4) carrier ``k`` arrives in
FFT bin ``b = (k + m) mod 2048``. The input stage computes
``k = ((b - m) mod 2048)``, read as a signed number in -1024..1023, and keeps
the bin when ``1 <= |k| <= 768``. Bin 0 and the guard bins are dropped.

Each carrier has a fixed slot:

- ``slot = k - 1`` for ``k = 1..768`` (slots 0 to 767),
- ``slot = k + 1536`` for ``k = -768..-1`` (slots 768 to 1535).

The map is one-to-one onto 0..1535. Bins arrive in natural order, so any offset
only rotates the arrival order of the slots. Consecutive arrivals have
consecutive slots modulo 1536, and 1536 is a multiple of 3, so consecutive
carriers fall in consecutive memory banks ``slot mod 3``. The word address in a
bank is ``slot div 3`` (0 to 511).

A *segment* is a run of arrivals whose carrier numbers rise by exactly one. A
segment ends at carrier 768, at carrier -1, and at the first and last carrier of
the symbol in arrival order. For ``m = +2`` the segments are -2..-1, 1..768 and
-768..-3. The smoothing filter never reaches across a segment edge.

Input stage
-----------

Samples are 12-bit two's complement. ``fft_data`` holds, from bit 0 upwards,
antenna 0 I, antenna 0 Q, antenna 1 I and antenna 1 Q.

Scaling. Antenna ``a`` has an 8-bit unsigned gain ``g_a`` (1.0 is 64). Each
component ``x`` becomes ``sat(floor((x * g_a + 32) / 64))``, where ``sat``
limits to the symmetric range -2047..+2047. Every later negation is then exact.

Symbol framing. ``fft_sym_type`` is sampled with ``fft_sym_start`` on bin 0 and
holds for the symbol: 0 null symbol, 1 phase reference symbol (PRS), 2 data
symbol, 3 ignored. Only PRS and data bins go to the FIFO. The gain takes effect
at the first bin of a symbol, and the offset at the first bin of a PRS, never in
mid-symbol.

FIFO word (63 bits):

========  ========  ==========================================================
Bits      Name      Meaning
========  ========  ==========================================================
47:0      data      scaled samples, same order as ``fft_data``
58:48     slot      carrier slot 0..1535
59        start     first kept carrier of the symbol
60        last      last kept carrier of the symbol (bin 2047, or 2046 when ``m = -1``)
61        prs       1 for the PRS, 0 for a data symbol
62        damaged   a bin of this symbol was dropped before this word
========  ========  ==========================================================

When the FIFO is full the bin is dropped, the sticky flag ``FIFO_OVERFLOW`` is
set, and every later word of that symbol carries ``damaged``.

Phase reference correlator
--------------------------

The correlator finds the integer offset from the PRS (EN 300 401 clause 14.3.2,
phase ``p(k)`` in quarter turns for ``k = ±1..±768``). It runs on every bin of a
PRS, on the scaled samples ``X_a(b)``:

- ``D(b) = floor((X_0(b) conj X_0(b-1) + X_1(b) conj X_1(b-1)) / 1024)`` for
  ``b = 1..2047``, each part taken separately, 16-bit signed, and ``D(0) = 0``.
- ``dp(k) = (p(k) - p(k-1)) mod 4`` for ``k = -767..-1`` and ``2..768``
  (1,534 carriers with a neighbour below).
- ``C(m) = sum over those k of D((k + m) mod 2048) * j^(-dp(k))``, for
  ``m = -4..+4``. Multiplying by ``j^(-dp)`` is a swap and negate. Each
  accumulator is 28-bit signed per part and wraps.

At the end of the PRS (bin 2047) the unit reports, for each ``m``, the magnitude
estimate ``|Re C(m)| + |Im C(m)|`` (29 bits, unsigned) and the offset with the
largest estimate (the lowest ``m`` wins a tie). Software reads ``PRS_PEAK`` and
writes ``OFFSET``. The block does not apply the peak itself.

The correlator runs only during the PRS. Its registers sit behind one clock
gate, which opens while a PRS bin is in the input, product or difference
stage, while the results load and while the peak search and its report run.
Its reference table is addressed only on PRS bins. Outside the PRS, its
products and sums therefore see still operands, and its accumulators and
results hold their values.

Clock-domain crossing
---------------------

``cdc_fifo`` is 8 words deep with 4-bit Gray pointers and two-stage
synchronizers. The data words are read on ``clk_dsp`` only from a slot whose
write is already visible through the synchronized pointer. The pointers and the
words carry ``set_max_delay 8.333`` without clock latency, with hold cut, so
that pointer skew stays within one ``clk_dsp`` period.

Each FIFO word has its own clock gate, opened by a write to that word, so a
word's registers take one clock edge per write. The pointers and the
synchronizers stay on the free ``clk_fft``.

Configuration for the input stage (gains and offset) crosses from ``clk_cfg`` to
``clk_fft`` as held registers qualified by a toggle through a ``sync_cell``. The
input stage returns an acknowledge toggle, and a further AXI write to ``GAIN``
or ``OFFSET`` is held (``AWREADY`` low) until it arrives. From release 2.2 it
is also held in the ``clk_cfg`` cycle in which the synchronized ``clk_fft``
reset has just fallen, before ``CFG_BUSY`` rises. Correlator results and
the overflow flag come back to ``clk_cfg`` the same way. The register bank's copies of
the correlator results take a clock edge only on a report, through a clock
gate of their own. ``clk_cfg`` is
``clk_dsp`` divided by two with aligned edges, so paths between ``clk_cfg`` and
``clk_dsp`` are timed as synchronous paths.

A ``clk_fft`` reset leaves the copies in ``clk_fft`` equal to the registers.
While that side is in reset it loads them from the registers, which
``clk_cfg`` holds from at most five ``clk_cfg`` cycles after the reset
asserts. The first symbol after the release therefore takes the register gain,
and the first PRS the register offset. The register slave still sends both
again after the release, and ``CFG_BUSY`` falls when that copy is acknowledged,
about 10 ``clk_cfg`` cycles after the release, and the next write to ``GAIN``
or ``OFFSET`` is then accepted without a hold.

DSP pipeline
------------

Advance
~~~~~~~

The ``clk_dsp`` datapath moves under one advance enable, which drives the
datapath clock gate and the memory enables. A 2-bit phase counter counts
advances modulo 3. A carrier enters the pipeline only on an advance whose phase
equals its bank ``slot mod 3``. The datapath advances when:

- the FIFO holds a word: the word enters if its bank matches the phase,
  otherwise the advance is a bubble;
- or a symbol has ended and the pipeline still holds its carriers (drain).

So a bank is read only at advances of one phase, and every write-back happens
``L`` advances after the read of the same slot, with ``L mod 3 != 0``. No bank is
read and written in one cycle. Within a symbol without dropped bins there is no
bubble. Between symbols up to two bubbles align the phase, and the drain runs in
whole advances until the next symbol's first carrier can enter.

A stall (FIFO empty, no drain) freezes the whole datapath. The soft-bit readout
does not depend on advance.

After a reset of either domain, ``dsp_core`` discards words until a word with
``start`` arrives. Data symbols are discarded until a PRS that lost no bin has
entered the datapath since the last reset of either domain, so none of their
carriers reads or writes a memory bank. A PRS start withdraws the reference,
and the PRS gives it back only when its last carrier enters without
``damaged``. A PRS that lost a bin, to a full FIFO or to a FIFO clear, ends
with a damaged last word or with none, so the data symbols after it are
discarded without a count until a PRS that lost none has entered.
``STATUS.LOCKED`` rises with that last carrier, follows the ``clk_dsp`` reset
alone, and so stays high through a ``clk_fft`` reset.

Pipeline stages
~~~~~~~~~~~~~~~

============  ==============================================================
Advance       Work
============  ==============================================================
A0            FIFO word accepted, bank select
A1            estimate and previous-symbol reads issued to bank ``slot mod 3``
A2            SRAM read data captured in landing registers at the macro pins
E1..E4        ``equalizer``: products, sums, weight products, antenna sum
C1..C5        ``cpe_loop``: sine and cosine, rotation products, rotation sums,
              decision and error, loop accumulation
D1..D3        ``demapper``: products, sums, scaling
U             ``chan_est``: target, residual, update, noise; ``smooth_fir``;
              write-back, padded so that ``L mod 3 != 0``
W             byte write of the LLR pair into the soft-bit bank
============  ==============================================================

A product and the sum after it always take separate stages. The SRAM's
clock-to-output (6.4 to 6.6 ns at the slow corner) leaves only about 1 ns, so
read data goes straight into landing registers.

Each bank's landing registers (the estimate and previous-symbol words, 96
flops) have their own clock gate beside the datapath gate. It opens on the
advance after a read of that bank, which is the one advance at which the
landing word is used, so two banks' landing registers hold in every advance.
A PRS carrier reads neither its estimate bank nor its previous-symbol bank.
The fresh target replaces its estimate, the equalizer gives it the fixed
weight and the noise update restarts at 16, and no soft bit is made from it,
so it only writes. Only PRS carriers address ``prs_phase_rom``.

Latencies of the equalizer path, in advances from input register to output
register: ``equalizer`` 4, ``cpe_loop`` 3 to the rotated symbol and 4 to the
decision, ``demapper`` 3.

Memory words
~~~~~~~~~~~~

=========  =====================================================================
Memory     Word
=========  =====================================================================
ce_ram     [11:0] H0 I, [23:12] H0 Q, [35:24] H1 I, [47:36] H1 Q, [55:48] N0, [63:56] N1
ps_ram     [15:0] Z I, [31:16] Z Q (previous combined symbol)
sb_ram     byte ``n mod 4`` of word ``n div 4``: [3:0] in-phase LLR, [7:4] quadrature LLR of position ``n``
=========  =====================================================================

All arithmetic is two's complement. ``floor`` is an arithmetic right shift.
``sat_N`` limits to the signed N-bit range, and ``sym12`` to -2047..+2047.

Equalizer (maximum-ratio combining)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For antenna ``a`` with received ``Y_a`` and estimate ``H_a`` (12-bit parts) and
noise ``N_a`` (8-bit unsigned):

- channel-state weight ``w_a = min(255, floor(4096 / (N_a + 16)))``, from a
  256-entry table;
- ``P_a = conj(H_a) * Y_a``: ``Re = H_I Y_I + H_Q Y_Q``,
  ``Im = H_I Y_Q - H_Q Y_I``;
- ``Z = sat_16(floor((w_0 P_0 + w_1 P_1) / 2^15))``, per part.

For the PRS, the equalizer takes the fresh targets ``T_a`` (below) in place of
``H_a`` and ``w_a = 128``, so ``Z`` is the known reference phase weighted by the
fresh channel state. That ``Z`` goes to the previous-symbol memory, since the
estimate read for the PRS is stale.

Common-phase-error loop
~~~~~~~~~~~~~~~~~~~~~~~

The loop runs on data symbols. Its phase ``theta`` is a 16-bit unsigned number
of 1/65536 turns, cleared at each data symbol's start.

*Parity.* The PRS has parity 0 and each data symbol after it toggles the
parity, so the first data symbol has parity 1. Points of odd-parity symbols lie
on the diagonals. The loop turns the slicer's input by a further eighth of a
turn on those symbols, so decisions are always made on the axes. The eighth turn
applies to the decision alone: the rotated symbol ``R`` that goes to the
demapper and to the previous-symbol memory keeps the diagonal, since the
differential demapper compares absolute phases of consecutive symbols.

For the ``n``-th carrier of the symbol in arrival order (``n = 0, 1, ...``):

1. Index ``i = floor(theta_n / 256)``.
2. ``c = floor(511 cos(2 pi i / 256) + 0.5)``, ``s = floor(511 sin(2 pi i / 256) + 0.5)``.
3. Rotated symbol ``R``: ``R_I = sat_16(floor((Z_I c + Z_Q s) / 512))``,
   ``R_Q = sat_16(floor((Z_Q c - Z_I s) / 512))``.
4. Slicer input ``G`` (17-bit): ``G = R`` with parity 0. With parity 1,
   ``G_I = R_I + R_Q`` and ``G_Q = R_Q - R_I``, which is ``R`` turned back by an
   eighth of a turn and scaled by sqrt(2).
5. Decision ``q`` (0: +1, 1: +j, 2: -1, 3: -j): if ``|G_I| >= |G_Q|``, ``q = 0``
   when ``G_I >= 0`` else 2; otherwise ``q = 1`` when ``G_Q >= 0`` else 3.
6. Error ``e = Im(G conj(d_q))``: ``G_Q``, ``-G_I``, ``-G_Q``, ``G_I`` for
   ``q = 0..3``.
7. ``theta`` gains +128 when ``e > 0`` and -128 when ``e < 0``, modulo 65536.

The decided point in the received frame is ``j^q`` with parity 0 and
``j^q e^(j pi/4)`` with parity 1. The loop closes in exactly five advances:
``theta_n = 0`` for ``n < 5``, and ``theta_n`` holds the steps of carriers
``0..n-5``. For the PRS, ``R = Z`` and there is no decision.

Channel estimator
~~~~~~~~~~~~~~~~~

Target ``T_a`` per antenna:

- PRS: ``T_a = Y_a * j^(-p(k))``, a swap and negate.
- Data symbol: ``U_a = Y_a * j^(-q)``. With parity 0, ``T_a = U_a``. With parity
  1, ``T_I = sym12(floor((U_I + U_Q) * 181 / 256))`` and
  ``T_Q = sym12(floor((U_Q - U_I) * 181 / 256))``, which undoes the eighth turn
  (181/256 is 1/sqrt(2)).

Update, before smoothing, with ``H_a``, ``N_a`` as read:

- PRS: ``V_a = T_a``, ``N'_a = 16``.
- Data symbol: residual ``r_a = T_a - H_a`` (13-bit);
  ``V_a = H_a + floor(r_a / 2^s)`` with the weight shift ``s`` below;
  ``E_a = min(255, floor((|r_I| + |r_Q|) / 16))``;
  ``N'_a = N_a + floor((E_a - N_a) / 8)``.

Smoothing filter
~~~~~~~~~~~~~~~~

The four real streams (``V_0`` I and Q, ``V_1`` I and Q) are filtered across
carriers, in arrival order, by a symmetric FIR with ``SMOOTH_TAPS`` taps and
coefficients summing to 64:

=============  ===============================
SMOOTH_TAPS    Coefficients
=============  ===============================
3              16 32 16
5              6 16 20 16 6
7              2 7 14 18 14 7 2
=============  ===============================

``H'(k) = floor((sum_j c_j V(clamp(k + j)) + 32) / 64)``, where ``clamp`` holds
the index inside the carrier's segment (the edge carrier's value stands for
missing neighbours). The result stays within -2047..+2047. ``H'`` and ``N'`` are
written back to the carrier's slot.

The filter is built as bit-parallel distributed arithmetic: symmetric pairs are
pre-added, and each bit plane of the pre-added values addresses a partitioned
lookup table of coefficient sums, whose outputs are added with their bit
weights (Yazhini and Ramesh, sections 3.4 to 3.7). ``SMOOTH_TAPS`` is the only
sizing parameter. It was planned at 5 and is set to 3, the legal value nearest
the planned size in the trial synthesis.

Doppler estimate
~~~~~~~~~~~~~~~~

Over each data symbol ``j`` the unit sums ``R_j = sum (|r_I| + |r_Q|)`` and
``A_j = sum (|H_I| + |H_Q|)`` over both antennas and all carriers (27 bits). The
shift ``s`` is 1 if ``2 R_j >= A_j``, else 2 if ``4 R_j >= A_j``, else 3 if
``8 R_j >= A_j``, else 4. Data symbol ``n`` uses the shift from data symbol
``n - 2``. The first two data symbols after a PRS use ``s = 2``. ``DOPPLER``
reads the shift in use. It changes at each data symbol's first carrier, and a
PRS leaves it.

Demapper
~~~~~~~~

With ``R`` the rotated symbol and ``R'`` the previous symbol's word from
``ps_ram`` (16-bit parts):

- ``P = R * conj(R')``: ``Re = R_I R'_I + R_Q R'_Q``, ``Im = R_Q R'_I - R_I R'_Q``;
- ``LLR_I = clamp(floor(Re / 2^S), -7, +7)`` and likewise ``LLR_Q`` from ``Im``,
  with ``S`` from ``LLR_SHIFT`` (default 24).

A positive LLR favours bit 0 (EN 300 401 clause 14.5 maps bit 0 to +1). The
reliability weighting is in the amplitudes: ``R`` and ``R'`` carry the
channel-state weights and channel power of their carriers. Every data symbol
writes its ``R`` to ``ps_ram``. The PRS writes its ``Z`` and produces no soft
bits.

Output stage
~~~~~~~~~~~~

Stream position ``n`` of slot ``s`` comes from a 1,536-entry table generated from
EN 300 401 clause 14.6: ``pi(0) = 0``, ``pi(i) = (13 pi(i-1) + 511) mod 2048``;
the values ``256 <= pi(i) <= 1792``, ``pi(i) != 1024`` in order of ``i`` are
``d_n``, and position ``n`` is carried by carrier ``k = d_n - 1024``. The tables
are written by ``scripts/gen_tables.py``. ``dsp_core`` reads the table one
advance before the soft bits leave the pipeline and registers the position,
so that the long wires to the output stage start from a register.

A symbol's stream is the in-phase LLRs of ``n = 0..1535`` followed by the
quadrature LLRs. Beat ``j`` (0 to 191) holds in-phase LLRs ``8j..8j+7`` and
beat ``192 + j`` the quadrature LLRs, the first LLR in bits 3:0. Each beat takes
two reads of sequential words, 768 reads a symbol.

Banks and drops:

- Data symbols fill ``sb_ram0`` and ``sb_ram1`` alternately. A symbol takes the
  bank after the one last filled, at its first carrier, if that bank is empty.
  Otherwise the symbol is dropped whole, ``STATUS.SB_OVERRUN`` is set and
  ``DROP_COUNT`` counts it.
- A bank is full at the symbol's ``last`` carrier. A symbol with ``damaged``,
  or one that ends without ``last``, is dropped and counted in ``DROP_COUNT``
  alone, and its bank is freed. A damaged symbol is counted when its first
  damaged carrier reaches the output stage, and a cut one when the next data
  symbol enters. A symbol that is dropped after taking a bank frees it, and the
  next symbol takes it.
- Full banks are read out in fill order. The readout fetches the first beat as
  soon as the bank is full, whatever ``sb_ready`` is, and fetches the next beat
  when the output register is empty or being accepted. A bank is empty again
  after its 384th beat is accepted.
- Software clears ``SB_OVERRUN`` and ``DROP_COUNT`` through one-cycle strobes
  from ``axi_regs``, which ``out_stage`` sees on two ``clk_dsp`` edges. From
  release 2.2 a register ``clear_seen`` takes either strobe one cycle late, and
  a strobe clears only while it is low, so a drop in the strobe's second cycle
  is kept.
- Every data symbol that enters the datapath takes the next value of an 8-bit
  count at its first carrier, delivered or dropped. ``sb_sym_count`` carries it
  on every beat, so the sink sees a gap. The count is 0 for the first data
  symbol after a ``clk_dsp`` reset.

The output stage's landing registers (``landed0``, ``landed1``) take the
soft-bit SRAM's read data only in the cycle after a read, through a clock gate
of their own.

Throughput
~~~~~~~~~~

A symbol occupies 2,048 bins of ``clk_fft``, 20.83 us, which is 2,500 ``clk_dsp``
cycles. The datapath needs 1,536 advances and the readout 768 reads, so the
sustained symbol period is set by the input, 2,500 cycles. The testbench's
sustained workload measures the longest interval between consecutive data
symbols' first beats (``FIGURE symbol_cycles``), and the goal is at most 2,525.

Clocks
------

========  ==========  =====================  ================================
Clock     Period      Setup / hold unc.      Source
========  ==========  =====================  ================================
clk_dsp   8.333 ns    250 / 50 ps            SoC DSP PLL
clk_fft   10.1725 ns  300 / 50 ps            tuner PLL, asynchronous
clk_cfg   16.667 ns   500 / 50 ps            DSP PLL divided by two
scan_clk  40 ns       500 / 50 ps            SoC test controller
========  ==========  =====================  ================================

``clk_cfg`` and ``clk_dsp`` come from one PLL with aligned edges and are timed
together in functional mode. From release 3.0 the SoC may leave the
``clk_cfg`` pin up to 0.30 ns before or after the ``clk_dsp`` pin, and the
functional constraints budget that skew as inter-clock uncertainty on the
paths between the two. In OpenSTA an inter-clock uncertainty replaces the
clocks' own uncertainty for that pair, so each figure is the capturing clock's
own uncertainty plus 0.30 ns:

===================  ========  ========
Paths                Setup     Hold
===================  ========  ========
clk_cfg to clk_dsp   550 ps    350 ps
clk_dsp to clk_cfg   800 ps    350 ps
===================  ========  ========

A lead of ``clk_cfg`` takes from hold into ``clk_dsp`` and from setup into
``clk_cfg``, and a lag does the reverse, so every check between the two
carries the full 0.30 ns. Shift and capture put the ``clk_cfg`` registers on
``scan_clk``, and need no budget.

Every clock root has the same pair: ``clock_mux`` selects the functional clock
or ``scan_clk``, and ``clock_gate`` follows. Functional, shift and capture
clocks therefore pass the same two cells, and their insertion delays match by
construction.

The clock-tree targets of the timing budget are measured at every register and
SRAM clock pin of a domain. Skew is taken on the late and on the early
arrivals, since hold sees the early ones at the fast corner. Capture is held to
functional insertion both on the domain means and at each pin. The pointer
skew of the FIFO is the window of a pointer's four bits at the first
synchronizer stage, launch clock latency included, taken at the data pins and
against each stage's clock arrival.

Clock gating
~~~~~~~~~~~~

Release 2.0 gates the clock of every large register group that loads on few
cycles, and holds the inputs of logic whose result no output uses. The power
report of release 1.1 (``runs/power-release-1.1.rst``) gives the reason: on
the sustained workload its registers' clock pins and the clock trees draw more
than the logic, and most of that goes to groups that load on a small share of
the cycles. Every gate is a ``clock_gate`` instance, whose latch takes the
enable while the clock is low, so the enable must settle within the cycle
before the edge it opens. Every gate takes ``scan_en`` as its test enable, so
shift clocks every register as before. In capture the gates follow their
functional enables, computed from the shifted state.

A gate's enable covers every cycle in which a register of its group can
take a value that an output uses. For most groups it is exactly the group's
old load enable, so the group holds what it held on a free clock. Where a
group has no load enable of its own (a pipeline), the enable covers each
stage from the cycle its input changes to the cycle it has taken the last
change. The landing gates are the exception: an unused landing word (a
bank not read, a PRS carrier, a bubble) now holds a stale value instead of
taking the macro's outputs again. Nothing reads it. Gates in front of
registers with a reset are also open while that reset is asserted, as the
datapath gate is, so that these registers see clock edges in a reset held
from power-up.

===================================  =======  ======  =====================================================
Gate                                 Clock    Flops   Enable
===================================  =======  ======  =====================================================
``u_prs_corr.u_gate``                clk_fft  1,059   a PRS bin in the input, product or difference stage,
                                                      the result load, the peak search, the report, reset
``u_cdc_fifo.g_word[w]``             clk_fft  63      a write of word ``w`` (eight gates), which the input
                                                      stage issues only when the FIFO is neither full nor
                                                      cleared
``u_dsp_core.u_datapath_gate``       clk_dsp  2,613   advance, or reset (release 1.0's gate, without the
                                                      registers that moved to the rings and landing gates)
``u_dsp_core.g_landing[b]``          clk_dsp  96      the advance after a read of bank ``b`` (three gates)
``u_dsp_core.u_held_gate``           clk_dsp  63      a FIFO read into the held word
``u_out_stage.u_landing_gate``       clk_dsp  64      the cycle after a soft-bit read, reset
``u_out_stage.u_head_gate``          clk_dsp  42      a beat loaded into the output register
``u_out_stage.u_spare_gate``         clk_dsp  43      a beat parked in the spare register
``u_out_stage.u_bank_count_gate``    clk_dsp  16      the first carrier written into a soft-bit bank
``u_axi_regs.u_correlation_gate``    clk_cfg  238     a correlator report (``PRSCORR``, ``PRSPEAK``), reset
``u_axi_regs.u_config_gate``         clk_cfg  25      a register write (``GAIN``, ``OFFSET``,
                                                      ``LLRSCALE``), reset
``u_axi_regs.u_read_data_gate``      clk_cfg  27      a register read
delay lines (four rings, 33 gates)   clk_dsp  1,160   an advance, for the word under the ring's pointer
===================================  =======  ======  =====================================================

Four long delay lines of the datapath are kept as rings of words
(``delay_line``) instead of shift registers: the estimate in ``chan_est``
(48 bits, 9 advances, read at 8 and 9), its target candidates (52 bits, 6
advances), its noise (16 bits, 10 advances) and the previous-symbol word in
``dsp_core`` (32 bits, 8 advances). A pointer on the free clock, reset by the
``clk_dsp`` reset alone, names the word ``p`` that the next advance writes,
and each word has its own gate, opened by an advance while the pointer names
it. In a ring of ``N`` words, word ``(p + N - d) mod N`` was written ``d``
advances ago: the full-length tap reads word ``p`` and the estimate's second
tap (``d = 8`` of 9) reads word ``p + 1``, so each tap gives what the shift
register's stage ``d`` gave. The pointer moves only on an advance, so stalls,
bubbles and drains keep the ring in step, and a pointer outside the ring
after scan returns to word 0 within a few advances while the taps read word 0
and 1. Each word then takes one clock edge per pass of the ring instead of one
per advance, and its data toggles once instead of once per stage. The power
report gives these four lines 5.8 mW with their share of the tree, the largest
group left after the first gates.

Bit 0 of a pointer toggles at every advance in a ring of even depth, from any
state. The three even rings (the candidates, the noise and the previous-symbol
word) therefore take that bit from one register in ``dsp_core``
(``advance_parity``), reset and advanced as the pointers are, and keep only
their upper bits.

Every gate sits right after its domain's root gate, none behind another, so
the tree builder balances one level of gated branches against the free
ones. The gates are placed with their registers, and a gate whose registers
lie on both sides of the middle SRAM row is cloned, one copy a side, as the
datapath gate already is.

Isolation:

- The correlator's products, sums and accumulators take their operands from
  registers behind its gate, so they hold still outside the PRS.
- The correlator's ``prs_difference_rom`` is addressed only on PRS bins and
  holds its address otherwise.
- ``prs_phase_rom`` in ``dsp_core`` is addressed only by PRS carriers.

Each SRAM is enabled only on an access, as in release 1.0: ``A_MEN`` is high
only in a cycle that reads or writes the macro. PRS carriers no longer read
the estimate and previous-symbol banks, whose words they never use.

These stay on free clocks:

- the clock controllers, reset synchronizers and every synchronizer, which
  must see each edge;
- the FIFO pointers and the registers of the input stage, which load on
  nearly every bin, and its gain and offset copies (20 flops, loaded at a
  symbol's first bin), whose gate would save under 0.1 mW;
- the datapath registers behind the datapath gate (equalizer, loop, demapper,
  estimator and filters), which get no second gate because they load on every
  advance that carries a carrier, PRS included, and the loop passes the PRS
  through unchanged; delay lines of three advances or fewer stay shift
  registers, since a ring's pointer, gates and read multiplexer would cost
  about what they save;
- control and status groups under 16 flops, where a gate and its enable logic
  cost about as much as the clock pins they save.

Modes
~~~~~

=========  ===========  =========  ============================================
Mode       test_mode    scan_en    Clocks
=========  ===========  =========  ============================================
func       0            0          clk_dsp, clk_fft, clk_cfg
shift      1            1          scan_clk on every register
capture    1            0          clk_dsp, clk_fft at speed through the
                                   controllers; clk_cfg registers on scan_clk
=========  ===========  =========  ============================================

Clock controller
~~~~~~~~~~~~~~~~

``occ`` sits at the roots of ``clk_dsp`` and ``clk_fft``. Its registers run on
the functional clock, are reset by that domain's reset port, and stay out of the
scan chains. With ``test_mode`` low the mux selects the functional clock and the
gate is open, whatever the registers hold.

In test mode, ``scan_en`` passes a two-stage synchronizer on the functional
clock. On its falling edge the controller shuts the gate, switches the mux to the
functional clock one cycle later, opens the gate for exactly two functional
cycles, and shuts it. On its rising edge the controller switches the mux back to
``scan_clk`` with the gate shut, and opens the gate one cycle later. The gate is
shut whenever the mux switches, so no runt pulse can pass.

Capture protocol limits:

- ``scan_clk`` is low whenever ``scan_en`` changes, and has no rising edge within
  40 ns after either edge of ``scan_en`` (one ``scan_clk`` period);
- ``scan_en`` stays low for at least three ``scan_clk`` periods (120 ns), which
  covers the synchronizer, the switch and both pulses at ``clk_fft``;
- while ``scan_en`` is low, ``scan_clk`` gives exactly one pulse, and it rises
  no earlier than 80 ns (two ``scan_clk`` periods) after ``scan_en`` falls.
  This rising edge is the capture edge of the ``clk_cfg`` registers.

Inside the block, ``scan_en`` must reach the ``clk_fft`` controller within
4.4 ns of the port, since that gate opens up to 35.6 ns after ``scan_en``
reaches it. The shift constraints bound that path at 6 ns, the tester's 2 ns
budget included. The ``clk_dsp`` controller opens within 29.2 ns and keeps the
crossing bound of one ``clk_dsp`` period.

The controller's state register runs on the falling edge of the functional
clock. On the rising edge the gate could open up to four ``clk_fft`` periods
(40.7 ns) after ``scan_en`` rises, past the one-period limit, and the first shift
pulse would be lost. The falling edge opens it within 3.5 periods (35.6 ns), and
the mux then switches while both clocks are low.

The ``clk_cfg`` root has the same mux and gate pair. Its gate is held open, and
its mux selects ``scan_clk`` whenever ``test_mode`` is high.

Capture order
~~~~~~~~~~~~~

In a capture pattern the ``clk_cfg`` registers take the first and only
``scan_clk`` edge after ``scan_en`` falls, which comes at the start of the
third ``scan_clk`` period of the window or later. Both controllers have given
their pulses by then. A controller's first pulse rises four to five
functional periods after ``scan_en`` reaches its synchronizer, and its second
one period later:

==========  ================  ==========================  ====================
Root        ``scan_en`` from  Pulses after ``scan_en``    Last pulse to the
            the port          falls at the port           ``clk_cfg`` edge
==========  ================  ==========================  ====================
clk_dsp     up to 6.3 ns      33.3 to 56.3 ns             at least 23.7 ns
clk_fft     up to 4.0 ns      40.7 to 65.0 ns             at least 14.9 ns
==========  ================  ==========================  ====================

The path from the port is the shift bound of each synchronizer less the
tester's 2 ns budget. Every pulse thus lies in the first two ``scan_clk``
periods, and the ``clk_cfg`` edge trails the last one by more than a third of a
``scan_clk`` period. Capture insertion at the ``clk_cfg`` registers lies
within 0.2 ns of that at the ``clk_dsp`` and ``clk_fft`` registers (integration
notes, section Clocks), which does not change the order.

Under this order the paths between ``clk_cfg`` and the at-speed domains do
not race:

- configuration into ``clk_dsp`` and ``clk_fft`` is launched at the last shift
  edge, before ``scan_en`` falls, and the ``clk_cfg`` registers launch again
  only at their capture edge, after both pulses. The at-speed registers
  therefore capture the shifted configuration;
- status into ``clk_cfg`` is launched by the pulses and captured at least
  14.9 ns after the last one. The at-speed registers launch again only at the
  first shift edge, 40 ns or more after ``scan_en`` rises.

The pattern generator must model the same order: the ``clk_dsp`` and
``clk_fft`` pulses first, then the ``clk_cfg`` edge. The capture constraints
bound these crossings at one ``clk_dsp`` period (8.333 ns), below the 14.9 ns
gap, and take hold off them. The controller testbench checks at every phase
that each pulse leads the ``clk_cfg`` edge by at least that bound.

Scan
~~~~

Flops are replaced by scan flops after the floorplan and stitched by location
into eight chains, each inside one clock domain and balanced within it:
five in ``clk_dsp``, two in ``clk_fft`` and one in ``clk_cfg`` (about 870, 890
and 320 registers each). No chain ends on a
synchronizer's first stage. Datapath clock gates open when ``scan_en`` is high.
In test mode the reset synchronizers are bypassed by the reset ports.
``scan_out[k]`` is the last register of chain ``k`` gated by ``scan_en``, so it
stays low outside shift. Port budgets against ``scan_clk`` (40 ns):

=============================  ==============  ======  ======
Ports                          Modes           Max     Min
=============================  ==============  ======  ======
scan_in[7:0]                   shift           16 ns   4 ns
scan_en                        shift           2 ns    0.5 ns
scan_out[7:0]                  shift, capture  16 ns   0 ns
fft_* and sb_ready inputs      shift           16 ns   4 ns
sb_* outputs                   shift           16 ns   0 ns
s_axi_* inputs and outputs     shift, capture  9 ns    0 ns
=============================  ==============  ======  ======

``test_mode`` is held by case analysis in every mode. ``scan_en`` changes only
while ``scan_clk`` is low and a period before the next rising edge, so its
2 ns budget leaves room for the bound on the controllers' synchronizers, which
counts the input delay. In capture ``scan_in`` reaches only unused scan-data
inputs and is bounded like an asynchronous input.

Resets
------

Each domain has an active-low reset port with asynchronous assertion and release
through its own ``reset_sync``. A reset clears that domain's control state. Data
registers without reset hold whatever they held. Memory contents are not
cleared.

============  ================================================  ================
Reset         Effect                                            Minimum length
============  ================================================  ================
rst_fft_n     input stage, correlator, FIFO write side; the     8 clk_cfg cycles
              FIFO read side clears synchronously through a     (133 ns)
              synchronizer in clk_dsp
rst_dsp_n     DSP pipeline control, output stage, occ on        8 clk_cfg cycles
              clk_dsp; the FIFO write side clears
              synchronously through a synchronizer in clk_fft
rst_cfg_n     register bank and AXI slave; ``GAIN``,            8 clk_cfg cycles
              ``OFFSET``, ``LLRSCALE``, ``FIFO_OVERFLOW``,
              ``PRS_VALID``, ``PRSPEAK`` and ``PRSCORR``
              return to reset values, and ``SB_OVERRUN``,
              ``DROP_COUNT``, ``LOCKED``, ``DOPPLER`` and
              ``SYMCOUNT`` keep theirs
============  ================================================  ================

The FIFO clear of one domain's reset reaches the other domain only through a
two-stage synchronizer, never asynchronously. While that synchronized clear is
high, the other side stops its transfers and advance, then clears its pointer
and its pointer synchronizers on a clock edge. Bins are dropped while either
side is in reset. The minimum length covers the two synchronizer stages of the
slowest receiving clock (``clk_fft``), the synchronous clear and the release
through ``reset_sync`` (2 cycles), with margin: 8 ``clk_cfg`` cycles.

A ``clk_fft`` reset cuts the symbol in progress. The carriers that have already
entered the datapath drain into its soft-bit bank, and the cut symbol is
dropped and counted in ``DROP_COUNT`` when the next data symbol enters, so it
gives no beats and leaves a gap in ``sb_sym_count``. The cut symbol has
overwritten part of the previous-symbol and estimate banks, so data symbols are
then discarded until a PRS that lost no bin. These take no count and are not
counted in ``DROP_COUNT``. A ``clk_dsp`` reset clears the FIFO's write side,
so a PRS whose bins arrive meanwhile loses them, and the data symbols after it
also wait for a PRS that lost no bin.

``rst_cfg_n`` is the AXI interconnect's reset and is never asserted with a
transfer outstanding. No AXI transfer is accepted while ``rst_cfg_n`` or its
synchronized release is low. ``sb_valid`` is low while ``clk_dsp`` is in reset.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) with 5% OCV, a ``clk_dsp`` stage has 8.333 ns
less 0.25 ns of uncertainty, about 0.4 ns of derate, 0.4 ns of clock-to-output
and 0.1 ns of setup, so about 7.1 ns, and we plan 6.5 ns of logic and wire at
placement. A 16 x 16 product alone takes about 5.7 ns there, which is why each
product and its sum take separate stages.

Clock insertion is at most 2.7 ns through the controllers in every mode, with
skew at most 0.6 ns per domain and capture within 150 ps of functional
insertion. In shift every register hangs on ``scan_clk``, so all three trees are
built to one window of +-0.25 ns around a common target near 2.2 ns.

Size
----

The requirements estimate about 32,000 placed instances. The trial figures
replace that estimate as the planned size: 50,675 cells after synthesis at
``SMOOTH_TAPS = 3`` and 58,638 placed cells in the routed layout, the eight
SRAMs excluded (the whole sign-off of run 16 in the run table). No function
was cut and no logic was added to approach the estimate. Synthesized unit by
unit, the modules hold these cells (their own cells, without the modules
inside them):

=====================  ======  ======================================================
Module                 Cells   Main content
=====================  ======  ======================================================
prs_corr               12,502  products of consecutive carriers, nine complex sums
equalizer               9,416  twelve real products a carrier for both antennas
demapper                5,280  four products against the previous symbol
chan_est                4,144  decision-directed update and noise estimate
cpe_loop                3,877  rotation, decision and accumulation of the loop
dsp_core                3,868  advance control, landing registers, bank addressing
out_stage               3,862  deinterleaver addressing, readout, beat assembly
cdc_fifo                2,014  eight 63-bit words with Gray pointers
in_stage                1,918  guard removal, gain and slot computation
axi_regs                1,350  register bank and AXI slave
smooth_fir (4)          1,110  distributed-arithmetic smoothing, 3 taps
doppler_est               571  Doppler estimate and weight choice
prs_difference_rom        440  reference phase differences
others                    874  top level, wrappers, synchronizers, controllers
=====================  ======  ======================================================

The unit-by-unit total is 51,226, since flat synthesis shares some logic
across units (50,675). Layout adds 7,963 cells net. It adds 2,007 tie cells
(one for each register pin held constant, such as the reset pin of a register
without reset), 5,057 buffers of timing repair, 1,116 clock-tree cells, 857
hold buffers, 194 port buffers and 146 antenna diodes, and removes about
1,400 cells of the synthesized netlist, buffers among them. The area report
of release 3.0 (run 36) corrects the cause of the tie cells: of its 2,029,
899 hold reset pins of registers without reset and 1,112 hold SRAM BIST,
margin and delay pins. Its 6,318 repair cells come mostly from global
placement's own repair of the fanout limit of eight and the slew and
capacitance limits.

Release 2.0's gates, rings and read multiplexers give 49,625 cells after
synthesis and 59,500 placed cells (run 24); the unit table above is release
1.0's and was not redone.

The multipliers of the correlator, the combiner, the loop and the demapper,
with their pipeline registers, are most of the logic. Each is pipelined so that
a product and its sum take separate stages at the slow corner (review finding
R10), and the correlator keeps nine complex sums, one for each offset. The
smoothing filter, which the requirements name as the main sizing lever, is
small in this design: going from 5 to 3 taps saved about 1,000 cells (runs 01
and 04).

Area recovery
~~~~~~~~~~~~~

Release 4.0 recovers standard-cell area without cutting any function, and
shrinks the outline to what the recovered area needs. The measure is the
standard-cell area at the floorplan, spares excluded, from the area report
(``make area-report`` on the floorplan's DEF, after the scan flops are swapped
in and before placement; the run record "Area of release 3.0"): 874,500 um2
and 56,612 instances in release 3.0 (run 36). The target is 10% under it, at
most 787,050 um2.

Registers are 47% of that area and cannot shrink cell by cell: every register
is a scan flop, and the library's smallest is ``sg13g2_sdfrbpq_1`` at
63.5 um2. The products and sums of the correlator, combiner, estimator,
demapper and loop are most of the logic, and the throughput of one carrier
from both antennas a ``clk_dsp`` cycle needs each of them. The report points
at three recoveries, measured in turn, each on the build that has the ones
before it:

==  ==========================================  ===================
#   Recovery                                    Estimate
==  ==========================================  ===================
A1  Tie cells shared: a tie cell holds up to    -5,856 cells,
    six pins of one level and one scope (an     -42,500 um2 (4.9%)
    SRAM, or the module around a register),
    taken in name order so that the bits of a
    bus share; a tie cell with no load is
    taken out
A2  Synthesis at its high effort, which also    -1,307 cells,
    builds at medium and keeps the better       -6,418 um2 (0.7%)
    netlist
A3  Registers that synthesis proves equal to    -130 registers and
    another, constant or unread from reset,     their logic,
    taken out of the RTL (the run record's      about -10,300 um2
    list)                                       (1.2%)
==  ==========================================  ===================

Together they come to about 59,200 um2 (6.8%), short of the 10% target.

A1 corrects the figure that the outline is sized from more than it removes
cells. At the floorplan, release 3.0 held 7,053 held pins with a tie cell
each (5,898 reset pins of registers without reset, 1,112 SRAM BIST and
margin pins, 39 data pins and 4 pins of ``u_cfg_gate``, the root gate of
``clk_cfg``, which is tied open), and placement merged 5,020 of them again.
The shared ties of A1 are rebuilt by placement the same way, so the placed
cell count barely changes, and the outline sized from the smaller figure
leaves the placed layout denser than release 3.0's. The layout's own repair
buffers, hold cells and clock trees come after the floorplan, and do not
count in the measure.

Risks:

- A1 changes no logic. It runs in the floorplan hook, before global
  placement adds the spare modules, whose tie cells it never sees. A tie net
  now spans up to six loads, which placement may put apart; placement
  repair splits a net that holds too many pins or too much wire. The held
  pins are static, so timing and power do not see them, and the reset
  simulation, scan shift and equivalence read the same constants. Slew,
  capacitance and antennas are judged by the sign-off in the release run.
  Coupling noise on held reset and BIST pins is judged by no check.
- A2 changes the netlist, not the RTL. Its paths differ, so the trial
  judges setup and hold in every mode at both corners after the clock tree
  and after global routing. The equivalence proof of the flow's netlist
  against the RTL must still pass.
- A3 changes the RTL. Synthesis proves equality from reset only, so A3
  takes out only the registers on its list, none of them in a clock
  controller or synchronizer. One case touches clock-gate enables: bit 0
  of the three even delay-line pointers, which opens their word gates, now
  comes from one register (``advance_parity``) on the same clock, reset and
  enable, which toggles at every advance from any state. After a scan load
  the three rings can no longer hold different bit-0 values. The locked
  testbench must still pass every run at 3, 5 and 7 taps, with the reset
  simulation and the proof of the flow's netlist against the new RTL. A
  plane of the smoothing filter that is constant at 3 taps may not be at 5
  or 7, so each change keeps every tap setting that the RTL takes. Scan
  chains lose the registers taken out, and the mutant draw changes with
  them.

Not taken in release 4.0:

- The correlator already forms each complex product from three products.
  The equalizer and demapper use four (``(a - jb)(c + jd)`` could be
  ``c(a - b) + b(c + d)`` and ``c(a - b) + a(d - c)``, exact in integers).
  Three would put an adder in front of each product, which the ``clk_dsp``
  stage of about 6.5 ns at the slow corner cannot take (the specification's
  "Timing budget"), so it needs a pipeline stage of its own, with more
  registers and a change of latency.
- A shallower FIFO or fewer delay-line words would change the overflow and
  latency behaviour that the testbench checks.
- Registers with a reset in place of a tie on their reset pin would load the
  reset trees with 5,898 more pins.

Floorplan
---------

The outline is 2:1 with the long edge south, sized for 53% starting utilization
counting macros. Macro area is 0.849 mm2 (three 784.48 x 191.34 um and five
416.64 x 191.34 um macros). The trial synthesis at ``SMOOTH_TAPS = 3`` gives
880,599 um2 of standard cells at the floorplan (scan flops and ties included),
so the core is (880,599 + 848,907) / 0.53 = 3.26 mm2: 2555.5 x 1277.6 um, in a
die of 2585.3 x 1292.8 um. The middle row stands 423.4 um above the core's
south edge, which gives the south band (42% of the cell area) and the core band
(58%) about the same density, and its clock channel is 240 um wide.

- North row at the north edge, R0 (pins face south): ``ce_ram0``, ``ce_ram1``,
  ``ps_ram0``, 40 um apart, about 2,070 um in all.
- Middle row, MX (pins face north): ``ce_ram2`` at the west, a channel of at
  least 200 um over the clock roots, then ``ps_ram1`` and ``ps_ram2``.
- Core band between the rows: landing registers, estimator, equalizer, loop and
  demapper, west to east.
- South band: input stage and FIFO at the west under the FFT pins, register
  slave, resets and the clock roots near the centre, output stage at the east,
  ``sb_ram0`` and ``sb_ram1`` at the south-east corner in MX.
- Halos of 20 um around each macro.
- The deinterleave ROM, fenced into the strip east of ``ps_ram2`` above the
  soft-bit banks, where it can grow north past the row's end.

Release 4.0 derives its outline the same way (``make outline``,
``scripts/outline.py``) from its own cell area at the floorplan, 816,320 um2
(run 37), with the 28,336 um2 of the 97 spare modules counted: a core of
(816,320 + 28,336 + 848,907) / 0.53 = 3.19 mm2, 2525.28 x 1262.52 um, in a
die of 2555.04 x 1277.64 um, starting at 53.1%. The derivation gives back
release 1.0's outline from release 1.0's figure. The middle row keeps the
share of free core area below it that release 1.0's outline gave (38.56%),
but never stands lower than release 1.0's 423.36 um: the pocket between the
soft-bit banks and the middle row keeps its height, since the banks keep
their size, and at 415.80 um global routing overflowed it. The macros keep
their size, so a 6.65% smaller cell area shrinks the die by only 2.3%.

Every port sits on the south edge, ascending west to east within each bus.

Every input port drives a buffer or a clock root mux first. The flow buffers
the inputs at placement, and the inputs held by case analysis (``scan_en``,
``test_mode``) get a buffer at their pin before global routing, so that
repair cannot hang a register straight on a pin. Every input pin also carries
exactly one antenna diode, an ``sg13g2_antennanp`` with 2.0154 um2 of
diffusion (``ANTENNADIFFAREA`` on Metal1 in the kit's LEF), placed beside that
first gate, which the SoC's wire reaches first, and joined to the net on
Metal1. The abstract gives each input pin its gate and diode areas, so the
SoC's router can judge its own wires into the block. The 22 inputs that
nothing reads have their diode beside the pin and no gate.

=================  ====  ===============  ========================================
First gate         Pin   Gate area (um2)  Input ports
=================  ====  ===============  ========================================
``sg13g2_buf_1``   A     0.1807           100, the resets among them
``sg13g2_buf_2``   A     0.2132           9, ``scan_en`` and ``test_mode`` among
                                          them
``sg13g2_buf_4``   A     0.3146           10, ``scan_in`` among them
``sg13g2_buf_8``   A     0.7254           2, ``scan_clk`` among them
``sg13g2_mux2_2``  A0    0.2262           ``clk_cfg``, ``clk_dsp``, ``clk_fft``
=================  ====  ===============  ========================================

``clk_dsp`` and ``clk_fft`` also drive a root buffer of their own tree beside
the mux.

Spare cells
~~~~~~~~~~~

From release 2.1 the layout carries modules of spare cells, so that a fault
found after tape-out can be mended by a change of the metal and via masks
alone. Each module holds the cells that a small fix needs, in two abutted
rows of about 39 x 7.6 um:

========================  =====  ==============================================
Cell                      Count  Use
========================  =====  ==============================================
``sg13g2_inv_1``          1      inversion, short nets
``sg13g2_inv_4``          1      inversion, longer nets
``sg13g2_buf_8``          1      driving a long net or a new branch
``sg13g2_nand2_1``        1      two-input NAND
``sg13g2_nor2_1``         1      two-input NOR
``sg13g2_xor2_1``         1      compare, parity, inversion by a signal
``sg13g2_mux2_1``         1      select, or a hold path in front of a flop
``sg13g2_a21oi_1``        1      AND-OR-invert
``sg13g2_o21ai_1``        1      OR-AND-invert
``sg13g2_dlygate4sd3_1``  1      hold delay, 0.24 ns or more at the fast corner
``sg13g2_sdfrbpq_1``      2      scan flop with asynchronous reset
``sg13g2_tielo``          5      ties, six inputs each at most
``sg13g2_tiehi``          1      logic 1 for a fix, drives nothing until used
========================  =====  ==============================================

Connections:

- Every input of a spare is tied low through a tie cell of its own module, so
  a metal change can cut it from the tie's net and wire it. Outputs are left
  open. Each tie drives at most six inputs, under the library's fanout limit
  of eight.
- The spare flops have clock, data, scan data and scan enable low and their
  reset low, so they are held in reset with Q at 0. They hang on no clock
  tree, join no clock domain and stand in no scan chain, so the shift, reset
  and clock checks see nothing of them and their clock pins draw no power.
  A fix that uses one connects its clock to a leaf net behind the same clock
  gate as the registers it joins (the domain's free tree for an ungated
  register), and its reset as the RTL register has it: the domain's
  synchronized reset, or the module's tie-high for a register without reset.
  The leaf must stay within the fanout limit of eight.
- A used flop can join its domain's chain in metal alone, since the chains
  are stitched by location and a link of each domain runs near every module.
  The link ``A.Q`` to ``B.SCD`` nearest to it is cut, ``A.Q`` goes to the
  spare's ``SCD``, its ``Q`` to ``B.SCD`` and its ``SCE`` to the domain's
  ``scan_en`` net, and the scan shift simulation is run on the longer chain.

A metal-only change reconnects spares and ties, destroys the wires of the
nets it touches, routes them again incrementally (global, then detailed
routing) and writes a new GDS. It places nothing, adds no cell (no antenna
diode, no hold buffer), resizes nothing and leaves the fill as it is, so
antenna faults are mended by layer changes and hold by the module's delay
cell, or by its buffer or inverter pairs where one delay cell is too much or
too little. Its sign-off holds the base layers, placement, outline and pins
frozen against the release. A
change lists the spares it uses in ``eco/used_spares.csv``, and a used spare
that is not listed fails the floorplan check and ``make spares``.
``make spare-eco-signoff`` rehearses
such a change on the release's routed database. It moves one register's data
input behind the inverter pair of the nearest module whose inverters are free
and signs the result off against the release with ``[frozen]``.

Placement, by ``flow/spare_cells.tcl`` before global placement:

- The free area is found by query: the rows as the floorplan cut them (a halo
  short of every macro), less the blockages, the cells already fixed (the
  clock roots), the clock channel with 45 um past each of its ends, where the
  tree's channel buffers stand, and a keep-out over the two global-route tiles
  that release 2.0 filled to 99 and 100% (x 2318 to 2520 um, y 331 to 446 um).
- Every module keeps its number and site from the plan of the release,
  ``flow/spare_plan.csv``: the south-west corner of its box with the
  orientation of its lower row. ``make spare-plan`` derives the plan from
  the outline, the macros and the ROM's fence (below), and
  ``make spare-plan-check`` holds the committed table to the derivation.
- A module that no longer fits at its site goes to the nearest free place
  less than one module width (39.36 um) away, and the stage stops where there
  is none. The module grew by 1.92 um, so a few sites now run into the core's
  east edge, a macro's halo or a neighbour's spacing, and a move of a few
  sites mends each. A move of a module width or more would mean that the site
  itself is lost.
- Modules stay at least four rows apart in x and one row in y.
- Every point of the rows, sampled each 10 um on every third row, must then
  lie within 150 um of a module.
- The cells are fixed (FIRM) and marked dont_touch with their tie nets, so the
  repairs, resizing and buffer removal of the later stages leave them alone.
  Fill cells fill round them.

Release 2.2's sites came from rules that the flow ran on each build, and
releases 2.2 and 3.0 kept those 97 sites in a table so that a respin kept
the count and the places. From release 3.0 each module also holds a
hold-delay cell of the kind that the flow's hold repair uses most (373 of
its 539 delay cells in release 2.1), at the east end of the upper row. The
tie-high cell moves to the lower row, so the module grows by 1.92 um in
width rather than 2.40 um.

Release 4.0's smaller outline gets a plan of its own. ``scripts/spare_sites.tcl``
reads the free area that the placement hook sees in the database before
global placement, with the ROM's fence in place, and ``scripts/spare_sites.py``
chooses the sites:

- The channel and its mouths keep modules out for 283.5 um of height
  between the nearest module rows, so a point in the channel's middle lies
  about 140 um from any site. Modules stand along both mouths as close as
  the spacing rule allows, those of the south mouth under the gaps of the
  north's, which brings every point of the channel within 148.3 um. That
  is the plan's worst figure.
- The rest of the rows are covered from a lattice of Manhattan balls, each
  centre at the nearest free site. Modules are then added where a point is
  left over the target of 135 um, and dropped where every point stays within
  it without them. The lattice's radius and offset are searched, and the
  plan with the fewest modules in the avoided areas, then the fewest modules,
  is kept.
- The ROM's fence and the pocket between the soft-bit memories and the
  middle row are avoided, since the global route was tightest there (runs
  37 and 40). Neither can be left empty: the middle of the pocket lies
  322 um from any row outside it, and the fence's east edge 250 um. Points
  in them are held to the channel's 148.3 um, so that the fewest modules
  stand there, and a module goes in only where no site outside reaches.

The plan holds 94 modules with 1,692 cells and 27,459 um2. Four stand in the
fence, along the core's east edge, and six in the pocket (one of them in
both). Every point of the rows lies within 148.3 um of a module, and outside
the channel, the fence and the pocket within 134.9 um. All 94 stand at their
planned sites in the build, and the design starts at 53.0% utilization.

The floorplan check counts the spares into the starting utilization. It
checks that every module holds the 18 cells of the table, each in its place
in the two rows, that the modules are exactly the plan's, each less than a
module width from its site and in the planned orientation on its planned
row, that each spare is fixed, with every input on a tie of its
module and every output open, that no spare flop is clocked or in a chain,
and the keep-outs. It bounds the reach on every row, sampled each 2 um and
at its ends, plus half a step and half a row (148.3 um of the 150 in
release 4.0).
``make spares`` lists the routed block's spares with their places and tied
inputs, and fails on a module that lacks a cell or has one out of place, on
a module off the plan as above, and on a spare that is not fixed and tied.
The spares count apart from the function's cells in the size figures.

Used spares are listed in a file of one header line and one row a cell::

   instance,function,joins
   spare_4_flop_0,u_out_stage.clear_seen,u_out_stage.sb_overrun$_DFFE_PP0P_
   spare_4_nor2,!(overrun_clear || drops_clear),

``joins`` names, for a flop alone, the register whose clock gate, domain
reset and scan domain the flop follows. With the list (``USED_SPARES``) both
scripts hold every other spare to the rules above. A listed name must be a
fixed spare whose output drives a load, and a listed flop must keep these
rules, each shown on a line of its own:

===========  ==================================================================
Pin          Rule
===========  ==================================================================
``CLK``      On a leaf net of the clock tree (one that drives only register
             and macro clock pins) behind the same clock gate, or the same
             domain's free tree, as the register it joins. A copy of a gate
             counts as the gate. The leaf has at most 8 input pins.
``RESET_B``  From the same source as that register's reset, traced back
             through buffers, inverters and delay cells, with the same
             number of inversions modulo 2. A constant 1 from any tie-high
             matches a register without reset.
``SCE``      From the same source as that register's scan enable, traced the
             same way.
``SCD``      From the ``Q`` of a register of the same clock domain, or from a
             ``scan_in`` port, through buffers, inverters and delay cells.
``Q``        To the ``SCD`` of a register of the same clock domain, or to a
             ``scan_out`` port, the same way.
===========  ==================================================================

The floorplan check also runs on a routed, filled layout (``STAGE=routed``),
such as a metal-only change's. There the starting utilization is left to the
release's floorplan, fill cells are counted and left out of every area, chain
links pass through the hold repair's delay cells, and no signal wire may run
above Metal5.

Power grid
----------

Metal1 rails, horizontal Metal5 straps (which cross the SRAMs' Metal4 supply
pins) and vertical TopMetal1 straps carrying the block's supply pins. TopMetal2
is left to the SoC. The drop is judged with feed points where the SoC's
TopMetal2 straps cross TopMetal1, assumed at a 100 um pitch along each
TopMetal1 strap. The limit is 3% of the supply per rail.

RTL freeze
----------

Release 4.0's RTL is frozen at commit 567cf4d, after the area recovery
(commits 970ce8a to e1246da). Its outline is derived from run 37's
standard-cell area at the floorplan, 816,320 um2 with the 28,336 um2 of
spares and the 848,907 um2 of macros at 53%: a die of 2555.04 x 1277.64 um
(3,264,421 um2) with a core of 2525.28 x 1262.52 um at (14.88, 7.56) um,
and the middle row 423.36 um above the core's south edge
(``flow/outline.mk``). That die is release 4.0's die-area goal. From here on
an RTL change needs a reason from a report, a review or a failing test; the
first, 3e653de, numbers the narrowed registers from bit 0 for the
sign-off's RTL check. Release 4.1 changes the phase reference in
``dsp_core`` (a3e3ad2) for the locked run ``reset_dsp_prs`` and keeps the
outline.

For releases 1.0 to 3.0 the RTL was frozen at commit 6160c7b, after the
whole sign-off of run 09. Their frozen outline is a die of 2585.28 x 1292.76 um with a core of
2555.52 x 1277.64 um at (14.88, 7.56) um, which gives 53.0% starting
utilization with the 880,599 um2 of standard cells at the floorplan and the
848,907 um2 of macros. From here on an RTL change needs a reason from a report,
a review or a failing test.

Release 2.2 changes the function after tape-out in metal alone. Its RTL change
is ``eco/rtl.patch`` in that release's commit (aae32be), which make applies
to a copy of ``rtl/``, so that its ``rtl/`` still rebuilds release 2.1's
database.
