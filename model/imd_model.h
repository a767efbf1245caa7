#ifndef IMD_MODEL_H
#define IMD_MODEL_H

#include <stdint.h>

/* sizes */
#define IMD_CU_SIZE 16
#define IMD_CU_SAMPLES 256
#define IMD_NUM_MODES 33
#define IMD_NUM_PU 9
#define IMD_NUM_PART 3
#define IMD_REF_SIDE 32
#define IMD_CU_BEATS 32
#define IMD_EC_BEATS 65

/* modes */
#define IMD_MODE_DC 0
#define IMD_MODE_PLANE 1
#define IMD_MODE_BILINEAR 2
#define IMD_MODE_VERTICAL 12
#define IMD_MODE_HORIZONTAL 24

/* prediction units: 0 square, 1 to 4 horizontal strips, 5 to 8 vertical strips */
#define IMD_PU_SQUARE 0
#define IMD_PU_HOR0 1
#define IMD_PU_VER0 5

/* partitions */
#define IMD_PART_SQUARE 0
#define IMD_PART_HOR 1
#define IMD_PART_VER 2

/* transform shapes (width x height) */
#define IMD_SHAPE_16X16 0
#define IMD_SHAPE_16X4 1
#define IMD_SHAPE_4X16 2

/* descriptor */
typedef struct imd_desc {
    unsigned column;
    unsigned qp;
    unsigned left_avail;
    unsigned above_avail;
    unsigned above_right_avail;
    unsigned below_left_avail;
    unsigned lambda_mant;
    unsigned lambda_exp;
} imd_desc;

uint32_t imd_desc_pack(const imd_desc *desc);
void imd_desc_unpack(uint32_t word, imd_desc *desc);

/* samples around a CU as the engine holds them, above[0] being the corner
   (row -1, column -1) and above[1..32] row -1, columns 0 to 31 */
typedef struct imd_neighbours {
    unsigned left_avail;
    unsigned above_avail;
    unsigned above_right_avail;
    uint8_t above[1 + IMD_REF_SIDE];
    uint8_t left[IMD_CU_SIZE];
} imd_neighbours;

/* PU geometry inside the CU */
void imd_pu_shape(int pu, int *x, int *y, int *width, int *height);
int imd_pu_transform_shape(int pu);
int imd_partition_of_pu(int pu);

/* reference array of one PU after availability and padding.
   corner is EP[0], above[k - 1] is EP[k] for k = 1 to 2 * width,
   left[k - 1] is EP[-k] for k = 1 to 2 * height. */
typedef struct imd_ref {
    int width;
    int height;
    unsigned avail_left;
    unsigned avail_above;
    unsigned avail_above_right;
    unsigned avail_below_left;
    unsigned avail_corner;
    uint8_t corner;
    uint8_t above[IMD_REF_SIDE];
    uint8_t left[IMD_REF_SIDE];
} imd_ref;

/* inner holds the CU samples that earlier strips provide: originals in the
   search, the winning reconstruction so far in RDO */
void imd_ref_build(const imd_neighbours *nb, const uint8_t inner[IMD_CU_SIZE][IMD_CU_SIZE],
                   int pu, imd_ref *ref);

/* EP[index] with the standard's end padding (index clamped to -2h .. 2w) */
int imd_ref_sample(const imd_ref *ref, int index);

/* DC, plane and bilinear parameters of one PU */
typedef struct imd_params {
    int dc;
    int plane_h;
    int plane_v;
    int plane_a;
    int plane_b;
    int plane_c;
    int bilinear_a;
    int bilinear_b;
    int bilinear_c;
    int bilinear_t;
} imd_params;

void imd_params_compute(const imd_ref *ref, imd_params *params);

/* angular step: for an X-axis step (axis 0) k is the row + 1, for a Y-axis
   step (axis 1) k is the column + 1; returns the integer offset and sets the
   1/32 fraction */
int imd_angle_step(int mode, int axis, int k, int *fraction);

/* prediction */
int imd_predict_sample(const imd_ref *ref, const imd_params *params, int mode, int x, int y);
void imd_predict_pu(const imd_ref *ref, const imd_params *params, int mode,
                    uint8_t pred[IMD_CU_SIZE][IMD_CU_SIZE]);

/* rough prediction of the search: the standard's DC, plane, bilinear, vertical
   and horizontal, and one reference sample for every angular sample */
int imd_predict_rough(const imd_ref *ref, const imd_params *params, int mode, int x, int y);
void imd_predict_block4(const imd_ref *ref, const imd_params *params, int mode,
                        int block_x, int block_y, uint8_t pred[4][4]);

/* 4x4 Hadamard SATD, unnormalized sum of absolute transformed differences */
uint32_t imd_satd4x4(const uint8_t orig[4][4], const uint8_t pred[4][4]);

/* rough search over all modes of the nine PUs */
typedef struct imd_search_result {
    uint32_t cost[IMD_NUM_PU][IMD_NUM_MODES];
    int best[IMD_NUM_PU][2];
} imd_search_result;

uint32_t imd_search_pu(const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], const imd_neighbours *nb,
                       int pu, int mode);
void imd_search(const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], const imd_neighbours *nb,
                imd_search_result *result);

/* 1-D stages and transforms on row-major blocks */
void imd_fwd_1d(const int32_t *in, int32_t *out, int points, int shift);
void imd_inv_1d(const int32_t *in, int32_t *out, int points, int shift, int clip_bits);
void imd_fwd_transform(int shape, const int32_t *residual, int32_t *coef);
void imd_inv_transform(int shape, const int32_t *coef, int32_t *residual);

/* secondary transform on the top-left 4x4 coefficients (width is the row pitch) */
int imd_secondary_applies(int mode, int vertical, const imd_ref *ref);
void imd_fwd_secondary(int32_t *coef, int width, int mode, const imd_ref *ref);
void imd_inv_secondary(int32_t *coef, int width, int mode, const imd_ref *ref);

/* quantization, rate estimate and dequantization */
int16_t imd_quant(int32_t coef, int qp, int shape);
void imd_quant_block(const int32_t *coef, int shape, int qp, int16_t *level);
uint32_t imd_level_bits(int16_t level);
uint32_t imd_block_bits(const int16_t *level, int count);
int32_t imd_dequant(int16_t level, int qp, int shape);
void imd_dequant_block(const int16_t *level, int shape, int qp, int32_t *coef);

/* reconstruction, distortion and cost */
void imd_reconstruct(const uint8_t *pred, const int32_t *residual, int count, uint8_t *rec);
uint32_t imd_ssd(const uint8_t *orig, const uint8_t *rec, int count);
uint64_t imd_lambda_times_bits(uint32_t bits, unsigned lambda_mant, unsigned lambda_exp);
uint32_t imd_cost(uint32_t ssd, uint32_t bits, unsigned lambda_mant, unsigned lambda_exp);

/* one RDO candidate: one PU coded with one mode */
typedef struct imd_pu_result {
    int mode;
    uint8_t pred[IMD_CU_SAMPLES];
    int32_t coef[IMD_CU_SAMPLES];
    int16_t level[IMD_CU_SAMPLES];
    int32_t residual[IMD_CU_SAMPLES];
    uint8_t rec[IMD_CU_SAMPLES];
    uint32_t ssd;
    uint32_t bits;
    uint32_t cost;
} imd_pu_result;

/* orig, pred, rec, level are in the PU's own raster order (width x height) */
void imd_code_pu(const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE], const imd_ref *ref, int pu,
                 int mode, const imd_desc *desc, imd_pu_result *result);

/* RDO of one partition: the strip loop, or the square */
typedef struct imd_part_result {
    int modes[4];
    int winner[4];
    uint32_t cost;
    uint32_t strip_cost[4];
    int16_t level[IMD_CU_SAMPLES];
    uint8_t rec[IMD_CU_SIZE][IMD_CU_SIZE];
} imd_part_result;

void imd_rdo_partition(int part, const uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE],
                       const imd_neighbours *nb, const imd_search_result *search,
                       const imd_desc *desc, imd_part_result *result);

/* whole CU */
typedef struct imd_cu_input {
    uint32_t desc;
    uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE];
    uint8_t above[1 + IMD_REF_SIDE];
    uint8_t left_orig[IMD_CU_SIZE];
    uint8_t left_rec[IMD_CU_SIZE];
} imd_cu_input;

typedef struct imd_cu_result {
    imd_search_result search;
    imd_part_result part[IMD_NUM_PART];
    int partition;
    int modes[4];
    uint32_t cost;
    int16_t level[IMD_CU_SAMPLES];
    uint8_t rec[IMD_CU_SIZE][IMD_CU_SIZE];
} imd_cu_result;

void imd_cu(const imd_cu_input *input, imd_cu_result *result);

/* port beats */
void imd_cu_beats(const imd_cu_input *input, uint64_t data[IMD_CU_BEATS]);
void imd_rec_beats(const imd_cu_result *result, uint64_t data[IMD_CU_BEATS]);
void imd_ec_beats(const imd_cu_result *result, unsigned column, uint64_t data[IMD_EC_BEATS],
                  uint16_t side[IMD_EC_BEATS]);

#endif
