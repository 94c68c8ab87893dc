import filecmp
import os
import sys
import tempfile
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fd_code  # noqa: E402
import fd_model  # noqa: E402
import gen_cases  # noqa: E402


# LOGICAL REFERENCE

def logical_shift(offset, column):
    return (0, 1, 3)[offset] * (2 * (column // 8) + 1) % 64


def logical_decode(units, stream, configs):
    """Second model that keeps groups by their logical number, with no slide and no memory pairs.

    stream is bool [positions, 64, 64]. A unit counts offset i of its position p when group p+i
    is complete (i < k, its newest position already ingested) and trusted (p + i >= 2).
    """
    bits = np.arange(64)
    syndrome = {}
    decided = {}
    received = {}
    beats = []
    starts = sorted(configs)
    for n in range(len(stream)):
        thresholds, fallback_threshold = configs[max(s for s in starts if s <= n)]
        decided[n] = stream[n].copy()
        received[n] = stream[n].copy()
        for group in (n, n + 1, n + 2):
            syndrome.setdefault(group, np.zeros((8, 64), bool))
        group_weight = 0
        bit_weight = 0
        for c in range(64):
            row = c % 8
            shifts = [logical_shift(i, c) for i in range(3)]
            before = {group: words[row].copy() for group, words in syndrome.items()}
            toggles = [(n + i, np.roll(stream[n][c], shifts[i])) for i in range(3)]
            for unit in range(1, units + 1):
                p = n - unit
                if p < 0:
                    continue
                counted = [i for i in range(3) if i < unit and p + i >= 2]
                unsatisfied = sum(before[p + i][(bits + shifts[i]) % 64].astype(int) for i in counted)
                votes = unsatisfied + (decided[p][c] != received[p][c])
                flip = votes > thresholds[unit - 1]
                decided[p][c] = decided[p][c] ^ flip
                toggles += [(p + i, np.roll(flip, shifts[i])) for i in range(3)]
                if unit < units:
                    continue
                after = np.where(flip, len(counted) - unsatisfied, unsatisfied)
                bit_weight += int((after >= 2).sum())
                if c >= 56:
                    group_weight += int((before[p][(bits + shifts[0]) % 64] ^ flip).sum())
                weight = min(1023, group_weight + bit_weight) if c == 63 else 0
                fallback = c == 63 and (weight > fallback_threshold or p < 2)
                data = int(sum(1 << b for b in range(64) if decided[p][c][b]))
                beats.append((data, c == 63, weight, fallback))
            for group, toggle in toggles:
                syndrome[group][row] ^= toggle
    return beats


def to_bits(stream):
    return ((stream[..., None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).astype(bool)


def single_error(stream, position, column, bit):
    received = stream.copy()
    received[position, column] ^= np.uint64(1 << bit)
    return received


class CodeTest(unittest.TestCase):

    def test_no_four_cycles(self):
        self.assertEqual(fd_code.four_cycles(), [])

    def test_four_cycles_found_on_bad_formula(self):
        cycles = fd_code.four_cycles(fd_code.shift_table(fd_code.linear_shift))
        self.assertGreater(len(cycles), 0)

    def test_encoder(self):
        stream = fd_code.encode(np.random.default_rng(2), 5, batch=(3,))
        self.assertFalse(fd_code.stream_syndrome(stream).any())
        self.assertTrue(stream.any())

    def test_same_row_family(self):
        words = sorted(fd_code.same_row_pairs(3), key=sorted)[:200]
        self.assertTrue(fd_code.are_codewords(words).all())
        self.assertTrue(all(len(word) == 6 for word in words))


class DecoderTest(unittest.TestCase):

    def decode(self, units, stream, configs=None):
        beats, counters = fd_model.decode_words(units, fd_model.stream_words(stream), configs)
        data = np.array([beat[0] for beat in beats], dtype=np.uint64).reshape(-1, 64)
        lasts = [beat for beat in beats if beat[1]]
        return data, lasts, counters

    def test_clean_stream(self):
        stream = fd_code.encode(np.random.default_rng(3), 8)
        for units in (3, 4):
            data, lasts, counters = self.decode(units, stream)
            self.assertTrue((data == stream[:8 - units]).all())
            self.assertEqual([weight for _, _, weight, _ in lasts], [0] * (8 - units))
            self.assertEqual([fallback for *_, fallback in lasts], [True, True] + [False] * (6 - units))
            self.assertEqual(counters["positions_retired"], 8 - units)
            self.assertEqual(sum(counters["flips"]), 0)

    def test_single_error_corrected(self):
        stream = fd_code.encode(np.random.default_rng(4), 9)
        for units in (3, 4):
            for column, bit in ((0, 0), (37, 21), (63, 63)):
                data, lasts, counters = self.decode(units, single_error(stream, 3, column, bit))
                self.assertTrue((data == stream[:9 - units]).all())
                self.assertEqual(lasts[3][2], 0)
                self.assertFalse(lasts[3][3])
                self.assertEqual(sum(counters["flips"]), 1)

    def test_zero_codeword_stands_for_any(self):
        rng = np.random.default_rng(8)
        stream = fd_code.encode(rng, 8)
        errors = fd_code.zero_stream(8)
        for position, column, bit in zip(rng.integers(2, 8, 40), rng.integers(0, 64, 40), rng.integers(0, 64, 40)):
            errors[position, column] ^= np.uint64(1 << int(bit))
        for units in (3, 4):
            configs = {0: ((4,) + (1,) * (units - 1), 2)}
            data, lasts, _ = self.decode(units, stream ^ errors, configs)
            residual, zero_lasts, _ = self.decode(units, errors, configs)
            self.assertTrue((data ^ stream[:8 - units] == residual).all())
            self.assertEqual([beat[2:] for beat in lasts], [beat[2:] for beat in zero_lasts])
            self.assertTrue(residual.any())

    def test_framing_error_counted(self):
        stream = fd_code.encode(np.random.default_rng(5), 6)
        words = fd_model.stream_words(stream)
        words[70] = (words[70][0], True)
        beats, counters = fd_model.decode_words(3, words)
        self.assertEqual(counters["framing_errors"], 1)
        self.assertEqual([beat[0] for beat in beats], [int(w) for w in stream[:3].ravel()])

    def test_config_position(self):
        configs = {0: ((4, 2, 2), 0), 4: ((4, 1, 2), 3), 6: ((4, 1, 2), 3)}
        stream = fd_code.encode(np.random.default_rng(6), 8)
        _, _, counters = self.decode(3, stream, configs)
        self.assertEqual(counters["config_position"], 4)

    def test_matches_logical_model(self):
        rng = np.random.default_rng(7)
        for units in (3, 4):
            for trial in range(3):
                stream = fd_code.encode(rng, 9)
                errors = rng.random((9, 64, 64)) < (0.002, 0.01, 0.03)[trial]
                received = stream ^ fd_code.word_array(
                    sum(1 << b for b in range(64) if e[b]) for e in errors.reshape(-1, 64)).reshape(9, 64)
                configs = {0: ((4,) + (2,) * (units - 1), 0)}
                for start in (3, 5, 7):
                    configs[start] = (tuple(int(t) for t in rng.integers(0, 5, units)), int(rng.integers(0, 8)))
                beats, _ = fd_model.decode_words(units, fd_model.stream_words(received), configs)
                self.assertEqual(beats, logical_decode(units, to_bits(received), configs))


class CaseFilesTest(unittest.TestCase):

    def test_cases_current(self):
        committed = os.path.join(HERE, "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.write_all(scratch)
            names = sorted(os.listdir(scratch))
            self.assertEqual(len(names), 2 * 3 * len(gen_cases.CASES))
            _, mismatch, errors = filecmp.cmpfiles(scratch, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
