import argparse
import sys
import time

import numpy as np

COLUMNS = 64
BITS = 64
ROWS = 8
OFFSETS = 3
PARITY_COLUMN = COLUMNS - ROWS
MULTIPLIERS = (0, 1, 3)
WORD_MASK = (1 << BITS) - 1


# SHIFT FORMULAS

def coupled_shift(offset, column):
    return MULTIPLIERS[offset] * (2 * (column // ROWS) + 1) % BITS


def linear_shift(offset, column):
    # rejected formula, kept to show that the 4-cycle check can fail
    return offset * column % BITS


FORMULAS = {"coupled": coupled_shift, "linear": linear_shift}


def shift_table(formula=coupled_shift):
    return np.array([[formula(i, c) for c in range(COLUMNS)] for i in range(OFFSETS)])


SHIFTS = shift_table()


# WORDS

def rotate_left(word, amount):
    """result bit (b + amount) mod 64 = word bit b"""
    amount %= BITS
    if amount == 0:
        return word.copy()
    return (word << np.uint64(amount)) | (word >> np.uint64(BITS - amount))


def rotate_right(word, amount):
    """result bit b = word bit (b + amount) mod 64"""
    return rotate_left(word, BITS - amount % BITS)


def word_array(values):
    return np.array([int(v) & WORD_MASK for v in values], dtype=np.uint64)


# PARITY CHECKS

def group_syndrome(newest, middle, oldest, shifts=SHIFTS):
    """Syndrome rows [..., 8] of group L from positions L, L-1 and L-2 ([..., 64] words)."""
    syndrome = np.zeros(newest.shape[:-1] + (ROWS,), dtype=np.uint64)
    for offset, position in enumerate((newest, middle, oldest)):
        for column in range(COLUMNS):
            syndrome[..., column % ROWS] ^= rotate_left(position[..., column], shifts[offset][column])
    return syndrome


def stream_syndrome(stream, shifts=SHIFTS):
    """Syndromes of groups 0 .. N-1 of a stream [..., N, 64] that starts from two zero positions."""
    zero = np.zeros_like(stream[..., :1, :])
    padded = np.concatenate([zero, zero, stream], axis=-2)
    return np.stack([group_syndrome(padded[..., t + 2, :], padded[..., t + 1, :], padded[..., t, :], shifts)
                     for t in range(stream.shape[-2])], axis=-2)


def check_bits(group, row, check, shifts=SHIFTS):
    """(position, column, bit) of the 24 bits on one check."""
    return [(group - i, c, (check - shifts[i][c]) % BITS)
            for i in range(OFFSETS) for c in range(row, COLUMNS, ROWS)]


def bit_checks(position, column, bit, shifts=SHIFTS):
    """(group, row, check) of the 3 checks on one bit."""
    return [(position + i, column % ROWS, (bit + shifts[i][column]) % BITS) for i in range(OFFSETS)]


# ENCODER

def encode(rng, positions, batch=(), shifts=SHIFTS):
    """Random codeword stream [*batch, positions, 64] of the coupled code, started from zero positions.

    Columns 0 to 55 carry random data. Column 56 + r closes row r of the position's own group,
    which it meets alone in that row.
    """
    batch = tuple(batch)
    stream = np.zeros(batch + (positions + 2, COLUMNS), dtype=np.uint64)
    for t in range(2, positions + 2):
        stream[..., t, :PARITY_COLUMN] = rng.integers(0, WORD_MASK, batch + (PARITY_COLUMN,), dtype=np.uint64,
                                                      endpoint=True)
        syndrome = group_syndrome(stream[..., t, :], stream[..., t - 1, :], stream[..., t - 2, :], shifts)
        for row in range(ROWS):
            column = PARITY_COLUMN + row
            stream[..., t, column] = rotate_right(syndrome[..., row], shifts[0][column])
    return stream[..., 2:, :]


def zero_stream(positions, batch=()):
    return np.zeros(tuple(batch) + (positions, COLUMNS), dtype=np.uint64)


# FOUR-CYCLES

def four_cycles(shifts=SHIFTS, positions=7):
    """Pairs of bits that share two checks, over every complete group of a window of positions."""
    index = []
    for group in range(OFFSETS - 1, positions):
        for row in range(ROWS):
            for check in range(BITS):
                index.append([(p * COLUMNS + c) * BITS + b for p, c, b in check_bits(group, row, check, shifts)])
    index = np.sort(np.array(index, dtype=np.int64), axis=1)
    first, second = np.triu_indices(index.shape[1], 1)
    size = positions * COLUMNS * BITS
    keys = (index[:, first] * size + index[:, second]).ravel()
    values, counts = np.unique(keys, return_counts=True)
    repeated = values[counts > 1]
    cycles = []
    for key in repeated:
        u, v = divmod(int(key), size)
        cycles.append(tuple(tuple(int(x) for x in (w // (COLUMNS * BITS), w // BITS % COLUMNS, w % BITS))
                            for w in (u, v)))
    return cycles


# LOW-WEIGHT CODEWORDS

def codewords_through(seed, max_weight, shifts=SHIFTS):
    """Codewords of weight <= max_weight that contain seed and have no bit before seed's position."""
    first = seed[0]
    found = set()
    visited = set()

    def checks(bit):
        return {(g, j) for g, _, j in bit_checks(*bit, shifts)}

    def search(chosen, unsatisfied):
        if chosen in visited:
            return
        visited.add(chosen)
        if not unsatisfied:
            found.add(chosen)
            return
        if len(unsatisfied) > OFFSETS * (max_weight - len(chosen)):
            return
        group, check = min(unsatisfied)
        for bit in check_bits(group, seed[1] % ROWS, check, shifts):
            if bit[0] >= first and bit not in chosen:
                search(chosen | {bit}, unsatisfied ^ checks(bit))

    search(frozenset([seed]), frozenset(checks(seed)))
    return found


def low_weight_codewords(max_weight=6, row=0, shifts=SHIFTS):
    """Every codeword of weight <= max_weight in one row whose first position is 0."""
    shifts = [[int(s) for s in line] for line in shifts]
    found = set()
    for column in range(row, COLUMNS, ROWS):
        found |= codewords_through((0, column, 0), max_weight, shifts)
    every = set()
    for word in found:
        for rotation in range(BITS):
            every.add(frozenset((p, c, (b + rotation) % BITS) for p, c, b in word))
    return every


def same_row_pairs(row=0, shifts=SHIFTS):
    """Weight-6 codewords that any same-row formula has: columns c and d, bit s_k(d) of c and s_k(c) of d."""
    words = set()
    columns = range(row, COLUMNS, ROWS)
    for c in columns:
        for d in columns:
            if c < d:
                for rotation in range(BITS):
                    words.add(frozenset(
                        [(k, c, (shifts[k][d] + rotation) % BITS) for k in range(OFFSETS)]
                        + [(k, d, (shifts[k][c] + rotation) % BITS) for k in range(OFFSETS)]))
    return words


def are_codewords(words, shifts=SHIFTS):
    """Check a list of bit sets against the syndrome, each as a pattern with zeros around it."""
    words = list(words)
    if not words:
        return np.zeros(0, bool)
    length = max(p for word in words for p, _, _ in word) + 1 + OFFSETS
    stream = np.zeros((len(words), length, COLUMNS), dtype=np.uint64)
    for index, word in enumerate(words):
        for p, c, b in word:
            stream[index, p, c] ^= np.uint64(1 << b)
    return ~stream_syndrome(stream, shifts).any(axis=(-2, -1))


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--formula", choices=sorted(FORMULAS), default="coupled")
    parser.add_argument("--max-weight", type=int, default=6)
    parser.add_argument("--skip-search", action="store_true")
    args = parser.parse_args()
    shifts = shift_table(FORMULAS[args.formula])
    start = time.time()
    failed = False

    # four-cycles
    cycles = four_cycles(shifts)
    if cycles:
        print(f"FAIL {args.formula}: {len(cycles)} bit pairs share two checks, first {cycles[0]}")
        failed = True
    else:
        print(f"pass {args.formula}: no 4-cycles in groups 2..6 of positions 0..6")

    # encoder
    rng = np.random.default_rng(1)
    if stream_syndrome(encode(rng, 6, shifts=shifts), shifts).any():
        print("FAIL encoder: random codeword stream leaves unsatisfied checks")
        failed = True
    else:
        print(f"pass encoder: rate {PARITY_COLUMN}/{COLUMNS}, every check satisfied over 6 positions")

    # low weight
    if not args.skip_search:
        totals = {}
        for row in range(ROWS):
            words = low_weight_codewords(args.max_weight, row, shifts)
            weights = {}
            for word in words:
                weights[len(word)] = weights.get(len(word), 0) + 1
                totals[len(word)] = totals.get(len(word), 0) + 1
            family = same_row_pairs(row, shifts)
            bad = not are_codewords(words, shifts).all()
            summary = ", ".join(f"weight {w}: {weights[w]}" for w in sorted(weights)) or "none"
            print(f"row {row}: codewords of weight <= {args.max_weight} starting at position 0: {summary}, "
                  f"of which the same-row family {len(family & words)} of {len(family)}, others {len(words - family)}")
            if bad or (args.max_weight >= 2 * OFFSETS and not family <= words):
                failed = True
                print("FAIL search: a found word is not a codeword or the same-row family is missing")
        lowest = min(totals) if totals else None
        print(f"lowest weight {lowest}, codewords starting at each position: "
              + ", ".join(f"weight {w}: {totals[w]}" for w in sorted(totals)))

    print(f"time {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
