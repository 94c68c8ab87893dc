import argparse
import sys

from fd_code import CODE, COLUMNS, OFFSETS, PARITY_COLUMN, ROWS

FLIP_LATENCY = 4                            # steps from the check read in S1 to the row written by S4
PLAN_GAP = 5


# STEP FORMULAS

def group_row(group, step, units):
    """Active row of group g in step 8a + b: (b + (a + 1) E_g) mod 8, E_g = g + 1 - UNITS."""
    block, lane = divmod(step, ROWS)
    return (lane + (block + 1) * (group + 1 - units)) % ROWS


def unit_column(unit, step, units):
    """Column of unit k in step 8a + b: 8a + ((b + (k - UNITS)(a + 1)) mod 8)."""
    block, lane = divmod(step, ROWS)
    return ROWS * block + (lane + (unit - units) * (block + 1)) % ROWS


def agent_column(agent, step, units):
    return step if agent == 0 else unit_column(agent, step, units)


def agent_shifts(agent, step, units, code=CODE, decode="own"):
    """Shifts s_0, s_1, s_2 that an agent rotates by in a step.

    Every agent decodes the shifts of its own column. 'step' gives every agent the shifts of
    the ingest's column, the shared decode of the block-only tables, which is wrong for a
    table by column.
    """
    column = step if decode == "step" else agent_column(agent, step, units)
    return [code.shifts[i][column] for i in range(OFFSETS)]


def ingest_row(group, step, code=CODE):
    """Row of group 0, 1 or 2 that the ingest writes in a step, through offset 2 - g."""
    return code.rows[2 - group][step]


def pair_owner(pair, slot, units):
    """Agent that holds memory pair j in slot n: the one whose position n - k is j mod P."""
    return (slot - pair) % (units + 1)


def fetch_owner(pair, slot, step, units, decode):
    """Owner used for the memory read of one step; 'current' is the look-ahead bug of the first draft."""
    if decode == "current" and step == 0:
        return pair_owner(pair, slot - 1, units)
    return pair_owner(pair, slot, units)


# SCHEDULE CHECKS

def check_active_rows(units, code):
    wrong = [(k, s, i) for k in range(1, units + 1) for s in range(COLUMNS) for i in range(OFFSETS)
             if code.rows[i][unit_column(k, s, units)] != group_row(k + 2 - i, s, units)]
    return not wrong, (f"units 1 to {units} meet the active row of each of their groups in every step" if not wrong
                       else f"{len(wrong)} unit accesses miss the active row, first (unit, step, offset) {wrong[0]}")


def check_unit_orders(units):
    wrong = []
    for k in range(1, units + 1):
        columns = [unit_column(k, s, units) for s in range(COLUMNS)]
        if sorted(columns) != list(range(COLUMNS)) or any(c // ROWS != s // ROWS for s, c in enumerate(columns)):
            wrong.append(k)
    if any(unit_column(units, s, units) != s for s in range(COLUMNS)):
        wrong.append(units)
    return not wrong, ("every unit takes each column once and stays in the block of the step, "
                       f"unit {units} in column order" if not wrong else f"units {wrong} break the column order")


def check_block7(units, code):
    steps = range(PARITY_COLUMN, COLUMNS)
    wrong = [("unit", k, s) for k in range(1, units + 1) for s in steps if unit_column(k, s, units) != s]
    wrong += [("group", g, s) for g in range(units + 3) for s in steps if group_row(g, s, units) != s % ROWS]
    wrong += [("ingest", i, s) for i in range(OFFSETS) for s in steps if code.rows[i][s] != s % ROWS]

    # the slide moves row b in step 56 + b, so that must be the row's last touch in the slot
    for g in range(units + 3):
        for row in range(ROWS):
            touches = [s for s in range(COLUMNS) if row in touched_rows(g, s, units, code)]
            if touches and max(touches) != PARITY_COLUMN + row:
                wrong.append(("last touch", g, row))
    return not wrong, ("block 7 runs in column order for every agent, every group's active row in step 56 + b "
                       "is row b, and that is the row's last touch" if not wrong
                       else f"block 7 is out of order, first {wrong[0]}")


def touched_rows(group, step, units, code):
    rows = set()
    if group > 0:
        rows.add(group_row(group, step, units))
    if group <= 2:
        rows.add(ingest_row(group, step, code))
    return rows


def ingest_blocks(units, code):
    """Blocks in which the ingest's row of groups 1 and 2 is the units' active row."""
    blocks = {}
    for g in (1, 2):
        same = {s // ROWS for s in range(COLUMNS) if ingest_row(g, s, code) == group_row(g, s, units)}
        differ = {s // ROWS for s in range(COLUMNS) if ingest_row(g, s, code) != group_row(g, s, units)}
        blocks[g] = sorted(same - differ), sorted(same & differ)
    return blocks


def check_ingest_rows(units, code):
    wrong = [(g, s) for g in (1, 2) for s in range(COLUMNS)
             if ingest_row(g, s, code) != (s % ROWS + (g + 1) * (s // ROWS + 1)) % ROWS]
    blocks = ingest_blocks(units, code)
    expected = [7] if units % 2 else [1, 3, 5, 7]
    wrong += [g for g in (1, 2) if blocks[g] != (expected, [])]
    text = ("blocks " if len(expected) > 1 else "block ") + ", ".join(str(b) for b in expected)
    return not wrong, (f"in groups 1 and 2 the ingest's row r_i(s) is the units' row exactly in {text} "
                       "and differs in every step of the other blocks" if not wrong
                       else f"ingest rows of groups 1 and 2 are not as expected, first {wrong[0]}")


def touches(units, code, slots):
    """Steps at which agents touch each logical row: {(group, row): [(time, physical group)]}."""
    found = {}
    for n in range(slots):
        for s in range(COLUMNS):
            time = n * COLUMNS + s
            for g in range(1, units + 3):
                found.setdefault((n + 2 - g, group_row(g, s, units)), []).append((time, g))
            for g in range(3):
                found.setdefault((n + 2 - g, ingest_row(g, s, code)), []).append((time, g))
    return found


def read_gaps(units, code, slots=None):
    """Least distance from any touch of a row to the next read of it, and the same between reads only."""
    slots = slots or units + 6
    least_any = least_reads = COLUMNS * slots
    worst = None
    for key, times in touches(units, code, slots).items():
        times = sorted(set(times))
        for (first, first_group), (second, second_group) in zip(times, times[1:]):
            if second_group < 3:
                continue
            if second - first < least_any:
                least_any, worst = second - first, (key, first, second)
            if first_group >= 3:
                least_reads = min(least_reads, second - first)
    return least_any, least_reads, worst


def check_gaps(units, code, latency):
    least_any, least_reads, worst = read_gaps(units, code)
    passed = least_reads >= PLAN_GAP and least_any >= latency
    return passed, (f"a counted row (groups 3 to {units + 2}) is read at least {least_reads} steps after its "
                    f"previous read and {least_any} after any touch, slide and slot boundary included, "
                    f"against a flip latency of {latency}"
                    + ("" if passed else f"; closest (logical group, row), steps {worst}"))


def check_memory_reads(units, decode, slots=None):
    """Each agent's read must find its own column at the address decoded for the fetched step."""
    slots = slots or units + 4
    wrong = []
    for n in range(slots):
        for s in range(COLUMNS):
            for pair in range(units + 1):
                owner = fetch_owner(pair, n, s, units, decode)
                address = agent_column(owner, s, units) if 1 <= owner <= units else None
                needed = pair_owner(pair, n, units)
                if 1 <= needed <= units and n >= needed and address != unit_column(needed, s, units):
                    wrong.append((n, s, pair))
    return not wrong, ("every memory read, the slot boundary included, is decoded from the owner of the "
                       "fetched step and finds the reader's column" if not wrong
                       else f"{len(wrong)} reads find the wrong column, first (slot, step, pair) {wrong[0]}")


def check_memory_ports(units):
    """A read and a write of one macro in one cycle never use the same word, at any step distance 1 to 4."""
    wrong = []
    for n in range(1, units + 4):
        for s in range(COLUMNS):
            for distance in range(1, FLIP_LATENCY + 1):
                older = n * COLUMNS + s - distance
                older_slot, older_step = divmod(older, COLUMNS)
                for pair in range(units + 1):
                    reader = pair_owner(pair, n, units)
                    writer = pair_owner(pair, older_slot, units)
                    if not 1 <= reader <= units or writer == units:
                        continue
                    if agent_column(reader, s, units) == agent_column(writer, older_step, units):
                        wrong.append((n, s, distance, pair))
    return not wrong, ("a memory word is never read and written in one cycle" if not wrong
                       else f"read and write of one word in one cycle, first (slot, step, distance, pair) {wrong[0]}")


def schedule_checks(units, code=CODE, latency=FLIP_LATENCY, decode="fetched"):
    return [
        ("active rows", *check_active_rows(units, code)),
        ("unit order", *check_unit_orders(units)),
        ("block 7", *check_block7(units, code)),
        ("ingest rows", *check_ingest_rows(units, code)),
        ("gaps", *check_gaps(units, code, latency)),
        ("memory reads", *check_memory_reads(units, decode)),
        ("memory ports", *check_memory_ports(units)),
    ]


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--latency", type=int, default=FLIP_LATENCY, help="flip latency in steps")
    parser.add_argument("--decode", choices=("fetched", "current"), default="fetched",
                        help="owner that decodes the look-ahead memory read")
    args = parser.parse_args()
    failed = False
    for units in args.units:
        for name, passed, text in schedule_checks(units, latency=args.latency, decode=args.decode):
            print(f"{'pass' if passed else 'FAIL'} U={units} {name}: {text}")
            failed |= not passed
    print("FAIL schedule check" if failed else "PASS schedule check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
