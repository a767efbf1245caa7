#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "imd_model.h"

#define ENGINES 4
#define MAX_WIDTH_CUS 16
#define MAX_HEIGHT_CUS 8
#define MAX_CUS 64
#define MAX_ABOVE_BEATS 256

/* one engine's stream */
typedef struct stream {
    int cus;
    imd_cu_input input[MAX_CUS];
    imd_cu_result result[MAX_CUS];
    int above_beats;
    uint16_t above_tag[MAX_ABOVE_BEATS];
    uint64_t above_data[MAX_ABOVE_BEATS];
} stream;

/* picture window, columns numbered from first_column */
typedef struct picture {
    const char *seed;
    int first_column;
    int width_cus;
    int height_cus;
    int qp[MAX_HEIGHT_CUS][MAX_WIDTH_CUS];
    unsigned lambda_mant[MAX_HEIGHT_CUS][MAX_WIDTH_CUS];
    unsigned lambda_exp[MAX_HEIGHT_CUS][MAX_WIDTH_CUS];
    uint8_t orig[16 * MAX_HEIGHT_CUS][16 * MAX_WIDTH_CUS];
    uint8_t rec[16 * MAX_HEIGHT_CUS][16 * MAX_WIDTH_CUS];
} picture;

static uint64_t random_state;

static void random_seed(const char *name)
{
    uint64_t hash = 1469598103934665603ull;

    while (*name) {
        hash ^= (uint8_t)*name++;
        hash *= 1099511628211ull;
    }
    random_state = hash;
}

static uint32_t random_next(void)
{
    uint64_t z;

    random_state += 0x9e3779b97f4a7c15ull;
    z = random_state;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return (uint32_t)((z ^ (z >> 31)) >> 32);
}

static int random_range(int low, int high)
{
    return low + (int)(random_next() % (uint32_t)(high - low + 1));
}

static int clamp_sample(int value)
{
    return value < 0 ? 0 : value > 255 ? 255 : value;
}

/* lambda = 0.68 x 2^((qp - 11) / 4) in the descriptor's floating form */
static void lambda_for_qp(int qp, unsigned *mant, unsigned *exp)
{
    double lambda16 = 16.0 * 0.68 * pow(2.0, (qp - 11) / 4.0);
    unsigned e = 0;

    while (e < 15 && floor(lambda16 / (double)(1u << e) + 0.5) > 1023.0)
        e++;
    *mant = (unsigned)floor(lambda16 / (double)(1u << e) + 0.5);
    *exp = e;
}

static int triangle(int phase, int period)
{
    int p = ((phase % period) + period) % period;

    return p < period / 2 ? p : period - p;
}

/* one CU area in the pattern given by kind */
static void paint_cu(picture *pic, int row, int col, int kind)
{
    int base = random_range(40, 215);
    int dx = random_range(-12, 12);
    int dy = random_range(-12, 12);
    int period = random_range(3, 12);
    int amplitude = random_range(20, 90);
    int noise = random_range(0, 6);
    int cx = random_range(2, 13);
    int cy = random_range(2, 13);
    int level = random_range(-90, 90);
    int bands[16];
    int x;
    int y;
    int k;

    if (dx == 0 && dy == 0)
        dx = 5;
    for (k = 0; k < 16; k++)
        bands[k] = random_range(-60, 60);

    for (y = 0; y < 16; y++) {
        for (x = 0; x < 16; x++) {
            int value = base;
            int gx = 16 * col + x;
            int gy = 16 * row + y;
            switch (kind) {
            case 0:
                break;
            case 1:
                value += (dx * (x - 8) + dy * (y - 8)) / 2;
                break;
            case 2: {
                int side = (x - cx) * dy - (y - cy) * dx;
                value += side > 6 ? level : side < -6 ? -level : level * side / 6;
                break;
            }
            case 3:
                value += amplitude * triangle(gx * dx + gy * dy, period * 12) / (period * 6) - amplitude / 2;
                break;
            case 4:
                value += random_range(-amplitude / 2, amplitude / 2);
                break;
            case 5:
                value += bands[y / 4 * 4 + (x * 4) / 16] / 2 + bands[y / 4];
                break;
            case 6:
                value += bands[x / 4] + bands[(x / 4) * 4 + y / 4] / 4;
                break;
            default:
                value += ((x / 2 + y / 2) & 1) ? amplitude / 2 : -amplitude / 2;
                break;
            }
            if (noise)
                value += random_range(-noise, noise);
            pic->orig[gy][gx] = (uint8_t)clamp_sample(value);
        }
    }
}

static void paint_flat(picture *pic, int row, int col, int value)
{
    int x;
    int y;

    for (y = 0; y < 16; y++)
        for (x = 0; x < 16; x++)
            pic->orig[16 * row + y][16 * col + x] = (uint8_t)value;
}

static void paint_picture(picture *pic, int kind_override)
{
    int row;
    int col;

    random_seed(pic->seed);
    for (row = 0; row < pic->height_cus; row++)
        for (col = 0; col < pic->width_cus; col++)
            paint_cu(pic, row, col, kind_override >= 0 ? kind_override : random_range(0, 7));
}

static void set_qp_typical(picture *pic, int low, int high)
{
    int row;
    int col;

    for (row = 0; row < pic->height_cus; row++) {
        for (col = 0; col < pic->width_cus; col++) {
            pic->qp[row][col] = random_range(low, high);
            lambda_for_qp(pic->qp[row][col], &pic->lambda_mant[row][col], &pic->lambda_exp[row][col]);
        }
    }
}

static void push_line(stream *out, int column, const uint8_t samples[IMD_CU_SIZE])
{
    int half;
    int k;

    for (half = 0; half < 2; half++) {
        uint64_t word = 0;
        if (out->above_beats >= MAX_ABOVE_BEATS) {
            fprintf(stderr, "imd_vectors: too many row-above beats\n");
            exit(1);
        }
        for (k = 0; k < 8; k++)
            word |= (uint64_t)samples[8 * half + k] << (8 * k);
        out->above_tag[out->above_beats] = (uint16_t)((half << 8) | column);
        out->above_data[out->above_beats] = word;
        out->above_beats++;
    }
}

static void push_word(stream *out, const picture *pic, int row, int col)
{
    push_line(out, pic->first_column + col, &pic->rec[16 * row - 1][16 * col]);
}

static void push_cu(stream *out, const imd_cu_input *input)
{
    if (out->cus >= MAX_CUS) {
        fprintf(stderr, "imd_vectors: too many CUs\n");
        exit(1);
    }
    out->input[out->cus] = *input;
    imd_cu(input, &out->result[out->cus]);
    out->cus++;
}

/* code the whole window in raster order and keep the rows of one engine */
static void encode_picture(picture *pic, int engine, stream *out)
{
    static imd_cu_input input;
    static imd_cu_result result;
    int row;
    int col;
    int k;

    for (row = 0; row < pic->height_cus; row++) {
        int mine = row % ENGINES == engine;
        int previous_above_right = 0;

        for (col = 0; col < pic->width_cus; col++) {
            imd_desc desc;
            int x;
            int y;

            memset(&input, 0, sizeof(input));
            desc.column = (unsigned)(pic->first_column + col);
            desc.qp = (unsigned)pic->qp[row][col];
            desc.left_avail = col > 0;
            desc.above_avail = row > 0;
            desc.above_right_avail = row > 0 && col + 1 < pic->width_cus;
            desc.below_left_avail = 0;
            desc.lambda_mant = pic->lambda_mant[row][col];
            desc.lambda_exp = pic->lambda_exp[row][col];
            input.desc = imd_desc_pack(&desc);

            for (y = 0; y < 16; y++)
                for (x = 0; x < 16; x++)
                    input.orig[y][x] = pic->orig[16 * row + y][16 * col + x];
            if (desc.left_avail && desc.above_avail)
                input.above[0] = pic->rec[16 * row - 1][16 * col - 1];
            for (k = 0; k < 16 && desc.above_avail; k++)
                input.above[1 + k] = pic->rec[16 * row - 1][16 * col + k];
            for (k = 0; k < 16 && desc.above_right_avail; k++)
                input.above[17 + k] = pic->rec[16 * row - 1][16 * col + 16 + k];
            for (k = 0; k < 16 && desc.left_avail; k++) {
                input.left_orig[k] = pic->orig[16 * row + k][16 * col - 1];
                input.left_rec[k] = pic->rec[16 * row + k][16 * col - 1];
            }

            imd_cu(&input, &result);
            for (y = 0; y < 16; y++)
                for (x = 0; x < 16; x++)
                    pic->rec[16 * row + y][16 * col + x] = result.rec[y][x];

            if (!mine)
                continue;
            if (out->cus >= MAX_CUS) {
                fprintf(stderr, "imd_vectors: too many CUs\n");
                exit(1);
            }
            /* each line word is read once: the above word comes from the previous CU's above-right read */
            if (desc.above_avail && !(col > 0 && previous_above_right))
                push_word(out, pic, row, col);
            if (desc.above_right_avail)
                push_word(out, pic, row, col + 1);
            previous_above_right = desc.above_right_avail;
            out->input[out->cus] = input;
            out->result[out->cus] = result;
            out->cus++;
        }
    }
}

static FILE *open_output(const char *folder, const char *name, const char *suffix)
{
    char path[1024];
    FILE *file;

    snprintf(path, sizeof(path), "%s/%s_%s.hex", folder, name, suffix);
    file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "imd_vectors: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "// generated by model/imd_vectors (make vectors); do not edit\n");
    return file;
}

static void close_output(FILE *file)
{
    if (ferror(file) || fclose(file) != 0) {
        fprintf(stderr, "imd_vectors: write error\n");
        exit(1);
    }
}

/* stage results as the unit interfaces carry them: search_modes[107:0], and
   {9'b0, rdo_win_sq, rdo_win_modes[53:0], rdo_cost[95:0]} */
static void write_unit_lines(FILE *search_file, FILE *rdo_file, const imd_cu_result *result)
{
    uint64_t modes = 0;
    int pu;

    fprintf(search_file, "0");
    for (pu = IMD_NUM_PU - 1; pu >= 0; pu--)
        fprintf(search_file, "%03x", (unsigned)((result->search.best[pu][1] << 6) | result->search.best[pu][0]));
    fprintf(search_file, "\n");

    for (pu = 0; pu < IMD_NUM_PU; pu++) {
        int part = imd_partition_of_pu(pu);
        int strip = pu == IMD_PU_SQUARE ? 0 : (pu - 1) % 4;
        modes |= (uint64_t)result->part[part].modes[strip] << (6 * pu);
    }
    modes |= (uint64_t)result->part[IMD_PART_SQUARE].winner[0] << 54;
    fprintf(rdo_file, "%016llx%08x%08x%08x\n", (unsigned long long)modes, result->part[IMD_PART_VER].cost,
            result->part[IMD_PART_HOR].cost, result->part[IMD_PART_SQUARE].cost);
}

static void write_stream(const char *folder, const char *name, const stream *out)
{
    FILE *cu_file = open_output(folder, name, "cu");
    FILE *above_file = open_output(folder, name, "above");
    FILE *rec_file = open_output(folder, name, "rec");
    FILE *ec_file = open_output(folder, name, "ec");
    FILE *count_file = open_output(folder, name, "count");
    FILE *search_file = open_output(folder, name, "search");
    FILE *rdo_file = open_output(folder, name, "rdo");
    int partitions[IMD_NUM_PART] = {0, 0, 0};
    int n;
    int beat;

    for (n = 0; n < out->cus; n++) {
        uint64_t data[IMD_EC_BEATS];
        uint16_t side[IMD_EC_BEATS];
        imd_desc desc;

        imd_desc_unpack(out->input[n].desc, &desc);
        imd_cu_beats(&out->input[n], data);
        for (beat = 0; beat < IMD_CU_BEATS; beat++)
            fprintf(cu_file, "%08x%016llx\n", out->input[n].desc, (unsigned long long)data[beat]);
        imd_rec_beats(&out->result[n], data);
        for (beat = 0; beat < IMD_CU_BEATS; beat++)
            fprintf(rec_file, "%016llx\n", (unsigned long long)data[beat]);
        imd_ec_beats(&out->result[n], desc.column, data, side);
        for (beat = 0; beat < IMD_EC_BEATS; beat++)
            fprintf(ec_file, "%04x%016llx\n", side[beat], (unsigned long long)data[beat]);
        partitions[out->result[n].partition]++;
        write_unit_lines(search_file, rdo_file, &out->result[n]);
    }
    for (n = 0; n < out->above_beats; n++)
        fprintf(above_file, "%04x%016llx\n", out->above_tag[n], (unsigned long long)out->above_data[n]);
    fprintf(count_file, "%x\n%x\n", out->cus, out->above_beats);

    close_output(cu_file);
    close_output(above_file);
    close_output(rec_file);
    close_output(ec_file);
    close_output(count_file);
    close_output(search_file);
    close_output(rdo_file);
    printf("%-10s %3d CUs %4d above beats  square %d  horizontal %d  vertical %d\n", name, out->cus,
           out->above_beats, partitions[0], partitions[1], partitions[2]);
}

static void set_workload(const char *folder)
{
    static picture pic;
    static stream out;

    memset(&pic, 0, sizeof(pic));
    memset(&out, 0, sizeof(out));
    pic.seed = "workload";
    pic.width_cus = 12;
    pic.height_cus = 6;
    paint_picture(&pic, -1);
    set_qp_typical(&pic, 22, 37);
    encode_picture(&pic, 1, &out);
    write_stream(folder, "workload", &out);
}

static void set_qp(const char *folder)
{
    static picture pic;
    static stream out;
    unsigned mant;
    unsigned exp;
    int row;
    int col;

    memset(&pic, 0, sizeof(pic));
    memset(&out, 0, sizeof(out));
    pic.seed = "qp extremes";
    pic.width_cus = 6;
    pic.height_cus = 2;
    paint_picture(&pic, 4);
    for (row = 0; row < 2; row++) {
        lambda_for_qp(0, &mant, &exp);
        pic.qp[row][0] = 0;
        pic.lambda_mant[row][0] = mant;
        pic.lambda_exp[row][0] = exp;
        pic.qp[row][1] = 0;
        pic.lambda_mant[row][1] = 1023;
        pic.lambda_exp[row][1] = 15;
        lambda_for_qp(63, &mant, &exp);
        pic.qp[row][2] = 63;
        pic.lambda_mant[row][2] = mant;
        pic.lambda_exp[row][2] = exp;
        pic.qp[row][3] = 63;
        pic.lambda_mant[row][3] = 1023;
        pic.lambda_exp[row][3] = 15;
        pic.qp[row][4] = 37;
        pic.lambda_mant[row][4] = 0;
        pic.lambda_exp[row][4] = 0;
        lambda_for_qp(51, &mant, &exp);
        pic.qp[row][5] = 51;
        pic.lambda_mant[row][5] = mant;
        pic.lambda_exp[row][5] = exp;
    }
    encode_picture(&pic, 1, &out);

    /* QP 1 to 7, whose scales have bit 14 set */
    memset(&pic, 0, sizeof(pic));
    pic.seed = "qp low scales";
    pic.width_cus = 7;
    pic.height_cus = 2;
    paint_picture(&pic, 4);
    for (row = 0; row < 2; row++)
        for (col = 0; col < 7; col++) {
            pic.qp[row][col] = col + 1;
            lambda_for_qp(col + 1, &pic.lambda_mant[row][col], &pic.lambda_exp[row][col]);
        }
    encode_picture(&pic, 1, &out);

    /* black CUs in a white picture. The plane candidate of their first strips
       takes the inverse secondary transform below -32768, so it saturates. */
    memset(&pic, 0, sizeof(pic));
    pic.width_cus = 4;
    pic.height_cus = 2;
    for (row = 0; row < 2; row++)
        for (col = 0; col < 4; col++) {
            int black = row == 1 && col % 2 == 1;

            paint_flat(&pic, row, col, black ? 0 : 255);
            pic.qp[row][col] = !black ? 22 : col == 1 ? 56 : 40;
            lambda_for_qp(pic.qp[row][col], &pic.lambda_mant[row][col], &pic.lambda_exp[row][col]);
        }
    encode_picture(&pic, 1, &out);
    write_stream(folder, "qp", &out);
}

static void set_single(const char *folder, const char *name, const char *seed, int width_cus, int first_column)
{
    static picture pic;
    static stream out;

    memset(&pic, 0, sizeof(pic));
    memset(&out, 0, sizeof(out));
    pic.seed = seed;
    pic.first_column = first_column;
    pic.width_cus = width_cus;
    pic.height_cus = 2;
    paint_picture(&pic, -1);
    set_qp_typical(&pic, 27, 32);
    encode_picture(&pic, 1, &out);
    write_stream(folder, name, &out);
}

/* the CU that one partition codes exactly, its first PU in the given mode and
   every later strip copying the strip before */
static void paint_exact(const imd_neighbours *nb, int part, int mode, uint8_t orig[IMD_CU_SIZE][IMD_CU_SIZE])
{
    int strips = part == IMD_PART_SQUARE ? 1 : 4;
    int first_pu = part == IMD_PART_SQUARE ? IMD_PU_SQUARE : part == IMD_PART_HOR ? IMD_PU_HOR0 : IMD_PU_VER0;
    int copy_mode = part == IMD_PART_HOR ? IMD_MODE_VERTICAL : IMD_MODE_HORIZONTAL;
    int strip;

    memset(orig, 0, IMD_CU_SAMPLES);
    for (strip = 0; strip < strips; strip++) {
        int pu = first_pu + strip;
        int x0;
        int y0;
        int width;
        int height;
        int x;
        int y;
        imd_ref ref;
        imd_params params;
        uint8_t pred[IMD_CU_SIZE][IMD_CU_SIZE];

        imd_ref_build(nb, orig, pu, &ref);
        imd_params_compute(&ref, &params);
        imd_predict_pu(&ref, &params, strip == 0 ? mode : copy_mode, pred);
        imd_pu_shape(pu, &x0, &y0, &width, &height);
        for (y = 0; y < height; y++)
            for (x = 0; x < width; x++)
                orig[y0 + y][x0 + x] = pred[y][x];
    }
}

/* whether the first PU's prediction changes when E[0] is the given sample */
static int reads_corner(const imd_neighbours *nb, int part, int mode, int corner)
{
    static const uint8_t inner[IMD_CU_SIZE][IMD_CU_SIZE];
    int pu = part == IMD_PART_SQUARE ? IMD_PU_SQUARE : part == IMD_PART_HOR ? IMD_PU_HOR0 : IMD_PU_VER0;
    imd_ref ref;
    imd_params params;
    uint8_t pred[IMD_CU_SIZE][IMD_CU_SIZE];
    uint8_t other[IMD_CU_SIZE][IMD_CU_SIZE];

    imd_ref_build(nb, inner, pu, &ref);
    imd_params_compute(&ref, &params);
    imd_predict_pu(&ref, &params, mode, pred);
    ref.corner = (uint8_t)corner;
    imd_params_compute(&ref, &params);
    imd_predict_pu(&ref, &params, mode, other);
    return memcmp(pred, other, sizeof(pred)) != 0;
}

/* a coarsely coded noise CU, then a CU with only that left neighbour, which the
   given partition codes exactly */
static void push_corner_pair(stream *out, int column, int above_right, int part, int mode)
{
    static picture pic;
    static imd_cu_input left_cu;
    static imd_cu_input input;
    uint8_t line[IMD_CU_SIZE];
    imd_neighbours nb;
    imd_desc desc;
    const imd_cu_result *left_result;
    const imd_cu_result *result;
    int x;
    int y;
    int k;

    memset(line, 0, sizeof(line));
    if (above_right) {
        for (k = 0; k < IMD_CU_SIZE; k++)
            line[k] = (uint8_t)random_range(0, 255);
        push_line(out, column + 1, line);
    }

    memset(&left_cu, 0, sizeof(left_cu));
    memset(&desc, 0, sizeof(desc));
    desc.column = (unsigned)(column - 1);
    desc.qp = 63;
    desc.lambda_mant = 1;
    desc.lambda_exp = 0;
    left_cu.desc = imd_desc_pack(&desc);
    paint_cu(&pic, 0, 0, 4);
    for (y = 0; y < IMD_CU_SIZE; y++)
        for (x = 0; x < IMD_CU_SIZE; x++)
            left_cu.orig[y][x] = pic.orig[y][x];
    push_cu(out, &left_cu);
    left_result = &out->result[out->cus - 1];

    memset(&input, 0, sizeof(input));
    memset(&desc, 0, sizeof(desc));
    desc.column = (unsigned)column;
    desc.qp = 20;
    desc.left_avail = 1;
    desc.above_right_avail = (unsigned)above_right;
    lambda_for_qp(20, &desc.lambda_mant, &desc.lambda_exp);
    input.desc = imd_desc_pack(&desc);
    for (k = 0; k < IMD_CU_SIZE; k++) {
        input.above[1 + IMD_CU_SIZE + k] = line[k];
        input.left_orig[k] = left_cu.orig[k][IMD_CU_SIZE - 1];
        input.left_rec[k] = left_result->rec[k][IMD_CU_SIZE - 1];
    }

    memset(&nb, 0, sizeof(nb));
    nb.left_avail = 1;
    nb.above_right_avail = (unsigned)above_right;
    memcpy(nb.above, input.above, sizeof(nb.above));
    memcpy(nb.left, input.left_rec, sizeof(nb.left));
    paint_exact(&nb, part, mode, input.orig);
    push_cu(out, &input);
    result = &out->result[out->cus - 1];

    /* the search stage's E[0] is the left neighbour's original, and it must give another prediction */
    if (result->partition != part || result->modes[0] != mode || result->cost != 0
        || !reads_corner(&nb, part, mode, input.left_orig[0])) {
        fprintf(stderr, "imd_vectors: the corner CU at column %d is not coded exactly in mode %d from E[0]\n", column, mode);
        exit(1);
    }
}

static void set_edges(const char *folder)
{
    static picture pic;
    static stream out;

    memset(&out, 0, sizeof(out));

    /* right end of a 3,840-sample line */
    memset(&pic, 0, sizeof(pic));
    pic.seed = "edges line end";
    pic.first_column = 236;
    pic.width_cus = 4;
    pic.height_cus = 2;
    paint_picture(&pic, -1);
    set_qp_typical(&pic, 22, 37);
    encode_picture(&pic, 1, &out);

    /* narrow frame, first row and second row */
    memset(&pic, 0, sizeof(pic));
    pic.seed = "edges narrow";
    pic.width_cus = 2;
    pic.height_cus = 6;
    paint_picture(&pic, -1);
    set_qp_typical(&pic, 22, 37);
    encode_picture(&pic, 0, &out);

    memset(&pic, 0, sizeof(pic));
    pic.seed = "edges narrow second";
    pic.width_cus = 2;
    pic.height_cus = 2;
    paint_picture(&pic, -1);
    set_qp_typical(&pic, 22, 37);
    encode_picture(&pic, 1, &out);

    /* first row, left available and above not: the RDO stage takes E[0] from the left reconstruction */
    random_seed("corner left 6");
    push_corner_pair(&out, 40, 1, IMD_PART_SQUARE, 11);
    push_corner_pair(&out, 42, 1, IMD_PART_HOR, 11);
    push_corner_pair(&out, 44, 0, IMD_PART_VER, IMD_MODE_PLANE);

    write_stream(folder, "edges", &out);
}

int main(int argc, char **argv)
{
    const char *folder = argc > 1 ? argv[1] : ".";

    set_workload(folder);
    set_edges(folder);
    set_qp(folder);
    set_single(folder, "single", "single", 1, 7);
    set_single(folder, "single4", "single4", 4, 20);
    /* mode 3 stays the best of the third horizontal strip, and its second mode wins it */
    set_single(folder, "directed", "directed 226", 1, 53);
    return 0;
}
