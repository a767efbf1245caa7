#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>

#include "Vsrch_pred_top.h"
#include "verilated.h"

extern "C" {
#include "imd_model.h"
}

static uint64_t state = 0x13198a2e03707344ull;

static uint32_t next_random()
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (uint32_t)(state >> 16);
}

struct Line {
    int unit;
    int mode;
    int column;
    int line;
    int first;
};

static void set_byte(uint32_t *bus, int byte, int value)
{
    bus[byte / 4] &= ~(0xffu << (8 * (byte % 4)));
    bus[byte / 4] |= (uint32_t)(value & 0xff) << (8 * (byte % 4));
}

// steps of one mode for k = first + 1, first + 1 + stride and so on up to 16, as the array
// broadcasts them
static void set_steps(uint32_t *bus, int mode, int axis, int first, int stride)
{
    for (int i = 0; first + stride * i < 16; i++) {
        int k = first + 1 + stride * i;
        int fraction;
        int whole = mode < 3 ? 0 : imd_angle_step(mode, axis, k, &fraction);
        int nearest = mode < 3 ? 0 : whole + (fraction >= 16);
        int entry = ((whole > 63 ? 63 : whole) << 6) | (nearest > 63 ? 63 : nearest);
        for (int b = 0; b < 12; b++) {
            int bit = 12 * i + b;
            bus[bit / 32] &= ~(1u << (bit % 32));
            bus[bit / 32] |= (uint32_t)((entry >> b) & 1) << (bit % 32);
        }
    }
}

static void tick(Vsrch_pred_top &top)
{
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();
}

// references of one CU as the reference builder presents them
static void load_refs(Vsrch_pred_top &top, const imd_neighbours &nb, const uint8_t orig[16][16])
{
    imd_ref square;
    imd_ref_build(&nb, orig, IMD_PU_SQUARE, &square);
    for (int k = -16; k <= 32; k++)
        set_byte(top.square_ref.data(), k + 16, imd_ref_sample(&square, k));
    for (int s = 0; s < 3; s++) {
        int edge = 4 * s + 3;
        set_byte(top.row_ref.data(), 17 * s, nb.left_avail ? imd_ref_sample(&square, -(edge + 1)) : orig[edge][0]);
        set_byte(top.column_ref.data(), 17 * s, nb.above_avail ? imd_ref_sample(&square, edge + 1) : orig[0][edge]);
        for (int k = 0; k < 16; k++) {
            set_byte(top.row_ref.data(), 17 * s + 1 + k, orig[edge][k]);
            set_byte(top.column_ref.data(), 17 * s + 1 + k, orig[k][edge]);
        }
    }
    top.left_avail = nb.left_avail;
    top.above_avail = nb.above_avail;
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    const int cus = argc > 1 ? atoi(argv[1]) : 40;
    Vsrch_pred_top top;
    long checked = 0;
    int errors = 0;

    top.clk = 0;
    top.rst = 1;
    tick(top);
    tick(top);
    top.rst = 0;

    for (int n = 0; n < cus && errors < 20; n++) {
        imd_neighbours nb;
        uint8_t orig[16][16];
        imd_ref refs[IMD_NUM_PU];
        imd_params params[IMD_NUM_PU];
        int smooth = next_random() % 3;

        // availability cycles through all eight cases, samples are noise or ramps
        nb.left_avail = n & 1;
        nb.above_avail = (n >> 1) & 1;
        nb.above_right_avail = (n >> 2) & 1;
        for (int k = 0; k < 1 + IMD_REF_SIDE; k++)
            nb.above[k] = smooth ? (uint8_t)(30 + k * 7 + next_random() % 8) : (uint8_t)next_random();
        for (int k = 0; k < IMD_CU_SIZE; k++)
            nb.left[k] = smooth ? (uint8_t)(250 - k * 13 + next_random() % 4) : (uint8_t)next_random();
        for (int y = 0; y < 16; y++)
            for (int x = 0; x < 16; x++)
                orig[y][x] = smooth == 2 ? (uint8_t)(255 - 16 * y + x) : (uint8_t)next_random();
        for (int p = 0; p < IMD_NUM_PU; p++) {
            imd_ref_build(&nb, orig, p, &refs[p]);
            imd_params_compute(&refs[p], &params[p]);
        }

        load_refs(top, nb, orig);
        top.search_start = 1;
        tick(top);
        top.search_start = 0;
        top.refs_ready = 1;
        tick(top);
        top.refs_ready = 0;
        int wait = 0;
        while (!top.params_ready && wait < 1000) {
            tick(top);
            wait++;
        }
        if (!top.params_ready) {
            printf("MISS cu %d: no params_ready\n", n);
            errors++;
            break;
        }

        // every line of every mode of every unit, in the directions that the lanes use
        std::deque<Line> flight;
        auto check = [&]() {
            Line want = flight.front();
            flight.pop_front();
            for (int c = 0; c < 4; c++) {
                int x = want.column ? want.line : want.first + c;
                int y = want.column ? want.first + c : want.line;
                int model = imd_predict_rough(&refs[want.unit], &params[want.unit], want.mode, x, y);
                int got = (top.pred >> (8 * c)) & 0xff;
                checked++;
                if (got != model && errors++ < 20)
                    printf("MISS cu %d unit %d mode %d x %d y %d: %d, model %d\n", n, want.unit, want.mode, x, y,
                           got, model);
            }
        };
        for (int p = 0; p < IMD_NUM_PU; p++) {
            int width = refs[p].width;
            int height = refs[p].height;
            for (int mode = 0; mode < IMD_NUM_MODES; mode++) {
                int column = (mode >= 13 && mode <= 17) || mode >= 25;
                int lines = column ? width : height;
                int along = column ? height : width;
                for (int line = 0; line < lines; line++) {
                    for (int first = 0; first < along; first += 4) {
                        top.unit = p;
                        top.mode = mode;
                        top.column = column;
                        top.line = line;
                        top.first = first;
                        uint32_t main_bus[2] = {0, 0};
                        set_steps(main_bus, mode, column, line % 4, 4);
                        top.main_steps = (uint64_t)main_bus[1] << 32 | main_bus[0];
                        set_steps(top.cross_steps.data(), mode, !column, 0, 1);
                        flight.push_back(Line{p, mode, column, line, first});
                        tick(top);
                        if (flight.size() == 5)
                            check();
                    }
                }
            }
        }
        while (!flight.empty()) {
            tick(top);
            check();
        }
    }
    printf("FIGURE srch_pred_samples %ld\n", checked);
    printf("FIGURE srch_pred_misses %d\n", errors);
    if (errors || checked == 0) {
        printf("FAIL srch_pred\n");
        return 1;
    }
    printf("PASS srch_pred\n");
    return 0;
}
