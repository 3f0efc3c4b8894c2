#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlm_core_intake.h"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

// one replay word; tag numbers the words of the stream so that every word is told apart
struct word {
    uint32_t tag = 0;
    bool first = false;
    int type = 0;
    int index = 0;
    int records = 0;
    bool header_start = false;
    bool well_formed = true;
};

struct options {
    uint32_t seed = 1;
    int packets = 300;
    bool malformed = false;
    bool stalls = true;
};

std::vector<word> make_stream(const options &o, std::mt19937 &rng)
{
    std::vector<word> stream;
    uint32_t tag = 0;
    auto record = [&](int type, int index, int records, int beats, bool well_formed) {
        for (int b = 0; b < beats; ++b) {
            word w;
            w.tag = ++tag;
            w.first = b == 0 && type != 0;
            w.type = type;
            w.index = index;
            w.records = records;
            w.header_start = b == 0 && type == 1;
            w.well_formed = well_formed;
            stream.push_back(w);
        }
    };
    // a packet cut short or with too many records stated may let the next header be taken ahead
    bool after_good = true;
    for (int p = 0; p < o.packets; ++p) {
        const int data = 1 + int(rng() % 6);
        bool well_formed = true;
        int stated = data;
        int cut_record = -1;
        if (o.malformed) {
            // stray beats, a record cut short, or a header that names too many records
            const int choice = int(rng() % 6);
            if (choice == 0) record(0, 0, 0, 1 + int(rng() % 3), true);
            if (choice == 1) cut_record = int(rng() % (data + 5));
            if (choice == 2) stated = data + 1;
            well_formed = choice == 0 || choice > 2;
        }
        std::vector<std::pair<int, int>> records{{1, 0}, {2, 0}, {2, 1}, {2, 2}, {2, 3}};
        for (int k = 1; k <= data; ++k) records.push_back({3, k});
        for (size_t r = 0; r < records.size(); ++r) {
            const int beats = int(r) == cut_record ? 1 + int(rng() % 79) : 80;
            record(records[r].first, records[r].second, records[r].first == 1 ? stated : 0, beats,
                   r == 0 ? after_good : well_formed);
        }
        after_good = well_formed;
    }
    return stream;
}

class bench {
public:
    explicit bench(const options &o) : options_(o), rng_(o.seed), top_(new Vlm_core_intake) {}

    int run()
    {
        const std::vector<word> stream = make_stream(options_, rng_);
        top_->rst_n = 0;
        top_->in_valid = 0;
        top_->out_ready = 0;
        for (int k = 0; k < 4; ++k) step();
        top_->rst_n = 1;

        size_t head = 0;
        size_t popped = 0;
        long taken = 0;
        bool offering = false;
        std::deque<long> shown_at(stream.size() + 1, -1);
        long limit = long(stream.size()) * 8 + 1000;
        long stream_cycles = 0;

        while (popped < stream.size() && cycle_ < limit) {
            // the fifo keeps its head until it is taken and may run empty between words
            if (!offering && head < stream.size()) offering = !options_.stalls || rng_() % 8 != 0;
            top_->in_valid = offering;
            if (offering) drive(stream[head]);
            top_->out_ready = !options_.stalls || rng_() % 4 != 0;
            top_->clk = 0;
            top_->eval();

            const bool take = offering && top_->in_ready;
            const bool pop = top_->out_valid && top_->out_ready;
            if (pop) {
                const uint32_t tag = top_->out_data[3];
                if (popped >= stream.size() || tag != stream[popped].tag) {
                    fail("word " + std::to_string(popped) + " came out as tag " + std::to_string(tag) + ", expected " +
                         std::to_string(popped < stream.size() ? stream[popped].tag : 0));
                    break;
                }
                if (bool(top_->out_first) != stream[popped].first || top_->out_type != stream[popped].type ||
                    top_->out_index != stream[popped].index)
                    fail("sideband of word " + std::to_string(popped) + " differs");
                shown_at[popped] = cycle_;
                ++popped;
            }
            if (take) {
                const word &w = stream[head];
                // beat 0 of a header leaves the fifo only after the slot controller consumed its copy
                if (w.header_start && w.well_formed && shown_at[head] < 0)
                    fail("header word " + std::to_string(head) + " taken before the slot controller saw it");
                ++taken;
                ++head;
                offering = false;
            }
            const long ahead = taken - long(popped);
            if (ahead > 2) fail(std::to_string(ahead) + " words taken ahead of the slot controller");
            if (!options_.stalls && popped > 0 && popped < stream.size()) ++stream_cycles;

            top_->clk = 1;
            top_->eval();
            ++cycle_;
        }
        if (popped != stream.size()) fail(std::to_string(popped) + " of " + std::to_string(stream.size()) + " words came out");
        if (top_->out_valid) fail("a word is left over at the end");

        std::printf("%zu words, %d packets, %ld cycles\n", stream.size(), options_.packets, cycle_);
        if (!options_.stalls) {
            // each header costs two idle cycles
            const long extra = stream_cycles - long(stream.size());
            std::printf("cycles beyond one a word without stalls: %ld, %.2f a packet\n", extra,
                        double(extra) / options_.packets);
            if (!options_.malformed && extra > 2L * options_.packets) fail("more than two idle cycles a packet");
        }
        top_->final();
        write_coverage(*top_);
        std::printf("%s tb_core_intake, %ld failures\n", failures_ ? "FAIL" : "PASS", failures_);
        return failures_ ? 1 : 0;
    }

private:
    void step()
    {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }

    // the tag in the top 32 bits, a header's data record count in bits 27 to 16
    void drive(const word &w)
    {
        top_->in_data[0] = uint32_t(w.records) << 16;
        top_->in_data[1] = 0;
        top_->in_data[2] = 0;
        top_->in_data[3] = w.tag;
        top_->in_first = w.first;
        top_->in_type = uint8_t(w.type);
        top_->in_index = uint16_t(w.index);
        top_->in_epoch = 0;
        top_->in_flush = 0;
    }

    void fail(const std::string &text)
    {
        if (failures_ < 10) std::printf("FAIL cycle %ld: %s\n", cycle_, text.c_str());
        ++failures_;
    }

    options options_;
    std::mt19937 rng_;
    std::unique_ptr<Vlm_core_intake> top_;
    long cycle_ = 0;
    long failures_ = 0;
};

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    options o;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--seed") && k + 1 < argc) o.seed = uint32_t(std::atol(argv[++k]));
        else if (!std::strcmp(argv[k], "--packets") && k + 1 < argc) o.packets = std::atoi(argv[++k]);
        else if (!std::strcmp(argv[k], "--malformed")) o.malformed = true;
        else if (!std::strcmp(argv[k], "--no-stalls")) o.stalls = false;
    }
    bench b(o);
    return b.run();
}
