#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <vector>

#include "Vrdo_top.h"
#include "verilated.h"

struct CuCase {
    uint32_t desc;
    unsigned above[33];
    unsigned left[16];
    unsigned modes[9][2];
    uint64_t orig[32];
    uint32_t cost[3];
    unsigned win_sq;
    unsigned win_modes[9];
    uint64_t levels[4][64];
    uint64_t recs[4][32];
};

static bool read_case(FILE *file, CuCase &c)
{
    if (fscanf(file, "%x", &c.desc) != 1)
        return false;
    for (auto &v : c.above)
        if (fscanf(file, "%x", &v) != 1)
            return false;
    for (auto &v : c.left)
        if (fscanf(file, "%x", &v) != 1)
            return false;
    for (auto &m : c.modes)
        if (fscanf(file, "%u %u", &m[0], &m[1]) != 2)
            return false;
    for (auto &w : c.orig)
        if (fscanf(file, "%lx", &w) != 1)
            return false;
    if (fscanf(file, "%x %x %x %u", &c.cost[0], &c.cost[1], &c.cost[2], &c.win_sq) != 4)
        return false;
    for (auto &m : c.win_modes)
        if (fscanf(file, "%u", &m) != 1)
            return false;
    for (auto &set : c.levels)
        for (auto &w : set)
            if (fscanf(file, "%lx", &w) != 1)
                return false;
    for (auto &set : c.recs)
        for (auto &w : set)
            if (fscanf(file, "%lx", &w) != 1)
                return false;
    return true;
}

static Vrdo_top *top;
static uint64_t cycle;

static void tick()
{
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    cycle++;
}

static void set_wide(uint32_t *words, int bits, int lsb, uint64_t value, int width)
{
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        if (bit >= bits)
            break;
        uint32_t mask = 1u << (bit & 31);
        if ((value >> b) & 1)
            words[bit >> 5] |= mask;
        else
            words[bit >> 5] &= ~mask;
    }
}

static uint32_t get_bits(const uint32_t *words, int lsb, int width)
{
    uint32_t value = 0;
    for (int b = 0; b < width; b++)
        value |= ((words[(lsb + b) >> 5] >> ((lsb + b) & 31)) & 1u) << b;
    return value;
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    const char *path = argc > 1 ? argv[1] : "vectors.txt";
    int stall_percent = argc > 2 ? atoi(argv[2]) : 0;
    unsigned stall_seed = argc > 3 ? (unsigned)atoi(argv[3]) : 7;
    FILE *file = fopen(path, "r");
    int count = 0;

    if (!file || fscanf(file, "%d", &count) != 1) {
        printf("FAIL: cannot read %s\n", path);
        return 1;
    }

    top = new Vrdo_top;
    top->rst = 1;
    top->rdo_start = 0;
    top->rdo_ram_gnt = 0;
    top->rdo_ram_rvalid = 0;
    for (int i = 0; i < 4; i++)
        tick();
    top->rst = 0;
    tick();

    int failed = 0;
    int passed = 0;
    unsigned turn_max = 0;
    unsigned turn_count = 0;
    unsigned turn_hor = 0;
    unsigned turn_ver = 0;
    uint64_t cycles_max = 0;
    uint64_t cycles_total = 0;
    unsigned seed = stall_seed;

    for (int cu = 0; cu < count; cu++) {
        CuCase c;
        if (!read_case(file, c)) {
            printf("FAIL: case %d unreadable\n", cu);
            return 1;
        }

        // inputs, held until done
        unsigned slot = cu & 3;
        top->rdo_slot = slot;
        top->rdo_qp = (c.desc >> 8) & 0x3f;
        top->rdo_lambda = (c.desc >> 18) & 0x3fff;
        top->rdo_avail = ((c.desc >> 14) & 1) | (((c.desc >> 15) & 1) << 1) | (((c.desc >> 16) & 1) << 2);
        for (int k = 0; k < 33; k++)
            set_wide(top->rdo_above.data(), 264, 8 * k, c.above[k], 8);
        for (int k = 0; k < 16; k++)
            set_wide(top->rdo_left.data(), 128, 8 * k, c.left[k], 8);
        for (int p = 0; p < 9; p++) {
            set_wide(top->rdo_modes.data(), 108, 12 * p, c.modes[p][0], 6);
            set_wide(top->rdo_modes.data(), 108, 12 * p + 6, c.modes[p][1], 6);
        }

        std::map<unsigned, uint64_t> levels;
        std::map<unsigned, uint64_t> recs;
        std::map<unsigned, int> level_writes;
        std::map<unsigned, int> rec_writes;
        std::vector<unsigned> turns;
        int errors = 0;
        unsigned read_pipe[2] = {0, 0};
        bool valid_pipe[2] = {false, false};
        uint64_t start = cycle;
        bool done = false;

        top->rdo_start = 1;
        tick();
        top->rdo_start = 0;

        while (!done && cycle - start < 4000) {
            // u_cu_ram model: a grant may be held back, data two cycles on
            top->eval();
            seed = seed * 1103515245u + 12345u;
            bool grant = top->rdo_ram_req && ((seed >> 16) % 100) >= (unsigned)stall_percent;
            top->rdo_ram_gnt = grant;
            top->rdo_ram_rvalid = valid_pipe[1];
            top->rdo_ram_rdata = c.orig[read_pipe[1] & 31];
            top->eval();
            if (top->rdo_lvl_we) {
                unsigned key = (top->rdo_lvl_part << 7) | (top->rdo_lvl_cand << 6) | top->rdo_lvl_word;
                levels[key] = top->rdo_lvl_data;
                level_writes[key]++;
            }
            if (top->rdo_rec_we) {
                unsigned key = (top->rdo_rec_part << 6) | (top->rdo_rec_cand << 5) | top->rdo_rec_word;
                recs[key] = top->rdo_rec_data;
                rec_writes[key]++;
            }
            if (top->rdo_turn_valid)
                turns.push_back(top->rdo_turn);
            if (top->rdo_done)
                done = true;
            if (top->rdo_ram_req && grant && (top->rdo_ram_addr >> 5) != slot) {
                printf("CU %d: read of slot %u\n", cu, top->rdo_ram_addr >> 5);
                errors++;
            }
            read_pipe[1] = read_pipe[0];
            valid_pipe[1] = valid_pipe[0];
            read_pipe[0] = top->rdo_ram_addr;
            valid_pipe[0] = top->rdo_ram_req && grant;
            tick();
        }
        uint64_t cycles = cycle - start;

        if (!done) {
            printf("CU %d: no rdo_done after %lu cycles\n", cu, (unsigned long)cycles);
            errors++;
        }

        // costs, modes, square winner
        for (int p = 0; p < 3; p++) {
            uint32_t got = get_bits(top->rdo_cost.data(), 32 * p, 32);
            if (got != c.cost[p]) {
                if (errors < 8)
                    printf("CU %d: partition %d cost %08x, model %08x\n", cu, p, got, c.cost[p]);
                errors++;
            }
        }
        for (int p = 0; p < 9; p++) {
            uint32_t got = (uint32_t)((top->rdo_win_modes >> (6 * p)) & 0x3f);
            if (got != c.win_modes[p]) {
                if (errors < 8)
                    printf("CU %d: PU %d mode %u, model %u\n", cu, p, got, c.win_modes[p]);
                errors++;
            }
        }
        if (top->rdo_win_sq != c.win_sq) {
            printf("CU %d: square winner %u, model %u\n", cu, top->rdo_win_sq, c.win_sq);
            errors++;
        }

        // every word once, with the model's value
        const unsigned level_part[4] = {0, 0, 1, 2};
        const unsigned level_cand[4] = {0, 1, 0, 0};
        for (int set = 0; set < 4; set++) {
            for (unsigned w = 0; w < 64; w++) {
                unsigned key = (level_part[set] << 7) | (level_cand[set] << 6) | w;
                if (level_writes[key] != 1 || levels[key] != c.levels[set][w]) {
                    if (errors < 8)
                        printf("CU %d: level part %u cand %u word %u written %d times, %016lx, model %016lx\n", cu,
                               level_part[set], level_cand[set], w, level_writes[key], levels[key], c.levels[set][w]);
                    errors++;
                }
            }
            for (unsigned w = 0; w < 32; w++) {
                unsigned key = (level_part[set] << 6) | (level_cand[set] << 5) | w;
                if (rec_writes[key] != 1 || recs[key] != c.recs[set][w]) {
                    if (errors < 8)
                        printf("CU %d: rec part %u cand %u word %u written %d times, %016lx, model %016lx\n", cu,
                               level_part[set], level_cand[set], w, rec_writes[key], recs[key], c.recs[set][w]);
                    errors++;
                }
            }
        }
        if (levels.size() != 256 || recs.size() != 128) {
            printf("CU %d: %zu level words and %zu reconstruction words written\n", cu, levels.size(), recs.size());
            errors++;
        }
        if (turns.size() != 6) {
            printf("CU %d: %zu turnaround reports, 6 expected\n", cu, turns.size());
            errors++;
        }
        for (size_t i = 0; i < turns.size(); i++) {
            unsigned t = turns[i];
            turn_max = t > turn_max ? t : turn_max;
            if (i < 3)
                turn_hor = t > turn_hor ? t : turn_hor;
            else
                turn_ver = t > turn_ver ? t : turn_ver;
            turn_count++;
        }

        cycles_total += cycles;
        cycles_max = cycles > cycles_max ? cycles : cycles_max;
        if (errors) {
            failed++;
            printf("CU %d: FAIL (%d mismatches)\n", cu, errors);
        } else {
            passed++;
        }
        for (int i = 0; i < 3; i++)
            tick();
    }

    printf("cus %d passed %d failed %d\n", count, passed, failed);
    printf("turnaround_max %u over %u strips (horizontal %u, vertical %u)\n", turn_max, turn_count, turn_hor,
           turn_ver);
    printf("rdo_cycles_per_cu mean %.1f max %lu\n", count ? (double)cycles_total / count : 0.0,
           (unsigned long)cycles_max);
    bool pass = failed == 0 && count >= 20 && turn_max <= 28 && turn_count > 0;
    printf("%s\n", pass ? "PASS" : "FAIL");
    delete top;
    return pass ? 0 : 1;
}
