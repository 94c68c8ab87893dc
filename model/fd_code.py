import argparse
import os
import random
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import numpy as np

COLUMNS = 64
BITS = 64
ROWS = 8
BLOCKS = COLUMNS // ROWS
OFFSETS = 3
PARITY_COLUMN = COLUMNS - ROWS
WORD_MASK = (1 << BITS) - 1

HERE = os.path.dirname(os.path.abspath(__file__))
SEARCH_PROGRAM = os.path.join(HERE, "..", "build", "model", "code_search")
RECORD = os.path.join(HERE, "light_codewords.txt")

# SHIFT TABLES
# s_1 and s_2 by column c, seed 0 of choose_shifts.py; s_0 is 0
SHIFT1 = (4, 5, 0, 2, 4, 2, 3, 0, 6, 4, 1, 5, 7, 5, 3, 1,
          2, 6, 2, 5, 5, 7, 1, 7, 5, 2, 2, 4, 3, 6, 1, 0,
          5, 3, 4, 7, 4, 3, 3, 5, 6, 4, 5, 4, 5, 3, 5, 2,
          4, 7, 2, 6, 3, 5, 3, 3, 0, 3, 3, 0, 0, 2, 4, 3)
SHIFT2 = (1, 3, 1, 3, 1, 3, 1, 7, 7, 2, 6, 7, 5, 1, 0, 3,
          2, 4, 4, 1, 5, 2, 7, 6, 7, 0, 6, 7, 3, 0, 1, 7,
          0, 0, 6, 2, 2, 5, 2, 1, 6, 4, 6, 6, 0, 3, 4, 5,
          2, 5, 1, 2, 7, 3, 0, 0, 2, 3, 5, 4, 4, 3, 0, 5)
ROTATOR_LEVELS = 3                          # 2:1 levels spanning 1, 2 and 4 bits

# tables of the previous build, values below 16 by column
WIDE_SHIFT1 = (10, 1, 6, 13, 12, 3, 10, 3, 10, 1, 3, 12, 14, 1, 7, 1,
               5, 12, 4, 3, 6, 3, 12, 1, 4, 9, 11, 12, 0, 7, 0, 11,
               5, 9, 14, 13, 12, 14, 8, 6, 3, 4, 10, 10, 13, 10, 7, 11,
               4, 15, 6, 8, 13, 12, 11, 5, 14, 0, 3, 15, 9, 4, 10, 12)
WIDE_SHIFT2 = (3, 12, 1, 0, 9, 1, 1, 10, 8, 1, 6, 3, 11, 2, 14, 8,
               3, 13, 3, 5, 5, 8, 3, 0, 13, 6, 10, 3, 1, 0, 2, 9,
               15, 15, 0, 12, 4, 6, 3, 1, 14, 8, 12, 2, 5, 13, 9, 12,
               12, 11, 11, 11, 11, 1, 1, 11, 14, 8, 5, 0, 6, 5, 12, 11)

# tables of the build before, s_1 and s_2 by block a = c div 8
BLOCK_SHIFT1 = (49, 53, 5, 33, 62, 51, 38, 61)
BLOCK_SHIFT2 = (45, 27, 17, 36, 17, 12, 32, 18)

# table construction
TABLE_VALUES = 1 << ROTATOR_LEVELS
TABLE_STEPS = 200000


def by_block(table):
    return tuple(table[c // ROWS] for c in range(COLUMNS))


def old_shifts(multiplier):
    """Shifts q (2a + 1) of the first build."""
    return by_block([multiplier * (2 * block + 1) % BITS for block in range(BLOCKS)])


# ROWS

def revised_row(offset, column):
    block, lane = divmod(column, ROWS)
    return (lane + (OFFSETS - offset) * (block + 1)) % ROWS


def same_row(offset, column):
    return column % ROWS


class Code:
    """Rows and circulant shifts of column c at offsets 0, 1 and 2."""

    def __init__(self, shift1=SHIFT1, shift2=SHIFT2, row_rule=revised_row, name="revised"):
        self.name = name
        self.row_rule = row_rule
        self.rows = [[row_rule(i, c) for c in range(COLUMNS)] for i in range(OFFSETS)]
        self.shifts = [[0] * COLUMNS] + [[int(s) % BITS for s in table] for table in (shift1, shift2)]
        if any(len(table) != COLUMNS for table in self.shifts):
            raise ValueError("a shift table holds one value for each of the 64 columns")
        self.parity_columns = [next(c for c in range(PARITY_COLUMN, COLUMNS) if self.rows[0][c] == row)
                               for row in range(ROWS)]

    def search_arguments(self):
        arguments = [str(s) for s in self.shifts[1] + self.shifts[2]]
        return arguments + (["--same-row"] if self.row_rule is same_row else [])

    def block_only(self):
        return all(table[c] == table[c - c % ROWS] for table in self.shifts for c in range(COLUMNS))

    def rotator_levels(self):
        return max(max(table) for table in self.shifts).bit_length()


CODES = {
    "revised": Code(),
    "wide": Code(WIDE_SHIFT1, WIDE_SHIFT2, revised_row, "wide"),
    "block": Code(by_block(BLOCK_SHIFT1), by_block(BLOCK_SHIFT2), revised_row, "block"),
    "linear": Code(old_shifts(1), old_shifts(3), revised_row, "linear"),
    "same-row": Code(old_shifts(1), old_shifts(3), same_row, "same-row"),
}
CODE = CODES["revised"]


# FOUR-CYCLE CONSTRAINTS

def cycle_constraints(row_rule=revised_row):
    """Column pairs that share two rows, as (c, d, (i, i2), (j, j2)).

    Column c of position t and column d of position t + distance meet one row at offsets i and
    i2 and another at offsets j and j2. They close a 4-cycle when s_i(c) - s_i2(d) equals
    s_j(c) - s_j2(d) mod 64.
    """
    constraints = []
    for distance in range(OFFSETS):
        for c in range(COLUMNS):
            for d in range(COLUMNS):
                if distance == 0 and d <= c:
                    continue
                shared = [(g, g - distance) for g in range(distance, OFFSETS)
                          if row_rule(g, c) == row_rule(g - distance, d)]
                for first in range(len(shared)):
                    for second in range(first + 1, len(shared)):
                        constraints.append((c, d, shared[first], shared[second]))
    return constraints


def closes_cycle(shifts, constraint):
    c, d, (i, i2), (j, j2) = constraint
    return (shifts[i][c] - shifts[i2][d] - shifts[j][c] + shifts[j2][d]) % BITS == 0


def candidate_shifts(seed, values=TABLE_VALUES, limit=TABLE_STEPS):
    """Tables s_1, s_2 built for one seed, or None when the search runs out of steps.

    The variables are s_1(c) and s_2(c) for c = 0 to 63 in that order. Each tries the values
    below values in one shuffled order, depth first, and keeps a value only when it closes no
    4-cycle with the columns already set.
    """
    generator = random.Random(seed)
    shifts = [[0] * COLUMNS, [None] * COLUMNS, [None] * COLUMNS]
    order = [(i, c) for c in range(COLUMNS) for i in (1, 2)]
    by_column = {}
    for constraint in cycle_constraints():
        by_column.setdefault(max(constraint[:2]), []).append(constraint)

    def fits(column):
        for constraint in by_column.get(column, []):
            c, d, (i, i2), (j, j2) = constraint
            if None not in (shifts[i][c], shifts[i2][d], shifts[j][c], shifts[j2][d]) \
                    and closes_cycle(shifts, constraint):
                return False
        return True

    steps = 0

    def place(index):
        nonlocal steps
        if index == len(order):
            return True
        steps += 1
        if steps > limit:
            return False
        offset, column = order[index]
        trial = list(range(values))
        generator.shuffle(trial)
        for value in trial:
            shifts[offset][column] = value
            if fits(column) and place(index + 1):
                return True
        shifts[offset][column] = None
        return False

    if not place(0):
        return None
    return tuple(shifts[1]), tuple(shifts[2])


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

def group_syndrome(newest, middle, oldest, code=CODE):
    """Syndrome rows [..., 8] of group L from positions L, L-1 and L-2 ([..., 64] words)."""
    syndrome = np.zeros(newest.shape[:-1] + (ROWS,), dtype=np.uint64)
    for offset, position in enumerate((newest, middle, oldest)):
        for column in range(COLUMNS):
            syndrome[..., code.rows[offset][column]] ^= rotate_left(position[..., column], code.shifts[offset][column])
    return syndrome


def stream_syndrome(stream, code=CODE):
    """Syndromes of groups 0 .. N-1 of a stream [..., N, 64] that starts from two zero positions."""
    zero = np.zeros_like(stream[..., :1, :])
    padded = np.concatenate([zero, zero, stream], axis=-2)
    return np.stack([group_syndrome(padded[..., t + 2, :], padded[..., t + 1, :], padded[..., t, :], code)
                     for t in range(stream.shape[-2])], axis=-2)


def check_bits(group, row, check, code=CODE):
    """(position, column, bit) of the 24 bits on one check."""
    return [(group - i, c, (check - code.shifts[i][c]) % BITS)
            for i in range(OFFSETS) for c in range(COLUMNS) if code.rows[i][c] == row]


def bit_checks(position, column, bit, code=CODE):
    """(group, row, check) of the 3 checks on one bit."""
    return [(position + i, code.rows[i][column], (bit + code.shifts[i][column]) % BITS) for i in range(OFFSETS)]


# ENCODER

def encode(rng, positions, batch=(), code=CODE):
    """Random codeword stream [*batch, positions, 64] of the coupled code, started from zero positions.

    Columns 0 to 55 carry random data. Column 56 + r is the only column of block 7 on row r of
    the position's own group, so it closes that row.
    """
    batch = tuple(batch)
    stream = np.zeros(batch + (positions + 2, COLUMNS), dtype=np.uint64)
    for t in range(2, positions + 2):
        stream[..., t, :PARITY_COLUMN] = rng.integers(0, WORD_MASK, batch + (PARITY_COLUMN,), dtype=np.uint64,
                                                      endpoint=True)
        syndrome = group_syndrome(stream[..., t, :], stream[..., t - 1, :], stream[..., t - 2, :], code)
        for row, column in enumerate(code.parity_columns):
            stream[..., t, column] = rotate_right(syndrome[..., row], code.shifts[0][column])
    return stream[..., 2:, :]


def zero_stream(positions, batch=()):
    return np.zeros(tuple(batch) + (positions, COLUMNS), dtype=np.uint64)


def is_codeword(bits, code=CODE):
    """True when a set of (position, column, bit) satisfies every check, with zero positions around it."""
    unsatisfied = set()
    for position, column, bit in bits:
        unsatisfied ^= set(bit_checks(position, column, bit, code))
    return not unsatisfied


# FOUR-CYCLES

def four_cycles(code=CODE, positions=7):
    """Pairs of bits that share two checks, over every complete group of a window of positions."""
    index = []
    for group in range(OFFSETS - 1, positions):
        for row in range(ROWS):
            for check in range(BITS):
                index.append([(p * COLUMNS + c) * BITS + b for p, c, b in check_bits(group, row, check, code)])
    index = np.sort(np.array(index, dtype=np.int64), axis=1)
    first, second = np.triu_indices(index.shape[1], 1)
    size = positions * COLUMNS * BITS
    keys = (index[:, first] * size + index[:, second]).ravel()
    values, counts = np.unique(keys, return_counts=True)
    cycles = []
    for key in values[counts > 1]:
        u, v = divmod(int(key), size)
        cycles.append(tuple(tuple(int(x) for x in (w // (COLUMNS * BITS), w // BITS % COLUMNS, w % BITS))
                            for w in (u, v)))
    return cycles


# SHARED ROWS

def shared_rows(code=CODE):
    """Column pairs that meet the same row in more than one group.

    Returns {distance: {(c, d): groups}} for column c of position t and column d of position
    t + distance, with the groups counted from t.
    """
    pairs = {}
    for distance in range(OFFSETS):
        found = {}
        for c in range(COLUMNS):
            for d in range(COLUMNS):
                if distance == 0 and d <= c:
                    continue
                groups = tuple(g for g in range(distance, OFFSETS)
                               if code.rows[g][c] == code.rows[g - distance][d])
                if len(groups) > 1:
                    found[(c, d)] = groups
        pairs[distance] = found
    return pairs


def expected_shared_rows():
    """The pairs of the revised rows: (a, b) with (a+4, b+4) inside a position, (a, b) with (a, b-a-1) next."""
    inside = {}
    for block in range(4):
        for lane in range(ROWS):
            inside[(8 * block + lane, 8 * (block + 4) + (lane + 4) % ROWS)] = (0, 2)
    following = {(8 * block + lane, 8 * block + (lane - block - 1) % ROWS): (1, 2)
                 for block in range(BLOCKS) for lane in range(ROWS)}
    return {0: inside, 1: following, 2: {}}


# LOW-WEIGHT CODEWORDS

def search_codewords(code, max_weight, positions, jobs=8, program=SEARCH_PROGRAM, listing=False,
                     roots=range(COLUMNS)):
    """Exhaustive search of model/code_search.c, one process per root column.

    Returns the root-rotation counts by weight and, with listing, the words found. Roots are
    disjoint, because a word is found only from the lowest column of its first position, and
    the search is exhaustive only over all 64 of them.
    """
    def run(root):
        command = [program, str(max_weight), str(positions)] + code.search_arguments()
        command += ["--roots", str(root), str(root)]
        if listing:
            command.append("--list")
        result = subprocess.run(command, capture_output=True, text=True, check=True)
        if "done" not in result.stdout.split():
            raise RuntimeError(f"code_search stopped early for root {root}")
        return result.stdout

    counts = {}
    words = []
    with ThreadPoolExecutor(jobs) as pool:
        for output in pool.map(run, roots):
            for line in output.splitlines():
                fields = line.split()
                if fields[:1] == ["weight"]:
                    counts[int(fields[1])] = counts.get(int(fields[1]), 0) + int(fields[3])
                elif fields[:1] == ["word"]:
                    words.append(frozenset(tuple(int(x) for x in field.split(":")) for field in fields[1:]))
                elif fields[:1] == ["truncated"]:
                    raise RuntimeError("code_search kept only part of the words")
    return counts, words


def family_columns():
    """Columns X_j and Y_j of position j = 0 to 2 for blocks a < a' and lane C.

    X_j = 8a + (C + (3 - j)(a' + 1)) mod 8 and Y_j = 8a' + (C + (3 - j)(a + 1)) mod 8. X_j and Y_k
    meet one row of group j + k, at offsets k and j. Returns (X, Y) for the 224 choices.
    """
    sets = []
    for first in range(BLOCKS):
        for second in range(first + 1, BLOCKS):
            for lane in range(ROWS):
                lower = [ROWS * first + (lane + (3 - j) * (second + 1)) % ROWS for j in range(OFFSETS)]
                higher = [ROWS * second + (lane + (3 - j) * (first + 1)) % ROWS for j in range(OFFSETS)]
                sets.append((lower, higher))
    return sets


def three_position_family(code=CODE):
    """Weight-6 words over positions 0 to 2 with one bit on each of X_j and Y_j.

    Bits x_j and y_k meet one check when x_j + s_k(X_j) = y_k + s_j(Y_k) mod 64, for all nine
    pairs. x_j = s_j(Y_0) and y_k = s_k(X_0) meet the pairs with j = 0 or k = 0. The other four
    hold for every table that depends on the block only, and for a column table only where all
    four differences happen to vanish. Returns (lower half, higher half) of the sets that close.
    """
    shifts = code.shifts
    words = []
    for lower, higher in family_columns():
        x = [shifts[j][higher[0]] for j in range(OFFSETS)]
        y = [shifts[k][lower[0]] for k in range(OFFSETS)]
        if all((x[j] + shifts[k][lower[j]] - y[k] - shifts[j][higher[k]]) % BITS == 0
               for j in range(1, OFFSETS) for k in range(1, OFFSETS)):
            words.append(([(j, lower[j], x[j]) for j in range(OFFSETS)],
                          [(k, higher[k], y[k]) for k in range(OFFSETS)]))
    return words


def rotation_classes(words):
    """Distinct words up to a common rotation of their bits, each as its least rotation."""
    classes = set()
    for word in words:
        classes.add(min(tuple(sorted((p, c, (b + r) % BITS) for p, c, b in word)) for r in range(BITS)))
    return sorted(classes)


def per_position(classes):
    """Codewords starting at one position: every distinct rotation of every class."""
    return sum(len({tuple(sorted((p, c, (b + r) % BITS) for p, c, b in word)) for r in range(BITS)})
               for word in classes)


def read_record(path=RECORD):
    """Tables, levels and lightest words of the recorded deep search."""
    tables = None
    levels = []
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["tables"]:
                tables = tuple(tuple(int(x) for x in field.split("=")[1].split(",")) for field in fields[1:])
            elif fields[:1] == ["level"]:
                levels.append({key: value for key, value in (field.split("=") for field in fields[1:])})
            elif fields[:1] == ["word"]:
                words.append(tuple(tuple(int(x) for x in field.split(":")) for field in fields[1:]))
    return tables, levels, words


def recorded_counts(levels, max_weight, positions):
    """Codewords a position by weight up to max_weight from an exhaustive recorded level, or None."""
    for level in levels:
        if (level["exhaustive"] == "yes" and int(level["positions"]) == positions
                and int(level["max_weight"]) >= max_weight):
            return {int(key[5:]): int(value) for key, value in level.items()
                    if key.startswith("count") and int(key[5:]) <= max_weight}
    return None


# CODE CHECK

# A codeword at or below one of these (weight, positions) rejects a table.
BARS = ((8, 1), (8, 2), (8, 3), (10, 1))
# The code check also runs these deeper searches, and their counts must equal the record's.
DEEPER = ((12, 1), (10, 2), (10, 3))
LEVELS = {
    "plan": (((8, 1), (8, 2), (8, 3)), ()),
    "bars": (BARS, ()),
    "ci": (BARS, DEEPER),
}


def span(positions):
    return "1 position" if positions == 1 else f"{positions} positions"


def lightest_classes(counts, words):
    lightest = min(counts)
    return lightest, rotation_classes(word for word in words if len(word) == lightest)


def code_check(code, bars, jobs, program, report, roots=range(COLUMNS), deeper=(), record=None):
    """Run every item of the code check; returns True when one fails.

    A search is exhaustive only over all 64 root columns, and roots narrows it for a test. The
    deeper searches are compared with record, the levels of read_record, when one is given.
    """
    failed = False
    scope = "exhaustive" if list(roots) == list(range(COLUMNS)) else f"roots {', '.join(map(str, roots))} only"

    # rotators
    levels_needed = code.rotator_levels()
    if levels_needed > ROTATOR_LEVELS:
        report(f"FAIL rotators: largest shift {max(max(table) for table in code.shifts)} needs {levels_needed} "
               f"2:1 levels, the rotators have {ROTATOR_LEVELS}")
        failed = True
    else:
        report(f"pass rotators: every shift below {1 << ROTATOR_LEVELS}, {ROTATOR_LEVELS} 2:1 levels")

    # four-cycles
    start = time.time()
    cycles = four_cycles(code)
    if cycles:
        report(f"FAIL 4-cycles: {len(cycles)} bit pairs share two checks, first {cycles[0]}")
        failed = True
    else:
        report(f"pass 4-cycles: none in groups 2 to 6 of positions 0 to 6 ({time.time() - start:.1f} s)")

    # rows
    pairs = shared_rows(code)
    three = [pair for pair, groups in pairs[0].items() if len(groups) == OFFSETS]
    if three:
        report(f"FAIL rows: {len(three)} column pairs meet the same rows at all three offsets, first {three[0]}")
        failed = True
    else:
        report("pass rows: no two columns meet the same rows at all three offsets")
    if code.row_rule is revised_row:
        if pairs != expected_shared_rows():
            report("FAIL rows: the pairs that share two rows are not (a, b), (a+4, b+4) and (a, b), (a, b-a-1) next")
            failed = True
        else:
            report(f"pass rows: {len(pairs[0])} pairs share offsets 0 and 2 inside a position, "
                   f"{len(pairs[1])} share two groups with the next position, none at distance 2")

    # encoder
    rng = np.random.default_rng(1)
    if stream_syndrome(encode(rng, 6, code=code), code).any():
        report("FAIL encoder: a random codeword stream leaves unsatisfied checks")
        failed = True
    else:
        report(f"pass encoder: rate {PARITY_COLUMN}/{COLUMNS}, every check satisfied over 6 positions")

    # three-position family
    if code.row_rule is revised_row:
        family = three_position_family(code)
        if family:
            words = [lower + higher for lower, higher in family]
            report(f"FAIL family: {len(family)} of the 224 column sets X_j, Y_j close, "
                   f"{per_position(rotation_classes(words))} weight-6 words a position over 3 positions")
            failed = True
        else:
            report("pass family: none of the 224 column sets X_j, Y_j closes a weight-6 word over 3 positions")

    # bars
    for max_weight, positions in bars:
        start = time.time()
        counts, words = search_codewords(code, max_weight, positions, jobs, program, listing=True, roots=roots)
        if counts:
            lightest, classes = lightest_classes(counts, words)
            report(f"FAIL weight <= {max_weight} over {span(positions)}: lightest weight {lightest}, "
                   f"{per_position(classes)} a position, {counts[lightest]} root rotations "
                   f"({scope}, {time.time() - start:.1f} s)")
            failed = True
        else:
            report(f"pass weight <= {max_weight} over {span(positions)}: none ({scope}, {time.time() - start:.1f} s)")

    # deeper searches
    for max_weight, positions in deeper:
        start = time.time()
        counts, words = search_codewords(code, max_weight, positions, jobs, program, listing=True, roots=roots)
        found = {weight: per_position(rotation_classes(word for word in words if len(word) == weight))
                 for weight in counts}
        text = ", ".join(f"weight {weight}: {found[weight]} a position" for weight in sorted(found)) or "none"
        where = f"weight <= {max_weight} over {span(positions)}"
        took = f"({scope}, {time.time() - start:.1f} s)"
        if record is None:
            report(f"found {where}: {text} {took}")
            continue
        expected = recorded_counts(record, max_weight, positions)
        if expected is None:
            report(f"FAIL {where}: {text}, and the record holds no exhaustive search this deep {took}")
            failed = True
        elif expected != found:
            report(f"FAIL {where}: {text}, the record has {expected or 'none'} {took}")
            failed = True
        else:
            report(f"pass {where}: {text}, as recorded {took}")
    return failed


def record_check(code, report, path=RECORD):
    tables, levels, words = read_record(path)
    if tables != (tuple(code.shifts[1]), tuple(code.shifts[2])):
        report("FAIL record: the recorded search ran on other shift tables")
        return True
    bad = [word for word in words if not is_codeword(word, code)]
    if bad or not words:
        report(f"FAIL record: {len(bad)} of {len(words)} recorded words are not codewords")
        return True
    for level in levels:
        where = f"weight <= {level['max_weight']} over {span(int(level['positions']))}"
        scope = "exhaustive" if level["exhaustive"] == "yes" else f"roots {level['roots']} only"
        if level["lightest"] == "none":
            report(f"recorded: {where}: none ({scope}, {level['seconds']} s)")
            continue
        weights = sorted(int(key[5:]) for key in level if key.startswith("count"))
        found = ", ".join(f"weight {w}: {level[f'count{w}']}" for w in weights)
        report(f"recorded: {where}: {found} a position ({scope}, {level['seconds']} s)")
    report(f"pass record: {len(words)} recorded words are codewords, the lightest of weight "
           f"{min(len(word) for word in words)}")
    return False


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--code", choices=sorted(CODES), default="revised")
    parser.add_argument("--shifts", type=int, nargs=2 * COLUMNS, metavar="S", help="s_1 then s_2 by column")
    parser.add_argument("--levels", choices=sorted(LEVELS), default="ci",
                        help="plan: weight 8 over 1, 2 and 3 positions; bars adds 10 over 1; "
                             "ci adds 12 over 1 and 10 over 2 and 3, compared with the record")
    parser.add_argument("--record", default=RECORD)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--program", default=SEARCH_PROGRAM)
    args = parser.parse_args()

    code = CODES[args.code]
    if args.shifts:
        code = Code(args.shifts[:COLUMNS], args.shifts[COLUMNS:], code.row_rule, "given")
    print(f"code {code.name}: {'same row at every offset' if code.row_rule is same_row else 'revised rows'}, "
          f"shifts {'by block' if code.block_only() else 'by column'}")
    print(f"  s_1 {' '.join(map(str, code.shifts[1]))}")
    print(f"  s_2 {' '.join(map(str, code.shifts[2]))}")
    start = time.time()
    bars, deeper = LEVELS[args.levels]
    record = read_record(args.record)[1] if code is CODE else None
    failed = code_check(code, bars, args.jobs, args.program, print, deeper=deeper, record=record)
    if code is CODE:
        failed |= record_check(code, print, args.record)
    print(f"time {time.time() - start:.1f} s")
    print("FAIL code check" if failed else "PASS code check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
