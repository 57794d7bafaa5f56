import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from gen_tables import CARRIERS, HALF, carrier_of, interleaver, prs_phase, slot_of  # noqa: E402

BINS = 2048
NULL, PRS, DATA = 0, 1, 2
OFFSETS = range(-4, 5)
BEATS = 384

SMOOTH_COEFFICIENTS = {
    3: (16, 32, 16),
    5: (6, 16, 20, 16, 6),
    7: (2, 7, 14, 18, 14, 7, 2),
}


# ARITHMETIC

def sat(value, low, high):
    return max(low, min(high, value))


def sat_signed(value, bits):
    return sat(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sym12(value):
    return sat(value, -2047, 2047)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate_back(i, q, quarter_turns):
    """(i + jq) * j^(-quarter_turns), a swap and negate."""
    quarter_turns %= 4
    if quarter_turns == 0:
        return i, q
    if quarter_turns == 1:
        return q, -i
    if quarter_turns == 2:
        return -i, -q
    return -q, i


def signed_offset(register):
    """OFFSET[3:0] as signed, used saturated to -4..+4."""
    value = register & 0xF
    value = value - 16 if value >= 8 else value
    return sat(value, -4, 4)


def carrier_of_bin(fft_bin, offset):
    k = (fft_bin - offset) % BINS
    return k - BINS if k >= 1024 else k


def kept(k):
    return 1 <= abs(k) <= HALF


# TABLES

def _loop_table():
    cosine, sine = [], []
    for index in range(256):
        angle = 2 * math.pi * index / 256
        for value, table in ((511 * math.cos(angle), cosine), (511 * math.sin(angle), sine)):
            fraction = (value + 0.5) - math.floor(value + 0.5)
            assert index % 64 == 0 or min(fraction, 1 - fraction) > 1e-9
            table.append(math.floor(value + 0.5))
    return cosine, sine


LOOP_COSINE, LOOP_SINE = _loop_table()
WEIGHT = [min(255, 4096 // (noise + 16)) for noise in range(256)]
PRS_PHASE_OF_SLOT = [prs_phase(carrier_of(s)) for s in range(CARRIERS)]
STREAM_OF_SLOT = [None] * CARRIERS
for _position, _carrier in enumerate(interleaver()):
    STREAM_OF_SLOT[slot_of(_carrier)] = _position


def prs_step(k):
    """(p(k) - p(k-1)) mod 4 for the 1,534 carriers with a neighbour below, else None."""
    if -767 <= k <= -1 or 2 <= k <= HALF:
        return (prs_phase(k) - prs_phase(k - 1)) % 4
    return None


PRS_STEP = {k: prs_step(k) for k in range(-HALF, HALF + 1) if prs_step(k) is not None}


# INPUT STAGE AND CORRELATOR

def scale(sample, gain):
    return sat((sample * gain + 32) >> 6, -2047, 2047)


@dataclass
class Word:
    """One FIFO word: scaled samples (y0, y1 as complex integer pairs) and framing."""
    y0: tuple
    y1: tuple
    slot: int
    carrier: int
    start: bool
    last: bool
    prs: bool


def input_stage(bins, gain_register, offset_register):
    """Kept carriers of one symbol in arrival order, from its 2,048 bins of (a0i, a0q, a1i, a1q)."""
    gain0 = gain_register & 0xFF
    gain1 = (gain_register >> 8) & 0xFF
    offset = signed_offset(offset_register)
    scaled = [(scale(a0i, gain0), scale(a0q, gain0), scale(a1i, gain1), scale(a1q, gain1)) for a0i, a0q, a1i, a1q in bins]
    words = []
    for fft_bin in range(BINS):
        k = carrier_of_bin(fft_bin, offset)
        if kept(k):
            x = scaled[fft_bin]
            words.append(Word((x[0], x[1]), (x[2], x[3]), slot_of(k), k, False, False, False))
    words[0].start = True
    words[-1].last = True
    return scaled, words


def correlate(scaled):
    """PRSCORR magnitudes for m = -4..+4 and PRSPEAK, from one PRS's scaled bins."""
    difference = [(0, 0)]
    for b in range(1, BINS):
        a0i, a0q, a1i, a1q = scaled[b]
        b0i, b0q, b1i, b1q = scaled[b - 1]
        real = a0i * b0i + a0q * b0q + a1i * b1i + a1q * b1q
        imag = a0q * b0i - a0i * b0q + a1q * b1i - a1i * b1q
        difference.append((wrap_signed(real >> 10, 16), wrap_signed(imag >> 10, 16)))
    magnitudes = []
    for m in OFFSETS:
        real = imag = 0
        for k, step in PRS_STEP.items():
            i, q = rotate_back(*difference[(k + m) % BINS], step)
            real = wrap_signed(real + i, 28)
            imag = wrap_signed(imag + q, 28)
        magnitudes.append(abs(real) + abs(imag))
    peak = max(OFFSETS, key=lambda m: (magnitudes[m + 4], -m))
    return magnitudes, peak


# DSP CORE

def conj_product(h, y):
    """conj(h) * y."""
    return h[0] * y[0] + h[1] * y[1], h[0] * y[1] - h[1] * y[0]


def equalize(y0, y1, h0, h1, w0, w1):
    p0 = conj_product(h0, y0)
    p1 = conj_product(h1, y1)
    return (sat_signed((w0 * p0[0] + w1 * p1[0]) >> 15, 16),
            sat_signed((w0 * p0[1] + w1 * p1[1]) >> 15, 16))


def decide(r):
    if abs(r[0]) >= abs(r[1]):
        return 0 if r[0] >= 0 else 2
    return 1 if r[1] >= 0 else 3


def loop_error(r, q):
    return (r[1], -r[0], -r[1], r[0])[q]


def undo_eighth(u):
    return (sym12(((u[0] + u[1]) * 181) >> 8), sym12(((u[1] - u[0]) * 181) >> 8))


def noise_update(noise, residual):
    error = min(255, (abs(residual[0]) + abs(residual[1])) >> 4)
    return noise + ((error - noise) >> 3)


def smooth(values, segments, taps):
    """Smoothing across carriers of one real stream, clamped inside each segment."""
    coefficients = SMOOTH_COEFFICIENTS[taps]
    half = taps // 2
    out = []
    for first, end in segments:
        for index in range(first, end):
            total = 0
            for j, coefficient in enumerate(coefficients):
                total += coefficient * values[sat(index + j - half, first, end - 1)]
            out.append((total + 32) >> 6)
    return out


def segments_of(words):
    edges = [0]
    for index in range(1, len(words)):
        if words[index].carrier != words[index - 1].carrier + 1:
            edges.append(index)
    edges.append(len(words))
    return list(zip(edges[:-1], edges[1:]))


def doppler_shift(residual_sum, estimate_sum):
    for shift in (1, 2, 3):
        if (residual_sum << shift) >= estimate_sum:
            return shift
    return 4


@dataclass
class DataSymbol:
    count: int
    llr: list          # (llr_i, llr_q) by stream position
    shift: int         # weight shift used by the update
    beats: list = None
    dropped: bool = False


@dataclass
class DspCore:
    taps: int = 5
    llr_shift: int = 24
    estimate: list = field(default_factory=lambda: [None] * CARRIERS)  # (h0, h1, n0, n1) by slot
    previous: list = field(default_factory=lambda: [None] * CARRIERS)  # combined symbol by slot
    locked: bool = False
    parity: int = 0
    shifts: list = field(default_factory=list)                         # per data symbol since the PRS
    count: int = -1
    awaiting_prs: bool = False                                         # a clk_fft reset since the last PRS

    def symbol(self, words):
        """Process one symbol's FIFO words. Returns a DataSymbol for a data symbol after lock, else None."""
        if words[0].prs:
            self._prs(words)
            return None
        if not self.locked:
            return None
        if self.awaiting_prs:
            return None
        return self._data(words)

    def cut(self, words):
        """The words of a symbol that a clk_fft reset cut short. They are processed, but a data symbol only
        takes its count and is dropped. Later data symbols are discarded, without a count, until the next PRS."""
        result = self.symbol(words)
        self.reset_fft()
        if result is not None:
            result.dropped = True
        return result

    def reset_fft(self):
        self.awaiting_prs = True

    def _write_back(self, words, values, noises):
        segments = segments_of(words)
        streams = [smooth([v[part] for v in values], segments, self.taps) for part in range(4)]
        for index, word in enumerate(words):
            self.estimate[word.slot] = ((streams[0][index], streams[1][index]),
                                        (streams[2][index], streams[3][index]),
                                        noises[index][0], noises[index][1])

    def _prs(self, words):
        values, noises = [], []
        for word in words:
            p = PRS_PHASE_OF_SLOT[word.slot]
            t0 = rotate_back(*word.y0, p)
            t1 = rotate_back(*word.y1, p)
            self.previous[word.slot] = equalize(word.y0, word.y1, t0, t1, 128, 128)
            values.append((t0[0], t0[1], t1[0], t1[1]))
            noises.append((16, 16))
        self._write_back(words, values, noises)
        self.locked = True
        self.awaiting_prs = False
        self.parity = 0
        self.shifts = []

    def _data(self, words):
        self.parity ^= 1
        self.count = (self.count + 1) % 256
        shift = self.shifts[-2] if len(self.shifts) >= 2 else 2
        steps = []
        theta = 0
        values, noises = [], []
        residual_sum = estimate_sum = 0
        llr = [None] * CARRIERS
        for n, word in enumerate(words):
            h0, h1, n0, n1 = self.estimate[word.slot]
            z = equalize(word.y0, word.y1, h0, h1, WEIGHT[n0], WEIGHT[n1])

            # common phase loop, five advances round
            if n >= 5:
                theta = (theta + steps[n - 5]) % 65536
            c, s = LOOP_COSINE[theta >> 8], LOOP_SINE[theta >> 8]
            r = (sat_signed((z[0] * c + z[1] * s) >> 9, 16), sat_signed((z[1] * c - z[0] * s) >> 9, 16))
            slicer = (r[0] + r[1], r[1] - r[0]) if self.parity else r
            q = decide(slicer)
            error = loop_error(slicer, q)
            steps.append(128 if error > 0 else -128 if error < 0 else 0)

            # demapper against the previous symbol
            rp = self.previous[word.slot]
            real = r[0] * rp[0] + r[1] * rp[1]
            imag = r[1] * rp[0] - r[0] * rp[1]
            llr[STREAM_OF_SLOT[word.slot]] = (sat(real >> self.llr_shift, -7, 7), sat(imag >> self.llr_shift, -7, 7))
            self.previous[word.slot] = r

            # estimate update
            targets = []
            for y in (word.y0, word.y1):
                u = rotate_back(*y, q)
                targets.append(undo_eighth(u) if self.parity else u)
            value, noise = [], []
            for t, h, old in ((targets[0], h0, n0), (targets[1], h1, n1)):
                residual = (t[0] - h[0], t[1] - h[1])
                value += [h[0] + (residual[0] >> shift), h[1] + (residual[1] >> shift)]
                noise.append(noise_update(old, residual))
                residual_sum += abs(residual[0]) + abs(residual[1])
                estimate_sum += abs(h[0]) + abs(h[1])
            values.append(tuple(value))
            noises.append(tuple(noise))

        self._write_back(words, values, noises)
        assert max(residual_sum, estimate_sum) < 1 << 27
        self.shifts.append(doppler_shift(residual_sum, estimate_sum))
        return DataSymbol(self.count, llr, shift)


# OUTPUT STAGE

def beats_of(llr):
    """384 beats of 32 bits: in-phase LLRs of positions 0..1535, then quadrature."""
    beats = []
    for part in (0, 1):
        for j in range(BEATS // 2):
            word = 0
            for lane in range(8):
                word |= (llr[8 * j + lane][part] & 0xF) << (4 * lane)
            beats.append(word)
    return beats


# WHOLE BLOCK

@dataclass
class Block:
    """The block seen from its ports, one whole symbol at a time."""
    taps: int = 5
    gain: int = 0x4040
    offset: int = 0
    llr_shift: int = 24
    core: DspCore = None
    prs_offset: int = 0
    correlation: tuple = None

    def __post_init__(self):
        self.core = DspCore(self.taps)

    def symbol(self, sym_type, bins, last_slot=None):
        """One symbol of 2,048 bins. Returns a DataSymbol with its beats, or None. With last_slot, rst_fft_n
        cuts the symbol short right after the word of that slot."""
        if sym_type == PRS:
            self.prs_offset = self.offset
        if sym_type not in (PRS, DATA):
            if last_slot is not None:
                self.reset_fft()
            return None
        scaled, words = input_stage(bins, self.gain, self.prs_offset)
        for word in words:
            word.prs = sym_type == PRS
        self.core.llr_shift = self.llr_shift
        if last_slot is not None:
            kept = next(index for index, word in enumerate(words) if word.slot == last_slot) + 1
            result = self.core.cut(words[:kept])
            self.prs_offset = 0
            return result
        if sym_type == PRS:
            self.correlation = correlate(scaled)
        result = self.core.symbol(words)
        if result is not None and not result.dropped:
            result.beats = beats_of(result.llr)
        return result

    def reset_fft(self):
        """rst_fft_n alone between symbols. The input stage takes GAIN and OFFSET again from the registers, but
        its offset applies only from the next PRS."""
        self.prs_offset = 0
        self.core.reset_fft()
