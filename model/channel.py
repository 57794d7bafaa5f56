from dataclasses import dataclass, field

import numpy as np

from dab_model import BINS, CARRIERS, DATA, HALF, NULL, PRS, interleaver, prs_phase

CARRIER_OF_POSITION = np.array(interleaver())
CARRIER_NUMBERS = np.array([k for k in range(-HALF, HALF + 1) if k != 0])


@dataclass
class Channel:
    """A frame's radio conditions. Phases are in radians."""
    seed: int = 1
    amplitude: float = 700.0          # mean magnitude at the FFT output
    paths: int = 3
    longest_delay: float = 6.0        # in samples, keeps the response smooth across carriers
    path_rate: float = 0.0            # phase turn of each path per symbol, for slow time variation
    rotation: float = 0.0             # common phase step per symbol
    drift: float = 0.0                # phase step per symbol at carrier 768, growing linearly with k
    noise: float = 0.0                # standard deviation per component, data and PRS
    null_noise: float = 3.0           # standard deviation per component, null and guard bins
    gains: list = field(default_factory=list)
    delays: list = field(default_factory=list)
    rates: list = field(default_factory=list)

    def __post_init__(self):
        self.random = np.random.default_rng(self.seed)
        for _ in range(2):
            gains = self.random.normal(size=self.paths) + 1j * self.random.normal(size=self.paths)
            gains *= np.exp(-np.arange(self.paths) * 0.6)
            self.gains.append(gains / np.sqrt(np.sum(np.abs(gains) ** 2)))
            self.delays.append(np.sort(self.random.uniform(0, self.longest_delay, self.paths)))
            self.rates.append(self.random.uniform(-1, 1, self.paths) * self.path_rate)

    def response(self, antenna, symbol):
        gains = self.gains[antenna] * np.exp(2j * np.pi * self.rates[antenna] * symbol)
        phase = -2j * np.pi * np.outer(CARRIER_NUMBERS, self.delays[antenna]) / BINS
        return np.exp(phase) @ gains

    def common_phase(self, symbol):
        return np.exp(1j * symbol * (self.rotation + self.drift * CARRIER_NUMBERS / HALF))


@dataclass
class Frame:
    types: list      # sym type of each symbol
    bins: list       # per symbol, 2,048 x (a0i, a0q, a1i, a1q) at offset 0
    bits: list       # per symbol, 3,072 transmitted bits in stream order (None for null and PRS)


def reference_symbol():
    return np.array([1j ** prs_phase(k) for k in CARRIER_NUMBERS])


def qpsk(bits):
    """EN 300 401 clause 14.5: y(n) = ((1 - 2 p(n)) + j (1 - 2 p(n + 1536))) / sqrt(2), by stream position."""
    return ((1 - 2 * bits[:CARRIERS]) + 1j * (1 - 2 * bits[CARRIERS:])) / np.sqrt(2)


def by_carrier(positions):
    """Frequency interleaving: stream position n rides on carrier d(n) - 1024."""
    out = np.zeros(CARRIERS, dtype=complex)
    out[np.searchsorted(CARRIER_NUMBERS, CARRIER_OF_POSITION)] = positions
    return out


def quantize(values):
    return np.clip(np.round(values), -2048, 2047).astype(int)


def frame(channel, data_symbols):
    """A null symbol, the PRS and data_symbols differential QPSK symbols through channel."""
    random = channel.random
    types, bins, bits = [NULL], [], [None]
    symbol = reference_symbol()
    sent = [None, symbol]
    for _ in range(data_symbols):
        payload = random.integers(0, 2, 2 * CARRIERS)
        symbol = symbol * by_carrier(qpsk(payload))
        sent.append(symbol)
        bits.append(payload)
    types += [PRS] + [DATA] * data_symbols
    bits.insert(1, None)

    for index, carriers in enumerate(sent):
        parts = []
        for antenna in range(2):
            spectrum = channel.null_noise * (random.normal(size=BINS) + 1j * random.normal(size=BINS))
            if carriers is not None:
                faded = carriers * channel.response(antenna, index) * channel.common_phase(index)
                faded = faded * channel.amplitude
                faded += channel.noise * (random.normal(size=CARRIERS) + 1j * random.normal(size=CARRIERS))
                spectrum[CARRIER_NUMBERS % BINS] = faded
            parts += [quantize(spectrum.real), quantize(spectrum.imag)]
        bins.append([tuple(int(part[b]) for part in parts) for b in range(BINS)])
    return Frame(types, bins, bits)


def shifted(bins, offset):
    """The same symbol received with integer carrier offset m: carrier k lands in bin (k + m) mod 2048."""
    return [bins[(b - offset) % BINS] for b in range(BINS)]
