#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vlm_core.h"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

struct record {
    int type = 0;
    int index = 0;
    int epoch = 0;
    std::vector<std::array<uint32_t, 4>> beats;
};

struct options {
    const char *beats = nullptr;
    const char *dump = nullptr;
    const char *probe3 = nullptr;
    int gaps = 0;
    long spacing = 0;
    long first_tone = -1;
    long full_at = -1;
    long reset_at = -1;
    int budget = 220;
    long timeout = 2000000;
};

template <typename T> uint64_t bits(const T &wide, int lsb, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; ++b) {
        const int at = lsb + b;
        if ((wide[at / 32] >> (at % 32)) & 1u) value |= uint64_t(1) << b;
    }
    return value;
}

uint64_t bits(uint64_t word, int lsb, int width)
{
    return (word >> lsb) & ((width == 64) ? ~uint64_t(0) : ((uint64_t(1) << width) - 1));
}

bool read_beats(const char *path, std::vector<record> &records)
{
    std::ifstream file(path);
    if (!file) {
        std::printf("FAIL cannot open %s\n", path);
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        std::istringstream in(line);
        std::string word;
        in >> word;
        if (word == "record") {
            record r;
            if (!(in >> r.type >> r.index >> r.epoch)) {
                std::printf("FAIL %s:%d: bad record line\n", path, number);
                return false;
            }
            records.push_back(r);
            continue;
        }
        if (records.empty() || word.size() != 32) {
            std::printf("FAIL %s:%d: bad beat line\n", path, number);
            return false;
        }
        std::array<uint32_t, 4> beat{};
        for (int w = 0; w < 4; ++w) {
            char *end = nullptr;
            const std::string part = word.substr(size_t(8 * (3 - w)), 8);
            beat[size_t(w)] = uint32_t(std::strtoul(part.c_str(), &end, 16));
            if (*end != '\0') {
                std::printf("FAIL %s:%d: bad hex\n", path, number);
                return false;
            }
        }
        records.back().beats.push_back(beat);
    }
    for (const record &r : records)
        if (r.beats.size() != 80) {
            std::printf("FAIL %s: a record has %zu beats\n", path, r.beats.size());
            return false;
        }
    if (records.empty()) {
        std::printf("FAIL %s holds no records\n", path);
        return false;
    }
    return true;
}

std::string hex(int64_t value, int width)
{
    char text[32];
    const uint64_t mask = width == 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
    std::snprintf(text, sizeof text, "%0*llx", (width + 3) / 4, (unsigned long long)(uint64_t(value) & mask));
    return text;
}

// records are kept per tag and packet sequence number, the weight records by their frame's
// and the probe records by the sequence number the core gives with each record, and written by
// packet at the end
struct packet_info {
    int sequence = 0;
    int records = 0;
};

class dump_out {
public:
    void define(const std::string &tag, const std::string &format, int count)
    {
        definitions_.push_back("def " + tag + " " + format + " " + std::to_string(count));
        tags_.push_back(tag);
    }

    void write(int sequence, const std::string &tag, int symbol, int index, int channel,
               const std::vector<uint64_t> &words, int width)
    {
        std::string line = tag;
        line += " " + std::to_string(symbol);
        line += index < 0 ? " -" : " " + std::to_string(index);
        line += channel < 0 ? " -" : " " + std::to_string(channel);
        for (uint64_t w : words) line += " " + hex(int64_t(w), width);
        lines_[tag][sequence].push_back(line);
    }

    // weight records go with the sequence number of their frame
    void weight(int sequence, int tag, int index, int stream, const std::vector<uint64_t> &words)
    {
        std::string line = "weight_w " + std::to_string(tag) + " " + std::to_string(index) + " " + std::to_string(stream);
        for (uint64_t w : words) line += " " + hex(int64_t(w), 16);
        frame_lines_.push_back(line);
    }

    void frame_done(int sequence)
    {
        for (std::string &line : frame_lines_) weights_[sequence].push_back(line);
        frame_lines_.clear();
    }

    void frame_lost() { frame_lines_.clear(); }

    void drop(int sequence)
    {
        weights_.erase(sequence);
        for (auto &tag : lines_) tag.second.erase(sequence);
    }

    // records under a sequence number that no packet of the list has go under their own packet
    // lines at the end, where the comparison with the model fails on them
    bool save(const char *path, const std::vector<packet_info> &packets)
    {
        std::FILE *file = std::fopen(path, "w");
        if (!file) return false;
        for (const std::string &d : definitions_) std::fprintf(file, "%s\n", d.c_str());
        std::set<int> sequences;
        for (auto &left : weights_) sequences.insert(left.first);
        for (auto &tag : lines_)
            for (auto &left : tag.second) sequences.insert(left.first);
        std::vector<int> order;
        for (const packet_info &p : packets) {
            order.push_back(p.sequence);
            sequences.erase(p.sequence);
        }
        order.insert(order.end(), sequences.begin(), sequences.end());
        for (int sequence : order) {
            std::fprintf(file, "packet %d\n", sequence);
            for (const std::string &line : weights_[sequence]) std::fprintf(file, "%s\n", line.c_str());
            for (const std::string &tag : tags_)
                for (const std::string &line : lines_[tag][sequence]) std::fprintf(file, "%s\n", line.c_str());
        }
        std::fclose(file);
        return true;
    }

private:
    std::vector<std::string> definitions_;
    std::vector<std::string> tags_;
    std::map<std::string, std::map<int, std::vector<std::string>>> lines_;
    std::vector<std::string> frame_lines_;
    std::map<int, std::vector<std::string>> weights_;
};

class bench {
public:
    bench(const options &o, dump_out &dump, dump_out &probe3, const std::vector<packet_info> &packets)
        : options_(o), dump_(dump), probe3_(probe3), top_(new Vlm_core)
    {
        packets_ = packets;
        for (const packet_info &p : packets)
            for (int tag = 1; tag <= p.records + 1; ++tag) expected_frames_.push_back({p.sequence, tag});
    }

    const std::vector<int> &dropped() const { return dropped_; }

    int run(const std::vector<record> &records);

private:
    void cycle();
    void sample();

    options options_;
    dump_out &dump_;
    dump_out &probe3_;
    std::unique_ptr<Vlm_core> top_;
    std::mt19937 rng_{1};
    std::set<int> fed_;
    long cycle_ = 0;
    long failures_ = 0;

    // weight fifo parse
    std::vector<std::pair<int, int>> expected_frames_;
    std::map<int, int> frames_of_;
    std::vector<packet_info> packets_;
    std::vector<int> dropped_;
    bool in_frame_ = false;
    int frame_tag_ = 0;
    int frame_sequence_ = -1;
    std::vector<uint32_t> elements_;
    int tone_ = 0;
    long frames_ = 0;
    long tones_ = 0;

    // deadline
    std::map<long, long> issued_;
    long latency_min_ = 1L << 40, latency_max_ = 0;
    long last_first_issue_ = -1;
    // tag and port cycle of beat 0 of every record that sends weights, in slot order
    std::deque<std::pair<int, long>> arrivals_;
    long front_min_ = 1L << 40, front_max_ = 0;
    int last_tag_ = 0;
    static constexpr long slot_budget = 352;
    long slot_min_ = 1L << 40, slot_max_ = 0;

    void fail(const std::string &text)
    {
        if (failures_ < 20) std::printf("FAIL cycle %ld: %s\n", cycle_, text.c_str());
        ++failures_;
    }
    void entry(uint64_t value);
};

void bench::cycle()
{
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
    sample();
}

void bench::entry(uint64_t value)
{
    const int kind = int(value >> 32);
    const uint32_t payload = uint32_t(value);
    if (kind == 0) {
        if (in_frame_) fail("frame start inside a frame of tag " + std::to_string(frame_tag_));
        in_frame_ = true;
        frame_tag_ = int(payload >> 16);
        frame_sequence_ = int(payload & 0xFFFF);
        while (size_t(frames_) < expected_frames_.size() &&
               std::find(dropped_.begin(), dropped_.end(), expected_frames_[size_t(frames_)].first) != dropped_.end())
            expected_frames_.erase(expected_frames_.begin() + frames_);
        if (size_t(frames_) >= expected_frames_.size())
            fail("an extra frame, tag " + std::to_string(frame_tag_));
        else if (expected_frames_[size_t(frames_)] != std::make_pair(frame_sequence_, frame_tag_))
            fail("frame " + std::to_string(frames_) + " has sequence " + std::to_string(frame_sequence_) + " and tag " +
                 std::to_string(frame_tag_) + ", expected " + std::to_string(expected_frames_[size_t(frames_)].first) +
                 " and " + std::to_string(expected_frames_[size_t(frames_)].second));
        tone_ = 0;
        elements_.clear();
        return;
    }
    if (kind != 1 || !in_frame_) {
        fail("weight entry outside a frame");
        return;
    }
    elements_.push_back(payload);
    if (elements_.size() < 16) return;
    for (int s = 0; s < 4; ++s) {
        std::vector<uint64_t> words;
        for (int r = 0; r < 4; ++r) {
            words.push_back(elements_[size_t(4 * s + r)] >> 16);
            words.push_back(elements_[size_t(4 * s + r)] & 0xFFFF);
        }
        dump_.weight(frame_sequence_, frame_tag_, tone_, s, words);
    }
    elements_.clear();
    ++tones_;
    if (++tone_ == 56) {
        in_frame_ = false;
        ++frames_;
        dump_.frame_done(frame_sequence_);
        ++frames_of_[frame_sequence_];
    }
}

void bench::sample()
{
    // weight fifo
    for (int i = 0; i < 4; ++i)
        if ((top_->weight_valid >> i) & 1) entry(bits(top_->weight_data, 34 * i, 34));

    // n+2 timestamps
    if (top_->tone_issue_valid) {
        const long key = (long(top_->tone_issue_tag) << 6) | top_->tone_issue_index;
        issued_[key] = cycle_;
        // data slots of one packet, back to back, must keep the slot budget
        if (top_->tone_issue_index == 0) {
            const int tag = top_->tone_issue_tag;
            if (arrivals_.empty() || arrivals_.front().first != tag) {
                fail("first tone of the slot tagged " + std::to_string(tag) + " has no record");
            } else {
                // beat 0 on the port to the first tone, for the slots that re-encode
                if (tag >= 3) {
                    front_min_ = std::min(front_min_, cycle_ - arrivals_.front().second);
                    front_max_ = std::max(front_max_, cycle_ - arrivals_.front().second);
                }
                arrivals_.pop_front();
            }
            if (last_first_issue_ >= 0 && tag == last_tag_ + 1 && tag >= 3) {
                const long length = cycle_ - last_first_issue_;
                slot_min_ = std::min(slot_min_, length);
                slot_max_ = std::max(slot_max_, length);
                if (!options_.gaps && options_.spacing <= slot_budget && length > slot_budget)
                    fail("slot tagged " + std::to_string(tag) + " began " + std::to_string(length) +
                         " cycles after the last, more than the slot budget of 352");
            }
            last_first_issue_ = cycle_;
            last_tag_ = tag;
        }
    }
    if (top_->tone_done_valid) {
        const long key = (long(top_->tone_done_tag) << 6) | top_->tone_done_index;
        auto found = issued_.find(key);
        if (found == issued_.end()) {
            fail("weights of a tone that was not issued");
        } else {
            const long latency = cycle_ - found->second;
            latency_min_ = std::min(latency_min_, latency);
            latency_max_ = std::max(latency_max_, latency);
            if (latency > options_.budget)
                fail("tone " + std::to_string(top_->tone_done_index) + " of tag " + std::to_string(top_->tone_done_tag) +
                     " took " + std::to_string(latency) + " cycles");
            issued_.erase(found);
        }
    }

    // probes as dump records
    if (top_->probe0_valid) {
        const int sequence = top_->probe0_sequence;
        const int symbol = int(bits(top_->probe0_data, 118, 12));
        const int index = int(bits(top_->probe0_data, 112, 6));
        for (int s = 0; s < 4; ++s)
            dump_.write(sequence, "remod_x", symbol, index, s,
                        {bits(top_->probe0_data, 28 * s + 14, 14), bits(top_->probe0_data, 28 * s, 14)}, 14);
    }
    if (top_->probe1_valid) {
        const int sequence = top_->probe1_sequence;
        const int symbol = int(bits(top_->probe1_data, 582, 12));
        if (!top_->probe1_kind) {
            std::vector<uint64_t> words;
            for (int c = 0; c < 4; ++c) {
                words.push_back(bits(top_->probe1_data, 32 * c + 16, 16));
                words.push_back(bits(top_->probe1_data, 32 * c, 16));
            }
            dump_.write(sequence, "corr_y", symbol, int(bits(top_->probe1_data, 576, 6)), -1, words, 16);
        } else {
            for (int r = 0; r < 4; ++r) {
                std::vector<uint64_t> words;
                for (int w = 0; w < 6; ++w) words.push_back(bits(top_->probe1_data, 96 * w + 24 * r, 24));
                dump_.write(sequence, "loop_state", symbol, -1, r, words, 24);
            }
        }
    }
    if (top_->probe2_valid) {
        const int sequence = top_->probe2_sequence;
        const int symbol = int(bits(top_->probe2_data, 710, 12));
        if (!top_->probe2_kind) {
            std::vector<uint64_t> words;
            for (int c = 0; c < 4; ++c) {
                words.push_back(bits(top_->probe2_data, 576 + 32 * c + 16, 16));
                words.push_back(bits(top_->probe2_data, 576 + 32 * c, 16));
            }
            dump_.write(sequence, "lms_e", symbol, int(bits(top_->probe2_data, 704, 6)), -1, words, 16);
        } else {
            dump_.write(sequence, "lms_step", symbol, -1, -1, {bits(top_->probe2_data, 704, 3)}, 8);
            std::vector<uint64_t> words;
            for (int w = 3; w >= 0; --w) words.push_back(bits(top_->probe2_data, 576 + 32 * w, 32));
            dump_.write(sequence, "track_power", symbol, -1, -1, words, 32);
        }
    }
    if (top_->probe3_valid && top_->probe3_kind) {
        const int sequence = top_->probe3_sequence;
        const int tag = int(bits(top_->probe3_data, 518, 13));
        dump_.write(sequence, "weight_noise", tag, -1, -1, {bits(top_->probe3_data, 480, 32)}, 32);
        dump_.write(sequence, "weight_sigma", tag, -1, -1, {bits(top_->probe3_data, 464, 16)}, 16);
    }
    if (top_->probe3_valid && !top_->probe3_kind) {
        const int tag = int(bits(top_->probe3_data, 518, 13));
        const int index = int(bits(top_->probe3_data, 512, 6));
        for (int s = 0; s < 4; ++s) {
            std::vector<uint64_t> words;
            for (int r = 0; r < 4; ++r) {
                words.push_back(bits(top_->probe3_data, 32 * (4 * s + r) + 16, 16));
                words.push_back(bits(top_->probe3_data, 32 * (4 * s + r), 16));
            }
            probe3_.write(top_->probe3_sequence, "weight_w", tag, index, s, words, 16);
        }
    }
}

int bench::run(const std::vector<record> &records)
{
    top_->rst_n = 0;
    top_->replay_valid = 0;
    top_->weight_full = 0;
    for (int k = 0; k < 5; ++k) cycle();
    top_->rst_n = 1;

    size_t r = 0, b = 0;
    long idle = 0;
    bool holding = false;
    long offered_at = -1;
    while (cycle_ < options_.timeout) {
        const bool more = r < records.size();
        bool offer = more;
        // a beat once offered stays until it is taken, as the replay fifo holds it
        if (options_.gaps && more && !holding && rng_() % 4 == 0) offer = false;
        if (options_.spacing && more && !holding && b == 0 && cycle_ < long(r) * options_.spacing) offer = false;
        top_->replay_valid = offer;
        if (offer && b == 0 && offered_at < 0) {
            offered_at = cycle_;
            const record &rec = records[r];
            if (rec.type == 2 && rec.index == 3) arrivals_.push_back({1, cycle_});
            if (rec.type == 3) arrivals_.push_back({rec.index + 1, cycle_});
        }
        if (more) {
            const record &rec = records[r];
            for (int w = 0; w < 4; ++w) top_->replay_data[w] = rec.beats[b][size_t(w)];
            top_->replay_first = b == 0;
            top_->replay_type = uint8_t(rec.type);
            top_->replay_index = uint16_t(rec.index);
            top_->replay_epoch = uint8_t(rec.epoch);
        }
        top_->replay_flush = 0;
        top_->weight_full = options_.full_at >= 0 && cycle_ >= options_.full_at && cycle_ < options_.full_at + 200;

        // a core reset drops the packet in process and everything in flight, and replay
        // resumes at the next packet, offered in the first cycle after the reset
        if (cycle_ == options_.reset_at) {
            top_->rst_n = 0;
            top_->replay_valid = 0;
            for (int k = 0; k < 4; ++k) cycle();
            for (const packet_info &p : packets_)
                if (fed_.count(p.sequence) && frames_of_[p.sequence] < p.records + 1) dropped_.push_back(p.sequence);
            while (r < records.size() && (b != 0 || records[r].type != 1)) {
                b = 0;
                if (records[r].type == 1) {
                    const int sequence = int(records[r].beats[0][1] & 0xFFFF);
                    if (std::find(dropped_.begin(), dropped_.end(), sequence) == dropped_.end())
                        dropped_.push_back(sequence);
                }
                ++r;
            }
            for (int sequence : dropped_) {
                dump_.drop(sequence);
                probe3_.drop(sequence);
            }
            in_frame_ = false;
            elements_.clear();
            dump_.frame_lost();
            issued_.clear();
            arrivals_.clear();
            holding = false;
            offered_at = -1;
            top_->rst_n = 1;
            std::printf("reset at cycle %ld, resumed at record %zu\n", cycle_, r);
            continue;
        }
        top_->clk = 0;
        top_->eval();
        const bool taken = offer && top_->replay_ready;
        holding = offer && !taken;
        // beat 0 of a header stays in the fifo until the slot controller has seen it, so that
        // a core reset finds the packet there whole
        if (taken && b == 0 && records[r].type == 1 && offered_at == cycle_)
            fail("header of record " + std::to_string(r) + " taken in its first cycle on the port, ahead of the slot controller");
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        sample();
        if (taken && b == 0 && records[r].type == 1) fed_.insert(int(records[r].beats[0][1] & 0xFFFF));
        if (taken && b == 0) offered_at = -1;
        if (taken && ++b == 80) {
            b = 0;
            ++r;
        }
        if (!more) {
            if (++idle > 3000) break;
        }
        if (Verilated::gotFinish()) {
            fail("simulation stopped by an assertion");
            break;
        }
    }
    if (r < records.size()) fail("replay not drained: " + std::to_string(r) + " of " + std::to_string(records.size()));
    if (in_frame_) fail("a frame is incomplete at the end");
    while (size_t(frames_) < expected_frames_.size() &&
           std::find(dropped_.begin(), dropped_.end(), expected_frames_[size_t(frames_)].first) != dropped_.end())
        expected_frames_.erase(expected_frames_.begin() + frames_);
    if (size_t(frames_) != expected_frames_.size())
        fail(std::to_string(frames_) + " frames of " + std::to_string(expected_frames_.size()));
    if (!issued_.empty()) fail(std::to_string(issued_.size()) + " issued tones never reached the weight fifo");

    std::printf("%ld frames, %ld tones, %ld slots, %ld cycles\n", frames_, tones_, long(top_->slot_count), cycle_);
    std::printf("tone issue to weight fifo: %ld to %ld cycles, smallest margin to the %d-cycle budget %ld cycles\n",
                latency_min_, latency_max_, options_.budget, options_.budget - latency_max_);
    std::printf("data slots %ld to %ld cycles\n", slot_min_, slot_max_);
    std::printf("beat 0 of a data record on the replay port to the slot's first tone: %ld to %ld cycles\n",
                front_min_, front_max_);
    if (options_.first_tone >= 0 && front_max_ > options_.first_tone)
        fail("a slot's first tone came " + std::to_string(front_max_) + " cycles after beat 0, more than " +
             std::to_string(options_.first_tone));
    std::printf("step stall %d cycles, weight overflow %d (%d writes), packet drops %d, mode error %d\n",
                int(top_->step_stall_max), int(top_->weight_overflow), int(top_->weight_overflow_count),
                int(top_->packet_drop_count), int(top_->mode_error));
    if (options_.full_at >= 0 && !top_->weight_overflow) fail("a full weight fifo was not flagged");
    if (options_.full_at < 0 && top_->weight_overflow) fail("weight overflow flagged");
    if (top_->packet_drop_count) fail("packets dropped");
    top_->final();
    write_coverage(*top_);
    std::printf("%s bench, %ld failures\n", failures_ ? "FAIL" : "PASS", failures_);
    return failures_ ? 1 : 0;
}

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    options o;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--gaps")) o.gaps = 1;
        else if (!std::strcmp(argv[k], "--full-at") && k + 1 < argc) o.full_at = std::atol(argv[++k]);
        else if (!std::strcmp(argv[k], "--budget") && k + 1 < argc) o.budget = std::atoi(argv[++k]);
        else if (!std::strcmp(argv[k], "--spacing") && k + 1 < argc) o.spacing = std::atol(argv[++k]);
        else if (!std::strcmp(argv[k], "--first-tone") && k + 1 < argc) o.first_tone = std::atol(argv[++k]);
        else if (!std::strcmp(argv[k], "--reset-at") && k + 1 < argc) o.reset_at = std::atol(argv[++k]);
        else if (!std::strcmp(argv[k], "--probe3") && k + 1 < argc) o.probe3 = argv[++k];
        else if (argv[k][0] == '+') continue;
        else if (!o.beats) o.beats = argv[k];
        else if (!o.dump) o.dump = argv[k];
    }
    if (!o.beats || !o.dump) {
        std::printf("FAIL usage: tb_core_smoke <beats> <dump out> [--gaps] [--spacing cycles] [--first-tone cycles] [--full-at cycle] [--budget cycles]\n");
        return 1;
    }
    std::vector<record> records;
    if (!read_beats(o.beats, records)) return 1;
    dump_out dump;
    dump.define("remod_x", "s14", 2);
    dump.define("corr_y", "s16", 8);
    dump.define("loop_state", "s24", 6);
    dump.define("lms_step", "u8", 1);
    dump.define("lms_e", "s16", 8);
    dump.define("track_power", "u32", 4);
    dump.define("weight_noise", "u32", 1);
    dump.define("weight_sigma", "u16", 1);
    dump.define("weight_w", "s16", 8);
    dump_out probe3;
    probe3.define("weight_w", "s16", 8);
    std::vector<packet_info> packets;
    for (const record &r : records)
        if (r.type == 1) packets.push_back({int(r.beats[0][1] >> 0 & 0xFFFF), int(r.beats[0][0] >> 16 & 0xFFF)});
    bench b(o, dump, probe3, packets);
    const int status = b.run(records);
    if (o.reset_at >= 0) {
        if (b.dropped().empty()) {
            std::printf("FAIL the reset dropped no packet\n");
            return 1;
        }
        std::string list;
        for (int sequence : b.dropped()) list += " " + std::to_string(sequence);
        std::printf("dropped packets:%s\n", list.c_str());
        std::vector<packet_info> kept;
        for (const packet_info &p : packets)
            if (list.find(" " + std::to_string(p.sequence)) == std::string::npos) kept.push_back(p);
        packets = kept;
    }
    if (!dump.save(o.dump, packets)) {
        std::printf("FAIL cannot write %s\n", o.dump);
        return 1;
    }
    if (o.probe3 && !probe3.save(o.probe3, packets)) {
        std::printf("FAIL cannot write %s\n", o.probe3);
        return 1;
    }
    return status;
}
