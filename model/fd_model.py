import argparse
import sys
from collections import namedtuple

import numpy as np

from fd_code import CODE, COLUMNS, OFFSETS, PARITY_COLUMN, ROWS, WORD_MASK, rotate_left, rotate_right, word_array
from fd_schedule import agent_shifts, group_row, unit_column

FIRST_TRUSTED_POSITION = 2
WEIGHT_LIMIT = 1023
THRESHOLD_BITS = 3

# DEFAULTS
DEFAULT_UNIT_THRESHOLDS = {3: (4, 2, 2), 4: (4, 2, 2, 2)}
DEFAULT_FALLBACK_THRESHOLD = 0

Beat = namedtuple("Beat", "position column data last weight fallback")


def default_config(units):
    return DEFAULT_UNIT_THRESHOLDS[units], DEFAULT_FALLBACK_THRESHOLD


def unit_threshold_register(thresholds):
    value = 0
    for index, threshold in enumerate(thresholds):
        value |= (threshold & 7) << (THRESHOLD_BITS * index)
    return value


def thresholds_from_register(value, units):
    return tuple(value >> (THRESHOLD_BITS * index) & 7 for index in range(units))


def count_planes(inputs, limit, shape):
    """planes[k] has bit b set when at least k of the input words have bit b set, k = 0..limit."""
    planes = [~np.zeros(shape, np.uint64)] + [np.zeros(shape, np.uint64) for _ in range(limit)]
    for word in inputs:
        for k in range(limit, 0, -1):
            planes[k] = planes[k] | (planes[k - 1] & word)
    return planes


class FlipDecoder:
    """Window of UNITS flipping units, stepped one step of a slot at a time.

    Every array has a leading batch axis, so one object runs many independent streams that
    share the schedule and thresholds. Words are uint64 with bit b of a column in bit b.
    configs maps a slot number to (unit thresholds, fallback threshold) in force from that slot.
    With record set, each step keeps the group rows and memory words that its agents read.
    """

    def __init__(self, units, batch=1, configs=None, code=CODE, record=False):
        if units not in (3, 4):
            raise ValueError("UNITS is 3 or 4")
        self.units = units
        self.pairs = units + 1
        self.group_count = units + 3
        self.batch = batch
        self.code = code
        self.configs = sorted((configs or {0: default_config(units)}).items())
        if self.configs[0][0] != 0:
            raise ValueError("configs must start at slot 0")
        self.record = record
        self.reads = {}

        # state
        self.groups = np.zeros((batch, self.group_count, ROWS), np.uint64)
        self.decided = np.zeros((batch, self.pairs, COLUMNS), np.uint64)
        self.received = np.zeros((batch, self.pairs, COLUMNS), np.uint64)
        self.slot = 0
        self.column = 0
        self.config = self.configs[0][1]
        self.group_weight = np.zeros(batch, np.int64)
        self.bit_weight = np.zeros(batch, np.int64)
        self.difference = np.zeros(batch, np.int64)
        self.masks = {}

        # counters
        self.config_position = 0
        self.retired = np.zeros(batch, np.int64)
        self.fallbacks = np.zeros(batch, np.int64)
        self.flips = np.zeros((batch, units), np.int64)
        self.framing_errors = np.zeros(batch, np.int64)
        self.position_misframed = np.zeros(batch, bool)
        self.corrected_bits = np.zeros(batch, np.int64)

    def config_for(self, slot):
        chosen = self.configs[0][1]
        for start, config in self.configs:
            if start <= slot:
                chosen = config
        return chosen

    def counted_offsets(self, unit):
        # complete groups (g >= 3) that are also trusted (slot >= g)
        return [i for i in range(min(unit, OFFSETS)) if self.slot >= unit + 2 - i]

    def step(self, data, last):
        """One step of every agent; returns unit UNITS's beat or None."""
        n = self.slot
        s = self.column
        code = self.code
        shape = (self.batch,)
        data = np.broadcast_to(np.asarray(data, np.uint64), shape)
        last = np.broadcast_to(np.asarray(last, bool), shape)

        # slot start
        if s == 0:
            config = self.config_for(n)
            if config != self.config:
                self.config_position = n
            self.config = config
            self.group_weight[:] = 0
            self.bit_weight[:] = 0
            self.difference[:] = 0
        thresholds, fallback_threshold = self.config

        # every agent decides on the groups as they stand before this step
        before = self.groups.copy()
        updates = np.zeros_like(before)
        writes = []
        beat = None
        self.reads = {}

        # ingest
        misframed = last != (s == COLUMNS - 1)
        self.framing_errors += misframed & ~self.position_misframed
        self.position_misframed = (self.position_misframed | misframed) & (s != COLUMNS - 1)
        for i, amount in enumerate(agent_shifts(0, s, self.units, code)):
            updates[:, 2 - i, code.rows[i][s]] ^= rotate_left(data, amount)
        writes.append((n % self.pairs, s, data, True))

        # units
        self.masks = {}
        for unit in range(1, self.units + 1):
            if n < unit:
                continue
            position = n - unit
            pair = position % self.pairs
            column = unit_column(unit, s, self.units)
            shifts = agent_shifts(unit, s, self.units, code)
            rows = [group_row(unit + 2 - i, s, self.units) for i in range(OFFSETS)]
            decided = self.decided[:, pair, column]
            received = self.received[:, pair, column]
            counted = []
            for i in self.counted_offsets(unit):
                word = before[:, unit + 2 - i, rows[i]]
                counted.append(rotate_right(word, shifts[i]))
                if self.record:
                    self.reads[("group", unit + 2 - i, rows[i])] = int(word[0])
            if self.record:
                self.reads[("memory", pair, column)] = (int(decided[0]), int(received[0]))
            threshold = thresholds[unit - 1]
            votes = count_planes(counted + [decided ^ received], threshold + 1, shape)
            mask = votes[threshold + 1]
            new = decided ^ mask
            self.flips[:, unit - 1] += np.bitwise_count(mask)
            for i in range(OFFSETS):
                updates[:, unit + 2 - i, rows[i]] ^= rotate_left(mask, shifts[i])
            self.masks[unit] = mask
            if unit < self.units:
                writes.append((pair, column, new, False))
                continue

            # retire weight
            size = len(counted)
            unsatisfied = count_planes(counted, max(size, 2), shape)
            stays = unsatisfied[2]
            remains = ~unsatisfied[size - 1] if size >= 2 else np.zeros(shape, np.uint64)
            self.bit_weight += np.bitwise_count((mask & remains) | (~mask & stays))
            self.difference += np.bitwise_count(new ^ received)
            if s >= PARITY_COLUMN:
                own = rotate_right(before[:, self.units + 2, rows[0]], shifts[0])
                self.group_weight += np.bitwise_count(own ^ mask)
            weight = np.zeros(shape, np.int64)
            fallback = np.zeros(shape, bool)
            if s == COLUMNS - 1:
                weight = np.minimum(WEIGHT_LIMIT, self.group_weight + self.bit_weight)
                fallback = (weight > fallback_threshold) | (position < FIRST_TRUSTED_POSITION)
                self.retired += 1
                self.fallbacks += fallback
                self.corrected_bits = (self.corrected_bits + np.where(fallback, 0, self.difference)) % (1 << 32)
            beat = Beat(position, column, new, s == COLUMNS - 1, weight, fallback)

        # memory writes
        for pair, column, word, ingest in writes:
            self.decided[:, pair, column] = word
            if ingest:
                self.received[:, pair, column] = word

        # group writes, then the slide of row b in step 56 + b
        self.groups = before ^ updates
        if s >= PARITY_COLUMN:
            row = s - PARITY_COLUMN
            self.groups[:, 1:, row] = self.groups[:, :-1, row].copy()
            self.groups[:, 0, row] = 0

        self.column = (s + 1) % COLUMNS
        if self.column == 0:
            self.slot += 1
        return beat

    def counters(self, index=0):
        return {
            "positions_retired": int(self.retired[index]),
            "fallbacks": int(self.fallbacks[index]),
            "flips": tuple(int(f) for f in self.flips[index]),
            "framing_errors": int(self.framing_errors[index]),
            "corrected_bits": int(self.corrected_bits[index]),
            "config_position": self.config_position,
        }


def decode_words(units, words, configs=None, code=CODE):
    """Decode one stream of (data, last) ingest words that starts at column 0 of position 0.

    Returns the retire beats as (data, last, weight, fallback) and the counters.
    """
    decoder = FlipDecoder(units, 1, configs, code)
    data = word_array(d for d, _ in words)
    beats = []
    for index, (_, last) in enumerate(words):
        beat = decoder.step(data[index:index + 1], bool(last))
        if beat is not None:
            beats.append((int(beat.data[0]), beat.last, int(beat.weight[0]), bool(beat.fallback[0])))
    return beats, decoder.counters()


def stream_words(stream):
    """Ingest words of a stream [positions, 64] with ingest_last on column 63."""
    return [(int(word), column == COLUMNS - 1)
            for position in stream for column, word in enumerate(position)]


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [int(line, 16) for line in lines if line]


def read_words(path):
    values = read_hex(path)
    return [(value & WORD_MASK, bool(value >> 64 & 1)) for value in values[1:1 + values[0]]]


def word_lines(words):
    return [f"{len(words):08x}"] + [f"{int(last):01x}{data:016x}" for data, last in words]


def beat_lines(beats):
    return [f"{len(beats):08x}"] + [f"{int(fallback) << 78 | weight << 68 | int(last) << 67 | data:020x}"
                                    for data, last, weight, fallback in beats]


def write_hex(path, lines, generator):
    with open(path, "w") as handle:
        handle.write(f"// generated by {generator}\n")
        handle.write("".join(line + "\n" for line in lines))


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, choices=(3, 4), required=True)
    parser.add_argument("--input", required=True, help="ingest words in the .in.hex format")
    parser.add_argument("--config", action="append", default=[], metavar="SLOT:UNIT_THRESHOLD:FALLBACK_THRESHOLD",
                        help="register values in hex, in force from SLOT (slot 0 holds the defaults unless given)")
    parser.add_argument("--output", help="retire beats in the .out.hex format")
    args = parser.parse_args()

    configs = {0: default_config(args.units)}
    for text in args.config:
        slot, unit_threshold, fallback_threshold = text.split(":")
        thresholds = thresholds_from_register(int(unit_threshold, 16), args.units)
        configs[int(slot)] = (thresholds, int(fallback_threshold, 16))
    beats, counters = decode_words(args.units, read_words(args.input), configs)
    if args.output:
        write_hex(args.output, beat_lines(beats), "model/fd_model.py")
    for name, value in counters.items():
        print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
