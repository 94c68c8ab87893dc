#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define COLUMNS 64
#define BITS 64
#define ROWS 8
#define OFFSETS 3
#define MAX_POSITIONS 3
#define MAX_GROUPS (MAX_POSITIONS + OFFSETS - 1)
#define CHECKS (MAX_GROUPS * ROWS * BITS)
#define MAX_WEIGHT 16
#define MAX_FOUND 2000000

static int shift[OFFSETS][COLUMNS];
static int positions;
static int max_weight;
static int list_words;
static int same_row;

static int check_of[MAX_POSITIONS][COLUMNS][BITS][OFFSETS];
static int row_columns[OFFSETS][ROWS][ROWS];

static unsigned char unsatisfied[CHECKS];
static int chosen[MAX_WEIGHT][3];
static long long found_count[MAX_WEIGHT + 1];

static unsigned long long *found_keys;
static long found_total;

static int row_of(int offset, int column)
{
    int block = column / ROWS;
    int lane = column % ROWS;
    if (same_row)
        return lane;
    return (lane + (3 - offset) * (block + 1)) % ROWS;
}

static void build(void)
{
    for (int position = 0; position < positions; position++)
        for (int column = 0; column < COLUMNS; column++)
            for (int bit = 0; bit < BITS; bit++)
                for (int offset = 0; offset < OFFSETS; offset++) {
                    int group = position + offset;
                    int row = row_of(offset, column);
                    int check = (bit + shift[offset][column]) % BITS;
                    check_of[position][column][bit][offset] = (group * ROWS + row) * BITS + check;
                }
    for (int offset = 0; offset < OFFSETS; offset++) {
        int fill[ROWS] = {0};
        for (int column = 0; column < COLUMNS; column++) {
            int row = row_of(offset, column);
            row_columns[offset][row][fill[row]++] = column;
        }
    }
}

// order-free key of a codeword, for counting each one once
static unsigned long long word_key(int weight)
{
    unsigned long long ids[MAX_WEIGHT];
    for (int i = 0; i < weight; i++)
        ids[i] = (unsigned long long)((chosen[i][0] * COLUMNS + chosen[i][1]) * BITS + chosen[i][2]);
    for (int i = 1; i < weight; i++)
        for (int j = i; j > 0 && ids[j - 1] > ids[j]; j--) {
            unsigned long long t = ids[j];
            ids[j] = ids[j - 1];
            ids[j - 1] = t;
        }
    unsigned long long key = 1469598103934665603ULL;
    for (int i = 0; i < weight; i++)
        key = (key ^ ids[i]) * 1099511628211ULL;
    return key;
}

static int compare_keys(const void *a, const void *b)
{
    unsigned long long x = *(const unsigned long long *)a;
    unsigned long long y = *(const unsigned long long *)b;
    return (x > y) - (x < y);
}

static void toggle(int position, int column, int bit, int *open)
{
    for (int offset = 0; offset < OFFSETS; offset++) {
        int check = check_of[position][column][bit][offset];
        unsatisfied[check] ^= 1;
        *open += unsatisfied[check] ? 1 : -1;
    }
}

static int is_chosen(int weight, int position, int column, int bit)
{
    for (int i = 0; i < weight; i++)
        if (chosen[i][0] == position && chosen[i][1] == column && chosen[i][2] == bit)
            return 1;
    return 0;
}

static void search(int weight, int open, int first_column)
{
    if (open == 0) {
        if (found_total < MAX_FOUND)
            found_keys[found_total++] = (word_key(weight) >> 8) | (unsigned long long)weight << 56;
        if (list_words) {
            for (int i = 0; i < weight; i++)
                printf("%s%d:%d:%d", i ? " " : "word ", chosen[i][0], chosen[i][1], chosen[i][2]);
            printf("\n");
        }
        return;
    }
    if (weight == max_weight || open > OFFSETS * (max_weight - weight))
        return;

    // lowest unsatisfied check
    int check = 0;
    while (!unsatisfied[check])
        check++;
    int group = check / (ROWS * BITS);
    int row = check / BITS % ROWS;
    int value = check % BITS;

    for (int offset = 0; offset < OFFSETS; offset++) {
        int position = group - offset;
        if (position < 0 || position >= positions)
            continue;
        for (int k = 0; k < ROWS; k++) {
            int column = row_columns[offset][row][k];
            if (position == 0 && column < first_column)
                continue;
            int bit = (value - shift[offset][column] + BITS) % BITS;
            if (is_chosen(weight, position, column, bit))
                continue;
            chosen[weight][0] = position;
            chosen[weight][1] = column;
            chosen[weight][2] = bit;
            toggle(position, column, bit, &open);
            search(weight + 1, open, first_column);
            toggle(position, column, bit, &open);
        }
    }
}

int main(int argc, char **argv)
{
    if (argc < 3 + 2 * COLUMNS) {
        fprintf(stderr, "usage: code_search MAX_WEIGHT POSITIONS S1[64] S2[64] "
                        "[--list] [--roots FIRST LAST] [--same-row]\n");
        return 2;
    }
    max_weight = atoi(argv[1]);
    positions = atoi(argv[2]);
    if (max_weight < 2 || max_weight > MAX_WEIGHT || positions < 1 || positions > MAX_POSITIONS) {
        fprintf(stderr, "code_search: weight 2 to %d, positions 1 to %d\n", MAX_WEIGHT, MAX_POSITIONS);
        return 2;
    }
    for (int column = 0; column < COLUMNS; column++) {
        shift[0][column] = 0;
        shift[1][column] = atoi(argv[3 + column]) % BITS;
        shift[2][column] = atoi(argv[3 + COLUMNS + column]) % BITS;
    }
    int first_root = 0;
    int last_root = COLUMNS - 1;
    for (int arg = 3 + 2 * COLUMNS; arg < argc; arg++) {
        if (strcmp(argv[arg], "--list") == 0)
            list_words = 1;
        else if (strcmp(argv[arg], "--same-row") == 0)
            same_row = 1;
        else if (strcmp(argv[arg], "--roots") == 0 && arg + 2 < argc) {
            first_root = atoi(argv[++arg]);
            last_root = atoi(argv[++arg]);
        } else {
            fprintf(stderr, "code_search: unknown argument %s\n", argv[arg]);
            return 2;
        }
    }
    found_keys = malloc(sizeof *found_keys * MAX_FOUND);
    if (!found_keys)
        return 2;
    build();

    // The first bit of the first column of position 0 is rotated to bit 0.
    int open = 0;
    for (int column = first_root; column <= last_root && column < COLUMNS; column++) {
        chosen[0][0] = 0;
        chosen[0][1] = column;
        chosen[0][2] = 0;
        toggle(0, column, 0, &open);
        search(1, open, column);
        toggle(0, column, 0, &open);
    }

    qsort(found_keys, found_total, sizeof *found_keys, compare_keys);
    for (long i = 0; i < found_total; i++)
        if (i == 0 || found_keys[i] != found_keys[i - 1])
            found_count[found_keys[i] >> 56]++;
    for (int weight = 1; weight <= MAX_WEIGHT; weight++)
        if (found_count[weight])
            printf("weight %d count %lld\n", weight, found_count[weight]);
    if (found_total >= MAX_FOUND)
        printf("truncated at %d\n", MAX_FOUND);
    printf("done\n");
    return 0;
}
