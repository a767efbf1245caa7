#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "Vsearch_top.h"
#include "verilated.h"

extern "C" {
#include "imd_model.h"
}

static uint64_t state;

static uint32_t next_random()
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (uint32_t)(state >> 16);
}

static uint8_t clip(int value)
{
    return value < 0 ? 0 : value > 255 ? 255 : (uint8_t)value;
}

// originals of one CU in one of a few textures, so that every kind of mode can win
static void make_cu(uint8_t orig[16][16], int texture)
{
    int base = next_random() % 256;
    int gx = (int)(next_random() % 17) - 8;
    int gy = (int)(next_random() % 17) - 8;
    int noise = texture == 0 ? 256 : texture == 1 ? 4 : texture == 2 ? 0 : 24;

    for (int y = 0; y < 16; y++) {
        for (int x = 0; x < 16; x++) {
            int value = base + gx * x + gy * y;
            if (texture == 4)
                value = ((x + 2 * y) / 3) % 2 ? 40 : 200;
            if (texture == 5)
                value = (x * 7 + y * 3) % 31 * 8;
            if (noise)
                value += (int)(next_random() % noise) - noise / 2;
            orig[y][x] = clip(value);
        }
    }
}

struct Cu {
    int column;
    unsigned desc;
    imd_neighbours nb;
    uint8_t orig[16][16];
    int read_above;
    int read_right;
};

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    const int lanes = argc > 1 ? atoi(argv[1]) : 8;
    const int cus = argc > 2 ? atoi(argv[2]) : 24;
    const unsigned seed = argc > 3 ? (unsigned)atoi(argv[3]) : 1;
    const int grant_percent = argc > 4 ? atoi(argv[4]) : 100;
    const int late_words = grant_percent < 100;
    const long budget = 4L * ((48 + lanes - 1) / lanes) * 33 + 80;
    Vsearch_top top;
    static uint8_t line[2][16 * 256];
    static Cu cu[256];
    int errors = 0;
    long worst = 0;
    long total = 0;

    state = 0x9e3779b97f4a7c15ull ^ ((uint64_t)seed << 20);

    // CU rows of one engine: columns from first, above line from the row before
    {
        int n = 0;
        int row = 0;
        while (n < cus) {
            int first = (row % 3 == 2) ? 232 : (int)(next_random() % 200);
            int width = (row % 3 == 2) ? 8 : 4 + (int)(next_random() % 8);
            int above = row % 4 != 0;
            uint8_t *above_line = line[row % 2];
            int level = next_random() % 256;
            for (int k = 0; k < 16 * 256; k++) {
                level += (int)(next_random() % 9) - 4;
                above_line[k] = clip(level);
            }
            for (int i = 0; i < width && n < cus; i++, n++) {
                Cu &c = cu[n];
                imd_desc desc;
                memset(&desc, 0, sizeof(desc));
                c.column = first + i;
                desc.column = (unsigned)c.column;
                desc.qp = next_random() % 64;
                desc.left_avail = i > 0;
                desc.above_avail = (unsigned)above;
                desc.above_right_avail = above && c.column < 239 && (next_random() % 6 != 0);
                desc.lambda_mant = next_random() % 1024;
                desc.lambda_exp = next_random() % 16;
                c.desc = imd_desc_pack(&desc);
                make_cu(c.orig, (int)(next_random() % 6));
                c.nb.left_avail = desc.left_avail;
                c.nb.above_avail = desc.above_avail;
                c.nb.above_right_avail = desc.above_right_avail;
                c.nb.above[0] = c.column > 0 ? above_line[16 * c.column - 1] : 0;
                for (int k = 0; k < 32; k++)
                    c.nb.above[1 + k] = above_line[(16 * c.column + k) % (16 * 256)];
                for (int k = 0; k < 16; k++)
                    c.nb.left[k] = i > 0 ? cu[n - 1].orig[k][15] : 0;
                c.read_above = above && !(i > 0 && cu[n - 1].nb.above_right_avail);
                c.read_right = (int)desc.above_right_avail;
            }
            row++;
        }
    }

    // reset
    top.clk = 0;
    top.rst = 1;
    for (int k = 0; k < 4; k++) {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
    }
    top.rst = 0;

    static uint64_t ram[128];
    for (int n = 0; n < cus; n++) {
        Cu &c = cu[n];
        int slot = n % 4;
        imd_search_result want;
        imd_ref square;
        int above_time = !c.read_above ? -1 : late_words ? (int)(next_random() % 40) : 0;
        int right_time = !c.read_right ? -1 : late_words ? (int)(next_random() % 40) : 0;
        int above_flag = 0;
        int right_flag = 0;
        int above_read = 0;
        int right_read = 0;
        int ram_pipe[2] = {-1, -1};
        int line_pipe[2] = {-1, -1};
        long cycles = 0;
        int done = 0;

        imd_search(c.orig, &c.nb, &want);
        imd_ref_build(&c.nb, c.orig, IMD_PU_SQUARE, &square);
        for (int b = 0; b < 32; b++) {
            uint64_t word = 0;
            for (int k = 0; k < 8; k++)
                word |= (uint64_t)c.orig[b >> 1][8 * (b & 1) + k] << (8 * k);
            ram[32 * slot + b] = word;
        }

        top.search_start = 1;
        top.search_slot = slot;
        top.search_desc = c.desc;
        while (!done && cycles < 20000) {
            // port models answer the requests of this cycle
            int ram_grant = top.srch_ram_req && (int)(next_random() % 100) < grant_percent;
            int line_grant = 0;
            if (cycles == above_time)
                above_flag = 1;
            if (cycles == right_time)
                right_flag = 1;
            if (top.line_rd_req && !top.search_start) {
                int col = top.line_rd_col;
                if (col == c.column && c.read_above && !above_read) {
                    line_grant = above_flag;
                } else if (col == c.column + 1 && c.read_right && !right_read) {
                    line_grant = right_flag;
                } else {
                    if (errors++ < 20)
                        printf("MISS cu %d: read of line word %d that is not due\n", n, col);
                    break;
                }
            }
            top.srch_ram_gnt = ram_grant;
            top.line_rd_gnt = line_grant;
            top.srch_ram_rvalid = ram_pipe[1] >= 0;
            if (ram_pipe[1] >= 0) {
                top.srch_ram_rdata = ram[ram_pipe[1]];
            }
            top.line_rd_valid = line_pipe[1] >= 0;
            if (line_pipe[1] >= 0) {
                for (int w = 0; w < 4; w++) {
                    uint32_t value = 0;
                    for (int k = 0; k < 4; k++)
                        value |= (uint32_t)c.nb.above[1 + 16 * line_pipe[1] + 4 * w + k] << (8 * k);
                    top.line_rd_data[w] = value;
                }
            }
            top.eval();
            ram_pipe[1] = ram_pipe[0];
            ram_pipe[0] = ram_grant ? (int)top.srch_ram_addr : -1;
            line_pipe[1] = line_pipe[0];
            line_pipe[0] = -1;
            if (line_grant) {
                if (top.line_rd_col == c.column) {
                    above_read = 1;
                    line_pipe[0] = 0;
                } else {
                    right_read = 1;
                    line_pipe[0] = 1;
                }
            }
            top.clk = 1;
            top.eval();
            top.clk = 0;
            top.search_start = 0;
            top.eval();
            cycles++;
            done = top.search_done;
        }
        if (!done) {
            printf("MISS cu %d: no search_done after %ld cycles\n", n, cycles);
            errors++;
            break;
        }
        if (above_read != c.read_above || right_read != c.read_right) {
            printf("MISS cu %d: line words read %d %d, due %d %d\n", n, above_read, right_read,
                   c.read_above, c.read_right);
            errors++;
        }
        for (int p = 0; p < IMD_NUM_PU; p++) {
            uint32_t word = (uint32_t)(top.search_modes[(12 * p) / 32] >> ((12 * p) % 32));
            if ((12 * p) % 32 > 20)
                word |= (uint32_t)top.search_modes[(12 * p) / 32 + 1] << (32 - (12 * p) % 32);
            int first = word & 63;
            int second = (word >> 6) & 63;
            if (first != want.best[p][0] || second != want.best[p][1]) {
                if (errors++ < 20)
                    printf("MISS cu %d pu %d: modes %d %d, model %d %d (costs %u %u)\n", n, p, first,
                           second, want.best[p][0], want.best[p][1], want.cost[p][want.best[p][0]],
                           want.cost[p][want.best[p][1]]);
            }
        }
        for (int k = 0; k <= 32; k++) {
            int got = (top.search_above[(8 * k) / 32] >> ((8 * k) % 32)) & 0xff;
            int model = k == 0 ? square.corner : square.above[k - 1];
            if (got != model && errors++ < 20)
                printf("MISS cu %d search_above[%d]: %d, model %d\n", n, k, got, model);
        }
        if (cycles > worst)
            worst = cycles;
        total += cycles;
    }
    printf("FIGURE search_lanes %d\n", lanes);
    printf("FIGURE search_cus %d\n", cus);
    printf("FIGURE search_cycles_max %ld\n", worst);
    printf("FIGURE search_cycles_mean %ld\n", total / (cus ? cus : 1));
    printf("FIGURE search_cycles_budget %ld\n", budget);
    printf("FIGURE search_misses %d\n", errors);
    // the cycle budget holds where the ports never stall the search
    if (errors || cus < 20 || (!late_words && worst > budget)) {
        printf("FAIL search lanes %d\n", lanes);
        return 1;
    }
    printf("PASS search lanes %d\n", lanes);
    return 0;
}
