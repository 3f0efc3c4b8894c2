#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <chrono>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "lm/dump.hpp"
#include "sdram_device.hpp"

namespace {

constexpr int rx_lanes = 9;
constexpr int period_words = 150;
constexpr int tx_lanes = 8;
constexpr int tones = 56;
constexpr int streams = 4;
constexpr int chains = 4;
constexpr int frame_words = 228;
constexpr uint16_t tx_sync = 0xE1A5;
constexpr uint16_t idle_sync = 0xF0C8;
constexpr uint16_t idle_word = 0x5A5A;

uint16_t crc_step(uint16_t crc, uint16_t word) {
  for (int bit = 15; bit >= 0; --bit) {
    bool feedback = ((crc >> 15) ^ (word >> bit)) & 1;
    crc = static_cast<uint16_t>(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

uint16_t crc_of(const uint16_t* words, int count) {
  uint16_t crc = 0xFFFF;
  for (int i = 0; i < count; ++i) crc = crc_step(crc, words[i]);
  return crc;
}

enum Check { frames_check, deadline_check, slot_check, memory_check, status_check, checks };
const char* const check_names[checks] = {"frames", "n+2 deadline", "slots", "sdram", "status"};
std::array<int, checks> failed{};
int failures = 0;
int messages = 0;
bool planting = false;

void fail(Check check, const char* format, ...) __attribute__((format(printf, 2, 3)));
void fail(Check check, const char* format, ...) {
  ++failures;
  ++failed[check];
  if (++messages > (planting ? 400 : 40)) return;
  std::va_list args;
  va_start(args, format);
  std::printf("ERROR ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

// packet file source, one record period a call
class Source {
 public:
  void open(const std::string& path) {
    file_ = std::fopen(path.c_str(), "r");
    if (!file_) throw std::runtime_error("cannot read packet file " + path);
    path_ = path;
  }

  // -1 once the file is exhausted, then the period holds an idle record; a pause holds the next
  // header back and sends idle records in its place
  int next(bool from_file) {
    if (from_file && file_ && (held_ || read_line())) {
      held_ = paused_ && line_[0] == 'H';
      if (!held_) {
        if (line_[0] == 'H') ++packets_;
        parse_line();
        ++file_periods_;
        return type_;
      }
    } else if (from_file && file_) {
      std::fclose(file_);
      file_ = nullptr;
      finished_ = true;
    }
    idle();
    return finished_ ? -1 : 0;
  }

  uint16_t word(int lane, int index) const { return words_[lane][index]; }

  // the last packet begun, and the record in it (0 the header), -1 in an idle period
  int packet() const { return packets_ - 1; }
  int record() const { return type_ == 0 ? -1 : record_; }
  int file_periods() const { return file_periods_; }
  void pause(bool paused) { paused_ = paused; }
  int packets() const { return packets_; }
  bool finished() const { return finished_; }

 private:
  void idle() {
    for (auto& lane : words_) {
      lane.fill(idle_word);
      lane[0] = idle_sync;
      lane[1] = crc_of(&lane[0], 1);
    }
    type_ = 0;
  }

  bool read_line() {
    line_.assign(8000, '\0');
    if (!std::fgets(&line_[0], static_cast<int>(line_.size()), file_)) return false;
    ++line_number_;
    size_t length = std::strlen(line_.c_str());
    while (length > 0 && (line_[length - 1] == '\n' || line_[length - 1] == '\r')) --length;
    if (length != 1 + 5 * rx_lanes * period_words) {
      throw std::runtime_error(path_ + ":" + std::to_string(line_number_) + ": line of " +
                               std::to_string(length) + " characters");
    }
    return true;
  }

  void parse_line() {
    switch (line_[0]) {
      case 'I': type_ = 0; break;
      case 'H': type_ = 1; record_ = 0; break;
      case 'L': type_ = 2; ++record_; break;
      case 'D': type_ = 3; ++record_; break;
      default:
        throw std::runtime_error(path_ + ":" + std::to_string(line_number_) + ": record letter " + line_[0]);
    }
    const char* text = line_.c_str() + 1;
    for (int lane = 0; lane < rx_lanes; ++lane) {
      for (int i = 0; i < period_words; ++i) {
        unsigned value = 0;
        if (text[0] != ' ' || std::sscanf(text + 1, "%4x", &value) != 1) {
          throw std::runtime_error(path_ + ":" + std::to_string(line_number_) + ": bad word");
        }
        words_[lane][i] = static_cast<uint16_t>(value);
        text += 5;
      }
    }
  }

  std::FILE* file_ = nullptr;
  std::string path_;
  std::string line_;
  int line_number_ = 0;
  int type_ = 0;
  int record_ = 0;
  int file_periods_ = 0;
  int packets_ = 0;
  bool finished_ = false;
  bool paused_ = false;
  bool held_ = false;
  std::array<std::array<uint16_t, period_words>, rx_lanes> words_{};
};

// a fault on the rx lanes at a bit of a record, or of the first idle period after a packet (record -1)
struct Fault {
  std::string text;
  int kind = 0;
  int packet = 0;
  int record = 0;
  int word = 0;
  int bit = 0;
  int value = 0;
  int covered = 1;
  bool done = false;
};

bool parse_number(const std::string& text, int& value) {
  const size_t sign = !text.empty() && text[0] == '-' ? 1 : 0;
  if (text.size() == sign || text.size() > sign + 9) return false;
  for (size_t i = sign; i < text.size(); ++i) {
    if (text[i] < '0' || text[i] > '9') return false;
  }
  value = std::stoi(text);
  return true;
}

// P,R,W,V[,C] with W also written W:B for a clock loss, bit B of word W in sending order
std::vector<Fault> parse_faults(int kind, const std::string& text) {
  std::vector<Fault> list;
  size_t start = 0;
  while (start < text.size()) {
    size_t end = text.find('/', start);
    if (end == std::string::npos) end = text.size();
    Fault f;
    f.kind = kind;
    f.text = text.substr(start, end - start);
    std::vector<std::string> fields;
    for (size_t from = 0;;) {
      const size_t comma = f.text.find(',', from);
      fields.push_back(f.text.substr(from, comma == std::string::npos ? std::string::npos : comma - from));
      if (comma == std::string::npos) break;
      from = comma + 1;
    }
    std::string word = fields.size() > 2 ? fields[2] : "";
    std::string bit = "0";
    const size_t colon = word.find(':');
    if (colon != std::string::npos && kind == 1) {
      bit = word.substr(colon + 1);
      word = word.substr(0, colon);
    }
    const bool good = (fields.size() == 4 || (fields.size() == 5 && kind == 1)) && parse_number(fields[0], f.packet) &&
                      parse_number(fields[1], f.record) && parse_number(word, f.word) && parse_number(bit, f.bit) &&
                      parse_number(fields[3], f.value) && (fields.size() == 4 || parse_number(fields[4], f.covered));
    if (!good || f.packet < 0 || f.record < -1 || f.word < 0 || f.word >= period_words || f.bit < 0 || f.bit > 15 ||
        f.covered < 1 || (kind == 1 && f.value < 1) || (kind == 2 && (f.value < 0 || f.value >= rx_lanes))) {
      throw std::runtime_error(std::string("bad ") + (kind == 1 ? "clock_loss" : "slip") + " fault '" + f.text + "'");
    }
    list.push_back(f);
    start = end + 1;
  }
  return list;
}

struct Frame {
  int sequence = 0;
  int tag = 0;
  std::array<std::array<std::array<uint16_t, 2 * chains>, streams>, tones> w{};
  int records = 0;
};

struct LaneFrame {
  std::array<uint16_t, frame_words> words{};
  std::array<int64_t, frame_words> last_bit{};
};

class TxLane {
 public:
  void bit(int value, int64_t time, std::deque<LaneFrame>& done) {
    shift_ = static_cast<uint16_t>((shift_ << 1) | value);
    ++count_;
    if (shift_ == idle_word) idle_seen_ = true;
    if (!in_frame_) {
      if (count_ >= 16 && shift_ == tx_sync) {
        if (!idle_seen_) ++frames_without_idle_;
        in_frame_ = true;
        current_.words[0] = tx_sync;
        current_.last_bit[0] = time;
        index_ = 1;
        count_ = 0;
      }
      return;
    }
    if (count_ < 16) return;
    current_.words[index_] = shift_;
    current_.last_bit[index_] = time;
    count_ = 0;
    if (++index_ == frame_words) {
      done.push_back(current_);
      in_frame_ = false;
    }
  }

  // the frame in progress is cut, and the next must follow idle words
  void reset() {
    in_frame_ = false;
    idle_seen_ = false;
  }
  int frames_without_idle() const { return frames_without_idle_; }

 private:
  bool idle_seen_ = true;
  int frames_without_idle_ = 0;
  uint16_t shift_ = 0;
  int count_ = 0;
  bool in_frame_ = false;
  int index_ = 0;
  LaneFrame current_;
};

class Checker {
 public:
  void load(const std::string& path, int flip_frame) {
    lm::dump_reader reader(path);
    lm::dump_record record;
    std::map<std::pair<int, int>, size_t> index;
    while (reader.next(record)) {
      if (record.tag != "weight_w") continue;
      auto key = std::make_pair(record.packet, record.symbol);
      auto found = index.find(key);
      if (found == index.end()) {
        found = index.emplace(key, expected_.size()).first;
        expected_.emplace_back();
        expected_.back().sequence = record.packet;
        expected_.back().tag = record.symbol;
      }
      Frame& frame = expected_[found->second];
      if (record.index < 0 || record.index >= tones || record.channel < 0 || record.channel >= streams ||
          record.words.size() != 2 * chains) {
        throw std::runtime_error("weight_w record out of range in " + path);
      }
      for (int i = 0; i < 2 * chains; ++i) {
        frame.w[record.index][record.channel][i] = static_cast<uint16_t>(record.words[i]);
      }
      ++frame.records;
    }
    for (const Frame& frame : expected_) {
      if (frame.records != tones * streams) {
        throw std::runtime_error("frame " + std::to_string(frame.tag) + " of packet " +
                                 std::to_string(frame.sequence) + " has " + std::to_string(frame.records) +
                                 " weight_w records");
      }
    }
    status_.assign(expected_.size(), pending);

    // planted fault: one expected word with a flipped bit
    if (flip_frame >= 0 && flip_frame < static_cast<int>(expected_.size())) {
      expected_[flip_frame].w[10][1][2] ^= 0x0001;
      std::printf("planted: bit 0 of stream 1 chain 1 real, tone 10, packet %d tag %d flipped in the expectation\n",
                  expected_[flip_frame].sequence, expected_[flip_frame].tag);
    }
  }

  void set_bound(int cycles, int64_t period) {
    bound_cycles_ = cycles;
    core_period_ = period;
  }

  void link_fault(int sequence, int covered) {
    ++link_faults_;
    if (planting && covered > 1) --covered;
    for (int i = 0; sequence >= 0 && i < covered; ++i) link_dropped_.insert(sequence + i);
  }
  void allow_store_drops() { store_drops_allowed_ = true; }

  // frames already handed to tx still leave the pins; the rest of the packet in process may be lost
  void core_reset() {
    ++core_resets_;
    reset_from_ = next_ < expected_.size() ? expected_[next_].sequence : -1;
    for (Issue& issue : issues_) issue.voidable = true;
  }

  // a core reset after the core has taken every beat of the packet in process: the Packet store
  // chapter frees that packet as delivered, so its lost frames are not counted as a drop
  void core_reset_uncounted(int64_t void_until) {
    ++core_resets_;
    if (next_ < expected_.size()) uncounted_.insert(expected_[next_].sequence);
    void_issues(void_until);
  }

  // A tx reset loses the frame on the lanes, the next if its START waits, and every frame whose START
  // the core writes before the weight fifo opens again, taken as 200 ns after the release (Interface
  // chapter, Resets); frames are at least one shortest slot of 336 core cycles apart.
  void tx_reset(int64_t void_until, int hold_ns) {
    ++tx_resets_;
    const size_t frames = planting ? 0 : 2 + static_cast<size_t>((hold_ns + 200 + 6719) / 6720);
    for (size_t i = next_; i < next_ + frames && i < expected_.size(); ++i) tx_loss_.insert(i);
    for (TxLane& lane : lanes_) lane.reset();
    for (auto& queue : done_) queue.clear();
    void_issues(void_until);
  }
  void tx_quiet(int64_t from, int64_t to) {
    quiet_from_ = from;
    quiet_to_ = to;
  }

  // a mem reset loses the store and restarts the link; every packet from the one in process up to
  // the first sent after the link is back may be lost, and none of them is counted
  void mem_reset(int64_t void_until) {
    ++mem_resets_;
    mem_reset_from_ = next_ < expected_.size() ? expected_[next_].sequence : -1;
    for (TxLane& lane : lanes_) lane.reset();
    for (auto& queue : done_) queue.clear();
    void_issues(void_until);
  }
  void resume(int first_packet) {
    for (int sequence = mem_reset_from_; mem_reset_from_ >= 0 && sequence < first_packet; ++sequence) {
      uncounted_.insert(sequence);
    }
    resumed_from_ = first_packet;
  }
  int packets_from(int first) const {
    std::set<int> sequences;
    for (const Frame& frame : expected_) {
      if (frame.sequence >= first) sequences.insert(frame.sequence);
    }
    return static_cast<int>(sequences.size());
  }

  void edge(int bits, int64_t time) {
    if (time >= quiet_from_ && time < quiet_to_ && bits != 0) ++quiet_bits_;
    for (int lane = 0; lane < tx_lanes; ++lane) lanes_[lane].bit((bits >> lane) & 1, time, done_[lane]);
    if (last_edge_ >= 0) half_bit_ = (time - last_edge_) / 2;
    last_edge_ = time;
    while (std::all_of(done_.begin(), done_.end(), [](const std::deque<LaneFrame>& d) { return !d.empty(); })) {
      std::array<LaneFrame, tx_lanes> frame;
      for (int lane = 0; lane < tx_lanes; ++lane) {
        frame[lane] = done_[lane].front();
        done_[lane].pop_front();
      }
      received(frame);
    }
  }

  void issue(int tag, int index, int64_t time, int64_t cycle) {
    issues_.push_back({tag, index, time, time < void_until_});
    if (index != 0) return;
    if (tag == 1) packet_starts_.push_back(time);
    if (last_first_cycle_ >= 0 && tag >= 3 && tag == last_first_tag_ + 1) {
      int64_t length = cycle - last_first_cycle_;
      slot_min_ = std::min(slot_min_, length);
      slot_max_ = std::max(slot_max_, length);
      slot_sum_ += length;
      ++slots_;
      if (length > slot_limit) {
        fail(slot_check, "slot tagged %d began %" PRId64 " core cycles after the one before, more than %d", tag,
             length, slot_limit);
      }
    }
    last_first_cycle_ = cycle;
    last_first_tag_ = tag;
  }

  // every frame that can still come has come
  bool complete() const {
    for (size_t i = next_; i < expected_.size(); ++i) {
      if (!link_dropped_.count(expected_[i].sequence) && !uncounted_.count(expected_[i].sequence) &&
          !tx_loss_.count(i)) {
        return false;
      }
    }
    return true;
  }
  size_t expected_frames() const { return expected_.size(); }

  bool frame_seen(int sequence, int tag) const { return seen_.count(std::make_pair(sequence, tag)) != 0; }

  void finish() {
    for (int lane = 0; lane < tx_lanes; ++lane) {
      if (!done_[lane].empty()) {
        fail(frames_check, "tx lane %d holds %zu frames that the other lanes lack", lane, done_[lane].size());
      }
    }

    // every packet complete, except those a link fault or a core reset had to drop
    std::map<int, std::pair<int, int>> packets;
    std::vector<int> order;
    for (size_t i = 0; i < expected_.size(); ++i) {
      auto& counts = packets[expected_[i].sequence];
      if (counts.first == 0 && counts.second == 0) order.push_back(expected_[i].sequence);
      if (status_[i] == compared) ++counts.first;
      else ++counts.second;
    }
    bool in_reset_run = false;
    for (int sequence : order) {
      const int good = packets[sequence].first;
      const int lost = packets[sequence].second;
      if (sequence == reset_from_) in_reset_run = true;
      if (link_dropped_.count(sequence)) {
        ++link_drops_;
        if (good != 0) fail(frames_check, "packet %d had to be dropped by its link fault, %d frames came", sequence, good);
        continue;
      }
      if (in_reset_run && lost != 0) {
        ++reset_drops_;
        continue;
      }
      in_reset_run = false;
      if (lost == 0) continue;
      if (uncounted_.count(sequence)) {
        ++uncounted_lost_;
        continue;
      }
      if (store_drops_allowed_ && good == 0 && !packet_poisoned(sequence)) {
        ++store_drops_;
        continue;
      }
      for (size_t i = 0; i < expected_.size(); ++i) {
        if (expected_[i].sequence != sequence || status_[i] == compared) continue;
        if (tx_loss_.count(i)) {
          ++tx_lost_;
          continue;
        }
        if (status_[i] == poisoned) {
          fail(frames_check, "frame tagged %d of packet %d came with a bad crc", expected_[i].tag, sequence);
        } else {
          ++missing_;
          fail(frames_check, "frame tagged %d of packet %d never arrived", expected_[i].tag, sequence);
        }
      }
    }
    const int resets = core_resets_ + tx_resets_ + mem_resets_;
    if (poisoned_ > resets) fail(frames_check, "%d frames with a bad crc after %d resets", poisoned_, resets);
    for (int lane = 0; lane < tx_lanes; ++lane) {
      if (lanes_[lane].frames_without_idle() != 0) {
        fail(frames_check, "tx lane %d began %d frames without idle words after a reset", lane,
             lanes_[lane].frames_without_idle());
      }
    }
    if (quiet_bits_ != 0) fail(frames_check, "%d tx edges carried a one while tx was in reset", quiet_bits_);

    size_t stale = 0;
    for (const Issue& issue : issues_) {
      if (issue.voidable) ++voided_;
      else ++stale;
    }
    if (stale != 0) {
      deadline_misses_ += stale;
      fail(deadline_check, "%zu issued tones never left the tx pins", stale);
    }
  }

  void report() const {
    std::printf("frames: %zu expected, %d received, %d compared, %d missing, %d unexpected, %d with a bad crc\n",
                expected_.size(), received_, compared_, missing_, unexpected_, poisoned_);
    std::printf("packets dropped: %d by link faults (%d faults), %d by %d core resets, %d whole by a full store\n",
                link_drops_, link_faults_, reset_drops_, core_resets_, store_drops_);
    if (tx_resets_ + mem_resets_ + static_cast<int>(uncounted_.size()) > 0) {
      std::printf("resets: %d tx, %d mem; %d frames lost to tx resets, %d packets cut without a count\n", tx_resets_,
                  mem_resets_, tx_lost_, uncounted_lost_);
    }
    std::printf("weight elements: %" PRIu64 " compared bit for bit, %" PRIu64 " differ\n", elements_, mismatches_);
    if (tones_checked_ > 0) {
      std::printf("n+2 deadline: %" PRIu64 " tones checked against %d core cycles, smallest margin %.2f cycles "
                  "(packet %d tag %d tone %d), largest latency %.2f cycles, %" PRIu64 " misses, %" PRIu64
                  " voided by core resets\n",
                  tones_checked_, bound_cycles_, margin_cycles_, margin_sequence_, margin_tag_, margin_tone_,
                  latency_cycles_, deadline_misses_, voided_);
    } else {
      std::printf("n+2 deadline: no tone checked, %" PRIu64 " misses\n", deadline_misses_);
    }
    if (slots_ > 0) {
      std::printf("data slots: %" PRIu64 " back to back, shortest %" PRId64 ", longest %" PRId64
                  ", mean %.1f core cycles\n",
                  slots_, slot_min_, slot_max_, double(slot_sum_) / double(slots_));
    } else {
      std::printf("data slots: none measured\n");
    }
  }

  // Tone positions of every record of the packets processed from the first packet's slot 0 to the
  // last packet's slot 0, 64 a record as at the air, and the rate of one record a mean data slot.
  void rate_report() const {
    std::vector<int> records;
    int sequence = -1;
    bool processed = false;
    for (size_t i = 0; i <= expected_.size(); ++i) {
      if (i == expected_.size() || expected_[i].sequence != sequence) {
        if (i > 0 && !processed) records.pop_back();
        if (i == expected_.size()) break;
        sequence = expected_[i].sequence;
        processed = false;
        records.push_back(4);
      }
      ++records.back();
      if (status_[i] == compared) processed = true;
    }
    if (packet_starts_.size() < 2 || packet_starts_.size() != records.size()) {
      std::printf("tone rate: not measured, %zu packet starts for %zu packets processed\n", packet_starts_.size(),
                  records.size());
      return;
    }
    int64_t positions = 0, data_positions = 0;
    for (size_t i = 0; i + 1 < records.size(); ++i) {
      positions += 64 * records[i];
      data_positions += 64 * (records[i] - 5);
    }
    const double window_us = double(packet_starts_.back() - packet_starts_.front()) / 1.0e6;
    const double capacity = slots_ > 0 ? 64.0 / (double(slot_sum_) / double(slots_) * double(core_period_) * 1.0e-6)
                                       : 0.0;
    std::printf("tone rate: %.4f M tone positions a second over %zu packets from slot 0 to slot 0 (%.1f us), "
                "%.4f M in data records, %.4f M at the mean data slot\n",
                double(positions) / window_us, records.size() - 1, window_us, double(data_positions) / window_us,
                capacity);
  }

  uint64_t elements() const { return elements_; }
  uint64_t tones_checked() const { return tones_checked_; }
  int received_frames() const { return received_; }
  uint64_t slots_measured() const { return slots_; }
  int link_drops() const { return link_drops_; }
  int mem_resets() const { return mem_resets_; }
  int store_drops() const { return store_drops_; }
  int reset_drops() const { return reset_drops_; }

  static constexpr int slot_limit = 400;

 private:
  enum Status { pending, compared, poisoned };

  struct Issue {
    int tag;
    int index;
    int64_t time;
    bool voidable;
  };

  void received(const std::array<LaneFrame, tx_lanes>& lanes) {
    ++received_;
    const int tag = lanes[0].words[1];
    const int sequence = lanes[0].words[2];
    bool crc_good = true;
    for (int lane = 0; lane < tx_lanes; ++lane) {
      const LaneFrame& f = lanes[lane];
      if (f.words[1] != tag || f.words[2] != sequence) {
        fail(frames_check, "frame tagged %d of packet %d: lane %d carries tag %d packet %d", tag, sequence, lane,
             f.words[1], f.words[2]);
        return;
      }
      if (crc_of(f.words.data(), frame_words - 1) != f.words[frame_words - 1]) crc_good = false;
      if (f.last_bit[0] != lanes[0].last_bit[0]) {
        fail(frames_check, "frame tagged %d of packet %d: lane %d starts %" PRId64 " ps after lane 0", tag, sequence,
             lane, f.last_bit[0] - lanes[0].last_bit[0]);
      }
    }
    seen_.insert(std::make_pair(sequence, tag));

    // the expected frame, in order and exactly once; skipped frames are judged at the end
    size_t at = next_;
    while (at < expected_.size() && !(expected_[at].tag == tag && expected_[at].sequence == sequence)) ++at;
    if (at == expected_.size()) {
      ++unexpected_;
      fail(frames_check, "frame tagged %d of packet %d was not expected here (duplicate, out of order or unknown)",
           tag, sequence);
      return;
    }
    next_ = at + 1;
    if (!crc_good) {
      ++poisoned_;
      status_[at] = poisoned;
      std::printf("frame tagged %d of packet %d came with a bad crc\n", tag, sequence);
      return;
    }
    status_[at] = compared;
    deadline(lanes, tag, sequence);
    compare(lanes, expected_[at]);
  }

  void compare(const std::array<LaneFrame, tx_lanes>& lanes, const Frame& expected) {
    ++compared_;
    int differences = 0;
    for (int n = 0; n < tones; ++n) {
      for (int e = 0; e < streams * chains; ++e) {
        const LaneFrame& f = lanes[e / 2];
        const int base = 3 + 4 * n + 2 * (e % 2);
        const int s = e / 4;
        const int r = e % 4;
        for (int part = 0; part < 2; ++part) {
          const uint16_t got = f.words[base + part];
          const uint16_t want = expected.w[n][s][2 * r + part];
          ++elements_;
          if (got != want) {
            ++mismatches_;
            if (++differences <= 4) {
              fail(frames_check, "packet %d tag %d tone %d stream %d chain %d %s: 0x%04x, model 0x%04x",
                   expected.sequence, expected.tag, n, s, r, part ? "imaginary" : "real", got, want);
            }
          }
        }
      }
    }
    if (differences > 4) {
      fail(frames_check, "packet %d tag %d: %d words differ in all", expected.sequence, expected.tag, differences);
    }
  }

  // the last bit of tone n leaves the pins half a bit after the forwarded clock edge that centres it
  void deadline(const std::array<LaneFrame, tx_lanes>& lanes, int tag, int sequence) {
    for (int n = 0; n < tones; ++n) {
      int64_t last = 0;
      for (const LaneFrame& f : lanes) last = std::max(last, f.last_bit[3 + 4 * n + 3]);
      last += half_bit_;

      auto found = std::find_if(issues_.begin(), issues_.end(),
                                [&](const Issue& i) { return i.tag == tag && i.index == n; });
      if (found == issues_.end()) {
        fail(deadline_check, "tone %d of the frame tagged %d of packet %d left the pins without being issued", n, tag,
             sequence);
        continue;
      }
      int stale = 0;
      for (auto i = issues_.begin(); i != found; ++i) {
        if (i->voidable) ++voided_;
        else ++stale;
      }
      if (stale != 0) {
        deadline_misses_ += static_cast<uint64_t>(stale);
        fail(deadline_check, "%d issued tones before tone %d of tag %d never left the pins", stale, n, tag);
      }
      issues_.erase(issues_.begin(), found);
      const Issue issue = issues_.front();
      issues_.pop_front();
      ++tones_checked_;
      const double margin = double(issue.time + int64_t(bound_cycles_) * core_period_ - last) / double(core_period_);
      const double latency = double(last - issue.time) / double(core_period_);
      latency_cycles_ = std::max(latency_cycles_, latency);
      if (margin < margin_cycles_) {
        margin_cycles_ = margin;
        margin_tag_ = tag;
        margin_tone_ = n;
        margin_sequence_ = sequence;
      }
      if (margin < 0) {
        ++deadline_misses_;
        fail(deadline_check, "n+2 deadline missed: tone %d of the frame tagged %d of packet %d left %.2f core cycles late",
             n, tag, sequence, -margin);
      }
    }
  }

  void void_issues(int64_t until) {
    for (Issue& issue : issues_) issue.voidable = true;
    void_until_ = std::max(void_until_, until);
  }

  bool packet_poisoned(int sequence) const {
    for (size_t i = 0; i < expected_.size(); ++i) {
      if (expected_[i].sequence == sequence && status_[i] == poisoned) return true;
    }
    return false;
  }

  std::vector<Frame> expected_;
  std::vector<Status> status_;
  size_t next_ = 0;
  std::set<std::pair<int, int>> seen_;
  std::set<int> link_dropped_;
  int link_faults_ = 0;
  int core_resets_ = 0;
  int reset_from_ = -1;
  int tx_resets_ = 0, mem_resets_ = 0;
  int mem_reset_from_ = -1, resumed_from_ = -1;
  std::set<int> uncounted_;
  std::set<size_t> tx_loss_;
  int uncounted_lost_ = 0, tx_lost_ = 0;
  int64_t void_until_ = -1;
  int64_t quiet_from_ = INT64_MAX, quiet_to_ = INT64_MAX;
  int quiet_bits_ = 0;

  std::array<TxLane, tx_lanes> lanes_;
  std::array<std::deque<LaneFrame>, tx_lanes> done_;
  std::deque<Issue> issues_;
  int64_t last_edge_ = -1;
  int64_t half_bit_ = 833;

  int bound_cycles_ = 368;
  int64_t core_period_ = 20000;
  double margin_cycles_ = 1e18;
  double latency_cycles_ = 0;
  int margin_tag_ = 0, margin_tone_ = 0, margin_sequence_ = 0;
  uint64_t tones_checked_ = 0;
  uint64_t deadline_misses_ = 0;
  uint64_t voided_ = 0;

  std::vector<int64_t> packet_starts_;
  int64_t last_first_cycle_ = -1;
  int last_first_tag_ = 0;
  int64_t slot_min_ = INT64_MAX, slot_max_ = 0, slot_sum_ = 0;
  uint64_t slots_ = 0;

  int received_ = 0, compared_ = 0, missing_ = 0, unexpected_ = 0, poisoned_ = 0;
  int link_drops_ = 0, reset_drops_ = 0, store_drops_ = 0;
  bool store_drops_allowed_ = false;
  uint64_t elements_ = 0, mismatches_ = 0;
};

struct Bench {
  Source source;
  Checker checker;
  std::vector<Fault> faults;
  int last_record = -1;
  std::array<std::unique_ptr<lm::SdramDevice>, 2> sdram;
  std::array<uint64_t, 2> unwritten_reads{};
  uint64_t reads_a = 0, corrupt_read = 0;
  std::vector<std::pair<std::string, int64_t>> notes;
};

std::unique_ptr<Bench> bench;
const auto wall_start = std::chrono::steady_clock::now();

double wall_seconds() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
}

}  // namespace

extern "C" {

int tb_init(const char* packets, const char* dump, int flip_frame, int bound_cycles, long long core_period_ps,
            const char* clock_losses, const char* slips) {
  try {
    bench = std::make_unique<Bench>();
    for (const Fault& f : parse_faults(1, clock_losses)) bench->faults.push_back(f);
    for (const Fault& f : parse_faults(2, slips)) bench->faults.push_back(f);
    bench->source.open(packets);
    bench->checker.load(dump, flip_frame);
    bench->checker.set_bound(bound_cycles, core_period_ps);
    bench->sdram[0] = std::make_unique<lm::SdramDevice>("sdram a", lm::SdramTiming());
    bench->sdram[1] = std::make_unique<lm::SdramDevice>("sdram b", lm::SdramTiming());
    std::printf("bench: %zu frames expected from %s, packets from %s, n+2 bound %d core cycles\n",
                bench->checker.expected_frames(), dump, packets, bound_cycles);
  } catch (const std::exception& e) {
    std::printf("ERROR bench set-up: %s\n", e.what());
    return 1;
  }
  return 0;
}

int tb_source_next(int from_file) {
  try {
    return bench->source.next(from_file != 0);
  } catch (const std::exception& e) {
    fail(status_check, "packet file: %s", e.what());
    return -2;
  }
}

int tb_source_word(int lane, int index) { return bench->source.word(lane, index); }

int tb_sdram_step(int device, int cs_n, int ras_n, int cas_n, int we_n, int ba, int addr, int dq, int oe,
                  int* value) {
  lm::SdramDevice& d = *bench->sdram[device];
  lm::SdramPins pins;
  pins.cs_n = cs_n;
  pins.ras_n = ras_n;
  pins.cas_n = cas_n;
  pins.we_n = we_n;
  pins.ba = static_cast<unsigned>(ba);
  pins.addr = static_cast<unsigned>(addr);
  pins.dq = static_cast<uint32_t>(dq);
  pins.oe = oe != 0;
  d.step(pins);
  uint32_t word = 0;
  bool written = d.capture(d.cycle() - 1, word);

  // planted: one word read from SDRAM A with bit 14 flipped
  if (written && device == 0 && ++bench->reads_a == bench->corrupt_read) {
    word ^= 1u << 14;
    std::printf("planted: bit 14 of word %" PRIu64 " read from sdram a flipped at device cycle %" PRId64 "\n",
                bench->reads_a, d.cycle() - 1);
  }
  *value = static_cast<int>(word);
  if (!written && word != 0) {
    if (bench->unwritten_reads[device]++ == 0) {
      fail(memory_check, "sdram %c: read of a word never written at device cycle %" PRId64, 'a' + device, d.cycle() - 1);
    }
  }
  return written || word != 0;
}

void tb_tx_edge(int bits, long long time_ps) { bench->checker.edge(bits, time_ps); }

void tb_tone_issue(int tag, int index, long long time_ps, long long cycle) {
  bench->checker.issue(tag, index, time_ps, cycle);
}

// 1 the forwarded clock stops for value ns, 2 lane value slips one bit late
int tb_source_fault(int word, int bit, int* value) {
  const Source& source = bench->source;
  for (Fault& f : bench->faults) {
    if (f.done || f.packet != source.packet() || f.record != source.record() || f.word != word || f.bit != bit) {
      continue;
    }
    f.done = true;
    *value = f.value;
    const bool in_packet = f.record >= 0;
    const std::string where = in_packet ? "record " + std::to_string(f.record) + " of packet " + std::to_string(f.packet)
                                        : "the idle period after packet " + std::to_string(f.packet);
    if (f.kind == 1) {
      std::printf("link fault: forwarded clock stopped for %d ns at ", f.value);
      if (f.bit != 0) std::printf("bit %d of ", f.bit);
      std::printf("word %d of %s", f.word, where.c_str());
      if (f.covered > 1) std::printf(", packets %d to %d in the outage", f.packet, f.packet + f.covered - 1);
      std::printf("\n");
    } else {
      std::printf("link fault: lane %d slipped one bit at word %d of %s\n", f.value, f.word, where.c_str());
    }
    // a fault in a packet drops it; one in the idle period after it must leave it committed
    bench->checker.link_fault(in_packet ? f.packet : -1, f.covered);
    return f.kind;
  }
  return 0;
}

void tb_core_reset() { bench->checker.core_reset(); }

void tb_corrupt_read(long long word) { bench->corrupt_read = static_cast<uint64_t>(word); }

// a packet that the board cuts short after its header: the store aborts it and counts a link drop
void tb_cut_packet(int sequence) { bench->checker.link_fault(sequence, 1); }

// the source is in an idle period after the given packet of the file (0 the first)
int tb_source_idle_after(int packet) {
  return bench->source.packet() == packet && bench->source.record() < 0;
}

void tb_plant() {
  planting = true;
  std::printf("planted: every check of the new cases is given a wrong expectation or a bench fault\n");
}

void tb_core_reset_uncounted(long long void_until_ps) { bench->checker.core_reset_uncounted(void_until_ps); }

void tb_tx_reset(long long void_until_ps, int hold_ns) { bench->checker.tx_reset(void_until_ps, hold_ns); }

void tb_tx_quiet(long long from_ps, long long to_ps) { bench->checker.tx_quiet(from_ps, to_ps); }

void tb_mem_reset(long long void_until_ps) { bench->checker.mem_reset(void_until_ps); }

void tb_source_pause(int paused) { bench->source.pause(paused != 0); }

// the first packet sent after a pause, from the next header of the file
void tb_source_resumed() { bench->checker.resume(bench->source.packets()); }

int tb_packets_from(int first) { return bench->checker.packets_from(first); }

int tb_source_packets() { return bench->source.packets(); }

int tb_frame_seen(int sequence, int tag) { return bench->checker.frame_seen(sequence, tag); }

int tb_link_drops() { return bench->checker.link_drops(); }

int tb_reset_drops() { return bench->checker.reset_drops(); }

int tb_store_drops() { return bench->checker.store_drops(); }

void tb_allow_store_drops() { bench->checker.allow_store_drops(); }

int tb_frames_complete() { return bench->checker.complete(); }

void tb_fail(const char* text) { fail(status_check, "%s", text); }

void tb_progress(long long time_ps, int leds, long long periods) {
  std::printf("%8.1f us  %6.1f s  leds %x  %lld periods sent  %d frames received\n", time_ps / 1.0e6, wall_seconds(),
              leds, periods, bench->checker.received_frames());
  std::fflush(stdout);
}

void tb_note(const char* name, long long value) { bench->notes.emplace_back(name, value); }

void tb_close(int timed_out) {
  Checker& c = bench->checker;
  if (timed_out) fail(frames_check, "time-out before every expected frame arrived");
  c.finish();
  for (int i = 0; i < 2; ++i) {
    lm::SdramDevice& d = *bench->sdram[i];
    d.finish();
    // a mem reset stops refresh for the 200 us of the new initialization and may cut one write
    // burst, whose remaining words come from an undriven bus (SDRAM chapter, Reset)
    const uint64_t resets = static_cast<uint64_t>(c.mem_resets());
    if (resets != 0) {
      std::printf("sdram %c: %" PRIu64 " write words from an undriven bus after %" PRIu64 " mem resets\n", 'a' + i,
                  d.undriven_words(), resets);
    }
    const uint64_t gaps = d.violations(lm::Violation::t_refi);
    if (d.total_violations() != gaps) {
      fail(memory_check, "sdram %c: %" PRIu64 " timing violations", 'a' + i, d.total_violations() - gaps);
    }
    const uint64_t expected_gaps = resets + (planting && resets != 0 ? 1 : 0);
    if (gaps != expected_gaps) {
      fail(memory_check, "sdram %c: %" PRIu64 " refresh gaps, %" PRIu64 " expected from the mem resets", 'a' + i, gaps,
           expected_gaps);
    }
    if (d.undriven_words() > (planting ? 0 : 8 * resets)) {
      fail(memory_check, "sdram %c: %" PRIu64 " write words from an undriven bus", 'a' + i, d.undriven_words());
    }
    if (bench->unwritten_reads[i] != 0) {
      fail(memory_check, "sdram %c: %" PRIu64 " reads of words never written", 'a' + i, bench->unwritten_reads[i]);
    }
  }
  if (!bench->source.finished()) fail(status_check, "the packet file was not sent to its end");
  for (const Fault& f : bench->faults) {
    if (!f.done) {
      fail(status_check, "%s fault %s never reached the lanes", f.kind == 1 ? "clock_loss" : "slip", f.text.c_str());
    }
  }
  if (c.elements() == 0) fail(frames_check, "no weight element was compared");
  if (c.tones_checked() == 0) fail(deadline_check, "no tone was checked against the n+2 deadline");
  if (c.slots_measured() == 0) fail(slot_check, "no data slot was measured");
}

int tb_report() {
  Checker& c = bench->checker;
  std::printf("link: %d record periods sent from the packet file, %d packets\n", bench->source.file_periods(),
              bench->source.packets());
  c.report();
  c.rate_report();
  for (int i = 0; i < 2; ++i) bench->sdram[i]->report(stdout);
  for (const auto& note : bench->notes) std::printf("%s: %lld\n", note.first.c_str(), static_cast<long long>(note.second));
  std::printf("wall time %.1f s\n", wall_seconds());
  std::printf("%s frames: %d received, %" PRIu64 " weight elements compared\n", failed[frames_check] ? "FAIL" : "PASS",
              c.received_frames(), c.elements());
  std::printf("%s n+2 deadline: %" PRIu64 " tones\n", failed[deadline_check] ? "FAIL" : "PASS", c.tones_checked());
  std::printf("%s slots: %" PRIu64 " data slots within %d core cycles\n", failed[slot_check] ? "FAIL" : "PASS",
              c.slots_measured(), Checker::slot_limit);
  std::printf("%s sdram: device checks\n", failed[memory_check] ? "FAIL" : "PASS");
  std::printf("%s status: counters and set-up\n", failed[status_check] ? "FAIL" : "PASS");
  std::printf("%s top: %d failures\n", failures ? "FAIL" : "PASS", failures);
  std::fflush(stdout);
  return failures;
}

}
