#include <string.h>

#include "imd_model.h"

static uint32_t add_saturate(uint32_t a, uint32_t b)
{
    uint64_t sum = (uint64_t)a + b;

    return sum > 0xffffffffu ? 0xffffffffu : (uint32_t)sum;
}

void imd_code_pu(const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], const imd_ref *ref, int pu,
                 int mode, const imd_desc *desc, imd_pu_result *result)
{
    int shape = imd_pu_transform_shape(pu);
    int x0;
    int y0;
    int width;
    int height;
    int count;
    int x;
    int y;
    imd_params params;
    uint8_t source[IMD_CU_SAMPLES];
    int32_t residual[IMD_CU_SAMPLES];
    int32_t dequantized[IMD_CU_SAMPLES];

    imd_pu_shape(pu, &x0, &y0, &width, &height);
    count = width * height;
    memset(result, 0, sizeof(*result));
    result->mode = mode;

    /* prediction and residual */
    imd_params_compute(ref, &params);
    for (y = 0; y < height; y++) {
        for (x = 0; x < width; x++) {
            int k = y * width + x;
            source[k] = orig[y0 + y][x0 + x];
            result->pred[k] = (uint8_t)imd_predict_sample(ref, &params, mode, x, y);
            residual[k] = source[k] - result->pred[k];
        }
    }

    /* forward path */
    imd_fwd_transform(shape, residual, result->coef);
    imd_fwd_secondary(result->coef, width, mode, ref);
    imd_quant_block(result->coef, shape, (int)desc->qp, result->level);
    result->bits = imd_block_bits(result->level, count);

    /* inverse path */
    imd_dequant_block(result->level, shape, (int)desc->qp, dequantized);
    imd_inv_secondary(dequantized, width, mode, ref);
    imd_inv_transform(shape, dequantized, result->residual);
    imd_reconstruct(result->pred, result->residual, count, result->rec);

    result->ssd = imd_ssd(source, result->rec, count);
    result->cost = imd_cost(result->ssd, result->bits, desc->lambda_mant, desc->lambda_exp);
}

void imd_rdo_partition(int part, const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE],
                       const imd_neighbours *nb, const imd_search_result *search,
                       const imd_desc *desc, imd_part_result *result)
{
    static imd_pu_result candidate[2];
    int strips = part == IMD_PART_SQUARE ? 1 : 4;
    int first_pu = part == IMD_PART_SQUARE ? IMD_PU_SQUARE : part == IMD_PART_HOR ? IMD_PU_HOR0 : IMD_PU_VER0;
    int strip;

    memset(result, 0, sizeof(*result));

    for (strip = 0; strip < strips; strip++) {
        int pu = first_pu + strip;
        int x0;
        int y0;
        int width;
        int height;
        int win;
        int x;
        int y;
        imd_ref ref;

        /* later strips see the winning reconstruction of the strips before */
        imd_ref_build(nb, result->rec, pu, &ref);
        imd_code_pu(orig, &ref, pu, search->best[pu][0], desc, &candidate[0]);
        imd_code_pu(orig, &ref, pu, search->best[pu][1], desc, &candidate[1]);
        win = candidate[1].cost < candidate[0].cost ? 1 : 0;

        imd_pu_shape(pu, &x0, &y0, &width, &height);
        for (y = 0; y < height; y++)
            for (x = 0; x < width; x++)
                result->rec[y0 + y][x0 + x] = candidate[win].rec[y * width + x];
        memcpy(result->level + 64 * strip, candidate[win].level, sizeof(int16_t) * (size_t)(width * height));
        result->modes[strip] = candidate[win].mode;
        result->winner[strip] = win;
        result->strip_cost[strip] = candidate[win].cost;
        result->cost = add_saturate(result->cost, candidate[win].cost);
    }
}

void imd_cu(const imd_cu_input *input, imd_cu_result *result)
{
    imd_desc desc;
    imd_neighbours search_nb;
    imd_neighbours rdo_nb;
    int part;
    int best = IMD_PART_SQUARE;

    memset(result, 0, sizeof(*result));
    imd_desc_unpack(input->desc, &desc);

    /* the search sees the left neighbour's originals, RDO its reconstruction */
    search_nb.left_avail = desc.left_avail;
    search_nb.above_avail = desc.above_avail;
    search_nb.above_right_avail = desc.above_right_avail;
    memcpy(search_nb.above, input->above, sizeof(search_nb.above));
    memcpy(search_nb.left, input->left_orig, sizeof(search_nb.left));
    rdo_nb = search_nb;
    memcpy(rdo_nb.left, input->left_rec, sizeof(rdo_nb.left));

    imd_search(input->orig, &search_nb, &result->search);

    for (part = 0; part < IMD_NUM_PART; part++) {
        imd_rdo_partition(part, input->orig, &rdo_nb, &result->search, &desc, &result->part[part]);
        if (result->part[part].cost < result->part[best].cost)
            best = part;
    }

    result->partition = best;
    result->cost = result->part[best].cost;
    memcpy(result->modes, result->part[best].modes, sizeof(result->modes));
    memcpy(result->level, result->part[best].level, sizeof(result->level));
    memcpy(result->rec, result->part[best].rec, sizeof(result->rec));
}

static uint64_t pack_samples(const uint8_t *samples)
{
    uint64_t word = 0;
    int i;

    for (i = 0; i < 8; i++)
        word |= (uint64_t)samples[i] << (8 * i);
    return word;
}

void imd_cu_beats(const imd_cu_input *input, uint64_t data[IMD_CU_BEATS])
{
    int beat;

    for (beat = 0; beat < IMD_CU_BEATS; beat++)
        data[beat] = pack_samples(&input->orig[beat >> 1][8 * (beat & 1)]);
}

void imd_rec_beats(const imd_cu_result *result, uint64_t data[IMD_CU_BEATS])
{
    int beat;

    for (beat = 0; beat < IMD_CU_BEATS; beat++)
        data[beat] = pack_samples(&result->rec[beat >> 1][8 * (beat & 1)]);
}

void imd_ec_beats(const imd_cu_result *result, unsigned column, uint64_t data[IMD_EC_BEATS],
                  uint16_t side[IMD_EC_BEATS])
{
    uint64_t header = (uint64_t)result->partition;
    uint16_t column_field = (uint16_t)((column & 0xffu) << 8);
    int beat;
    int j;

    /* header: partition, four modes, cost */
    header |= (uint64_t)(result->modes[0] & 0x3f) << 8;
    if (result->partition != IMD_PART_SQUARE) {
        header |= (uint64_t)(result->modes[1] & 0x3f) << 14;
        header |= (uint64_t)(result->modes[2] & 0x3f) << 20;
        header |= (uint64_t)(result->modes[3] & 0x3f) << 26;
    }
    header |= (uint64_t)result->cost << 32;
    data[0] = header;
    side[0] = (uint16_t)(column_field | 1u);

    /* levels, four a beat */
    for (beat = 0; beat < 64; beat++) {
        uint64_t word = 0;
        unsigned pu = 0;
        for (j = 0; j < 4; j++)
            word |= (uint64_t)(uint16_t)result->level[4 * beat + j] << (16 * j);
        if (result->partition == IMD_PART_HOR)
            pu = (unsigned)(IMD_PU_HOR0 + beat / 16);
        else if (result->partition == IMD_PART_VER)
            pu = (unsigned)(IMD_PU_VER0 + beat / 16);
        data[1 + beat] = word;
        side[1 + beat] = (uint16_t)(column_field | (pu << 2) | 2u | (beat == 63 ? 0x40u : 0u));
    }
}
