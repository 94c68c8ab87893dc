import argparse
import sys
import time

from fd_code import (CODE, COLUMNS, RECORD, SEARCH_PROGRAM, is_codeword, per_position, rotation_classes,
                     search_codewords)

LEVELS = ("14:1", "12:2", "12:3")
KEPT_WORDS = 16


def parse_level(text):
    """WEIGHT:POSITIONS, or WEIGHT:POSITIONS:FIRST-LAST for a search from some root columns only."""
    fields = text.split(":")
    roots = range(COLUMNS)
    if len(fields) == 3:
        first, last = (int(x) for x in fields[2].split("-"))
        roots = range(first, last + 1)
    return int(fields[0]), int(fields[1]), roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=list(LEVELS),
                        help="WEIGHT:POSITIONS[:FIRST-LAST] for each search, default %(default)s")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--program", default=SEARCH_PROGRAM)
    parser.add_argument("--output", default=RECORD)
    args = parser.parse_args()

    lines = [f"tables s_1={','.join(map(str, CODE.shifts[1]))} s_2={','.join(map(str, CODE.shifts[2]))}"]
    kept_before = set()
    for text in args.levels:
        max_weight, positions, roots = parse_level(text)
        exhaustive = list(roots) == list(range(COLUMNS))
        start = time.time()
        counts, words = search_codewords(CODE, max_weight, positions, args.jobs, args.program, listing=True,
                                         roots=roots)
        fields = [f"level max_weight={max_weight}", f"positions={positions}",
                  f"exhaustive={'yes' if exhaustive else 'no'}"]
        if not exhaustive:
            fields.append(f"roots={roots.start}-{roots.stop - 1}")
        fields += [f"jobs={args.jobs}", f"seconds={time.time() - start:.0f}"]
        kept = []
        if counts:
            lightest = min(counts)
            fields.append(f"lightest={lightest}")
            for weight in sorted(counts):
                classes = rotation_classes(word for word in words if len(word) == weight)
                if not all(is_codeword(word) for word in classes):
                    raise SystemExit(f"light_codewords: a weight-{weight} word over {positions} positions "
                                     "fails the syndrome")
                fields += [f"count{weight}={per_position(classes)}", f"roots{weight}={counts[weight]}"]
                if weight == lightest:
                    kept = [word for word in classes if word not in kept_before][:KEPT_WORDS]
        else:
            fields.append("lightest=none")
        kept_before.update(kept)
        lines.append(" ".join(fields))
        lines += ["word " + " ".join(f"{p}:{c}:{b}" for p, c, b in word) for word in kept]
        print(lines[-1 - len(kept)], flush=True)

    with open(args.output, "w") as handle:
        handle.write("# written by model/light_codewords.py\n" + "\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
