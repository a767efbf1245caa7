#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>

#include "Vpred_row_top.h"
#include "verilated.h"

extern "C" {
#include "imd_model.h"
}

// cycle of each row input and of pred, counted from the line's cycle t
constexpr int REF_AT = 1;
constexpr int BILINEAR_AT = 2;
constexpr int PLANE_AT = 2;
constexpr int DC_AT = 3;
constexpr int PRED_AT = 4;

// cycle of each parameter output, counted from the references' cycle u
constexpr int PARAMS_BILINEAR_AT = 1;
constexpr int PARAMS_PLANE_AT = 1;
constexpr int PARAMS_DC_AT = 2;
constexpr int PARAMS_LAST = PARAMS_DC_AT > PARAMS_PLANE_AT ? PARAMS_DC_AT : PARAMS_PLANE_AT;

struct Line {
    int pu;
    int mode;
    int column;
    int line;
    int first;
    int wide;
};

struct Unit {
    imd_ref ref;
    imd_params params;
};

static uint64_t state = 0x243f6a8885a308d3ull;

static uint32_t next_random()
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (uint32_t)(state >> 16);
}

static int shape_of(int pu)
{
    return imd_pu_transform_shape(pu);
}

static void make_unit(Unit *unit, int pu)
{
    imd_neighbours nb;
    uint8_t inner[IMD_CU_SIZE][IMD_CU_SIZE];
    int smooth = next_random() % 3;

    nb.left_avail = next_random() % 4 != 0;
    nb.above_avail = next_random() % 4 != 0;
    nb.above_right_avail = nb.above_avail && (next_random() % 2);
    for (int k = 0; k < 1 + IMD_REF_SIDE; k++)
        nb.above[k] = smooth ? (uint8_t)(100 + k * 3 + next_random() % 8) : (uint8_t)next_random();
    for (int k = 0; k < IMD_CU_SIZE; k++)
        nb.left[k] = smooth ? (uint8_t)(200 - k * 5 + next_random() % 8) : (uint8_t)next_random();
    for (int y = 0; y < IMD_CU_SIZE; y++)
        for (int x = 0; x < IMD_CU_SIZE; x++)
            inner[y][x] = (smooth == 2) ? (uint8_t)(x * 15) : (uint8_t)next_random();
    imd_ref_build(&nb, inner, pu, &unit->ref);
    imd_params_compute(&unit->ref, &unit->params);
}

// modes whose taps spread along the line are legal in one direction only
static int column_for(int mode, int pu, int wide)
{
    if (mode <= 2 || mode == 12 || mode == 24)
        return next_random() % 2;
    if (wide && pu >= IMD_PU_HOR0 && pu < IMD_PU_VER0)
        return 0;
    if (wide && pu >= IMD_PU_VER0)
        return 1;
    return (mode >= 13 && mode <= 17) || mode >= 25;
}

static Line random_line(int pu, int wide)
{
    Line l;
    int width = pu == 0 ? 16 : pu < IMD_PU_VER0 ? 16 : 4;
    int height = pu == 0 ? 16 : pu < IMD_PU_VER0 ? 4 : 16;
    int along;

    l.pu = pu;
    l.wide = wide;
    l.mode = next_random() % IMD_NUM_MODES;
    l.column = column_for(l.mode, pu, wide);
    if (wide && pu >= IMD_PU_HOR0 && pu < IMD_PU_VER0)
        l.column = 0;
    if (wide && pu >= IMD_PU_VER0)
        l.column = 1;
    along = l.column ? height : width;
    l.line = next_random() % (l.column ? width : height);
    l.first = wide ? 0 : 4 * (int)(next_random() % (along / 4));
    return l;
}

static void set_ref(VlWide<17> &bus, const imd_ref *ref)
{
    for (int w = 0; w < 17; w++)
        bus[w] = 0;
    for (int k = -32; k <= 32; k++) {
        int bit = 8 * (k + 32);
        bus[bit / 32] |= (uint32_t)imd_ref_sample(ref, k) << (bit % 32);
    }
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Vpred_row_top top;
    const int lines = argc > 1 ? atoi(argv[1]) : 200000;
    std::deque<Line> narrow_queue;
    std::deque<Line> wide_queue;
    static Unit units[2][PRED_AT + 1];
    static Unit params_units[PARAMS_LAST + 1];
    Unit *narrow_unit[PRED_AT + 1] = {};
    Unit *wide_unit[PRED_AT + 1] = {};
    Unit *params_unit[PARAMS_LAST + 1] = {};
    long errors = 0;
    long checked = 0;
    long params_checked = 0;

    top.en = 1;
    top.clk = 0;
    top.eval();
    for (int cycle = 0; cycle < lines + PRED_AT + 1; cycle++) {
        // new unit for each line, so that references and parameters change every cycle
        Unit *narrow_now = &units[0][cycle % (PRED_AT + 1)];
        Unit *wide_now = &units[1][cycle % (PRED_AT + 1)];
        Line narrow_line = random_line(next_random() % IMD_NUM_PU, 0);
        Line wide_line = random_line(next_random() % IMD_NUM_PU, 1);
        Unit *params_now = &params_units[cycle % (PARAMS_LAST + 1)];

        make_unit(narrow_now, narrow_line.pu);
        make_unit(wide_now, wide_line.pu);
        make_unit(params_now, next_random() % IMD_NUM_PU);

        // line
        top.narrow_mode = narrow_line.mode;
        top.narrow_column = narrow_line.column;
        top.narrow_line = narrow_line.line;
        top.narrow_first = narrow_line.first;
        top.narrow_shape = shape_of(narrow_line.pu);
        top.wide_mode = wide_line.mode;
        top.wide_column = wide_line.column;
        top.wide_line = wide_line.line;
        top.wide_first = wide_line.first;
        top.wide_shape = shape_of(wide_line.pu);
        narrow_unit[0] = narrow_now;
        wide_unit[0] = wide_now;

        // references
        if (narrow_unit[REF_AT])
            set_ref(top.narrow_ref, &narrow_unit[REF_AT]->ref);
        if (wide_unit[REF_AT])
            set_ref(top.wide_ref, &wide_unit[REF_AT]->ref);

        // bilinear weight
        if (narrow_unit[BILINEAR_AT])
            top.narrow_bilinear_t = narrow_unit[BILINEAR_AT]->params.bilinear_t & 0x3ff;
        if (wide_unit[BILINEAR_AT])
            top.wide_bilinear_t = wide_unit[BILINEAR_AT]->params.bilinear_t & 0x3ff;

        // plane
        if (narrow_unit[PLANE_AT]) {
            top.narrow_plane_a = narrow_unit[PLANE_AT]->params.plane_a;
            top.narrow_plane_b = narrow_unit[PLANE_AT]->params.plane_b & 0x1fff;
            top.narrow_plane_c = narrow_unit[PLANE_AT]->params.plane_c & 0x1fff;
        }
        if (wide_unit[PLANE_AT]) {
            top.wide_plane_a = wide_unit[PLANE_AT]->params.plane_a;
            top.wide_plane_b = wide_unit[PLANE_AT]->params.plane_b & 0x1fff;
            top.wide_plane_c = wide_unit[PLANE_AT]->params.plane_c & 0x1fff;
        }

        // dc
        if (narrow_unit[DC_AT])
            top.narrow_dc = narrow_unit[DC_AT]->params.dc;
        if (wide_unit[DC_AT])
            top.wide_dc = wide_unit[DC_AT]->params.dc;

        // parameter unit
        set_ref(top.params_ref, &params_now->ref);
        top.params_shape = params_now->ref.width == 16 && params_now->ref.height == 16 ? 0
                         : params_now->ref.height == 4 ? 1 : 2;
        top.params_avail_left = params_now->ref.avail_left;
        top.params_avail_above = params_now->ref.avail_above;
        params_unit[0] = params_now;

        // narrow prediction
        if (narrow_unit[PRED_AT]) {
            const Unit *unit = narrow_unit[PRED_AT];
            const Line &l = narrow_queue.front();
            for (int c = 0; c < 4; c++) {
                int x = l.column ? l.line : l.first + c;
                int y = l.column ? l.first + c : l.line;
                int want = (uint8_t)imd_predict_sample(&unit->ref, &unit->params, l.mode, x, y);
                int got = (top.narrow_pred >> (8 * c)) & 0xff;
                checked++;
                if (want != got && errors++ < 20)
                    printf("MISS N=4 pu %d mode %d column %d line %d first %d c %d: %d, model %d\n",
                           l.pu, l.mode, l.column, l.line, l.first, c, got, want);
            }
            narrow_queue.pop_front();
        }

        // wide prediction
        if (wide_unit[PRED_AT]) {
            const Unit *unit = wide_unit[PRED_AT];
            const Line &l = wide_queue.front();
            for (int c = 0; c < 16; c++) {
                int x = l.column ? l.line : c;
                int y = l.column ? c : l.line;
                if (x >= unit->ref.width || y >= unit->ref.height)
                    continue;
                int want = (uint8_t)imd_predict_sample(&unit->ref, &unit->params, l.mode, x, y);
                int got = (top.wide_pred[c / 4] >> (8 * (c % 4))) & 0xff;
                checked++;
                if (want != got && errors++ < 20)
                    printf("MISS N=16 pu %d mode %d column %d line %d c %d: %d, model %d\n",
                           l.pu, l.mode, l.column, l.line, c, got, want);
            }
            wide_queue.pop_front();
        }

        // parameter outputs
        if (params_unit[PARAMS_BILINEAR_AT]) {
            int want = params_unit[PARAMS_BILINEAR_AT]->params.bilinear_t;
            int got = ((int)top.params_bilinear_t << 22) >> 22;
            params_checked++;
            if (want != got && errors++ < 20)
                printf("MISS bilinear_t %d, model %d\n", got, want);
        }
        if (params_unit[PARAMS_PLANE_AT]) {
            const Unit *unit = params_unit[PARAMS_PLANE_AT];
            const imd_params *p = &unit->params;
            int plane_b = ((int)top.params_plane_b << 19) >> 19;
            int plane_c = ((int)top.params_plane_c << 19) >> 19;
            params_checked++;
            if ((p->plane_a != top.params_plane_a || p->plane_b != plane_b || p->plane_c != plane_c)
                && errors++ < 20)
                printf("MISS plane %dx%d: a %d/%d b %d/%d c %d/%d\n", unit->ref.width, unit->ref.height,
                       top.params_plane_a, p->plane_a, plane_b, p->plane_b, plane_c, p->plane_c);
        }
        if (params_unit[PARAMS_DC_AT]) {
            const Unit *unit = params_unit[PARAMS_DC_AT];
            params_checked++;
            if (unit->params.dc != top.params_dc && errors++ < 20)
                printf("MISS dc %dx%d left %d above %d: %d, model %d\n", unit->ref.width, unit->ref.height,
                       unit->ref.avail_left, unit->ref.avail_above, top.params_dc, unit->params.dc);
        }

        narrow_queue.push_back(narrow_line);
        wide_queue.push_back(wide_line);
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();

        // each slot of units is reused once the line has left the pipeline
        for (int s = PRED_AT; s > 0; s--) {
            narrow_unit[s] = narrow_unit[s - 1];
            wide_unit[s] = wide_unit[s - 1];
        }
        for (int s = PARAMS_LAST; s > 0; s--)
            params_unit[s] = params_unit[s - 1];
    }
    printf("FIGURE pred_row_samples %ld\n", checked);
    printf("FIGURE pred_params_checks %ld\n", params_checked);
    printf("FIGURE pred_row_misses %ld\n", errors);
    if (errors || checked == 0 || params_checked == 0) {
        printf("FAIL pred_row\n");
        return 1;
    }
    printf("PASS pred_row\n");
    return 0;
}
