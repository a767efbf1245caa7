#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "imd_model.h"

/* small deterministic generator */
static uint32_t state = 1;

static uint32_t next_random(void)
{
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

static int random_below(int limit)
{
    return (int)(next_random() % (uint32_t)limit);
}

static uint8_t clip_sample(int value)
{
    return (uint8_t)(value < 0 ? 0 : value > 255 ? 255 : value);
}

/* one of five patterns over a 48 x 48 window around the CU */
static void paint(uint8_t window[48][48])
{
    int pattern = random_below(5);
    int base = random_below(256);
    int dx = random_below(9) - 4;
    int dy = random_below(9) - 4;
    int noise = 1 + random_below(pattern == 4 ? 120 : 12);
    int x;
    int y;

    for (y = 0; y < 48; y++) {
        for (x = 0; x < 48; x++) {
            int value = base;
            if (pattern == 1)
                value += dx * x + dy * y;
            else if (pattern == 2)
                value = (dx * x + dy * y > 0) ? base : 255 - base;
            else if (pattern == 3)
                value = ((x + y * (dx & 1)) / (1 + (dy & 3)) % 2) ? base : base / 3;
            window[y][x] = clip_sample(value + random_below(2 * noise + 1) - noise);
        }
    }
}

/* extreme cases after the random ones: an 8-sample line that the quantizer
   at QP 63 leaves almost uncoded, so that one half line of a candidate has
   an SSD of 131,072 or more */
#define EXTREME_COUNT 3

static void extreme(int index, uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], imd_desc *desc, imd_neighbours *nb)
{
    int available = index == 0;
    int k;

    memset(desc, 0, sizeof(*desc));
    memset(nb, 0, sizeof(*nb));
    desc->column = (unsigned)available;
    desc->qp = 63;
    desc->lambda_mant = 1023;
    desc->lambda_exp = 15;
    desc->left_avail = (unsigned)available;
    desc->above_avail = (unsigned)available;
    desc->above_right_avail = (unsigned)available;
    nb->left_avail = desc->left_avail;
    nb->above_avail = desc->above_avail;
    nb->above_right_avail = desc->above_right_avail;

    /* 255 at row 0, columns 8 to 15, on 0 beside a reconstruction of 0 */
    if (index == 0) {
        memset(orig, 0, IMD_CU_SAMPLES);
        for (k = 8; k < 16; k++)
            orig[0][k] = 255;
    }

    /* 0 on 128 without neighbours, at row 7, columns 0 to 7, then at
       column 4, rows 0 to 7 */
    if (index > 0) {
        memset(orig, 128, IMD_CU_SAMPLES);
        for (k = 0; k < 8; k++) {
            if (index == 1)
                orig[7][k] = 0;
            else
                orig[k][4] = 0;
        }
    }
}

static void lambda_form(int qp, unsigned *mant, unsigned *exp_out)
{
    double lambda = 0.68 * pow(2.0, (qp - 11) / 4.0);
    unsigned exp_value = 0;
    double scaled = lambda * 16.0;

    while (scaled >= 1023.5 && exp_value < 15) {
        scaled /= 2.0;
        exp_value++;
    }
    *mant = (unsigned)(scaled + 0.5) > 1023 ? 1023 : (unsigned)(scaled + 0.5);
    *exp_out = exp_value;
}

static uint64_t pack(const uint8_t *samples)
{
    uint64_t word = 0;
    int i;

    for (i = 0; i < 8; i++)
        word |= (uint64_t)samples[i] << (8 * i);
    return word;
}

static uint64_t pack_levels(const int16_t *level)
{
    uint64_t word = 0;
    int j;

    for (j = 0; j < 4; j++)
        word |= (uint64_t)(uint16_t)level[j] << (16 * j);
    return word;
}

int main(int argc, char **argv)
{
    int count = argc > 1 ? atoi(argv[1]) : 24;
    int cu;

    if (argc > 2)
        state = (uint32_t)strtoul(argv[2], NULL, 0) * 2654435761u | 1u;

    printf("%d\n", count + EXTREME_COUNT);
    for (cu = 0; cu < count + EXTREME_COUNT; cu++) {
        uint8_t window[48][48];
        uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE];
        uint8_t zero[IMD_CU_SIZE][IMD_CU_SIZE];
        imd_neighbours nb;
        imd_desc desc;
        imd_ref ref;
        imd_search_result search;
        imd_part_result part[IMD_NUM_PART];
        static imd_pu_result square[2];
        int modes[IMD_NUM_PU][2];
        int p;
        int k;
        int x;
        int y;
        int win_sq;

        paint(window);
        for (y = 0; y < 16; y++)
            for (x = 0; x < 16; x++)
                orig[y][x] = window[16 + y][16 + x];
        memset(zero, 0, sizeof(zero));

        /* neighbours: a distorted copy of the window stands in for the
           reconstruction of the CUs around */
        memset(&desc, 0, sizeof(desc));
        desc.column = (unsigned)random_below(240);
        desc.qp = (unsigned)(cu < 2 ? 63 * cu : random_below(64));
        desc.left_avail = (unsigned)(random_below(4) != 0);
        desc.above_avail = (unsigned)(random_below(4) != 0);
        desc.above_right_avail = desc.above_avail && random_below(3) != 0;
        lambda_form((int)desc.qp, &desc.lambda_mant, &desc.lambda_exp);
        if (cu == 3) {
            desc.lambda_mant = 1023;
            desc.lambda_exp = 15;
        }
        memset(&nb, 0, sizeof(nb));
        nb.left_avail = desc.left_avail;
        nb.above_avail = desc.above_avail;
        nb.above_right_avail = desc.above_right_avail;
        for (k = 0; k < 1 + IMD_REF_SIDE; k++)
            nb.above[k] = clip_sample(window[15][15 + k] + random_below(7) - 3);
        for (k = 0; k < IMD_CU_SIZE; k++)
            nb.left[k] = clip_sample(window[16 + k][15] + random_below(7) - 3);
        if (cu >= count)
            extreme(cu - count, orig, &desc, &nb);

        /* candidates: the model's search for half the random CUs and for
           the extreme ones, any two distinct modes for the others */
        imd_search(orig, &nb, &search);
        for (p = 0; p < IMD_NUM_PU; p++) {
            if (cu % 2 == 0 || cu >= count) {
                modes[p][0] = search.best[p][0];
                modes[p][1] = search.best[p][1];
            } else {
                modes[p][0] = random_below(IMD_NUM_MODES);
                modes[p][1] = (modes[p][0] + 1 + random_below(IMD_NUM_MODES - 1)) % IMD_NUM_MODES;
            }
            search.best[p][0] = modes[p][0];
            search.best[p][1] = modes[p][1];
        }

        for (p = 0; p < IMD_NUM_PART; p++)
            imd_rdo_partition(p, orig, &nb, &search, &desc, &part[p]);
        imd_ref_build(&nb, zero, IMD_PU_SQUARE, &ref);
        imd_code_pu(orig, &ref, IMD_PU_SQUARE, modes[0][0], &desc, &square[0]);
        imd_code_pu(orig, &ref, IMD_PU_SQUARE, modes[0][1], &desc, &square[1]);
        win_sq = square[1].cost < square[0].cost ? 1 : 0;

        /* inputs: descriptor, above references, left column, modes, originals */
        printf("%08x\n", imd_desc_pack(&desc));
        printf("%02x", ref.corner);
        for (k = 0; k < IMD_REF_SIDE; k++)
            printf(" %02x", ref.above[k]);
        printf("\n");
        for (k = 0; k < IMD_CU_SIZE; k++)
            printf("%02x ", nb.left[k]);
        printf("\n");
        for (p = 0; p < IMD_NUM_PU; p++)
            printf("%d %d ", modes[p][0], modes[p][1]);
        printf("\n");
        for (k = 0; k < IMD_CU_BEATS; k++)
            printf("%016llx\n", (unsigned long long)pack(&orig[k >> 1][8 * (k & 1)]));

        /* results: costs, winning modes, the square's winner */
        printf("%08x %08x %08x %d\n", part[0].cost, part[1].cost, part[2].cost, win_sq);
        printf("%d", part[0].modes[0]);
        for (p = 0; p < 4; p++)
            printf(" %d", part[1].modes[p]);
        for (p = 0; p < 4; p++)
            printf(" %d", part[2].modes[p]);
        printf("\n");

        /* level words: square candidates 0 and 1, horizontal, vertical */
        for (p = 0; p < 2; p++)
            for (k = 0; k < 64; k++)
                printf("%016llx\n", (unsigned long long)pack_levels(&square[p].level[4 * k]));
        for (p = 1; p < IMD_NUM_PART; p++)
            for (k = 0; k < 64; k++)
                printf("%016llx\n", (unsigned long long)pack_levels(&part[p].level[4 * k]));

        /* reconstruction words in the order of the write stream */
        for (p = 0; p < 2; p++)
            for (k = 0; k < 32; k++)
                printf("%016llx\n", (unsigned long long)pack(&square[p].rec[16 * (k >> 1) + 8 * (k & 1)]));
        for (k = 0; k < 32; k++)
            printf("%016llx\n", (unsigned long long)pack(&part[1].rec[k >> 1][8 * (k & 1)]));
        for (k = 0; k < 32; k++) {
            uint8_t samples[8];
            int strip = k >> 3;
            int pair = k & 7;
            for (x = 0; x < 4; x++) {
                samples[x] = part[2].rec[2 * pair][4 * strip + x];
                samples[4 + x] = part[2].rec[2 * pair + 1][4 * strip + x];
            }
            printf("%016llx\n", (unsigned long long)pack(samples));
        }
    }
    return 0;
}
