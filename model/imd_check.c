#include <stdio.h>
#include <string.h>

#include "imd_model.h"

static int failures;

static void expect(const char *name, long long got, long long want)
{
    if (got == want) {
        printf("PASS %s\n", name);
    } else {
        printf("FAIL %s: got %lld, expected %lld\n", name, got, want);
        failures++;
    }
}

/* 39 at vertical and horizontal frequency 1 of a 4x16 strip */
static void check_vertical_strip_order(void)
{
    int32_t coef[64];
    int32_t residual[64];
    int32_t temp[64];
    int32_t line_in[16];
    int32_t line_out[16];
    int x;
    int y;

    memset(coef, 0, sizeof(coef));
    coef[1 * 4 + 1] = 39;
    imd_inv_transform(IMD_SHAPE_4X16, coef, residual);
    expect("4x16 inverse, standard order, row 2 column 3", residual[2 * 4 + 3], -1);

    /* the same coefficient through the transposed order: 4-point rows first */
    for (y = 0; y < 16; y++)
        imd_inv_1d(coef + 4 * y, temp + 4 * y, 4, 5, 16);
    for (x = 0; x < 4; x++) {
        for (y = 0; y < 16; y++)
            line_in[y] = temp[4 * y + x];
        imd_inv_1d(line_in, line_out, 16, 12, 9);
        for (y = 0; y < 16; y++)
            residual[4 * y + x] = line_out[y];
    }
    expect("4x16 inverse, transposed order, row 2 column 3", residual[2 * 4 + 3], 0);
}

static void check_descriptor(void)
{
    imd_desc desc;
    uint32_t word = 0xa5a5c3e7u & ~(1u << 17);

    imd_desc_unpack(word, &desc);
    expect("descriptor round trip", imd_desc_pack(&desc), word);
    expect("descriptor lambda exponent", desc.lambda_exp, 0xa);
    expect("descriptor qp", desc.qp, 0x03);
}

/* a flat CU among flat neighbours: every mode predicts exactly */
static void check_flat_cu(void)
{
    static imd_cu_input input;
    static imd_cu_result result;
    imd_desc desc;

    memset(&input, 100, sizeof(input));
    memset(&desc, 0, sizeof(desc));
    desc.qp = 32;
    desc.left_avail = 1;
    desc.above_avail = 1;
    desc.above_right_avail = 1;
    desc.lambda_mant = 500;
    desc.lambda_exp = 3;
    input.desc = imd_desc_pack(&desc);
    imd_cu(&input, &result);
    expect("flat CU partition", result.partition, IMD_PART_SQUARE);
    expect("flat CU cost", result.cost, 0);
    expect("flat CU best mode", result.search.best[0][0], 0);
    expect("flat CU second mode", result.search.best[0][1], 1);
}

static void check_cost(void)
{
    expect("cost rounding", imd_cost(10, 3, 1, 2), 10 + ((3 * 1 * 4 + 8) >> 4));
    expect("cost saturation", imd_cost(0xfffff000u, 8192, 1023, 15), 0xffffffffu);
    expect("lambda zero", imd_cost(1234, 500, 0, 7), 1234);
}

static void check_rate(void)
{
    expect("rate of 0", imd_level_bits(0), 0);
    expect("rate of -1", imd_level_bits(-1), 3);
    expect("rate of 15", imd_level_bits(15), 11);
    expect("rate escape 16", imd_level_bits(16), 12);
    expect("rate escape -32768", imd_level_bits(-32768), 34);
}

int main(void)
{
    check_vertical_strip_order();
    check_descriptor();
    check_flat_cu();
    check_cost();
    check_rate();
    if (failures) {
        printf("%d check(s) failed\n", failures);
        return 1;
    }
    printf("all checks passed\n");
    return 0;
}
