import filecmp
import os
import tempfile
import unittest

import numpy as np

import limpkin_fec_model as model
import make_cases
import reed_solomon as rs
import transmitter as tx
import viterbi

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Dual-basis rows of the standard's transformation matrix, for the
# conventional bits u7 down to u0, and the rows of its inverse for z0 to z7
STANDARD_T = [0x8D, 0xEF, 0xEC, 0x86, 0xFA, 0x99, 0xAF, 0x7B]
STANDARD_T_INVERSE = [0xC5, 0x42, 0x2E, 0xFD, 0xF0, 0x79, 0xAC, 0xCC]


def noiseless_beats(frames):
    bits = []
    for frame in frames:
        bits.extend(tx.frame_bits(tx.rs_codeblock(frame)))
    symbols = tx.noiseless_symbols(tx.ConvolutionalEncoder().encode(bits))
    words = tx.beat_words(tx.symbol_bytes(symbols))
    return [(1 if (i + 1) % model.FRAME_BEATS == 0 else 0, word)
            for i, word in enumerate(words)]


class Encoder(unittest.TestCase):
    def test_pseudo_randomizer_first_bytes(self):
        self.assertEqual(tx.PSEUDO_RANDOM_BYTES[:5], [0xFF, 0x48, 0x0E, 0xC0, 0x9A])

    def test_dual_basis_matches_standard(self):
        for row, bit in enumerate(range(7, -1, -1)):
            self.assertEqual(rs.TO_DUAL[1 << bit], STANDARD_T[row])
        for row in range(8):
            self.assertEqual(rs.TO_CONVENTIONAL[0x80 >> row], STANDARD_T_INVERSE[row])

    def test_dual_basis_round_trip(self):
        self.assertEqual(sorted(rs.TO_DUAL), list(range(256)))
        for value in range(256):
            self.assertEqual(rs.TO_CONVENTIONAL[rs.TO_DUAL[value]], value)

    def test_generator_impulse_response(self):
        out = tx.ConvolutionalEncoder().encode([1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(out[:, 0].tolist(), [1, 1, 1, 1, 0, 0, 1])
        self.assertEqual((1 - out[:, 1]).tolist(), [1, 0, 1, 1, 0, 1, 1])

    def test_rs_encode_decode_round_trip(self):
        rng = np.random.default_rng(1)
        for dual_basis in (False, True):
            frame = [int(b) for b in rng.integers(0, 256, tx.TRANSFER_FRAME_BYTES)]
            codeblock = tx.rs_codeblock(frame, dual_basis)
            self.assertEqual(codeblock[:tx.TRANSFER_FRAME_BYTES], frame)
            for codeword in tx.deinterleave(codeblock):
                symbols = rs.to_conventional(codeword) if dual_basis else codeword
                self.assertFalse(any(rs.syndromes(symbols)))
                corrected, errors = rs.decode(symbols)
                self.assertEqual((corrected, errors), (symbols, {}))


class ReedSolomon(unittest.TestCase):
    def corrupt(self, rng, count):
        message = [int(b) for b in rng.integers(0, 256, rs.K)]
        codeword = message + rs.encode(message)
        received = list(codeword)
        for index in rng.choice(rs.N, count, replace=False):
            received[index] ^= int(rng.integers(1, 256))
        return codeword, received

    def test_sixteen_errors_corrected(self):
        rng = np.random.default_rng(16)
        for _ in range(5):
            codeword, received = self.corrupt(rng, 16)
            corrected, errors = rs.decode(received)
            self.assertEqual(corrected, codeword)
            self.assertEqual(len(errors), 16)

    def test_seventeen_errors_not_corrected(self):
        rng = np.random.default_rng(17)
        for _ in range(5):
            _, received = self.corrupt(rng, 17)
            self.assertEqual(rs.decode(received), (None, None))


class Decoder(unittest.TestCase):
    def test_noiseless_decode_equals_input(self):
        rng = np.random.default_rng(3)
        frames = [[int(b) for b in rng.integers(0, 256, tx.TRANSFER_FRAME_BYTES)]
                  for _ in range(2)]
        result = model.run(noiseless_beats(frames))
        data = []
        for _, _, word in result.output:
            data.extend((word >> (8 * i)) & 0xFF for i in range(8))
        self.assertEqual(data[:896], frames[0] + [0, 0, 0, 0])
        self.assertEqual(data[896:], frames[1] + [0, 0, 0, 0])
        self.assertEqual([last for _, last, _ in result.output].count(1), 2)
        self.assertEqual(result.counters["FRAMES_OUT"], 2)
        self.assertEqual(result.counters["BYTES_CORRECTED"], 0)

    def test_lanes_match_exact_decoder(self):
        rng = np.random.default_rng(4)
        code_bits = tx.ConvolutionalEncoder().encode(rng.integers(0, 2, 2048).tolist())
        steps = np.concatenate([tx.symbol_bytes(tx.noisy_symbols(code_bits, 1.8, rng)),
                                np.full(128, tx.NEUTRAL_BYTE, dtype=np.uint8)])
        decisions, _, tail_zero = viterbi.run_trellis(steps)
        exact = viterbi.survivor_states(decisions, tail_zero, 2048 // 64) >> 5
        lanes = viterbi.decode_lanes(steps[None, :])
        self.assertEqual(lanes[0, :2048].tolist(), exact.tolist())


class Framing(unittest.TestCase):
    def test_metrics_cleared_after_lost_tlast(self):
        stream = make_cases.Stream(2, seed=18)
        stream.add_noise(2.3)
        beats = stream.beats()
        first, second = beats[:model.FRAME_BEATS], beats[model.FRAME_BEATS:]

        # Four beats repeated after beat 490, so frame 0 has no tlast on beat 1023
        slipped = first[:491] + first[487:491] + first[491:]
        after = model.run(slipped + second)
        alone = model.run(second)
        frame, reference = after.frames[1], alone.frames[0]
        self.assertEqual([f.framing_error for f in after.frames], [True, False])
        self.assertEqual([f.marker_error for f in after.frames], [False, False])
        self.assertTrue(make_cases.decoded_correctly(after, stream.frames, [1]))
        self.assertEqual(frame.decoded_bits.tolist(), reference.decoded_bits.tolist())
        self.assertEqual(frame.path_margins.tolist(), reference.path_margins.tolist())
        self.assertEqual(frame.entries, reference.entries)
        self.assertEqual(after.output[len(alone.output):], alone.output)


class Registers(unittest.TestCase):
    def test_release_values(self):
        self.assertEqual(model.config_value(), 0x210)
        self.assertEqual(model.idcode_value(), 0x24C46001)
        self.assertEqual(model.read_register(model.CONFIG_ADDRESS), 0x210)
        self.assertEqual(model.read_register(model.ID_ADDRESS), 0x4C464543)

    def test_revision_sets_both_fields(self):
        for revision in range(16):
            config = model.config_value(revision)
            idcode = model.idcode_value(revision)
            self.assertEqual((config >> 8) & 0xF, revision)
            self.assertEqual(idcode >> 28, revision)
            self.assertEqual(config & ~0xF00, model.GF_MULTIPLIERS)
            self.assertEqual(idcode & 0x0FFFFFFF, 0x04C46001)

    def test_config_in_core_reset(self):
        counters = {name: 5 for name in model.COUNTER_NAMES}
        self.assertEqual(model.read_register(model.CONFIG_ADDRESS, counters=counters,
                                             core_reset=True), 0x210)
        self.assertEqual(model.read_register(model.COUNTER_ADDRESS, counters=counters,
                                             core_reset=True), 0)
        self.assertEqual(model.read_register(model.COUNTER_ADDRESS, counters=counters), 5)
        self.assertEqual(model.read_register(model.STATUS_ADDRESS, core_reset=True), 4)

    def test_unused_addresses_read_zero(self):
        for address in (0x014, 0x020, 0x03C, 0x070, 0x100, 0xFFC):
            self.assertEqual(model.read_register(address), 0)


class Vectors(unittest.TestCase):
    def test_committed_vectors_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(os.system(f"python3 {make_cases.__file__} --out {folder} > /dev/null"), 0)
            for name in make_cases.CASES:
                fresh = os.path.join(folder, name)
                files = sorted(os.listdir(fresh))
                match, mismatch, errors = filecmp.cmpfiles(
                    fresh, os.path.join(CASES_FOLDER, name), files, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), name)


if __name__ == "__main__":
    unittest.main()
