import collections
import filecmp
import os
import random
import sys
import tempfile
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fd_code  # noqa: E402
import fd_model  # noqa: E402
import fd_pipeline  # noqa: E402
import fd_schedule  # noqa: E402
import gen_cases  # noqa: E402


# LOGICAL REFERENCE

def logical_row(offset, column):
    return (column % 8 + (3 - offset) * (column // 8 + 1)) % 8


def logical_shift(offset, column):
    return ((0,) * 64, fd_code.SHIFT1, fd_code.SHIFT2)[offset][column]


def logical_column(agent, units, step):
    if agent == 0:
        return step
    return 8 * (step // 8) + (step % 8 + (agent - units) * (step // 8 + 1)) % 8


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
        for step in range(64):
            before = {group: words.copy() for group, words in syndrome.items()}
            toggles = [(n + i, logical_row(i, step), np.roll(stream[n][step], logical_shift(i, step)))
                       for i in range(3)]
            for unit in range(1, units + 1):
                p = n - unit
                if p < 0:
                    continue
                c = logical_column(unit, units, step)
                rows = [logical_row(i, c) for i in range(3)]
                shifts = [logical_shift(i, c) for i in range(3)]
                counted = [i for i in range(3) if i < unit and p + i >= 2]
                unsatisfied = sum(before[p + i][rows[i]][(bits + shifts[i]) % 64].astype(int) for i in counted)
                votes = unsatisfied + (decided[p][c] != received[p][c])
                flip = votes > thresholds[unit - 1]
                decided[p][c] = decided[p][c] ^ flip
                toggles += [(p + i, rows[i], np.roll(flip, shifts[i])) for i in range(3)]
                if unit < units:
                    continue
                after = np.where(flip, len(counted) - unsatisfied, unsatisfied)
                bit_weight += int((after >= 2).sum())
                if c >= 56:
                    group_weight += int((before[p][rows[0]][(bits + shifts[0]) % 64] ^ flip).sum())
                weight = min(1023, group_weight + bit_weight) if c == 63 else 0
                fallback = c == 63 and (weight > fallback_threshold or p < 2)
                data = int(sum(1 << b for b in range(64) if decided[p][c][b]))
                beats.append((data, c == 63, weight, fallback))
            for group, row, toggle in toggles:
                syndrome[group][row] ^= toggle
    return beats


def to_bits(stream):
    return ((stream[..., None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).astype(bool)


def single_error(stream, position, column, bit):
    received = stream.copy()
    received[position, column] ^= np.uint64(1 << bit)
    return received


def search_ready():
    return os.access(fd_code.SEARCH_PROGRAM, os.X_OK)


class CodeTest(unittest.TestCase):

    def test_no_four_cycles(self):
        self.assertEqual(fd_code.four_cycles(), [])
        constraints = fd_code.cycle_constraints()
        self.assertEqual(len(constraints), 96)
        self.assertFalse([c for c in constraints if fd_code.closes_cycle(fd_code.CODE.shifts, c)])

    def test_four_cycles_found_on_bad_table(self):
        # equal s_2 on (a, b) and (a+4, b+4) closes a 4-cycle through the pairs that share offsets 0 and 2
        code = fd_code.Code(fd_code.SHIFT1, (5,) * 64)
        self.assertGreater(len(fd_code.four_cycles(code)), 0)
        inside = [c for c in fd_code.cycle_constraints() if c[2:] == ((0, 0), (2, 2))]
        self.assertEqual(len(inside), 32)
        self.assertTrue(all(fd_code.closes_cycle(code.shifts, c) for c in inside))

    def test_construction(self):
        self.assertEqual(fd_code.candidate_shifts(0), (fd_code.SHIFT1, fd_code.SHIFT2))
        self.assertEqual(fd_code.candidate_shifts(0, values=16), (fd_code.WIDE_SHIFT1, fd_code.WIDE_SHIFT2))
        self.assertIsNone(fd_code.candidate_shifts(0, limit=10))

    def test_rotators(self):
        self.assertEqual(fd_code.CODE.rotator_levels(), fd_code.ROTATOR_LEVELS)
        self.assertEqual(fd_code.ROTATOR_LEVELS, 3)
        expected = {"block": "FAIL rotators: largest shift 62 needs 6 2:1 levels, the rotators have 3",
                    "wide": "FAIL rotators: largest shift 15 needs 4 2:1 levels, the rotators have 3"}
        for name, line in expected.items():
            lines = []
            self.assertTrue(fd_code.code_check(fd_code.CODES[name], (), 8, fd_code.SEARCH_PROGRAM, lines.append))
            self.assertIn(line, lines)

        # the 16-value table fails on its rotators alone
        lines = []
        self.assertTrue(fd_code.code_check(fd_code.CODES["wide"], fd_code.BARS, 8, fd_code.SEARCH_PROGRAM,
                                           lines.append))
        self.assertEqual([line for line in lines if line.startswith("FAIL")], [expected["wide"]])

    def test_encoder(self):
        stream = fd_code.encode(np.random.default_rng(2), 5, batch=(3,))
        self.assertFalse(fd_code.stream_syndrome(stream).any())
        self.assertTrue(stream.any())

    def test_shared_rows(self):
        pairs = fd_code.shared_rows()
        self.assertEqual(pairs, fd_code.expected_shared_rows())
        self.assertFalse([pair for pair, groups in pairs[0].items() if len(groups) == 3])
        same = fd_code.shared_rows(fd_code.CODES["same-row"])
        self.assertEqual(len([pair for pair, groups in same[0].items() if len(groups) == 3]), 8 * 28)

    def test_three_position_family(self):
        block = fd_code.CODES["block"]
        family = fd_code.three_position_family(block)
        words = {tuple(sorted(lower + higher)) for lower, higher in family}
        self.assertEqual(len(words), 224)
        self.assertTrue(all(fd_code.is_codeword(word, block) for word in words))
        self.assertEqual(fd_code.per_position(fd_code.rotation_classes(words)), 14336)
        self.assertFalse(any(fd_code.is_codeword(word) for word in words))

        # any table by block has the family, and the column table has none of it
        rng = random.Random(11)
        other = fd_code.Code(fd_code.by_block([rng.randrange(64) for _ in range(8)]),
                             fd_code.by_block([rng.randrange(64) for _ in range(8)]))
        self.assertEqual(len(fd_code.three_position_family(other)), 224)
        self.assertTrue(all(fd_code.is_codeword(lower + higher, other)
                            for lower, higher in fd_code.three_position_family(other)))
        self.assertEqual(fd_code.three_position_family(), [])
        lines = []
        self.assertTrue(fd_code.code_check(block, (), 8, fd_code.SEARCH_PROGRAM, lines.append))
        self.assertIn("FAIL family: 224 of the 224 column sets X_j, Y_j close, 14336 weight-6 words a position "
                      "over 3 positions", lines)

    @unittest.skipUnless(search_ready(), "build/model/code_search is not built")
    def test_bars_pass(self):
        lines = []
        self.assertFalse(fd_code.code_check(fd_code.CODE, fd_code.BARS, 8, fd_code.SEARCH_PROGRAM, lines.append))

    @unittest.skipUnless(search_ready(), "build/model/code_search is not built")
    def test_check_fails_on_bad_codes(self):
        codes = dict(fd_code.CODES)
        for seed in (2, 4):
            codes[f"seed {seed}"] = fd_code.Code(*fd_code.candidate_shifts(seed), name=f"seed {seed}")
        expected = {"linear": ((8, 1), 8, 35840), "same-row": ((8, 1), 6, 1024), "block": ((8, 3), 6, 14336),
                    "seed 2": ((8, 1), 8, 64), "seed 4": ((10, 1), 10, 128)}
        for name, ((max_weight, positions), weight, count) in expected.items():
            code = codes[name]
            lines = []
            self.assertTrue(fd_code.code_check(code, ((max_weight, positions),), 8, fd_code.SEARCH_PROGRAM,
                                               lines.append), name)
            self.assertTrue(lines[-1].startswith(f"FAIL weight <= {max_weight} over {positions} position"), name)
            counts, words = fd_code.search_codewords(code, max_weight, positions, listing=True)
            self.assertEqual(min(counts), weight, name)
            classes = fd_code.rotation_classes(word for word in words if len(word) == weight)
            self.assertEqual(fd_code.per_position(classes), count, name)
            self.assertTrue(all(fd_code.is_codeword(word, code) for word in classes), name)
            self.assertFalse(any(fd_code.is_codeword(word) for word in classes), name)

        # seed 4 passes every item but the bar of weight 10 in one position
        lines = []
        self.assertTrue(fd_code.code_check(codes["seed 4"], fd_code.BARS, 8, fd_code.SEARCH_PROGRAM, lines.append))
        failures = [line for line in lines if line.startswith("FAIL")]
        self.assertEqual(len(failures), 1)
        self.assertTrue(failures[0].startswith("FAIL weight <= 10 over 1 position: lightest weight 10, 128 a "
                                               "position"), failures[0])

    @unittest.skipUnless(search_ready(), "build/model/code_search is not built")
    def test_deeper_levels_against_record(self):
        _, levels, _ = fd_code.read_record()
        lines = []
        self.assertFalse(fd_code.code_check(fd_code.CODE, (), 8, fd_code.SEARCH_PROGRAM, lines.append,
                                            deeper=((12, 1),), record=levels))
        self.assertIn("pass weight <= 12 over 1 position: weight 12: 192 a position, as recorded", lines[-1])

        changed = [dict(level) for level in levels]
        for level in changed:
            if level["positions"] == "1":
                level["count12"] = "128"
        lines = []
        self.assertTrue(fd_code.code_check(fd_code.CODE, (), 8, fd_code.SEARCH_PROGRAM, lines.append,
                                           deeper=((12, 1),), record=changed))
        self.assertTrue(lines[-1].startswith("FAIL weight <= 12 over 1 position: weight 12: 192 a position, "
                                             "the record has {12: 128}"), lines[-1])

        lines = []
        self.assertTrue(fd_code.code_check(fd_code.CODE, (), 8, fd_code.SEARCH_PROGRAM, lines.append,
                                           deeper=((8, 3),), record=[]))
        self.assertTrue(lines[-1].startswith("FAIL weight <= 8 over 3 positions: none, and the record holds no"))

    def test_record(self):
        lines = []
        self.assertFalse(fd_code.record_check(fd_code.CODE, lines.append))
        _, levels, words = fd_code.read_record()
        self.assertEqual(min(len(word) for word in words), 10)
        self.assertEqual(fd_code.recorded_counts(levels, 10, 2), {10: 192})
        self.assertTrue(fd_code.record_check(fd_code.CODES["wide"], lines.append))
        self.assertEqual(lines[-1], "FAIL record: the recorded search ran on other shift tables")


class ScheduleTest(unittest.TestCase):

    def test_claims(self):
        for units in (3, 4):
            for name, passed, text in fd_schedule.schedule_checks(units):
                self.assertTrue(passed, f"U={units} {name}: {text}")

    def test_gap(self):
        for units in (3, 4):
            least_any, least_reads, _ = fd_schedule.read_gaps(units, fd_code.CODE)
            self.assertEqual((least_any, least_reads), (5, 5))

    def test_checks_fail_on_bad_input(self):
        results = {name: passed for name, passed, _ in fd_schedule.schedule_checks(4, latency=6)}
        self.assertFalse(results["gaps"])
        results = {name: passed for name, passed, _ in fd_schedule.schedule_checks(3, decode="current")}
        self.assertFalse(results["memory reads"])
        results = {name: passed for name, passed, _ in fd_schedule.schedule_checks(4, fd_code.CODES["same-row"])}
        self.assertFalse(results["active rows"])


class PipelineTest(unittest.TestCase):

    def run_pipeline(self, units, stall, latency=fd_schedule.FLIP_LATENCY, decode="fetched", shift_decode="own"):
        configs = {0: ((4,) + (1,) * (units - 1), 2), 2: ((0,) + (1,) * (units - 1), 0)}
        words = fd_pipeline.test_stream(units, 5, 6)
        counts, _ = fd_pipeline.compare(units, words, configs, stall, latency, decode, shift_decode)
        return counts

    def test_stalls_change_nothing(self):
        for units in (3, 4):
            for stall in (fd_pipeline.boundary_stalls(),
                          fd_pipeline.random_stalls(random.Random(units), 0.4, 0.4)):
                counts = self.run_pipeline(units, stall)
                self.assertEqual((counts["wrong reads"], counts["wrong beats"], counts["port conflicts"]), (0, 0, 0))
                self.assertEqual(counts["beats"], 384)

    def test_late_flips_are_seen(self):
        counts = self.run_pipeline(4, fd_pipeline.random_stalls(random.Random(1), 0.0, 0.0), latency=6)
        self.assertGreater(counts["wrong reads"], 0)

    def test_wrong_read_owner_is_seen(self):
        counts = self.run_pipeline(3, fd_pipeline.boundary_stalls(), decode="current")
        self.assertGreater(counts["wrong reads"], 0)

    def test_shared_shift_decode_is_seen(self):
        counts = self.run_pipeline(4, fd_pipeline.random_stalls(random.Random(2), 0.0, 0.0), shift_decode="step")
        self.assertGreater(counts["wrong reads"], 0)
        self.assertGreater(counts["wrong beats"], 0)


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

    def test_corrected_bits(self):
        stream = fd_code.encode(np.random.default_rng(4), 9)
        for units in (3, 4):
            _, _, counters = self.decode(units, stream)
            self.assertEqual(counters["corrected_bits"], 0)
            received = single_error(stream, 3, 37, 21)
            received = single_error(received, 4, 0, 0)
            received = single_error(received, 4, 63, 63)
            data, lasts, counters = self.decode(units, received)
            self.assertTrue((data == stream[:9 - units]).all())
            self.assertEqual(counters["corrected_bits"], 3)

    def test_corrected_bits_skip_fallbacks(self):
        # Errors on the forced fallbacks 0 and 1, and on a position over its threshold, add nothing.
        stream = fd_code.encode(np.random.default_rng(4), 9)
        received = single_error(stream, 0, 5, 5)
        received = single_error(received, 1, 6, 6)
        rng = np.random.default_rng(11)
        for column, bit in zip(rng.integers(0, 64, 40), rng.integers(0, 64, 40)):
            received[4, column] ^= np.uint64(1 << int(bit))
        for units in (3, 4):
            data, lasts, counters = self.decode(units, received)
            counted = sum(int(np.bitwise_count(data[position] ^ received[position]).sum())
                          for position, (*_, fallback) in enumerate(lasts) if not fallback)
            self.assertTrue(lasts[0][3] and lasts[1][3] and lasts[4][3])
            self.assertEqual(counters["corrected_bits"], counted)

    def test_zero_codeword_stands_for_any(self):
        rng = np.random.default_rng(8)
        stream = fd_code.encode(rng, 8)
        errors = fd_code.zero_stream(8)
        for position, column, bit in zip(rng.integers(2, 8, 80), rng.integers(0, 64, 80), rng.integers(0, 64, 80)):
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

    def test_framing_counted_by_position(self):
        stream = fd_code.encode(np.random.default_rng(5), 8)
        base = fd_model.stream_words(stream)
        cases = {
            "slip in positions 2 and 3": ({2 * 64 + 62: True, 2 * 64 + 63: False, 3 * 64 + 62: True,
                                           3 * 64 + 63: False}, 2),
            "stray marker and missing marker in position 1": ({64 + 5: True, 64 + 63: False}, 1),
            "missing marker on column 63 of position 4": ({4 * 64 + 63: False}, 1),
            "stray markers on column 0 of positions 3 and 4": ({3 * 64: True, 4 * 64: True}, 2),
        }
        for name, (changes, expected) in cases.items():
            words = list(base)
            for index, last in changes.items():
                words[index] = (words[index][0], last)
            _, counters = fd_model.decode_words(3, words)
            self.assertEqual(counters["framing_errors"], expected, name)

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


class SilentTest(unittest.TestCase):

    def test_light6_silent_only_with_block_table(self):
        expected = {3: [3, 4], 4: [2, 3, 4]}
        for units in (3, 4):
            _, errors, thresholds, fallback = gen_cases.light6(units, np.random.default_rng(0))
            configs = {0: (thresholds, fallback)}
            for code, silent in ((fd_code.CODES["block"], expected[units]), (fd_code.CODE, [])):
                stream = fd_code.encode(np.random.default_rng(0), gen_cases.DATA_POSITIONS + units, code=code)
                words = fd_model.stream_words(gen_cases.with_errors(stream, errors))
                beats, _ = fd_model.decode_words(units, words, configs, code)
                self.assertEqual(gen_cases.silent_positions(beats, stream), silent, code.name)
                if silent:
                    with self.assertRaises(SystemExit):
                        gen_cases.never_silent(units, beats, stream, errors)


# FALLBACK BURST

BURST_ERRORS = 41

# (units, fallback threshold): {position: (wrong bits, weight, fallback)} for every position that retires wrong
BURST_OUTCOME = {
    (3, 4): {1: (1, 2, True), 4: (66, 943, True), 5: (2100, 804, True)},
    (3, 0): {1: (1, 2, True), 4: (66, 943, True), 5: (2100, 804, True)},
    (4, 4): {1: (1, 2, True), 2: (1, 6, True), 4: (69, 362, True), 5: (2026, 387, True)},
    (4, 0): {1: (1, 2, True), 2: (1, 6, True), 4: (69, 362, True), 5: (2026, 387, True)},
}


def burst_decode(units, fallback_threshold):
    rng = np.random.default_rng(gen_cases.case_seed("fallback", units))
    stream, errors, thresholds, _ = gen_cases.fallback_burst(units, rng, BURST_ERRORS)
    words = fd_model.stream_words(gen_cases.with_errors(stream, errors))
    beats, _ = fd_model.decode_words(units, words, {0: (thresholds, fallback_threshold)})
    return beats, stream


class FallbackBurstTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.decoded = {key: burst_decode(*key) for key in BURST_OUTCOME}

    def test_thresholds(self):
        _, _, _, case_threshold = gen_cases.fallback(3, np.random.default_rng(0))
        self.assertEqual({threshold for _, threshold in BURST_OUTCOME},
                         {case_threshold, fd_model.DEFAULT_FALLBACK_THRESHOLD})

    def test_41_errors_outcome(self):
        for key, (beats, stream) in self.decoded.items():
            wrong = collections.Counter(position for position, _, _ in gen_cases.wrong_bits(beats, stream))
            retires = gen_cases.retires(beats)
            outcome = {position: (count,) + retires[position] for position, count in wrong.items()}
            self.assertEqual(outcome, BURST_OUTCOME[key], "U=%d fallback threshold %d" % key)

    def test_41_errors_never_silent(self):
        for key, (beats, stream) in self.decoded.items():
            self.assertEqual(gen_cases.silent_positions(beats, stream), [], "U=%d fallback threshold %d" % key)


class CaseFilesTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.TemporaryDirectory()
        cls.summaries, cls.failures = gen_cases.write_all(cls.scratch.name)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_cases_current(self):
        committed = os.path.join(HERE, "..", "tests", "cases")
        names = sorted(os.listdir(self.scratch.name))
        self.assertEqual(len(names), 2 * 3 * len(gen_cases.CASES))
        _, mismatch, errors = filecmp.cmpfiles(self.scratch.name, committed, names, shallow=False)
        self.assertEqual(mismatch + errors, [])

    def test_cases_hold(self):
        self.assertEqual(self.failures, [])


if __name__ == "__main__":
    unittest.main()
