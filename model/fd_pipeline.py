import argparse
import random
import sys

import numpy as np

from fd_code import CODE, COLUMNS, OFFSETS, PARITY_COLUMN, ROWS, WORD_MASK, encode
from fd_model import FIRST_TRUSTED_POSITION, WEIGHT_LIMIT, FlipDecoder, default_config, stream_words
from fd_schedule import FLIP_LATENCY, agent_shifts, fetch_owner, group_row, ingest_row, unit_column


def rotate_left(word, amount):
    amount %= 64
    return ((word << amount) | (word >> (64 - amount))) & WORD_MASK if amount else word


def rotate_right(word, amount):
    return rotate_left(word, 64 - amount % 64)


def at_least(words, count):
    """Bits set in at least count of the words."""
    planes = [WORD_MASK] + [0] * count
    for word in words:
        for k in range(count, 0, -1):
            planes[k] |= planes[k - 1] & word
    return planes[count]


class Pipeline:
    """Cycle model of the step pipeline S0 to S4 with valid bits, bubbles and freezes.

    Reads happen on the state at the start of a cycle and S4 writes at its end. latency moves S4
    later by inserting stages after S3, decode picks the owner that addresses the memory reads,
    and shift_decode the column whose shifts a unit rotates by.
    """

    def __init__(self, units, configs=None, code=CODE, latency=FLIP_LATENCY, decode="fetched", shift_decode="own"):
        self.units = units
        self.pairs = units + 1
        self.group_count = units + 3
        self.code = code
        self.decode = decode
        self.shift_decode = shift_decode
        self.configs = sorted((configs or {0: default_config(units)}).items())
        self.groups = [[0] * ROWS for _ in range(self.group_count)]
        self.decided = [[0] * COLUMNS for _ in range(self.pairs)]
        self.received = [[0] * COLUMNS for _ in range(self.pairs)]
        self.stages = [None] * (latency + 1)
        self.count = 0
        self.group_weight = 0
        self.bit_weight = 0
        self.beats = []
        self.reads = []
        self.port_conflicts = 0
        self.written = set()

    def config_for(self, slot):
        return [config for start, config in self.configs if start <= slot][-1]

    # S0
    def fetch(self, word, last):
        slot, step = divmod(self.count, COLUMNS)
        self.count += 1
        addresses = {}
        for pair in range(self.pairs):
            owner = fetch_owner(pair, slot, step, self.units, self.decode)
            if 1 <= owner <= self.units:
                addresses[pair] = unit_column(owner, step, self.units)
        return {"slot": slot, "step": step, "word": word, "last": last, "config": self.config_for(slot),
                "addresses": addresses, "memory": {}, "checks": {}}

    def read_memories(self, entry):
        for pair, column in entry["addresses"].items():
            entry["memory"][pair] = (self.decided[pair][column], self.received[pair][column])

    # S1
    def read_checks(self, entry):
        for g in range(3, self.group_count):
            row = group_row(g, entry["step"], self.units)
            entry["checks"][g] = (row, self.groups[g][row])

    # S3
    def decide(self, entry):
        slot, step = entry["slot"], entry["step"]
        thresholds, _ = entry["config"]
        entry["units"] = {}
        for unit in range(1, self.units + 1):
            if slot < unit:
                continue
            pair = (slot - unit) % self.pairs
            column = unit_column(unit, step, self.units)
            decided, received = entry["memory"].get(pair, (0, 0))
            shifts = agent_shifts(unit, step, self.units, self.code, self.shift_decode)
            counted = [i for i in range(min(unit, OFFSETS)) if slot >= unit + 2 - i]
            aligned = {}
            for i in counted:
                row, word = entry["checks"][unit + 2 - i]
                aligned[i] = rotate_right(word, shifts[i])
                self.reads.append((slot, step, ("group", unit + 2 - i, row), word))
            self.reads.append((slot, step, ("memory", pair, column), (decided, received)))
            threshold = thresholds[unit - 1]
            mask = at_least([aligned[i] for i in counted] + [decided ^ received], threshold + 1)
            if unit == self.units:
                aligned["own"] = rotate_right(entry["checks"][unit + 2][1], shifts[0])
            entry["units"][unit] = (pair, column, shifts, mask, decided ^ mask, aligned, counted)

    # S4
    def write(self, entry):
        slot, step = entry["slot"], entry["step"]
        updates = {}

        def merge(group, row, word):
            updates[(group, row)] = updates.get((group, row), 0) ^ word

        for i, amount in enumerate(agent_shifts(0, step, self.units, self.code)):
            merge(2 - i, ingest_row(2 - i, step, self.code), rotate_left(entry["word"], amount))
        self.decided[slot % self.pairs][step] = entry["word"]
        self.received[slot % self.pairs][step] = entry["word"]
        self.written = {(slot % self.pairs, step)}

        for unit, (pair, column, shifts, mask, new, aligned, counted) in entry["units"].items():
            for i in range(OFFSETS):
                merge(unit + 2 - i, group_row(unit + 2 - i, step, self.units), rotate_left(mask, shifts[i]))
            if unit < self.units:
                self.decided[pair][column] = new
                self.written.add((pair, column))
            else:
                self.retire(entry, mask, new, aligned, counted)

        for (group, row), word in updates.items():
            self.groups[group][row] ^= word
        if step >= PARITY_COLUMN:
            row = step - PARITY_COLUMN
            for g in range(self.group_count - 1, 0, -1):
                self.groups[g][row] = self.groups[g - 1][row]
            self.groups[0][row] = 0

    def retire(self, entry, mask, new, aligned, counted):
        step = entry["step"]
        position = entry["slot"] - self.units
        if step == 0:
            self.group_weight = self.bit_weight = 0
        words = [aligned[i] for i in counted]
        stays = at_least(words, 2) if len(words) >= 2 else 0
        remains = ~at_least(words, len(words) - 1) & WORD_MASK if len(words) >= 2 else 0
        self.bit_weight += ((mask & remains) | (~mask & stays & WORD_MASK)).bit_count()
        if step >= PARITY_COLUMN:
            self.group_weight += (aligned["own"] ^ mask).bit_count()
        weight, fallback = 0, False
        if step == COLUMNS - 1:
            weight = min(WEIGHT_LIMIT, self.group_weight + self.bit_weight)
            fallback = weight > entry["config"][1] or position < FIRST_TRUSTED_POSITION
        self.beats.append((new, step == COLUMNS - 1, weight, fallback))

    def cycle(self, word, advance):
        """One clock; word is the input FIFO's head or None."""
        if not advance:
            return False
        last = len(self.stages) - 1
        if self.stages[0] is not None:
            self.read_memories(self.stages[0])
        if self.stages[1] is not None:
            self.read_checks(self.stages[1])
        if self.stages[3] is not None:
            self.decide(self.stages[3])
        if self.stages[last] is not None:
            self.write(self.stages[last])
            if self.stages[0] is not None:
                self.port_conflicts += len(self.written & set(self.stages[0]["addresses"].items()))
        taken = None if word is None else self.fetch(*word)
        self.stages = [taken] + self.stages[:-1]
        return taken is not None


def random_stalls(rng, bubble, freeze):
    def stall(pipeline):
        return rng.random() >= freeze, rng.random() >= bubble
    return stall


def boundary_stalls():
    """Two bubbles before steps 63 and 0 of every slot, then two freezes with each of them in S0."""
    state = {"waited": 0, "frozen": 0}

    def stall(pipeline):
        head = pipeline.stages[0]
        if head is not None and head["step"] in (COLUMNS - 1, 0) and state["frozen"] < 2:
            state["frozen"] += 1
            return False, False
        if pipeline.count % COLUMNS in (COLUMNS - 1, 0) and state["waited"] < 2:
            state["waited"] += 1
            return True, False
        state["waited"] = 0
        if head is None or head["step"] not in (COLUMNS - 1, 0):
            state["frozen"] = 0
        return True, True
    return stall


def run(units, words, configs, stall, latency=FLIP_LATENCY, decode="fetched", shift_decode="own", code=CODE):
    """Run one stream through the pipeline; stall(pipeline) gives (advance, input available) for a cycle."""
    pipeline = Pipeline(units, configs, code, latency, decode, shift_decode)
    index = 0
    cycles = bubbles = freezes = 0
    while index < len(words) or any(stage is not None for stage in pipeline.stages):
        cycles += 1
        advance, available = stall(pipeline)
        available = available and index < len(words)
        freezes += not advance
        bubbles += advance and not available and index < len(words)
        if pipeline.cycle(words[index] if available else None, advance):
            index += 1
    return pipeline, {"cycles": cycles, "bubbles": bubbles, "freezes": freezes}


def reference(units, words, configs, code=CODE):
    decoder = FlipDecoder(units, 1, configs, code, record=True)
    beats = []
    reads = []
    for data, last in words:
        beat = decoder.step(np.uint64(data), last)
        reads.append(decoder.reads)
        if beat is not None:
            beats.append((int(beat.data[0]), beat.last, int(beat.weight[0]), bool(beat.fallback[0])))
    return beats, reads


def compare(units, words, configs, stall, latency, decode, shift_decode="own"):
    beats, reads = reference(units, words, configs)
    pipeline, counts = run(units, words, configs, stall, latency, decode, shift_decode)
    wrong = []
    for slot, step, key, value in pipeline.reads:
        if reads[slot * COLUMNS + step].get(key) != value:
            wrong.append((slot, step, key))
    counts["reads"] = len(pipeline.reads)
    counts["wrong reads"] = len(wrong)
    counts["port conflicts"] = pipeline.port_conflicts
    counts["beats"] = len(beats)
    counts["wrong beats"] = sum(a != b for a, b in zip(beats, pipeline.beats)) + abs(len(beats) - len(pipeline.beats))
    return counts, wrong


def test_stream(units, seed, errors_per_position):
    rng = np.random.default_rng(seed)
    stream = encode(rng, 6 + units)
    for position in range(1, 6):
        for _ in range(errors_per_position):
            stream[position, rng.integers(COLUMNS)] ^= np.uint64(1 << int(rng.integers(64)))
    return stream_words(stream)


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--latency", type=int, default=FLIP_LATENCY)
    parser.add_argument("--decode", choices=("fetched", "current"), default="fetched")
    parser.add_argument("--shift-decode", choices=("own", "step"), default="own",
                        help="column whose shifts each unit rotates by: its own, or the ingest's")
    args = parser.parse_args()

    failed = False
    for units in args.units:
        # low thresholds, so that every unit flips and reads matter
        configs = {0: ((4,) + (1,) * (units - 1), 2), 3: ((0,) + (1,) * (units - 1), 0)}
        runs = [(seed, "boundary", boundary_stalls()) for seed in range(2)]
        for seed in range(args.seeds):
            for bubble, freeze in ((0.0, 0.0), (0.3, 0.0), (0.0, 0.3), (0.3, 0.3)):
                stall = random_stalls(random.Random(seed), bubble, freeze)
                runs.append((seed, f"bubbles {bubble} freezes {freeze}", stall))
        for seed, name, stall in runs:
            counts, wrong = compare(units, test_stream(units, seed, 6), configs, stall, args.latency, args.decode,
                                   args.shift_decode)
            bad = counts["wrong reads"] or counts["wrong beats"] or counts["port conflicts"]
            failed |= bool(bad)
            print(f"{'FAIL' if bad else 'pass'} U={units} seed {seed} {name}: "
                  + ", ".join(f"{key} {value}" for key, value in counts.items())
                  + (f", first wrong read (slot, step, key) {wrong[0]}" if wrong else ""))
    print("FAIL pipeline check" if failed else "PASS pipeline check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
