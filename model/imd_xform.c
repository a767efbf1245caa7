#include <string.h>

#include "imd_model.h"

static const int transform4[4][4] = {
    {32, 32, 32, 32},
    {42, 17, -17, -42},
    {32, -32, -32, 32},
    {17, -42, 42, -17},
};

static const int transform16[16][16] = {
    {32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32},
    {45, 43, 40, 35, 29, 21, 13, 4, -4, -13, -21, -29, -35, -40, -43, -45},
    {44, 38, 25, 9, -9, -25, -38, -44, -44, -38, -25, -9, 9, 25, 38, 44},
    {43, 29, 4, -21, -40, -45, -35, -13, 13, 35, 45, 40, 21, -4, -29, -43},
    {42, 17, -17, -42, -42, -17, 17, 42, 42, 17, -17, -42, -42, -17, 17, 42},
    {40, 4, -35, -43, -13, 29, 45, 21, -21, -45, -29, 13, 43, 35, -4, -40},
    {38, -9, -44, -25, 25, 44, 9, -38, -38, 9, 44, 25, -25, -44, -9, 38},
    {35, -21, -43, 4, 45, 13, -40, -29, 29, 40, -13, -45, -4, 43, 21, -35},
    {32, -32, -32, 32, 32, -32, -32, 32, 32, -32, -32, 32, 32, -32, -32, 32},
    {29, -40, -13, 45, -4, -43, 21, 35, -35, -21, 43, 4, -45, 13, 40, -29},
    {25, -44, 9, 38, -38, -9, 44, -25, -25, 44, -9, -38, 38, 9, -44, 25},
    {21, -45, 29, 13, -43, 35, 4, -40, 40, -4, -35, 43, -13, -29, 45, -21},
    {17, -42, 42, -17, -17, 42, -42, 17, 17, -42, 42, -17, -17, 42, -42, 17},
    {13, -35, 45, -40, 21, 4, -29, 43, -43, 29, -4, -21, 40, -45, 35, -13},
    {9, -25, 38, -44, 44, -38, 25, -9, -9, 25, -38, 44, -44, 38, -25, 9},
    {4, -13, 21, -29, 35, -40, 43, -45, 45, -43, 40, -35, 29, -21, 13, -4},
};

static const int secondary[4][4] = {
    {123, -35, -8, -3},
    {-32, -120, 30, 10},
    {14, 25, 123, -22},
    {8, 13, 19, 126},
};

static const int quant_scale[64] = {
    32768, 29775, 27554, 25268, 23170, 21247, 19369, 17770,
    16302, 15024, 13777, 12634, 11626, 10624, 9742, 8958,
    8192, 7512, 6889, 6305, 5793, 5303, 4878, 4467,
    4091, 3756, 3444, 3161, 2894, 2654, 2435, 2235,
    2048, 1878, 1722, 1579, 1449, 1329, 1218, 1117,
    1024, 939, 861, 790, 724, 664, 609, 558,
    512, 470, 430, 395, 362, 332, 304, 279,
    256, 235, 215, 197, 181, 166, 152, 140,
};

static const int dequant_scale[64] = {
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099,
};

static const int dequant_shift[64] = {
    15, 15, 15, 15, 15, 15, 15, 15,
    14, 14, 14, 14, 14, 14, 14, 14,
    14, 13, 13, 13, 13, 13, 13, 13,
    12, 12, 12, 12, 12, 12, 12, 12,
    12, 11, 11, 11, 11, 11, 11, 11,
    11, 10, 10, 10, 10, 10, 10, 10,
    10, 9, 9, 9, 9, 9, 9, 9,
    8, 8, 8, 8, 8, 8, 8, 8,
};

/* engine rate table: estimated bits for level magnitudes 0 to 15 */
static const uint32_t rate_table[16] = {0, 3, 5, 6, 7, 8, 8, 9, 9, 10, 10, 10, 11, 11, 11, 11};

static int32_t clip_range(int64_t value, int64_t low, int64_t high)
{
    return (int32_t)(value < low ? low : value > high ? high : value);
}

static int64_t shift_round(int64_t value, int shift)
{
    int64_t sum = value + (shift > 0 ? (int64_t)1 << (shift - 1) : 0);

    return sum >= 0 ? sum >> shift : -((-sum + ((int64_t)1 << shift) - 1) >> shift);
}

static int shape_width(int shape)
{
    return shape == IMD_SHAPE_4X16 ? 4 : 16;
}

static int shape_height(int shape)
{
    return shape == IMD_SHAPE_16X4 ? 4 : 16;
}

/* log2 of the side of the square with the same coefficient count */
static int shape_level(int shape)
{
    return shape == IMD_SHAPE_16X16 ? 4 : 3;
}

void imd_fwd_1d(const int32_t *in, int32_t *out, int points, int shift)
{
    int u;
    int k;

    for (u = 0; u < points; u++) {
        int64_t sum = 0;
        for (k = 0; k < points; k++)
            sum += (int64_t)(points == 4 ? transform4[u][k] : transform16[u][k]) * in[k];
        out[u] = (int32_t)shift_round(sum, shift);
    }
}

void imd_inv_1d(const int32_t *in, int32_t *out, int points, int shift, int clip_bits)
{
    int64_t high = ((int64_t)1 << (clip_bits - 1)) - 1;
    int k;
    int u;

    for (k = 0; k < points; k++) {
        int64_t sum = 0;
        for (u = 0; u < points; u++)
            sum += (int64_t)(points == 4 ? transform4[u][k] : transform16[u][k]) * in[u];
        out[k] = clip_range(shift_round(sum, shift), -high - 1, high);
    }
}

/* rows first (horizontal), then columns (vertical) */
void imd_fwd_transform(int shape, const int32_t *residual, int32_t *coef)
{
    int width = shape_width(shape);
    int height = shape_height(shape);
    int row_shift = shape == IMD_SHAPE_4X16 ? 0 : 2;
    int column_shift = shape == IMD_SHAPE_16X4 ? 7 : 9;
    int32_t temp[IMD_CU_SAMPLES];
    int32_t line_in[IMD_CU_SIZE];
    int32_t line_out[IMD_CU_SIZE];
    int x;
    int y;

    for (y = 0; y < height; y++)
        imd_fwd_1d(residual + y * width, temp + y * width, width, row_shift);

    for (x = 0; x < width; x++) {
        for (y = 0; y < height; y++)
            line_in[y] = temp[y * width + x];
        imd_fwd_1d(line_in, line_out, height, column_shift);
        for (y = 0; y < height; y++)
            coef[y * width + x] = line_out[y];
    }
}

/* columns first (vertical), then rows (horizontal) */
void imd_inv_transform(int shape, const int32_t *coef, int32_t *residual)
{
    int width = shape_width(shape);
    int height = shape_height(shape);
    int32_t temp[IMD_CU_SAMPLES];
    int32_t line_in[IMD_CU_SIZE];
    int32_t line_out[IMD_CU_SIZE];
    int x;
    int y;

    for (x = 0; x < width; x++) {
        for (y = 0; y < height; y++)
            line_in[y] = coef[y * width + x];
        imd_inv_1d(line_in, line_out, height, 5, 16);
        for (y = 0; y < height; y++)
            temp[y * width + x] = line_out[y];
    }

    for (y = 0; y < height; y++)
        imd_inv_1d(temp + y * width, residual + y * width, width, 12, 9);
}

int imd_secondary_applies(int mode, int vertical, const imd_ref *ref)
{
    if (vertical)
        return mode <= 23 && ref->avail_above;
    return (mode <= 2 || mode >= 13) && ref->avail_left;
}

/* out = M x block (columns) or block x M^T (rows), with M or M^T for the inverse */
static void secondary_pass(int32_t *coef, int width, int columns, int inverse)
{
    int32_t block[4][4];
    int i;
    int j;
    int k;

    for (i = 0; i < 4; i++)
        for (j = 0; j < 4; j++)
            block[i][j] = coef[i * width + j];

    for (i = 0; i < 4; i++) {
        for (j = 0; j < 4; j++) {
            int64_t sum = 0;
            for (k = 0; k < 4; k++) {
                int weight = inverse ? secondary[k][i] : secondary[i][k];
                sum += (int64_t)weight * (columns ? block[k][j] : block[j][k]);
            }
            if (columns)
                coef[i * width + j] = clip_range(shift_round(sum, 7), -32768, 32767);
            else
                coef[j * width + i] = clip_range(shift_round(sum, 7), -32768, 32767);
        }
    }
}

void imd_fwd_secondary(int32_t *coef, int width, int mode, const imd_ref *ref)
{
    if (imd_secondary_applies(mode, 1, ref))
        secondary_pass(coef, width, 1, 0);
    if (imd_secondary_applies(mode, 0, ref))
        secondary_pass(coef, width, 0, 0);
}

void imd_inv_secondary(int32_t *coef, int width, int mode, const imd_ref *ref)
{
    if (imd_secondary_applies(mode, 0, ref))
        secondary_pass(coef, width, 0, 1);
    if (imd_secondary_applies(mode, 1, ref))
        secondary_pass(coef, width, 1, 1);
}

int16_t imd_quant(int32_t coef, int qp, int shape)
{
    int shift = 22 - shape_level(shape);
    int64_t offset = ((int64_t)5 << (shift + 1)) / 31;
    int64_t magnitude = coef < 0 ? -(int64_t)coef : coef;
    int64_t level = (magnitude * quant_scale[qp] + offset) >> shift;

    if (coef < 0)
        level = -level;
    return (int16_t)clip_range(level, -32768, 32767);
}

void imd_quant_block(const int32_t *coef, int shape, int qp, int16_t *level)
{
    int count = shape_width(shape) * shape_height(shape);
    int k;

    for (k = 0; k < count; k++)
        level[k] = imd_quant(coef[k], qp, shape);
}

uint32_t imd_level_bits(int16_t level)
{
    uint32_t magnitude = level < 0 ? (uint32_t)(-(int32_t)level) : (uint32_t)level;
    uint32_t msb = 0;

    if (magnitude < 16)
        return rate_table[magnitude];

    /* escape: 2 x (index of the leading one) + 4 */
    while ((magnitude >> (msb + 1)) != 0)
        msb++;
    return 2 * msb + 4;
}

uint32_t imd_block_bits(const int16_t *level, int count)
{
    uint32_t bits = 0;
    int k;

    for (k = 0; k < count; k++)
        bits += imd_level_bits(level[k]);
    return bits;
}

int32_t imd_dequant(int16_t level, int qp, int shape)
{
    int shift = dequant_shift[qp] + shape_level(shape) - 7;
    int64_t value = (int64_t)level * dequant_scale[qp] + ((int64_t)1 << (shift - 1));

    return clip_range(value >> shift, -32768, 32767);
}

void imd_dequant_block(const int16_t *level, int shape, int qp, int32_t *coef)
{
    int count = shape_width(shape) * shape_height(shape);
    int k;

    for (k = 0; k < count; k++)
        coef[k] = imd_dequant(level[k], qp, shape);
}

void imd_reconstruct(const uint8_t *pred, const int32_t *residual, int count, uint8_t *rec)
{
    int k;

    for (k = 0; k < count; k++) {
        int value = pred[k] + residual[k];
        rec[k] = (uint8_t)(value < 0 ? 0 : value > 255 ? 255 : value);
    }
}

uint32_t imd_ssd(const uint8_t *orig, const uint8_t *rec, int count)
{
    uint32_t sum = 0;
    int k;

    for (k = 0; k < count; k++) {
        int diff = orig[k] - rec[k];
        sum += (uint32_t)(diff * diff);
    }
    return sum;
}

uint64_t imd_lambda_times_bits(uint32_t bits, unsigned lambda_mant, unsigned lambda_exp)
{
    uint64_t product = ((uint64_t)lambda_mant * bits) << lambda_exp;

    return (product + 8) >> 4;
}

uint32_t imd_cost(uint32_t ssd, uint32_t bits, unsigned lambda_mant, unsigned lambda_exp)
{
    uint64_t total = (uint64_t)ssd + imd_lambda_times_bits(bits, lambda_mant, lambda_exp);

    return total > 0xffffffffu ? 0xffffffffu : (uint32_t)total;
}
