#include <string.h>

#include "imd_model.h"

#define DEFAULT_SAMPLE 128

/* angular steps [axis][mode], axis 0 along the row above and axis 1 along the left column */
static const int angle_mult[2][IMD_NUM_MODES] = {
    {0, 0, 0, 11, 2, 11, 1, 93, 1, 93, 1, 1, 0, 1, 1, 93, 1, 93, 1, 11, 2, 11, 4, 8, 0,
     8, 4, 11, 2, 11, 1, 93, 1},
    {0, 0, 0, 93, 1, 93, 1, 11, 2, 11, 4, 8, 0, 8, 4, 11, 2, 11, 1, 93, 1, 93, 1, 1, 0,
     1, 1, 93, 1, 93, 1, 11, 2},
};

static const int angle_shift[2][IMD_NUM_MODES] = {
    {0, 0, 0, 2, 0, 3, 0, 7, 1, 8, 2, 3, 0, 3, 2, 8, 1, 7, 0, 3, 0, 2, 0, 0, 0,
     0, 0, 2, 0, 3, 0, 7, 1},
    {0, 0, 0, 8, 1, 7, 0, 3, 0, 2, 0, 0, 0, 0, 0, 2, 0, 3, 0, 7, 1, 8, 2, 3, 0,
     3, 2, 8, 1, 7, 0, 3, 0},
};

/* plane multiplier and shift by log2 of the side */
static const int plane_mult[5] = {0, 0, 13, 17, 5};
static const int plane_shift[5] = {0, 0, 7, 10, 11};

static int log2_side(int size)
{
    return size == 16 ? 4 : size == 8 ? 3 : 2;
}

static int clip_sample(int value)
{
    return value < 0 ? 0 : value > 255 ? 255 : value;
}

/* arithmetic right shift, also for negative values */
static int shift_right(int value, int shift)
{
    return value >= 0 ? value >> shift : -((-value + (1 << shift) - 1) >> shift);
}

uint32_t imd_desc_pack(const imd_desc *desc)
{
    uint32_t word = 0;

    word |= (desc->column & 0xffu);
    word |= (desc->qp & 0x3fu) << 8;
    word |= (desc->left_avail & 1u) << 14;
    word |= (desc->above_avail & 1u) << 15;
    word |= (desc->above_right_avail & 1u) << 16;
    word |= (desc->below_left_avail & 1u) << 17;
    word |= (desc->lambda_mant & 0x3ffu) << 18;
    word |= (desc->lambda_exp & 0xfu) << 28;
    return word;
}

void imd_desc_unpack(uint32_t word, imd_desc *desc)
{
    desc->column = word & 0xffu;
    desc->qp = (word >> 8) & 0x3fu;
    desc->left_avail = (word >> 14) & 1u;
    desc->above_avail = (word >> 15) & 1u;
    desc->above_right_avail = (word >> 16) & 1u;
    desc->below_left_avail = (word >> 17) & 1u;
    desc->lambda_mant = (word >> 18) & 0x3ffu;
    desc->lambda_exp = (word >> 28) & 0xfu;
}

void imd_pu_shape(int pu, int *x, int *y, int *width, int *height)
{
    if (pu == IMD_PU_SQUARE) {
        *x = 0;
        *y = 0;
        *width = 16;
        *height = 16;
    } else if (pu < IMD_PU_VER0) {
        *x = 0;
        *y = 4 * (pu - IMD_PU_HOR0);
        *width = 16;
        *height = 4;
    } else {
        *x = 4 * (pu - IMD_PU_VER0);
        *y = 0;
        *width = 4;
        *height = 16;
    }
}

int imd_pu_transform_shape(int pu)
{
    if (pu == IMD_PU_SQUARE)
        return IMD_SHAPE_16X16;
    return pu < IMD_PU_VER0 ? IMD_SHAPE_16X4 : IMD_SHAPE_4X16;
}

int imd_partition_of_pu(int pu)
{
    if (pu == IMD_PU_SQUARE)
        return IMD_PART_SQUARE;
    return pu < IMD_PU_VER0 ? IMD_PART_HOR : IMD_PART_VER;
}

void imd_ref_build(const imd_neighbours *nb, const uint8_t inner[IMD_CU_SIZE][IMD_CU_SIZE],
                   int pu, imd_ref *ref)
{
    int x0;
    int y0;
    int width;
    int height;
    int strip;
    int k;
    uint8_t corner_sample = 0;
    uint8_t above_row[IMD_REF_SIDE];
    uint8_t left_column[IMD_REF_SIDE];

    imd_pu_shape(pu, &x0, &y0, &width, &height);
    memset(ref, 0, sizeof(*ref));
    memset(above_row, 0, sizeof(above_row));
    memset(left_column, 0, sizeof(left_column));
    ref->width = width;
    ref->height = height;

    /* availability of each neighbour group */
    if (pu == IMD_PU_SQUARE) {
        ref->avail_left = nb->left_avail;
        ref->avail_above = nb->above_avail;
        ref->avail_above_right = nb->above_right_avail;
        ref->avail_below_left = 0;
        ref->avail_corner = nb->left_avail && nb->above_avail;
    } else if (pu < IMD_PU_VER0) {
        strip = pu - IMD_PU_HOR0;
        ref->avail_left = nb->left_avail;
        ref->avail_above = strip > 0 ? 1 : nb->above_avail;
        ref->avail_above_right = strip > 0 ? 0 : nb->above_right_avail;
        ref->avail_below_left = strip < 3 ? nb->left_avail : 0;
        ref->avail_corner = strip > 0 ? nb->left_avail : (nb->left_avail && nb->above_avail);
    } else {
        strip = pu - IMD_PU_VER0;
        ref->avail_left = strip > 0 ? 1 : nb->left_avail;
        ref->avail_above = nb->above_avail;
        ref->avail_above_right = strip < 3 ? nb->above_avail : nb->above_right_avail;
        ref->avail_below_left = 0;
        ref->avail_corner = strip > 0 ? nb->above_avail : (nb->left_avail && nb->above_avail);
    }

    /* raw samples: row y0 - 1 from x0 - 1, column x0 - 1 from y0 */
    for (k = 0; k < 2 * width; k++) {
        int column = x0 + k;
        if (y0 == 0)
            above_row[k] = nb->above[1 + column];
        else if (column < IMD_CU_SIZE)
            above_row[k] = inner[y0 - 1][column];
    }
    for (k = 0; k < 2 * height; k++) {
        int row = y0 + k;
        if (row >= IMD_CU_SIZE)
            continue;
        if (x0 == 0)
            left_column[k] = nb->left[row];
        else
            left_column[k] = inner[row][x0 - 1];
    }
    if (x0 == 0 && y0 == 0)
        corner_sample = nb->above[0];
    else if (x0 == 0)
        corner_sample = nb->left[y0 - 1];
    else
        corner_sample = nb->above[x0];

    /* fill with the default, then copy what is available */
    memset(ref->above, DEFAULT_SAMPLE, sizeof(ref->above));
    memset(ref->left, DEFAULT_SAMPLE, sizeof(ref->left));
    if (ref->avail_above)
        memcpy(ref->above, above_row, (size_t)width);
    if (ref->avail_above_right)
        memcpy(ref->above + width, above_row + width, (size_t)width);
    else
        memset(ref->above + width, ref->above[width - 1], (size_t)width);
    if (ref->avail_left)
        memcpy(ref->left, left_column, (size_t)height);
    if (ref->avail_below_left)
        memcpy(ref->left + height, left_column + height, (size_t)height);
    else
        memset(ref->left + height, ref->left[height - 1], (size_t)height);

    /* corner substitutes */
    if (ref->avail_corner)
        ref->corner = corner_sample;
    else if (ref->avail_above)
        ref->corner = ref->above[0];
    else if (ref->avail_left)
        ref->corner = ref->left[0];
    else
        ref->corner = DEFAULT_SAMPLE;
}

int imd_ref_sample(const imd_ref *ref, int index)
{
    if (index == 0)
        return ref->corner;
    if (index > 0) {
        if (index > 2 * ref->width)
            index = 2 * ref->width;
        return ref->above[index - 1];
    }
    if (-index > 2 * ref->height)
        index = -2 * ref->height;
    return ref->left[-index - 1];
}

void imd_params_compute(const imd_ref *ref, imd_params *params)
{
    int width = ref->width;
    int height = ref->height;
    int log2_width = log2_side(width);
    int log2_height = log2_side(height);
    int half_width = width / 2;
    int half_height = height / 2;
    int sum_above = 0;
    int sum_left = 0;
    int k;

    memset(params, 0, sizeof(*params));

    /* dc */
    for (k = 0; k < width; k++)
        sum_above += ref->above[k];
    for (k = 0; k < height; k++)
        sum_left += ref->left[k];
    if (ref->avail_left && ref->avail_above) {
        int count = width + height;
        params->dc = ((sum_left + sum_above + count / 2) * (512 / count)) >> 9;
    } else if (ref->avail_left) {
        params->dc = (sum_left + height / 2) >> log2_height;
    } else if (ref->avail_above) {
        params->dc = (sum_above + width / 2) >> log2_width;
    } else {
        params->dc = DEFAULT_SAMPLE;
    }

    /* plane */
    for (k = 1; k <= half_width; k++)
        params->plane_h += k * (imd_ref_sample(ref, half_width + k) - imd_ref_sample(ref, half_width - k));
    for (k = 1; k <= half_height; k++)
        params->plane_v += k * (imd_ref_sample(ref, -half_height - k) - imd_ref_sample(ref, -half_height + k));
    params->plane_b = shift_right(params->plane_h * 32 * plane_mult[log2_width] + (1 << (plane_shift[log2_width] - 1)),
                                  plane_shift[log2_width]);
    params->plane_c = shift_right(params->plane_v * 32 * plane_mult[log2_height] + (1 << (plane_shift[log2_height] - 1)),
                                  plane_shift[log2_height]);
    params->plane_a = (imd_ref_sample(ref, -height) + imd_ref_sample(ref, width)) * 16;

    /* bilinear */
    params->bilinear_a = ref->above[width - 1];
    params->bilinear_b = ref->left[height - 1];
    if (width == height) {
        params->bilinear_c = (params->bilinear_a + params->bilinear_b + 1) >> 1;
    } else {
        int shift = log2_width < log2_height ? log2_width : log2_height;
        params->bilinear_c = (((params->bilinear_a << log2_width) + (params->bilinear_b << log2_height)) * 13
                              + (1 << (shift + 5))) >> (shift + 6);
    }
    params->bilinear_t = 2 * params->bilinear_c - params->bilinear_a - params->bilinear_b;
}

int imd_angle_step(int mode, int axis, int k, int *fraction)
{
    int mult = angle_mult[axis][mode];
    int shift = angle_shift[axis][mode];
    int product = k * mult;
    int whole = product >> shift;

    *fraction = ((product << 5) >> shift) - (whole << 5);
    return whole;
}

static int filter4(const imd_ref *ref, int index0, int step, int fraction)
{
    int sum = imd_ref_sample(ref, index0) * (32 - fraction)
            + imd_ref_sample(ref, index0 + step) * (64 - fraction)
            + imd_ref_sample(ref, index0 + 2 * step) * (32 + fraction)
            + imd_ref_sample(ref, index0 + 3 * step) * fraction;

    return (sum + 64) >> 7;
}

int imd_predict_sample(const imd_ref *ref, const imd_params *params, int mode, int x, int y)
{
    int width = ref->width;
    int height = ref->height;
    int log2_width = log2_side(width);
    int log2_height = log2_side(height);
    int fraction;
    int whole;

    if (mode == IMD_MODE_DC)
        return params->dc;

    if (mode == IMD_MODE_PLANE) {
        int value = params->plane_a + 16 + params->plane_b * (x - (width / 2 - 1))
                  + params->plane_c * (y - (height / 2 - 1));
        return clip_sample(shift_right(value, 5));
    }

    if (mode == IMD_MODE_BILINEAR) {
        int a = params->bilinear_a;
        int b = params->bilinear_b;
        int top = ref->above[x];
        int left = ref->left[y];
        int horizontal = (left << log2_width) + (x + 1) * (a - left);
        int vertical = (top << log2_height) + (y + 1) * (b - top);
        int value = (horizontal << log2_height) + (vertical << log2_width) + x * y * params->bilinear_t
                  + (1 << (log2_width + log2_height));
        return clip_sample(shift_right(value, log2_width + log2_height + 1));
    }

    if (mode == IMD_MODE_VERTICAL)
        return ref->above[x];

    if (mode == IMD_MODE_HORIZONTAL)
        return ref->left[y];

    if (mode < IMD_MODE_VERTICAL) {
        whole = imd_angle_step(mode, 0, y + 1, &fraction);
        return filter4(ref, whole + x, 1, fraction);
    }

    if (mode > IMD_MODE_HORIZONTAL) {
        whole = imd_angle_step(mode, 1, x + 1, &fraction);
        return filter4(ref, -(y + whole), -1, fraction);
    }

    /* modes 13 to 23 use the row above or the left column, whichever the ray meets */
    whole = imd_angle_step(mode, 1, x + 1, &fraction);
    if (y - whole <= -1) {
        whole = imd_angle_step(mode, 0, y + 1, &fraction);
        return filter4(ref, x - whole + 2, -1, fraction);
    }
    return filter4(ref, -(y - whole) - 2, 1, fraction);
}

/* one tap of the four: b below half a sample, c from half a sample on */
static int nearest_tap(const imd_ref *ref, int index0, int step, int fraction)
{
    return imd_ref_sample(ref, index0 + (fraction < 16 ? step : 2 * step));
}

int imd_predict_rough(const imd_ref *ref, const imd_params *params, int mode, int x, int y)
{
    int fraction;
    int whole;

    if (mode < 3 || mode == IMD_MODE_VERTICAL || mode == IMD_MODE_HORIZONTAL)
        return imd_predict_sample(ref, params, mode, x, y);

    if (mode < IMD_MODE_VERTICAL) {
        whole = imd_angle_step(mode, 0, y + 1, &fraction);
        return nearest_tap(ref, whole + x, 1, fraction);
    }

    if (mode > IMD_MODE_HORIZONTAL) {
        whole = imd_angle_step(mode, 1, x + 1, &fraction);
        return nearest_tap(ref, -(y + whole), -1, fraction);
    }

    whole = imd_angle_step(mode, 1, x + 1, &fraction);
    if (y - whole <= -1) {
        whole = imd_angle_step(mode, 0, y + 1, &fraction);
        return nearest_tap(ref, x - whole + 2, -1, fraction);
    }
    return nearest_tap(ref, -(y - whole) - 2, 1, fraction);
}

void imd_predict_pu(const imd_ref *ref, const imd_params *params, int mode,
                    uint8_t pred[IMD_CU_SIZE][IMD_CU_SIZE])
{
    int x;
    int y;

    memset(pred, 0, IMD_CU_SAMPLES);
    for (y = 0; y < ref->height; y++)
        for (x = 0; x < ref->width; x++)
            pred[y][x] = (uint8_t)imd_predict_sample(ref, params, mode, x, y);
}

void imd_predict_block4(const imd_ref *ref, const imd_params *params, int mode,
                        int block_x, int block_y, uint8_t pred[4][4])
{
    int x;
    int y;

    for (y = 0; y < 4; y++)
        for (x = 0; x < 4; x++)
            pred[y][x] = (uint8_t)imd_predict_rough(ref, params, mode, 4 * block_x + x, 4 * block_y + y);
}

uint32_t imd_satd4x4(const uint8_t orig[4][4], const uint8_t pred[4][4])
{
    int diff[4][4];
    int rows[4][4];
    int i;
    int k;
    uint32_t sum = 0;

    for (i = 0; i < 4; i++)
        for (k = 0; k < 4; k++)
            diff[i][k] = orig[i][k] - pred[i][k];

    /* rows, then columns */
    for (i = 0; i < 4; i++) {
        int s01 = diff[i][0] + diff[i][1];
        int d01 = diff[i][0] - diff[i][1];
        int s23 = diff[i][2] + diff[i][3];
        int d23 = diff[i][2] - diff[i][3];
        rows[i][0] = s01 + s23;
        rows[i][1] = s01 - s23;
        rows[i][2] = d01 - d23;
        rows[i][3] = d01 + d23;
    }
    for (k = 0; k < 4; k++) {
        int s01 = rows[0][k] + rows[1][k];
        int d01 = rows[0][k] - rows[1][k];
        int s23 = rows[2][k] + rows[3][k];
        int d23 = rows[2][k] - rows[3][k];
        int c0 = s01 + s23;
        int c1 = s01 - s23;
        int c2 = d01 - d23;
        int c3 = d01 + d23;
        sum += (uint32_t)(c0 < 0 ? -c0 : c0);
        sum += (uint32_t)(c1 < 0 ? -c1 : c1);
        sum += (uint32_t)(c2 < 0 ? -c2 : c2);
        sum += (uint32_t)(c3 < 0 ? -c3 : c3);
    }
    return sum;
}

uint32_t imd_search_pu(const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], const imd_neighbours *nb,
                       int pu, int mode)
{
    imd_ref ref;
    imd_params params;
    int x0;
    int y0;
    int width;
    int height;
    int bx;
    int by;
    uint32_t cost = 0;

    imd_ref_build(nb, orig, pu, &ref);
    imd_params_compute(&ref, &params);
    imd_pu_shape(pu, &x0, &y0, &width, &height);
    for (by = 0; by < height / 4; by++) {
        for (bx = 0; bx < width / 4; bx++) {
            uint8_t pred[4][4];
            uint8_t block[4][4];
            int i;
            int k;
            imd_predict_block4(&ref, &params, mode, bx, by, pred);
            for (i = 0; i < 4; i++)
                for (k = 0; k < 4; k++)
                    block[i][k] = orig[y0 + 4 * by + i][x0 + 4 * bx + k];
            cost += imd_satd4x4(block, pred);
        }
    }
    return cost;
}

void imd_search(const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], const imd_neighbours *nb,
                imd_search_result *result)
{
    int pu;
    int mode;

    for (pu = 0; pu < IMD_NUM_PU; pu++) {
        int first = 0;
        int second = -1;
        for (mode = 0; mode < IMD_NUM_MODES; mode++)
            result->cost[pu][mode] = imd_search_pu(orig, nb, pu, mode);

        /* strict comparisons keep the lower mode on a tie */
        for (mode = 1; mode < IMD_NUM_MODES; mode++) {
            if (result->cost[pu][mode] < result->cost[pu][first]) {
                second = first;
                first = mode;
            } else if (second < 0 || result->cost[pu][mode] < result->cost[pu][second]) {
                second = mode;
            }
        }
        result->best[pu][0] = first;
        result->best[pu][1] = second;
    }
}
