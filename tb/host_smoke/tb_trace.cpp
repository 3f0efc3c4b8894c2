#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_trace_top.h"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

struct record {
    int type = 0;
    int index = 0;
    int epoch = 0;
    std::vector<std::array<uint32_t, 4>> beats;
};

struct window {
    int probe = 0;
    int start = 1;
    int length = 1;
};

struct options {
    const char *beats = nullptr;
    const char *words = nullptr;
    std::vector<window> windows;
    int grant_delay = 20;
    unsigned seed = 1;
    long expect_drops = 0;
    bool repeat = false;
};

bool read_beats(const char *path, std::vector<record> &records)
{
    std::ifstream file(path);
    if (!file) {
        std::printf("FAIL cannot open %s\n", path);
        return false;
    }
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream in(line);
        std::string word;
        in >> word;
        if (word == "record") {
            record r;
            in >> r.type >> r.index >> r.epoch;
            records.push_back(r);
            continue;
        }
        if (records.empty() || word.size() != 32) {
            std::printf("FAIL %s: bad beat line\n", path);
            return false;
        }
        std::array<uint32_t, 4> beat{};
        for (int w = 0; w < 4; ++w) beat[size_t(w)] = uint32_t(std::strtoul(word.substr(size_t(8 * (3 - w)), 8).c_str(), nullptr, 16));
        records.back().beats.push_back(beat);
    }
    return !records.empty();
}

class bench {
public:
    bench(const options &o) : options_(o), rng_(o.seed) { top_ = std::make_unique<Vtb_trace_top>(); }

    int run(const std::vector<record> &records);

private:
    void edge();
    void core_edge();
    void mem_edge();
    void core_cycles(long count);
    uint32_t core_access(bool write, int address, uint32_t data);
    uint32_t mem_access(bool write, int address, uint32_t data);
    void fail(const std::string &text)
    {
        ++failures_;
        if (failures_ < 20) std::printf("FAIL %s\n", text.c_str());
    }

    options options_;
    std::mt19937 rng_;
    std::unique_ptr<Vtb_trace_top> top_;
    long time_ = 0, core_cycle_ = 0, mem_cycle_ = 0, failures_ = 0;

    // replay
    const std::vector<record> *records_ = nullptr;
    size_t record_ = 0, beat_ = 0;
    bool feeding_ = false;
    bool taken_ = false;

    // store port 2
    std::map<uint32_t, uint64_t> memory_;
    long grant_wait_ = -1;
    int data_wait_ = 0, data_left_ = 0;
    uint32_t data_address_ = 0;
    bool run_open_ = false;
    uint8_t next_cmd_ready_ = 0, next_wr_ready_ = 0;
};

// core 50 MHz and mem 125 MHz, edges on a 2 ns grid
void bench::edge()
{
    time_ += 2;
    const bool core_rise = time_ % 20 == 0, core_fall = time_ % 20 == 10;
    const bool mem_rise = time_ % 8 == 0, mem_fall = time_ % 8 == 4;
    if (core_fall) top_->core_clk = 0;
    if (mem_fall) top_->mem_clk = 0;
    if (core_fall || mem_fall) top_->eval();
    if (mem_rise) mem_edge();
    if (core_rise) core_edge();
    if (core_rise) top_->core_clk = 1;
    if (mem_rise) top_->mem_clk = 1;
    if (core_rise || mem_rise) top_->eval();
    // inputs for the next mem edge change only after this one
    if (mem_rise) {
        top_->cmd_ready = next_cmd_ready_;
        top_->wr_ready = next_wr_ready_;
    }
    if (core_rise) {
        ++core_cycle_;
        if (feeding_ && top_->replay_valid && taken_) {
            if (++beat_ == 80) {
                beat_ = 0;
                ++record_;
            }
        }
    }
    if (mem_rise) ++mem_cycle_;
}

// sample before the core edge and set the replay inputs for it
void bench::core_edge()
{
    taken_ = top_->replay_valid && top_->replay_ready;
}

void bench::mem_edge()
{
    // words are taken at the edges that see wr_ready
    if (top_->wr_ready) {
        memory_[data_address_++] = top_->wr_data;
        --data_left_;
    }
    const bool accepted = top_->cmd_ready && top_->cmd_valid;
    if (accepted) {
        if (!top_->cmd_write || top_->cmd_bursts != 1) fail("spill run is not a single write burst");
        data_address_ = top_->cmd_addr & ~7u;
        if (data_address_ < 0x600000) fail("spill write below the trace region");
        data_wait_ = 6;
        data_left_ = 8;
        run_open_ = true;
    }

    // inputs for the next edge
    next_cmd_ready_ = 0;
    next_wr_ready_ = 0;
    if (run_open_) {
        if (data_wait_ > 1 && !accepted)
            --data_wait_;
        else if (!accepted && data_left_ > 0)
            next_wr_ready_ = 1;
        if (data_left_ == 0) run_open_ = false;
    } else if (top_->cmd_valid && !accepted) {
        if (grant_wait_ < 0) grant_wait_ = long(rng_() % unsigned(options_.grant_delay + 1));
        if (grant_wait_-- == 0) {
            next_cmd_ready_ = 1;
            grant_wait_ = -1;
        }
    }
}

void bench::core_cycles(long count)
{
    const long end = core_cycle_ + count;
    while (core_cycle_ < end) {
        if (feeding_) {
            const bool more = record_ < records_->size();
            top_->replay_valid = more;
            if (more) {
                const record &r = (*records_)[record_];
                for (int w = 0; w < 4; ++w) top_->replay_data[w] = r.beats[beat_][size_t(w)];
                top_->replay_first = beat_ == 0;
                top_->replay_type = uint8_t(r.type);
                top_->replay_index = uint16_t(r.index);
                top_->replay_epoch = uint8_t(r.epoch);
            }
        }
        const long at = core_cycle_;
        while (core_cycle_ == at) edge();
    }
}

uint32_t bench::core_access(bool write, int address, uint32_t data)
{
    top_->core_reg_request = 1;
    top_->core_reg_write = write;
    top_->core_reg_address = uint8_t(address);
    top_->core_reg_write_data = data;
    core_cycles(1);
    top_->core_reg_request = 0;
    for (int k = 0; k < 4; ++k) {
        const bool ack = top_->core_reg_ack;
        const uint32_t value = top_->core_reg_read_data;
        if (ack) return value;
        core_cycles(1);
    }
    fail("no acknowledge from the core trace registers");
    return 0;
}

uint32_t bench::mem_access(bool write, int address, uint32_t data)
{
    top_->mem_reg_request = 1;
    top_->mem_reg_write = write;
    top_->mem_reg_address = uint8_t(address);
    top_->mem_reg_write_data = data;
    const long at = mem_cycle_;
    while (mem_cycle_ == at) edge();
    top_->mem_reg_request = 0;
    for (int k = 0; k < 4; ++k) {
        if (top_->mem_reg_ack) return top_->mem_reg_read_data;
        const long now = mem_cycle_;
        while (mem_cycle_ == now) edge();
    }
    fail("no acknowledge from the mem trace registers");
    return 0;
}

int bench::run(const std::vector<record> &records)
{
    records_ = &records;
    top_->core_rst_n = 0;
    top_->mem_rst_n = 0;
    top_->replay_valid = 0;
    core_cycles(5);
    top_->core_rst_n = 1;
    top_->mem_rst_n = 1;
    core_cycles(5);

    // windows, then arm them together
    for (const window &w : options_.windows) {
        const int base = 0x40 + 4 * w.probe;
        core_access(true, base, uint32_t(w.start) | uint32_t(w.length) << 16);
        core_access(true, base + 1, options_.repeat ? 3 : 1);
        const uint32_t back = core_access(false, base, 0);
        if (back != (uint32_t(w.start) | uint32_t(w.length) << 16)) fail("window register reads back wrong");
    }
    int mask = 0;
    for (const window &w : options_.windows) mask |= 1 << w.probe;
    core_access(true, 0x50, uint32_t(mask));
    for (const window &w : options_.windows)
        if ((core_access(false, 0x40 + 4 * w.probe + 1, 0) >> 2 & 3) != 1) fail("probe not armed");

    feeding_ = true;
    long idle = 0;
    while (idle < 3000 && core_cycle_ < 2000000) {
        core_cycles(1);
        if (record_ >= records.size()) ++idle;
        if (Verilated::gotFinish()) {
            fail("simulation stopped by an assertion");
            break;
        }
    }
    feeding_ = false;
    top_->replay_valid = 0;

    // wait for the buffers to drain and the last burst to be padded out
    long quiet = 0;
    uint32_t last_pointer = ~0u;
    while (quiet < 4 && core_cycle_ < 3000000) {
        core_cycles(500);
        const uint32_t group = core_access(false, 0x50, 0);
        const uint32_t status = mem_access(false, 0x41, 0);
        const uint32_t pointer = mem_access(false, 0x42, 0);
        const bool empty = (group >> 9 & 1) && (status & 0x3E) == 0;
        quiet = empty && pointer == last_pointer ? quiet + 1 : 0;
        last_pointer = pointer;
    }
    if (quiet < 4) fail("trace did not drain");

    long captured = 0, dropped = 0;
    for (int p = 0; p < 4; ++p) {
        const uint32_t counts = core_access(false, 0x40 + 4 * p + 2, 0);
        const uint32_t state = core_access(false, 0x40 + 4 * p + 1, 0);
        std::printf("probe %d: state %u, %u captured, %u dropped\n", p, state >> 2 & 3, counts & 0xFFFF, counts >> 16);
        captured += counts & 0xFFFF;
        dropped += counts >> 16;
    }
    const uint32_t written = mem_access(false, 0x43, 0);
    std::printf("%u words in the trace region, %u records written, %u cut, %ld core cycles\n", last_pointer,
                written, mem_access(false, 0x44, 0), core_cycle_);
    if (long(written) != captured) fail("records written differ from records captured");
    if (options_.expect_drops && dropped == 0) fail("no record was dropped");
    if (!options_.expect_drops && dropped != 0) fail("records were dropped");

    std::ofstream out(options_.words);
    for (uint32_t a = 0; a < last_pointer; ++a) {
        auto found = memory_.find(0x600000 + a);
        if (found == memory_.end()) {
            fail("trace word " + std::to_string(a) + " never written");
            break;
        }
        char text[24];
        std::snprintf(text, sizeof text, "%016llx\n", (unsigned long long)found->second);
        out << text;
    }
    top_->final();
    write_coverage(*top_);
    std::printf("%s trace bench, %ld failures\n", failures_ ? "FAIL" : "PASS", failures_);
    return failures_ ? 1 : 0;
}

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    options o;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--window") && k + 1 < argc) {
            window w;
            if (std::sscanf(argv[++k], "%d:%d:%d", &w.probe, &w.start, &w.length) != 3) {
                std::printf("FAIL bad window %s\n", argv[k]);
                return 1;
            }
            o.windows.push_back(w);
        } else if (!std::strcmp(argv[k], "--grant-delay") && k + 1 < argc) o.grant_delay = std::atoi(argv[++k]);
        else if (!std::strcmp(argv[k], "--seed") && k + 1 < argc) o.seed = unsigned(std::atoi(argv[++k]));
        else if (!std::strcmp(argv[k], "--expect-drops")) o.expect_drops = 1;
        else if (!std::strcmp(argv[k], "--repeat")) o.repeat = true;
        else if (argv[k][0] == '+') continue;
        else if (!o.beats) o.beats = argv[k];
        else if (!o.words) o.words = argv[k];
    }
    if (!o.beats || !o.words || o.windows.empty()) {
        std::printf("FAIL usage: tb_trace <beats> <words out> --window probe:start:length ... [--grant-delay n] [--repeat]\n");
        return 1;
    }
    std::vector<record> records;
    if (!read_beats(o.beats, records)) return 1;
    bench b(o);
    return b.run(records);
}
