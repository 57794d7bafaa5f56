DAB demodulator interface
=========================

This note gives what is seen at the ports and in the registers of
``dab_demod``, fully enough to verify the block from it. The arithmetic behind
the soft bits is in the specification (``doc/spec.rst``).

Ports
-----

All ports sit on the south edge. Buses ascend from west to east.

=================  =====  ========  ==========================================================
Port               Dir    Clock     Description
=================  =====  ========  ==========================================================
clk_fft            in               98.304 MHz from the tuner PLL
clk_dsp            in               120 MHz from the DSP PLL
clk_cfg            in               60 MHz, clk_dsp divided by two, edges aligned
scan_clk           in               25 MHz from the SoC test controller
rst_fft_n          in     async     clk_fft domain reset, active low
rst_dsp_n          in     async     clk_dsp domain reset, active low
rst_cfg_n          in     async     clk_cfg domain reset, active low
test_mode          in     static    1 in shift and capture
scan_en            in     scan_clk  1 in shift, 0 in capture
scan_in[7:0]       in     scan_clk  chain inputs
scan_out[7:0]      out    scan_clk  chain outputs (0 in functional mode before layout)
fft_data[47:0]     in     clk_fft   {ant1 Q, ant1 I, ant0 Q, ant0 I}, 12-bit signed each
fft_bin[10:0]      in     clk_fft   bin index 0..2047
fft_sym_start      in     clk_fft   with bin 0 of each symbol
fft_sym_type[1:0]  in     clk_fft   with fft_sym_start: 0 null, 1 PRS, 2 data, 3 ignored
fft_valid          in     clk_fft   a bin is present; no back-pressure
sb_data[31:0]      out    clk_dsp   soft-bit beat, eight 4-bit LLRs, first in bits 3:0
sb_valid           out    clk_dsp   beat present
sb_ready           in     clk_dsp   beat accepted when high with sb_valid
sb_sym_start       out    clk_dsp   first beat of a symbol
sb_sym_count[7:0]  out    clk_dsp   symbol count, the same on every beat of a symbol
s_axi_*            both   clk_cfg   AXI4-Lite slave, 12-bit address, 32-bit data, no prot
=================  =====  ========  ==========================================================

FFT input
~~~~~~~~~

Bins of one symbol arrive in natural order 0 to 2047, each once, at most one per
``clk_fft`` cycle, with ``fft_valid`` high. ``fft_sym_start`` and
``fft_sym_type`` are sampled with bin 0. The block never stalls the source.
When its FIFO is full a bin is dropped and ``STATUS.FIFO_OVERFLOW`` is set.
The symbol that lost a bin is dropped. After a data symbol that lost bins,
data symbols are still delivered, but their soft bits can be wrong, the first
one's badly, until a PRS that lost no bin has entered. After a PRS that lost
bins, data symbols are discarded without a count until a PRS that lost none
has entered.
This cannot happen at the nominal clock rates.

Soft-bit output
~~~~~~~~~~~~~~~

A data symbol gives 384 beats: beats 0 to 191 carry the in-phase LLRs of stream
positions 0 to 1535 (eight per beat, position ``8j`` in bits 3:0 of beat ``j``),
beats 192 to 383 the quadrature LLRs in the same order. An LLR is 4-bit signed
in -7..+7, and a positive value favours bit 0. ``sb_sym_start`` is high on beat
0 only. ``sb_sym_count`` holds the symbol's count on all its beats. A dropped
symbol leaves a gap in the count.

The interface follows valid/ready rules: ``sb_data``, ``sb_sym_start`` and
``sb_sym_count`` hold while ``sb_valid`` is high and ``sb_ready`` is low, and
``sb_valid`` never falls without a transfer. The block raises ``sb_valid``
without waiting for ``sb_ready``, so a sink may wait for ``sb_valid`` before it
raises ``sb_ready``. The datapath never waits for the sink: a symbol that finds
no empty soft-bit bank is dropped whole, counted in ``DROP_COUNT`` and flagged
in ``STATUS.SB_OVERRUN``. A symbol dropped because it lost a bin or was cut is
counted in ``DROP_COUNT`` alone, since ``SB_OVERRUN`` is set only by a symbol
that finds no empty bank. With two banks, a sink may stall for up to about
1,700 ``clk_dsp`` cycles (a symbol period less the 768 reads of a bank)
without a drop.

AXI4-Lite slave
~~~~~~~~~~~~~~~

- A write is accepted when both ``AWVALID`` and ``WVALID`` are high:
  ``AWREADY`` and ``WREADY`` rise together for one cycle. ``BVALID`` follows on
  the next cycle and holds until ``BREADY``. A new write is not accepted while
  ``BVALID`` is high.
- A read raises ``ARREADY`` for one cycle. ``RVALID`` follows on the next
  cycle with the data and holds until ``RREADY``. A new read is not accepted
  while ``RVALID`` is high.
- ``WSTRB`` selects the bytes written. Writes to read-only registers and to
  unmapped addresses are ignored, and unmapped addresses read 0. Every response
  is OKAY (0). Address bits 1:0 are ignored.
- A write with ``WSTRB`` 0 changes no register value. It still clears
  ``DROPS``, which any write clears whatever ``WSTRB`` is. To ``GAIN`` or
  ``OFFSET`` it still flips the request toggle, raises ``CFG_BUSY`` and holds
  the next such write. A write to ``STATUS`` clears bits only with byte 0
  enabled.
- A read and a write accepted in the same cycle to the same register: the read
  returns the value before the write.
- A write to ``GAIN`` or ``OFFSET`` while the previous one has not yet been
  acknowledged by the ``clk_fft`` domain is held: ``AWREADY`` and ``WREADY``
  stay low until the acknowledge arrives (at most about 10 ``clk_cfg`` cycles).
  ``STATUS.CFG_BUSY`` shows the wait. Writes to other registers are accepted
  as usual while it reads 1.
- No transfer is accepted while ``rst_cfg_n`` is low or during the two
  ``clk_cfg`` cycles of its synchronized release. The first transfer may be
  accepted in the first cycle after that.

Registers
---------

============  ========  ====  ===========  =========================================================
Address       Name      Acc   Reset        Fields
============  ========  ====  ===========  =========================================================
0x000         ID        RO    0x44414231   block identifier ("DAB1")
0x004         GAIN      RW    0x00004040   [7:0] antenna 0 gain, [15:8] antenna 1 gain, 64 is 1.0
0x008         OFFSET    RW    0x00000000   [3:0] integer carrier offset, signed, used saturated to -4..+4
0x00C         LLRSCALE  RW    0x00000018   [4:0] LLR shift S
0x010         STATUS    RW1C  0x00000000   [0] FIFO_OVERFLOW (W1C), [1] SB_OVERRUN (W1C), [2] LOCKED (RO),
                                           [3] CFG_BUSY (RO), [4] PRS_VALID (RO)
0x014         DROPS     RO    0x00000000   [15:0] DROP_COUNT, dropped data symbols, saturating; cleared by a write of any value
0x018         DOPPLER   RO    0x00000002   [2:0] weight shift s in use
0x01C         SYMCOUNT  RO    0x00000000   [7:0] count of the last data symbol that started
0x020         PRSPEAK   RO    0x00000000   [3:0] offset of the largest correlation, signed
0x040..0x060  PRSCORR   RO    0x00000000   [28:0] correlation magnitude for m = -4..+4, at 0x040 + 4 (m + 4)
============  ========  ====  ===========  =========================================================

Bits outside the fields read 0.

Notes on the registers:

- ``GAIN`` and ``OFFSET`` live in the ``clk_cfg`` domain and are copied to
  ``clk_fft`` through the held-register crossing. A new gain applies from the
  first bin of the next symbol, and a new offset from the first bin of the next
  PRS, for a write accepted at least 5 ``clk_fft`` cycles before that bin 0.
  The register reads back the value written.
- ``LLRSCALE`` is read by ``clk_dsp`` directly (synchronous clocks). A change
  applies from the next carrier that reaches the demapper.
- ``STATUS.FIFO_OVERFLOW`` is set in ``clk_fft`` and seen in ``STATUS`` within 4
  ``clk_cfg`` cycles of a dropped bin while no earlier drop is being reported.
  ``SB_OVERRUN`` and ``LOCKED`` come from ``clk_dsp``.
  Writing 1 to bit 0 or 1 clears it. An event in the same cycle as the clear
  wins, and the bit stays set. Bins dropped while the FIFO is cleared by a
  ``clk_dsp`` reset also set ``FIFO_OVERFLOW``.
- A bin dropped while an earlier drop is being reported is carried by the
  next report. After a burst of drops, ``FIFO_OVERFLOW`` can therefore be set
  again up to 11 ``clk_cfg`` cycles after the last dropped bin, and a clear
  written in that time can be followed by the bit setting again. After a
  ``clk_dsp`` reset alone in a symbol, a clear accepted at the 13th
  ``clk_cfg`` edge after ``rst_dsp_n`` rises, or later, stays clear. The
  worst seen was 10.1 cycles from the last dropped bin and 11.7 cycles from
  the release, over 24 bursts whose ends sweep a whole report, in the
  ``reset_dsp`` run of the release 2.2 bench on commit 591769a, and the same
  again on commit b542408 (``make monitors``).
- Through a ``clk_fft`` reset alone, the ``clk_fft`` copies of ``GAIN`` and
  ``OFFSET`` keep the register values, and the register slave sends both again
  after the release. ``CFG_BUSY`` rises within 3 ``clk_cfg`` cycles of the
  reset, and writes to them are held until that copy is acknowledged, about 10
  ``clk_cfg`` cycles after the release. The exact rule is given below under
  "Writes that meet a clk_fft reset".
- A reset of ``clk_cfg`` alone also returns the ``clk_fft`` copies to the
  reset values, so the next symbol takes gain 64 and the next PRS offset 0.
- ``PRS_VALID`` rises when the first correlation after a ``clk_fft`` reset is
  reported. ``PRSPEAK`` and ``PRSCORR`` then hold the last completed PRS.
- A reset of ``clk_fft`` alone clears ``PRS_VALID`` within 3 ``clk_cfg``
  cycles of its assertion, and it stays low until the next report.
  ``PRSPEAK`` and ``PRSCORR`` keep the last reported PRS, after an odd or an
  even number of reports alike. A reset that meets the peak search at the end
  of a PRS, about ten ``clk_fft`` cycles before its report, can leave that
  PRS's correlations in ``PRSCORR`` with a partial ``PRSPEAK``. ``PRS_VALID``
  is low then as well, so the results are read only while it is high.
- A reset of ``clk_cfg`` alone returns ``PRS_VALID``, ``PRSPEAK`` and
  ``PRSCORR`` to 0, and they stay 0 until the next report, whatever the number
  of reports before the reset. A report while ``clk_cfg`` is in reset is not
  kept, and a bin dropped then is not reported in ``FIFO_OVERFLOW``
  afterwards.
- ``LOCKED`` rises at the first PRS that lost no bin after a ``clk_dsp``
  reset, as its last carrier enters the datapath.

Clears that meet a drop
~~~~~~~~~~~~~~~~~~~~~~~

``SB_OVERRUN`` and ``DROP_COUNT`` live in ``clk_dsp``. A write of 1 to
``STATUS`` bit 1, or any write to ``DROPS``, clears in the ``clk_dsp`` cycle
that begins at the ``clk_cfg`` edge at which the write is accepted (the
clear's first cycle). A drop is a data symbol that finds no free soft-bit
bank, counted in the ``clk_dsp`` cycle in which its first carrier arrives.
The outcome depends only on the drop's offset from the clear's first cycle:

======================  ====================  ===============================
Drop offset (clk_dsp)   SB_OVERRUN after      DROP_COUNT after
======================  ====================  ===============================
-1 or earlier           0                     0
0                       1                     1
+1 or later             1                     1
======================  ====================  ===============================

A drop in the clear's first cycle therefore wins, as in the same cycle of
``clk_cfg``, and ``DROP_COUNT`` afterwards counts the drops from that cycle on.
Release 2.1 cleared the register again in the second ``clk_dsp`` cycle of the
``clk_cfg`` write, so a drop at offset 0 was lost.

The bench's ``sink_stall`` run places a drop at every offset from -3 to +3,
three times for each register, from events at the ports alone. The read that
ends each strobe shows the drop exactly at offset 0, which confirms every
placement, and the read after it is judged against the table. In ``make
monitors`` the monitor ``tests/clear_race.sv`` finds the same offset in all
42 trials from the design's own signals. ``make monitors-release21`` fails
on release 2.1's RTL at offset 0 for both registers.

Writes that meet a clk_fft reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``clk_fft`` reset reaches the register slave at the second ``clk_cfg`` edge
after ``rst_fft_n`` falls, and ``CFG_BUSY`` reads 1 from that edge or the
next. ``AWREADY`` and ``WREADY`` for a write to ``GAIN`` or ``OFFSET`` rise
only at the end of a cycle in which ``CFG_BUSY`` reads 0 and the reset has not
just arrived. If the reset arrives at the very edge at which they rose, they
fall again in that cycle without a handshake. A write to ``GAIN`` or
``OFFSET`` is therefore never accepted in a cycle in which ``CFG_BUSY`` reads
1, and one that meets the reset is held until the copy is acknowledged.

Whether ``CFG_BUSY`` rises with the reset's arrival or one edge later depends
on the request toggle, which every write to ``GAIN`` or ``OFFSET`` and every
resend flips. The resend of both registers after a ``clk_fft`` reset is one
flip, and the release of ``rst_cfg_n`` sends nothing. After an odd count since ``rst_cfg_n``, ``CFG_BUSY`` already
reads 1 in the cycle of the arrival. Releases 2.1 and 2.2 kept ``AWREADY``
high when it rose at the arrival edge, so they accepted the write one edge
after the arrival, after either count, with ``CFG_BUSY`` at 1 after an odd
count. Release 2.1 also accepted one whose ``AWREADY`` rose an edge later,
after an even count, with ``CFG_BUSY`` at 1.

The bench's ``config`` run makes ``rst_fft_n`` fall at 28 times from 4
``clk_cfg`` cycles before to 1 cycle after a ``GAIN`` write is presented, each
after an even and after an odd count. It reads ``STATUS`` from the write's
presentation until its acceptance, and a read accepted at the write's edge
must show ``CFG_BUSY`` at 0. Every write that is not held is judged that way,
and so is a held write wherever a read meets its acceptance. The bench also
takes the arrival edge from the time it drives ``rst_fft_n`` low, and a write
accepted after that edge and before the release of ``rst_fft_n`` fails,
because the resend cannot be acknowledged while ``clk_fft`` is in reset. This
includes a write accepted in the cycle after the arrival while ``CFG_BUSY``
still reads 0, as release 2.2 allowed after an even count. A write accepted at
the arrival edge or before it passes. The design's assertions
``held_while_open`` and ``accepted_while_idle`` state the rule on
``CFG_BUSY``, and neither fails on a write accepted while it reads 0.

``make monitors-release22`` and ``make monitors-release21`` show the run
failing on the RTL of both releases after either count. ``make
monitors-hold-fault`` gates ``AWREADY`` and ``WREADY`` by ``CFG_BUSY``
instead of the hold in a copy of the register slave, and the run fails it
after an even count, on the write accepted one edge after the arrival.

Requests that meet
------------------

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
AXI read and write of one register, one cycle  read returns the old value, write takes effect
Write to GAIN or OFFSET during traffic         takes effect at the next symbol (gain) or PRS (offset)
Second write to GAIN/OFFSET before ack         held until the acknowledge, then accepted
Write to GAIN/OFFSET as rst_fft_n arrives      held until the copy is acknowledged
W1C of a STATUS bit in the cycle it is set     the bit stays set
Clear of SB_OVERRUN or DROPS with a drop       the drop is kept from the clear's first cycle on
Sink stall over about 1,700 clk_dsp cycles     the symbol without a free bank is dropped whole
Full FIFO                                      the bin and its symbol are dropped, later soft bits wrong until a whole PRS
Access in the first cycle after rst_cfg_n      accepted normally
First bin after rst_fft_n                      taken if it is a symbol's bin 0, data symbols only after a PRS
                                               that lost no bin
First word after rst_dsp_n                     a symbol whose bin 0 came in reset is discarded whole,
                                               data symbols until a PRS that lost no bin
sb_ready in the first cycle after rst_dsp_n    no beat is offered until a symbol completes
=============================================  ==================================================

Resets
------

Each reset is asserted asynchronously and released through the domain's own
synchronizer. Minimum length is 8 ``clk_cfg`` cycles (133 ns) for every reset,
alone or together. Either ``rst_fft_n`` or ``rst_dsp_n`` empties the crossing
FIFO. A reset of ``clk_dsp`` alone abandons the soft-bit banks and the symbol in
progress. A reset of ``clk_fft`` alone cuts the symbol in progress, which is
dropped with its count (a gap in ``sb_sym_count``, one more in ``DROP_COUNT``),
and the datapath then discards data symbols, without a count, until a PRS
that lost no bin. ``LOCKED`` stays high. ``rst_cfg_n`` returns ``GAIN``,
``OFFSET``, ``LLRSCALE``, ``FIFO_OVERFLOW``, ``PRS_VALID``, ``PRSPEAK`` and
``PRSCORR`` to their reset values, while ``SB_OVERRUN``, ``DROP_COUNT``,
``LOCKED``, ``DOPPLER`` and ``SYMCOUNT`` keep theirs. It must not be asserted
with a transfer outstanding.

