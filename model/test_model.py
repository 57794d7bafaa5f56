import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import channel  # noqa: E402
import dab_model as model  # noqa: E402


class StandardTables(unittest.TestCase):
    # Figures typed from EN 300 401 clause 14.3.2 (mode I) and clause 14.6
    def test_reference_phase(self):
        expected = {1: 3, 2: 1, -768: 1, -767: 3, -1: 0, 768: 1, 33: 1}
        for k, phase in expected.items():
            self.assertEqual(model.prs_phase(k), phase, f"p({k})")

    def test_interleaver_start(self):
        # pi(1) = 511, pi(2) = 1010, pi(3) = 1353 give carriers -513, -14 and 329
        self.assertEqual(model.interleaver()[:3], [-513, -14, 329])

    def test_interleaver_is_a_permutation(self):
        carriers = model.interleaver()
        self.assertEqual(sorted(carriers), [k for k in range(-768, 769) if k != 0])

    def test_slot_map_is_one_to_one(self):
        slots = [model.slot_of(k) for k in range(-768, 769) if k != 0]
        self.assertEqual(sorted(slots), list(range(1536)))
        self.assertEqual((model.slot_of(1), model.slot_of(768), model.slot_of(-768), model.slot_of(-1)), (0, 767, 768, 1535))
        self.assertTrue(all(model.carrier_of(model.slot_of(k)) == k for k in range(-768, 769) if k != 0))

    def test_stream_table_matches_rom(self):
        rom = Path(__file__).resolve().parents[1] / "rtl" / "deinterleave_rom.sv"
        entries = {}
        for line in rom.read_text().splitlines():
            if "'d" in line and ": data" in line and "default" not in line:
                address, value = line.split(":")
                entries[int(address.split("'d")[1])] = int(value.split("'d")[1].rstrip(";"))
        self.assertEqual([entries[s] for s in range(1536)], model.STREAM_OF_SLOT)


class Arithmetic(unittest.TestCase):
    def test_scaling(self):
        self.assertEqual(model.scale(-2048, 64), -2047)
        self.assertEqual(model.scale(2047, 255), 2047)
        self.assertEqual(model.scale(1, 32), 1)
        self.assertEqual(model.scale(-1, 32), 0)
        self.assertEqual(model.scale(-3, 64), -3)
        self.assertEqual(model.scale(100, 0), 0)

    def test_offset_register(self):
        self.assertEqual([model.signed_offset(v) for v in (0, 3, 4, 7, 8, 0xB, 0xC, 0xF)], [0, 3, 4, 4, -4, -4, -4, -1])

    def test_arrival_order(self):
        scaled, words = model.input_stage([(0, 0, 0, 0)] * model.BINS, 0x4040, 2)
        carriers = [w.carrier for w in words]
        self.assertEqual(len(words), 1536)
        self.assertEqual(carriers[:3], [-2, -1, 1])
        self.assertEqual(carriers[-1], -3)
        self.assertEqual(model.segments_of(words), [(0, 2), (2, 770), (770, 1536)])
        scaled, words = model.input_stage([(0, 0, 0, 0)] * model.BINS, 0x4040, 0xF)
        self.assertEqual((words[0].carrier, words[-1].carrier), (1, -1))

    def test_loop_table(self):
        self.assertEqual((model.LOOP_COSINE[0], model.LOOP_SINE[0]), (511, 0))
        self.assertEqual((model.LOOP_COSINE[64], model.LOOP_SINE[64]), (0, 511))
        self.assertEqual((model.LOOP_COSINE[128], model.LOOP_SINE[192]), (-511, -511))
        self.assertEqual(model.LOOP_COSINE[32], 361)

    def test_weight_table(self):
        self.assertEqual((model.WEIGHT[0], model.WEIGHT[16], model.WEIGHT[255]), (255, 128, 15))

    def test_decision_and_error(self):
        self.assertEqual([model.decide(r) for r in ((5, 5), (-5, 5), (3, -4), (-4, -4), (0, 0))], [0, 2, 3, 2, 0])
        self.assertEqual(model.loop_error((10, 3), 0), 3)
        self.assertEqual(model.loop_error((3, 10), 1), -3)

    def test_eighth_turn(self):
        self.assertEqual(model.undo_eighth((1000, 1000)), (1414, 0))
        self.assertEqual(model.undo_eighth((2047, 2047)), (2047, 0))
        self.assertEqual(model.undo_eighth((-2047, 2047)), (0, 2047))

    def test_noise_update(self):
        self.assertEqual(model.noise_update(16, (0, 0)), 14)
        self.assertEqual(model.noise_update(16, (800, 800)), 16 + (100 - 16) // 8)
        self.assertEqual(model.noise_update(0, (4094, 4094)), 31)

    def test_smoothing_edges(self):
        for taps in (3, 5, 7):
            self.assertEqual(sum(model.SMOOTH_COEFFICIENTS[taps]), 64)
            self.assertEqual(model.smooth([-77] * 9, [(0, 9)], taps), [-77] * 9)
        impulse = [0, 0, 0, 64, 0, 0, 0]
        self.assertEqual(model.smooth(impulse, [(0, 7)], 5), [0, 6, 16, 20, 16, 6, 0])
        self.assertEqual(model.smooth(impulse, [(0, 3), (3, 7)], 5), [0, 0, 0, 42, 22, 6, 0])

    def test_doppler_shift(self):
        self.assertEqual([model.doppler_shift(r, 800) for r in (400, 399, 200, 100, 99, 0)], [1, 2, 2, 3, 4, 4])


class Frames(unittest.TestCase):
    def test_correlator_finds_the_offset(self):
        frame = channel.frame(channel.Channel(seed=11, amplitude=900), 0)
        for offset in model.OFFSETS:
            scaled, _ = model.input_stage(channel.shifted(frame.bins[1], offset), 0x4040, 0)
            magnitudes, peak = model.correlate(scaled)
            self.assertEqual(peak, offset)
            self.assertGreater(magnitudes[offset + 4], 4 * max(magnitudes[m + 4] for m in model.OFFSETS if m != offset))

    def test_clean_frame_decodes(self):
        frame = channel.frame(channel.Channel(seed=3, amplitude=900), 3)
        for offset in (0, -4, 4):
            block = model.Block(offset=offset)
            errors = []
            for sym_type, bins, bits in zip(frame.types, frame.bins, frame.bits):
                result = block.symbol(sym_type, channel.shifted(bins, offset))
                if result is not None:
                    errors.append(sign_errors(result.llr, bits))
            self.assertEqual(errors, [0, 0, 0], f"LLR sign errors at offset {offset}")

    def test_cut_symbol_leaves_a_gap(self):
        frame = channel.frame(channel.Channel(seed=3, amplitude=900), 3)
        delivered = {}
        for last_slot in (None, 699, 700):
            block = model.Block(taps=3)
            outcome = []
            for index in (1, 2, 3, 4, 1, 2):
                cut = last_slot if index == 3 and outcome else None
                result = block.symbol(frame.types[index], frame.bins[index], cut)
                if result is not None:
                    outcome.append((result.count, result.dropped, result.beats))
            delivered[last_slot] = outcome
        counts = [(count, dropped) for count, dropped, _ in delivered[700]]
        self.assertEqual(counts, [(0, False), (1, True), (2, False)])
        self.assertEqual(delivered[699], delivered[700])
        self.assertEqual(delivered[700][2][2], delivered[None][3][2])
        self.assertEqual(delivered[700][2][2], delivered[None][0][2])


def sign_errors(llr, bits):
    values = np.array([pair[0] for pair in llr] + [pair[1] for pair in llr])
    return int(np.sum(((bits == 0) & (values < 0)) | ((bits == 1) & (values > 0))))


if __name__ == "__main__":
    unittest.main()
