import argparse
import itertools
import multiprocessing
import time

import numpy as np

from fd_code import BITS, CODE, CODES, COLUMNS, read_record, three_position_family
from fd_model import (DEFAULT_FALLBACK_THRESHOLD, DEFAULT_UNIT_THRESHOLDS, FIRST_TRUSTED_POSITION,
                      WEIGHT_LIMIT, FlipDecoder)

BERS = (1e-4, 3e-4, 1e-3, 2e-3)
ALTERNATIVES = {3: [(4, 1, 2), (4, 1, 1)], 4: [(4, 1, 2, 2), (4, 1, 2, 1), (4, 2, 2, 1)]}
FALLBACK_THRESHOLDS = (0, 1, 2, 3, 4, 6)
# the weights of positions 2 and 3 still hold the residue of the untrusted positions 0 and 1
WARM_UP = 4


def channel(rng, ber, batch):
    """Error words [batch, 64] of a binary symmetric channel."""
    total = batch * COLUMNS * BITS
    count = rng.binomial(total, ber)
    index = np.unique(rng.integers(0, total, count))
    while index.size < count:
        index = np.unique(np.concatenate([index, rng.integers(0, total, count - index.size)]))
    words = np.zeros(batch * COLUMNS, np.uint64)
    np.bitwise_or.at(words, index // BITS, np.left_shift(np.uint64(1), (index % BITS).astype(np.uint64)))
    return words.reshape(batch, COLUMNS)


def decode_errors(units, thresholds, errors, code=CODE):
    """Decode error streams [batch, positions, 64] sent on the all-zero codeword.

    Returns residual wrong bits and weight [batch, retired positions]. The decoder acts on the
    syndrome and on x XOR y only, so the all-zero codeword stands for every codeword.
    """
    batch, positions, _ = errors.shape
    decoder = FlipDecoder(units, batch, {0: (thresholds, WEIGHT_LIMIT)}, code)
    retired = positions - units
    residual = np.zeros((batch, retired), np.int64)
    weight = np.zeros((batch, retired), np.int64)
    for n in range(positions):
        for c in range(COLUMNS):
            beat = decoder.step(errors[:, n, c], c == COLUMNS - 1)
            if beat is not None:
                residual[:, beat.position] += np.bitwise_count(beat.data)
                if beat.last:
                    weight[:, beat.position] = beat.weight
    return residual, weight, decoder.flips


def run_point(job):
    units, thresholds, ber, positions, batch, seed = job
    rng = np.random.default_rng(seed)
    errors = np.stack([channel(rng, ber, batch) for _ in range(positions)], axis=1)
    residual, weight, _ = decode_errors(units, thresholds, errors)
    residual = residual[:, WARM_UP:].ravel()
    weight = weight[:, WARM_UP:].ravel()
    result = {
        "units": units, "thresholds": thresholds, "ber": ber, "positions": residual.size,
        "residual": residual.mean(), "fer": np.mean(residual > 0),
        "fallback": {t: np.mean(weight > t) for t in FALLBACK_THRESHOLDS},
        "silent": {t: np.mean((residual > 0) & (weight <= t)) for t in FALLBACK_THRESHOLDS},
    }
    return result


def single_error_study(units, unit1_threshold, positions=16):
    """One error at each bit of position 3 in turn, every other bit clean."""
    thresholds = (unit1_threshold,) + DEFAULT_UNIT_THRESHOLDS[units][1:]
    errors = np.zeros((COLUMNS * BITS, positions, COLUMNS), np.uint64)
    index = np.arange(COLUMNS * BITS)
    errors[index, 3, index // BITS] = np.left_shift(np.uint64(1), (index % BITS).astype(np.uint64))
    residual, weight, flips = decode_errors(units, thresholds, errors)
    residual = residual[:, FIRST_TRUSTED_POSITION:]
    wrong = residual.sum(axis=1)
    fallback = (weight[:, FIRST_TRUSTED_POSITION:] > DEFAULT_FALLBACK_THRESHOLD).any(axis=1)
    return {
        "units": units, "thresholds": thresholds, "retired": residual.shape[1],
        "corrected": np.mean(wrong == 0), "wrong bits": wrong.mean(),
        "wrong positions": (residual > 0).sum(axis=1).mean(),
        "fallback": np.mean(fallback), "silent": np.mean((wrong > 0) & ~fallback), "unit 1 flips": flips[:, 0].mean(),
    }


def light_word_study(units, code, starts=(2, 3), positions=12):
    """Three errors on either half of every weight-6 word of the block table over three positions.

    The patterns are decoded with code at the default thresholds. They are codewords only of the
    block table, so with the column table their halves are ordinary three-error patterns.
    """
    patterns = [(name, half) for lower, higher in three_position_family(CODES["block"])
                for name, half in (("lower", lower), ("higher", higher))]
    errors = np.zeros((len(patterns) * len(starts), positions, COLUMNS), np.uint64)
    names = []
    for index, ((name, half), start) in enumerate((pattern, start) for pattern in patterns for start in starts):
        names.append(name)
        for p, c, b in half:
            errors[index, start + p, c] ^= np.uint64(1 << b)
    residual, weight, _ = decode_errors(units, DEFAULT_UNIT_THRESHOLDS[units], errors, code)
    residual = residual[:, FIRST_TRUSTED_POSITION:]
    fallback = weight[:, FIRST_TRUSTED_POSITION:] > DEFAULT_FALLBACK_THRESHOLD
    silent = ((residual > 0) & ~fallback).any(axis=1)
    wrong = residual.sum(axis=1)
    names = np.array(names)
    return {name: (int((names == name).sum()), int(((names == name) & (wrong == 0)).sum()),
                   int(((names == name) & (wrong > 0) & ~silent).sum()), int(((names == name) & silent).sum()))
            for name in ("lower", "higher")}


def lightest_word_study(units, start=2, positions=12):
    """Errors on every choice of half the bits of each recorded lightest word, at default thresholds.

    Such a stream is as far from the sent codeword as from its neighbour, so a silent result
    here is a property of the code and no fault of the decoder.
    """
    _, _, words = read_record()
    lightest = min(len(word) for word in words)
    results = []
    for word in (sorted(word) for word in words if len(word) == lightest):
        halves = list(itertools.combinations(word, lightest // 2))
        errors = np.zeros((len(halves), positions, COLUMNS), np.uint64)
        for index, half in enumerate(halves):
            for p, c, b in half:
                errors[index, start + p, c] ^= np.uint64(1 << b)
        residual, weight, _ = decode_errors(units, DEFAULT_UNIT_THRESHOLDS[units], errors)
        residual = residual[:, FIRST_TRUSTED_POSITION:]
        fallback = weight[:, FIRST_TRUSTED_POSITION:] > DEFAULT_FALLBACK_THRESHOLD
        silent = ((residual > 0) & ~fallback).any(axis=1)
        corrected = residual.sum(axis=1) == 0
        results.append((word[0], len(halves), int(corrected.sum()), int((~corrected & ~silent).sum()),
                        int(silent.sum())))
    return lightest, results


def rate(value, count):
    if value == 0:
        return f"<{1 / count:.0e}"
    return f"{value:.1e}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--thresholds", nargs="+",
                        help="unit thresholds as 4,1,2 (default: the defaults and the alternatives)")
    parser.add_argument("--bers", type=float, nargs="+", default=list(BERS))
    parser.add_argument("--positions", type=int, default=24, help="slots per stream")
    parser.add_argument("--batch", type=int, default=8192, help="streams per run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--skip-single", action="store_true")
    args = parser.parse_args()
    start = time.time()

    jobs = []
    for units in args.units:
        if args.thresholds:
            candidates = [tuple(int(t) for t in text.split(",")) for text in args.thresholds]
            candidates = [c for c in candidates if len(c) == units]
        else:
            candidates = [DEFAULT_UNIT_THRESHOLDS[units]] + ALTERNATIVES[units]
        for thresholds in candidates:
            for index, ber in enumerate(args.bers):
                jobs.append((units, thresholds, ber, args.positions, args.batch, 1000 * units + index))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_point, jobs)

    # frame error rate
    print(f"FT = {DEFAULT_FALLBACK_THRESHOLD} (default) unless noted; rates are per position")
    print(f"{'U':>2} {'thresholds':>10} {'BER in':>7} {'positions':>9} {'errors in':>9} {'errors out':>10} "
          f"{'FER':>8} {'fallback':>8} {'silent':>8}   fallback, silent at FT 0/1/2/3/4/6")
    for r in results:
        count = r["positions"]
        silent = " ".join(rate(r["fallback"][t], count) + "," + rate(r["silent"][t], count)
                          for t in FALLBACK_THRESHOLDS)
        print(f"{r['units']:>2} {','.join(map(str, r['thresholds'])):>10} {r['ber']:>7.0e} {count:>9} "
              f"{r['ber'] * COLUMNS * BITS:>9.2f} {r['residual']:>10.2e} {rate(r['fer'], count):>8} "
              f"{rate(r['fallback'][DEFAULT_FALLBACK_THRESHOLD], count):>8} "
              f"{rate(r['silent'][DEFAULT_FALLBACK_THRESHOLD], count):>8}   {silent}")

    # unit 1
    if not args.skip_single:
        print()
        print(f"single error at each of the 4096 bits of position 3, FT = {DEFAULT_FALLBACK_THRESHOLD}, "
              "figures per stream over the retired positions from 2 on")
        print(f"{'U':>2} {'thresholds':>10} {'positions':>9} {'corrected':>9} {'wrong bits':>10} "
              f"{'wrong positions':>15} {'fallback':>8} {'silent':>8} {'unit 1 flips':>12}")
        for units in args.units:
            for unit1 in (0, 4):
                r = single_error_study(units, unit1)
                print(f"{units:>2} {','.join(map(str, r['thresholds'])):>10} {r['retired']:>9} {r['corrected']:>9.3f} "
                      f"{r['wrong bits']:>10.2f} {r['wrong positions']:>15.2f} {r['fallback']:>8.3f} "
                      f"{r['silent']:>8.3f} {r['unit 1 flips']:>12.2f}")

    # weight-6 words of the block table
    if not args.skip_single:
        print()
        print("three errors on one half of each weight-6 word of the block table over three positions, "
              "starting at position 2 or 3")
        print(f"{'U':>2} {'code':>8} {'half':>6} {'patterns':>8} {'corrected':>9} {'flagged':>7} {'silent':>6}")
        for units in args.units:
            for code in (CODES["block"], CODE):
                for name, (count, corrected, flagged, silent) in light_word_study(units, code).items():
                    print(f"{units:>2} {code.name:>8} {name:>6} {count:>8} {corrected:>9} {flagged:>7} {silent:>6}")

    # lightest words of the column table
    if not args.skip_single:
        print()
        print("errors on every half of each recorded lightest word, starting at position 2")
        print(f"{'U':>2} {'weight':>6} {'first bit':>10} {'halves':>6} {'corrected':>9} {'flagged':>7} {'silent':>6}")
        for units in args.units:
            lightest, results = lightest_word_study(units)
            for first, count, corrected, flagged, silent in results:
                print(f"{units:>2} {lightest:>6} {':'.join(map(str, first)):>10} {count:>6} {corrected:>9} "
                      f"{flagged:>7} {silent:>6}")

    print(f"time {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
