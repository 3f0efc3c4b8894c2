#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>

#include "Vlm_symbol_store.h"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

const int pilot_positions[4] = {11, 25, 39, 53};

uint32_t word_of(uint32_t record, int position, int chain)
{
    return record * 0x01000193u ^ uint32_t(position) * 0x9e3779b9u ^ uint32_t(chain) * 0x85ebca6bu;
}

class bench {
public:
    explicit bench(unsigned seed) : rng_(seed)
    {
        top_ = std::make_unique<Vlm_symbol_store>();
        top_->clk = 0;
        top_->rst_n = 0;
        top_->eval();
        tick();
        tick();
        top_->rst_n = 1;
        tick();
    }

    ~bench()
    {
        top_->final();
        write_coverage(*top_);
    }

    int errors = 0;
    int checked = 0;

    // records into the ring in turn; slot k reads record k-1 on both ports while record k
    // is written and the previous slot's reads of record k-2 run on to their end
    void run(int records, bool planted)
    {
        uint32_t owner[3] = {0, 0, 0};
        for (int k = 0; k < records; ++k) {
            const int buffer = k % 3;
            const int reading = (k + 2) % 3;
            const int tail = (k + 1) % 3;
            int position = 0;
            int pilot = 0;
            int tail_reads = k >= 2 ? 8 : 0;
            while (position < 64 || pilot < 4 || tail_reads > 0) {
                if (position < 64 && rng_() % 4 != 0) {
                    top_->write_valid = 1;
                    top_->write_buffer = unsigned(buffer);
                    top_->write_position = unsigned(position);
                    for (int c = 0; c < 4; ++c) top_->write_data[c] = word_of(uint32_t(k), position, c);
                    ++position;
                }
                int tone_position = -1;
                int pilot_read = -1;
                if (k >= 1 && pilot < 4) {
                    top_->pilot_read_enable = 1;
                    top_->pilot_read_buffer = unsigned(reading);
                    top_->pilot_read_pilot = unsigned(pilot);
                    pilot_read = pilot++;
                } else {
                    pilot = 4;
                }
                if (tail_reads > 0 && rng_() % 2) {
                    tone_position = int(rng_() % 64);
                    top_->tone_read_enable = 1;
                    top_->tone_read_buffer = unsigned(tail);
                    top_->tone_read_position = unsigned(tone_position);
                    --tail_reads;
                } else if (k < 2) {
                    tail_reads = 0;
                }
                tick();
                clear();
                top_->eval();
                if (pilot_read >= 0) check(top_->pilot_read_data, owner[reading], pilot_positions[pilot_read]);
                if (tone_position >= 0) check(top_->tone_read_data, owner[tail], tone_position);
            }
            owner[buffer] = uint32_t(k);
            if (!((top_->buffer_held >> buffer) & 1)) fail("buffer %d not held after its last write", buffer);
            if (k >= 2 && !(planted && k == 3)) release(tail);
        }
    }

private:
    std::mt19937 rng_;
    std::unique_ptr<Vlm_symbol_store> top_;

    template <typename... Args>
    void fail(const char *format, Args... args)
    {
        if (errors < 20) {
            std::printf("FAIL ");
            std::printf(format, args...);
            std::printf("\n");
        }
        ++errors;
    }

    void clear()
    {
        top_->write_valid = 0;
        top_->tone_read_enable = 0;
        top_->pilot_read_enable = 0;
        top_->release_valid = 0;
    }

    void tick()
    {
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
    }

    void release(int buffer)
    {
        top_->release_valid = 1;
        top_->release_buffer = unsigned(buffer);
        tick();
        clear();
        if ((top_->buffer_held >> buffer) & 1) fail("buffer %d still held after its release", buffer);
    }

    void check(const VlWide<4> &data, uint32_t record, int position)
    {
        for (int c = 0; c < 4; ++c) {
            ++checked;
            if (data[c] != word_of(record, position, c))
                fail("record %u position %d chain %d: %08x, expected %08x", record, position, c, data[c],
                     word_of(record, position, c));
        }
    }
};

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unsigned seed = 1;
    bool planted = false;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        if (arg == "--seed" && n + 1 < argc) seed = unsigned(std::strtoul(argv[++n], nullptr, 10));
        else if (arg == "--planted") planted = true;
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            std::printf("usage: tb_store [--seed n] [--planted]\n");
            return 2;
        }
    }
    bench test(seed);
    test.run(planted ? 5 : 40, planted);
    std::printf("%d chain words checked, %d mismatches\n", test.checked, test.errors);
    if (test.checked == 0) {
        std::printf("FAIL nothing was checked\n");
        return 1;
    }
    std::printf("%s\n", test.errors ? "FAIL" : "PASS");
    return test.errors ? 1 : 0;
}
