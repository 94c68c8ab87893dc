import argparse
import os
import sys

import numpy as np

from fd_code import COLUMNS, ROWS, SHIFTS, encode
from fd_model import (DEFAULT_FALLBACK_THRESHOLD, DEFAULT_UNIT_THRESHOLDS, FlipDecoder, beat_lines, decode_words,
                      stream_words, unit_threshold_register, word_lines, write_hex)

DATA_POSITIONS = 6
GENERATOR = "model/gen_cases.py"
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# HELPERS

def shift(offset, column):
    return int(SHIFTS[offset][column])


def with_errors(stream, errors):
    received = stream.copy()
    for position, column, bit in errors:
        received[position, column] ^= np.uint64(1 << bit)
    return received


def wrong_bits(beats, stream):
    wrong = []
    for index, beat in enumerate(beats):
        position, column = divmod(index, COLUMNS)
        difference = beat[0] ^ int(stream[position, column])
        wrong += [(position, column, bit) for bit in range(64) if difference >> bit & 1]
    return wrong


def retires(beats):
    return [(weight, fallback) for _, last, weight, fallback in beats if last]


def masks_at(units, received, configs, slot, column):
    decoder = FlipDecoder(units, 1, configs)
    for word in received.ravel()[:slot * COLUMNS + column + 1]:
        decoder.step(word, False)
    return {unit: int(mask[0]) for unit, mask in decoder.masks.items()}


def random_errors(rng, positions, count):
    errors = set()
    for position in positions:
        while len([e for e in errors if e[0] == position]) < count:
            errors.add((position, int(rng.integers(COLUMNS)), int(rng.integers(64))))
    return sorted(errors)


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# CASES

def clean(units, rng):
    stream = encode(rng, DATA_POSITIONS + units)
    return stream, [], DEFAULT_UNIT_THRESHOLDS[units], DEFAULT_FALLBACK_THRESHOLD


def check_clean(units, beats, stream, errors):
    require(wrong_bits(beats, stream) == [], "clean stream changed")
    require(retires(beats) == [(0, True), (0, True)] + [(0, False)] * (DATA_POSITIONS - 2),
            "clean stream weight or fallback")


def decodable(units, rng):
    stream = encode(rng, DATA_POSITIONS + units)
    thresholds = DEFAULT_UNIT_THRESHOLDS[units]
    configs = {0: (thresholds, DEFAULT_FALLBACK_THRESHOLD)}
    for _ in range(100):
        errors = random_errors(rng, range(2, DATA_POSITIONS), 3)
        beats, _ = decode_words(units, stream_words(with_errors(stream, errors)), configs)
        if not wrong_bits(beats, stream) and all(w == 0 for w, _ in retires(beats)):
            return stream, errors, thresholds, DEFAULT_FALLBACK_THRESHOLD
    raise SystemExit("gen_cases: no decodable pattern found")


def check_decodable(units, beats, stream, errors):
    check_clean(units, beats, stream, errors)


def fallback(units, rng):
    # the error on untrusted position 1 is never corrected and leaves a weight of 2 to 4 on position 2;
    # position 4 is at 1%, position 5 and the flush at random
    stream = encode(rng, DATA_POSITIONS + units)
    errors = [(1, 40, 3), (2, 21, 9)]
    errors += random_errors(rng, [4], 41)
    errors += [(p, column, bit) for p in range(5, DATA_POSITIONS + units)
               for column in range(COLUMNS) for bit in range(64) if rng.integers(2)]
    return stream, errors, DEFAULT_UNIT_THRESHOLDS[units], 4


def check_fallback(units, beats, stream, errors):
    weights = retires(beats)
    require(weights[2][0] > 0 and not weights[2][1], "fallback case does not hold a weight below the threshold")
    require(all(f for _, f in weights[3:]), "fallback case does not raise fallback")


def saturate(units, rng):
    # with no flips a random position leaves well over 1023 unsatisfied checks and doubtful bits
    stream = encode(rng, DATA_POSITIONS + units)
    errors = [(p, column, bit) for p in range(DATA_POSITIONS - 1, DATA_POSITIONS + units)
              for column in range(COLUMNS) for bit in range(64) if rng.integers(2)]
    return stream, errors, (4,) * units, 1022


def check_saturate(units, beats, stream, errors):
    trusted = retires(beats)[2:]
    require(trusted[:2] == [(0, False), (0, False)], "saturate case has a weight before the errors")
    require(trusted[3] == (1023, True), "saturate case does not reach 1023")


def unit1_t0(units, rng):
    # column 13 is not the first column of its row, so unit 1 flips column 5 of the check instead
    stream = encode(rng, DATA_POSITIONS + units)
    return stream, [(2, 13, 40)], (0,) + DEFAULT_UNIT_THRESHOLDS[units][1:], DEFAULT_FALLBACK_THRESHOLD


def check_unit1_t0(units, beats, stream, errors):
    wrong = wrong_bits(beats, stream)
    require((2, 5, 40) in wrong, "unit 1 at threshold 0 did not flip the first bit of the check")
    require(all(w == 0 for w, _ in retires(beats)[2:]), "unit 1 at threshold 0 left a weight")


def unit1_t4(units, rng):
    stream, errors, _, fallback_threshold = unit1_t0(units, rng)
    return stream, errors, DEFAULT_UNIT_THRESHOLDS[units], fallback_threshold


def check_unit1_t4(units, beats, stream, errors):
    check_clean(units, beats, stream, errors)


def same_step(units, rng):
    """Units UNITS-1 and UNITS read one check of group 3 in the same step of slot UNITS+2.

    Unit UNITS-1 flips the error on bit b of column c (a first column of its row) of position 3.
    Unit UNITS meets the same check through offset 1 on bit b - s_1(c) of position 2. A second
    error on position 4 (offset 0 of group 4, which unit UNITS reads through offset 2) gives that
    correct bit its second unsatisfied check, so it flips too and retires wrong. The check it
    leaves unsatisfied then makes unit UNITS flip the corrected bit of position 3 back in the
    next slot. Decided one unit after the other, both positions would retire clean.
    """
    stream = encode(rng, DATA_POSITIONS + units)
    thresholds = (4, 1, 1) if units == 3 else (4, 2, 2, 1)
    configs = {0: (thresholds, DEFAULT_FALLBACK_THRESHOLD)}
    for row in range(ROWS):
        for bit in range(0, 64, 7):
            for step in range(1, 8):
                column = row
                victim = (bit - shift(1, column)) % 64
                errors = [(3, column, bit), (4, row + ROWS * step, (victim + shift(2, column)) % 64)]
                received = with_errors(stream, errors)
                beats, _ = decode_words(units, stream_words(received), configs)
                masks = masks_at(units, received, configs, units + 2, column)
                if (wrong_bits(beats, stream) == [(2, column, victim), (3, column, bit)]
                        and masks.get(units - 1) == 1 << bit and masks.get(units) == 1 << victim):
                    return stream, errors, thresholds, DEFAULT_FALLBACK_THRESHOLD
    raise SystemExit("gen_cases: no same-step pattern found")


def check_same_step(units, beats, stream, errors):
    require(len(wrong_bits(beats, stream)) == 2, "same-step case does not retire two wrong bits")


def paired(units, rng):
    # both errors sit on check 17 of row 0 of group 3, so that check stays satisfied
    stream = encode(rng, DATA_POSITIONS + units)
    return stream, [(3, 0, 17), (3, 8, 17)], DEFAULT_UNIT_THRESHOLDS[units], 0


def check_paired(units, beats, stream, errors):
    require(wrong_bits(beats, stream) == sorted(errors), "paired errors did not retire unchanged")
    require(retires(beats)[3] == (2, True), "paired errors did not give weight 2 and fallback")


def weight6(units, rng):
    # three errors on column 8 of a weight-6 codeword with columns 0 and 8, the decoder adds column 0
    stream = encode(rng, DATA_POSITIONS + units)
    errors = [(3 + k, 8, shift(k, 0)) for k in range(3)]
    return stream, errors, DEFAULT_UNIT_THRESHOLDS[units], DEFAULT_FALLBACK_THRESHOLD


def check_weight6(units, beats, stream, errors):
    codeword = sorted(errors + [(3 + k, 0, shift(k, 8)) for k in range(3)])
    require(wrong_bits(beats, stream) == codeword, "weight-6 case did not end on the neighbouring codeword")
    require(retires(beats)[4:6] == [(0, False), (0, False)], "weight-6 case raised a weight on positions 4 and 5")


CASES = {
    "clean": (clean, check_clean),
    "decodable": (decodable, check_decodable),
    "fallback": (fallback, check_fallback),
    "saturate": (saturate, check_saturate),
    "unit1_t0": (unit1_t0, check_unit1_t0),
    "unit1_t4": (unit1_t4, check_unit1_t4),
    "same_step": (same_step, check_same_step),
    "paired": (paired, check_paired),
    "weight6": (weight6, check_weight6),
}


# FILES

def write_case(directory, name, units, seed):
    build, check = CASES[name]
    stream, errors, thresholds, fallback_threshold = build(units, np.random.default_rng(seed))
    received = with_errors(stream, errors)
    words = stream_words(received)
    beats, counters = decode_words(units, words, {0: (thresholds, fallback_threshold)})
    check(units, beats, stream, errors)
    require(len(beats) == DATA_POSITIONS * COLUMNS, f"{name}: wrong number of beats")

    prefix = os.path.join(directory, f"{name}_u{units}")
    config = [f"{unit_threshold_register(thresholds):08x}", f"{fallback_threshold:08x}"]
    write_hex(prefix + ".cfg.hex", config, GENERATOR)
    write_hex(prefix + ".in.hex", word_lines(words), GENERATOR)
    write_hex(prefix + ".out.hex", beat_lines(beats), GENERATOR)
    return counters, retires(beats), len(wrong_bits(beats, stream))


def write_all(directory):
    summary = []
    for units in (3, 4):
        for index, name in enumerate(CASES):
            counters, weights, wrong = write_case(directory, name, units, 100 * units + index)
            summary.append(f"{name}_u{units}: wrong bits {wrong}, weight and fallback {weights}, "
                           f"flips {counters['flips']}")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    print("\n".join(write_all(args.output)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
