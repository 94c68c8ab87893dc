import argparse
import sys
import time

from fd_code import (BARS, SEARCH_PROGRAM, TABLE_STEPS, TABLE_VALUES, Code, candidate_shifts, four_cycles,
                     lightest_classes, per_position, search_codewords, span)


def verdict(seed, jobs, program):
    tables = candidate_shifts(seed)
    if tables is None:
        return None, f"no table within {TABLE_STEPS} steps"
    code = Code(*tables)
    if four_cycles(code):
        return tables, "4-cycles"
    for max_weight, positions in BARS:
        counts, words = search_codewords(code, max_weight, positions, jobs, program, listing=True)
        if counts:
            lightest, classes = lightest_classes(counts, words)
            return tables, f"weight {lightest} over {span(positions)}, {per_position(classes)} a position"
    return tables, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, default=0, help="first seed")
    parser.add_argument("--count", type=int, default=1, help="passing tables to find")
    parser.add_argument("--last", type=int, help="stop after this seed")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--program", default=SEARCH_PROGRAM)
    args = parser.parse_args()

    print(f"values 0 to {TABLE_VALUES - 1}, rejected on any codeword of weight "
          + ", ".join(f"<= {weight} over {span(positions)}" for weight, positions in BARS))
    start = time.time()
    seed = args.first
    found = 0
    while found < args.count and (args.last is None or seed <= args.last):
        tables, failure = verdict(seed, args.jobs, args.program)
        print(f"seed {seed}: " + (f"rejected, {failure}" if failure else "passes"), flush=True)
        if tables:
            for offset, table in enumerate(tables, 1):
                print(f"  s_{offset} {' '.join(map(str, table))}")
        found += failure is None
        seed += 1
    print(f"time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
