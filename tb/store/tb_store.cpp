#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vtb_store_top.h"
#include "../common/coverage.hpp"
#include "sdram_device.hpp"

namespace {

// record and replay formats
constexpr int record_words = 160;
constexpr int half_words = 80;
constexpr int record_beats = 80;
constexpr int run_bursts = 10;
constexpr uint16_t header_marker = 0x4C4D;

// crossings and fifo sizes as built in the top level
constexpr int record_fifo_depth = 512;
constexpr int replay_depth = 512;
constexpr int pointer_sync_cycles = 3;

// link supervisor
constexpr int quiet_cycles = 16;
constexpr int flush_cycles = 8;
constexpr int drain_bound_cycles = 3130;

// random runs judge an admission open when a free falls this close to the header's first word, and
// stop the core this long before a reset, so that capture stages in an implementation cannot change the outcome
constexpr int guard_cycles = 8;
constexpr int counter_slack_cycles = 32;
constexpr int settle_cycles = 32;

enum Kind { SYNC = 0, WORD = 1, END = 2, BADSYNC = 3 };
enum RecordType { IDLE = 0, HEADER = 1, LTF = 2, DATA = 3 };

const char* const type_names[] = {"idle", "header", "ltf", "data"};

constexpr int64_t forever = INT64_MAX / 4;

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

struct Entry {
  int kind = SYNC;
  int info = 0;
  uint64_t data = 0;
  bool epoch = false;
  bool header_first = false;
  bool header_sync = false;
  bool record_end = false;
};

struct Beat {
  bool first = false;
  int type = 0;
  int index = 0;
  bool epoch = false;
  uint64_t low = 0;
  uint64_t high = 0;
  int64_t packet = -1;
  int record = -1;
  int beat = -1;
  int64_t ready_at = 0;
};

struct Options {
  std::vector<std::string> cases;
  uint32_t seed = 1;
  int ring = 0;
  bool sdram = false;
  std::string plant;
  int space_latency = 0;
  int entry_latency = 0;
  int free_latency = 0;
  bool trace = false;
  int64_t trace_from = 0;
  bool untimed_only = false;
};

// record writer and replay reader rules, at entry and beat level
class Reference {
 public:
  enum PacketState { NO_PACKET, ADMITTED, AWAIT_SYNC };
  enum Disposition { NONE, IDLE_RECORD, HEADER_RECORD, WRITE_RECORD, REFUSED_RECORD, DISCARD_RECORD };

  struct Half {
    uint64_t serial = 0;
    int64_t record = 0;
    int half = 0;
    int64_t packet = 0;
    std::array<uint64_t, half_words> words{};
  };

  struct Packet {
    uint16_t seq = 0;
    int n = 0;
    int64_t start = 0;
    int records = 0;
    std::vector<std::array<uint64_t, record_words>> content;
    int epoch = -1;
    int64_t serial = 0;
    int64_t beats() const { return int64_t(records) * record_beats; }
  };

  int ring = 0;
  bool plant_beat = false;

  // writer
  PacketState state = NO_PACKET;
  bool in_record = false;
  Disposition disposition = NONE;
  int words = 0;
  int64_t write_abs = 0;
  int64_t start_abs = 0;
  int64_t packet_serial = 0;
  Packet flight;
  bool header_good = false;
  int record_index = 0;
  uint16_t refused_seq = 0;
  std::array<uint64_t, record_words> current{};
  uint16_t expected_seq = 0;
  bool expected_valid = false;
  bool first_good_header_seen = false;
  uint16_t first_good_header = 0;

  // counters and status
  uint32_t store_full_drops = 0;
  uint32_t link_drops = 0;
  uint32_t core_reset_drops = 0;
  bool protocol_error = false;
  bool sequence_restart = false;
  uint64_t uncounted_gaps = 0;
  int64_t free_floor = INT64_MAX;
  bool tentative = false;
  uint64_t tentative_admissions = 0;
  std::function<bool()> dut_refused;
  uint64_t commits = 0;
  uint64_t aborts = 0;
  uint64_t refusals = 0;

  // halves written, in order, for the write port
  std::deque<Half> halves;
  std::set<int64_t> aborted_packets;
  std::map<std::pair<int64_t, int>, std::pair<uint64_t, bool>> last_half;
  uint64_t half_serial = 0;

  // replay
  std::vector<Packet> committed;
  size_t free_index = 0;
  int64_t free_abs = 0;
  int64_t taken_consumed = 0;
  int64_t read_abs = 0;
  int read_half = 0;
  size_t stream_index = 0;
  int stream_record = 0;
  int stream_beat = 0;
  std::vector<std::pair<size_t, int64_t>> drops;

  std::function<void(const char*)> note;
  int64_t now = 0;

  static uint32_t bump(uint32_t value, uint32_t by) { return std::min<uint32_t>(value + by, 0xFFFF); }

  int64_t room() const { return ring - (write_abs - free_abs); }
  // admission sees the free pointer free_latency cycles later than the rest of the store
  int64_t admission_free = -1;
  int64_t admission_view() const { return admission_free >= 0 ? std::min(admission_free, free_abs) : free_abs; }
  int64_t committed_end() const { return committed.empty() ? free_abs : committed.back().start + committed.back().records; }

  bool optional(int64_t serial) const { return aborted_packets.count(serial) || (tentative && serial == packet_serial); }

  void abort_packet(const char* why) {
    tentative = false;
    if (header_good) link_drops = bump(link_drops, 1);
    aborted_packets.insert(packet_serial);
    write_abs = start_abs;
    state = NO_PACKET;
    ++aborts;
    if (note) {
      char text[160];
      std::snprintf(text, sizeof text, "abort of packet %u (%s)%s", flight.seq, why,
                    header_good ? ", link drop" : "");
      note(text);
    }
  }

  void commit() {
    start_abs = write_abs;
    if (plant_beat && committed.empty()) flight.content[1][3] ^= 1;
    committed.push_back(flight);
    state = NO_PACKET;
    ++commits;
    if (note) {
      char text[120];
      std::snprintf(text, sizeof text, "commit of packet %u, %d records from %" PRId64, flight.seq,
                    flight.records, flight.start);
      note(text);
    }
  }

  void count_gap(uint16_t seq) {
    if (expected_valid) {
      uint16_t gap = uint16_t(seq - expected_seq);
      if (gap > 15) {
        sequence_restart = true;
        uncounted_gaps += gap;
      } else {
        link_drops = bump(link_drops, gap);
      }
    }
    if (!first_good_header_seen) {
      first_good_header_seen = true;
      first_good_header = seq;
    }
    expected_seq = uint16_t(seq + 1);
    expected_valid = true;
  }

  void begin_record(int type) {
    in_record = true;
    words = 0;
    if (type == IDLE) disposition = IDLE_RECORD;
    else if (type == HEADER) disposition = HEADER_RECORD;
    else disposition = DISCARD_RECORD;
  }

  int expected_type() const { return record_index <= 4 ? LTF : DATA; }

  void end_record(bool good) {
    in_record = false;
    switch (disposition) {
      case WRITE_RECORD:
        if (!good) {
          abort_packet("bad END");
          break;
        }
        if (record_index == 0 && tentative) {
          tentative = false;
          if (dut_refused && dut_refused()) {
            // the implementation decided before the free that made room: a refused header, none of
            // whose words it has written
            aborted_packets.insert(packet_serial);
            for (auto it = halves.begin(); it != halves.end();) {
              if (it->packet == packet_serial) {
                last_half.erase({it->record, it->half});
                it = halves.erase(it);
              } else {
                ++it;
              }
            }
            write_abs = start_abs;
            state = NO_PACKET;
            store_full_drops = bump(store_full_drops, 1);
            count_gap(flight.seq);
            ++refusals;
            if (note) note("admission decided as a refusal by the implementation");
            break;
          }
        }
        if (record_index == 0) {
          header_good = true;
          count_gap(flight.seq);
          if (flight.n == 0) {
            protocol_error = true;
            abort_packet("header with N of 0");
            break;
          }
        }
        if (record_index == flight.records - 1) state = AWAIT_SYNC;
        ++record_index;
        break;
      case REFUSED_RECORD:
        if (good) {
          store_full_drops = bump(store_full_drops, 1);
          count_gap(refused_seq);
        }
        break;
      default:
        break;
    }
    disposition = NONE;
  }

  void take(const Entry& e) {
    if (!in_record) {
      if (e.kind == WORD || e.kind == END) {
        protocol_error = true;
        if (state != NO_PACKET) abort_packet("entry at a record boundary");
        return;
      }
      if (e.kind == BADSYNC) {
        if (state != NO_PACKET) abort_packet("BADSYNC");
        return;
      }
      int type = e.info & 3;
      if (state == AWAIT_SYNC) {
        commit();
      } else if (state == ADMITTED) {
        if (type == IDLE || type == HEADER || type != expected_type()) {
          protocol_error = true;
          abort_packet("record of the wrong type");
        } else {
          in_record = true;
          words = 0;
          disposition = WRITE_RECORD;
          return;
        }
      }
      begin_record(type);
      if (type == IDLE) words = record_words;
      return;
    }

    if (e.kind == WORD && words < record_words && disposition != IDLE_RECORD) {
      word(e.data);
      return;
    }
    if (e.kind == END && words == record_words) {
      end_record((e.data & 1) != 0);
      return;
    }
    protocol_error = true;
    end_record(false);
  }

  void word(uint64_t data) {
    if (disposition == HEADER_RECORD) {
      uint16_t seq = uint16_t(data >> 32);
      int n = int((data >> 16) & 0xFFFF);
      // the implementation may decide with any free pointer from free_floor to the present one
      bool fits = int64_t(n) + 5 <= ring - (write_abs - admission_view());
      tentative = fits != (int64_t(n) + 5 <= ring - (write_abs - std::min(free_floor, admission_view())));
      if (tentative) ++tentative_admissions;
      if (fits) {
        state = ADMITTED;
        ++packet_serial;
        flight = Packet();
        flight.serial = packet_serial;
        flight.seq = seq;
        flight.n = n;
        flight.start = write_abs;
        flight.records = n + 5;
        header_good = false;
        record_index = 0;
        disposition = WRITE_RECORD;
      } else {
        refused_seq = seq;
        disposition = REFUSED_RECORD;
        ++refusals;
        if (note) {
          char text[120];
          std::snprintf(text, sizeof text, "packet %u refused: needs %d records, room %" PRId64, seq, n + 5,
                        ring - (write_abs - admission_view()));
          note(text);
        }
      }
    }
    if (disposition == WRITE_RECORD) {
      current[words] = data;
      if (words % half_words == half_words - 1) {
        Half h;
        h.serial = ++half_serial;
        h.record = write_abs;
        h.half = words / half_words;
        h.packet = packet_serial;
        std::copy(current.begin() + h.half * half_words, current.begin() + (h.half + 1) * half_words,
                  h.words.begin());
        last_half[{h.record, h.half}] = {h.serial, false};
        halves.push_back(h);
      }
      if (words == record_words - 1) {
        flight.content.push_back(current);
        ++write_abs;
      }
    }
    ++words;
  }

  void flush() {
    if (state != NO_PACKET) abort_packet("link fault flush");
    in_record = false;
    disposition = NONE;
  }

  // frees from the taken count; returns the number freed
  int free_taken(int64_t taken) {
    int freed = 0;
    while (free_index < committed.size() && taken - taken_consumed >= committed[free_index].beats()) {
      taken_consumed += committed[free_index].beats();
      free_abs += committed[free_index].records;
      ++free_index;
      ++freed;
    }
    return freed;
  }

  void core_reset(int64_t taken) {
    free_taken(taken);
    if (free_index < committed.size() && taken - taken_consumed >= 1) {
      core_reset_drops = bump(core_reset_drops, 1);
      drops.push_back({free_index, taken - taken_consumed});
      free_abs += committed[free_index].records;
      ++free_index;
    }
    taken_consumed = 0;
    read_abs = free_abs;
    read_half = 0;
    stream_index = free_index;
    stream_record = 0;
    stream_beat = 0;
  }

  const Packet* owner(int64_t record) const {
    for (size_t i = free_index; i < committed.size(); ++i) {
      if (record >= committed[i].start && record < committed[i].start + committed[i].records) return &committed[i];
    }
    return nullptr;
  }

  static int beat_type(int record) { return record == 0 ? HEADER : record <= 4 ? LTF : DATA; }
  static int beat_index(int record) { return record == 0 ? 0 : record <= 4 ? record - 1 : record - 4; }
};

struct CaseLine {
  int number = 0;
  std::vector<std::string> words;
  std::string text;
};

struct Expectations {
  bool replayed_given = false;
  std::vector<unsigned> replayed;
  std::map<std::string, long> counters;
  bool empty = false;
  int ring_size = -1;
};

class Bench {
 public:
  explicit Bench(const Options& options) : options(options), top(std::make_unique<Vtb_store_top>()) {}
  ~Bench() { write_coverage(*top); }

  // results over the whole invocation
  int runs_passed = 0;
  int runs_failed = 0;
  int runs_left_out = 0;
  uint64_t total_beats = 0;
  uint64_t total_packets = 0;
  uint64_t total_counters = 0;

  bool run_case(const std::string& path);
  bool run_random(int64_t cycles, uint32_t seed, bool sdram);

 private:
  const Options& options;
  std::unique_ptr<Vtb_store_top> top;
  std::unique_ptr<lm::SdramDevice> device_a, device_b;
  std::mt19937_64 rng;

  std::string run_name;
  int64_t now = 0;
  bool use_sdram = false;
  int ring = 0;

  // ring size register, the size the store uses, and the record at which its ring starts
  int ring_register = 0;
  int dut_ring = 0;
  int64_t ring_base = 0;
  int64_t slot(int64_t record) const { return (record - ring_base) % ring; }
  uint64_t errors = 0;
  int64_t first_error_cycle = -1;
  std::string first_error;
  std::string step;
  bool aborted = false;

  Reference ref;

  // board and record fifo
  struct FifoEntry {
    Entry entry;
    int64_t visible = 0;
  };
  std::deque<Entry> board;
  std::deque<FifoEntry> record_fifo;
  std::deque<FifoEntry> taken_entries;
  bool framer_epoch = false;
  int64_t framer_next = 0;
  int entry_spacing = 1;
  int record_period = 0;
  double entry_rate = 1.0;
  int64_t present_hold_until = -1;
  size_t peak_fifo = 0;

  // supervisor
  enum SupervisorState { S_UP, S_FAULT, S_DRAIN, S_FLUSH, S_RETRAIN };
  SupervisorState supervisor = S_UP;
  int64_t supervisor_since = 0;
  int64_t framer_stop = forever;
  int64_t framer_pause_until = 0;
  int64_t drain_start = 0;
  int retrain_cycles = 24;
  uint64_t drains = 0;
  bool cold = true;
  std::function<void()> at_framer_stop;

  // memory model
  struct Run {
    bool write = false;
    uint32_t addr = 0;
    int bursts = 0;
    int64_t accepted = 0;
    int words = 0;
    int64_t next = 0;
  };
  std::deque<Run> runs;
  int grant = -1;
  std::array<int64_t, 2> eligible_at{{0, 0}};
  std::array<bool, 2> was_valid{{false, false}};
  std::array<bool, 2> pending_command{{false, false}};
  std::array<uint32_t, 2> held_addr{{0, 0}};
  std::array<int, 2> held_bursts{{0, 0}};
  int port1_passed = 0;
  std::vector<uint64_t> memory;
  bool hold_write = false;
  bool held_request_seen = false;
  int64_t memory_plant_word = -1;

  // port monitors
  struct ActiveWrite {
    Reference::Half half;
    uint32_t addr = 0;
    int pulled = 0;
    bool matched = false;
  };
  std::deque<ActiveWrite> active_writes;
  struct ActiveRead {
    uint32_t addr = 0;
    int words = 0;
    bool stale = false;
  };
  std::deque<ActiveRead> active_reads;
  std::array<int64_t, 2> request_start{{-1, -1}};
  std::array<bool, 2> accepted_last{{false, false}};
  uint64_t write_runs = 0, read_runs = 0, halves_skipped = 0, read_requests = 0;
  int64_t last_write_record = -1;
  int64_t last_write_packet = -1;
  uint64_t wraps = 0;

  // replay fifo and core
  std::deque<Beat> replay_fifo;
  int64_t pushes = 0;
  std::deque<int64_t> pop_times;
  int64_t pops_seen = 0;
  int64_t pops = 0;
  int64_t probe_release = -1;
  int64_t stale_reads = 0;
  int64_t last_flag = -1;
  int64_t visible_cap = -1;
  bool cap_on_header = false;
  bool cap_on_sync = false;
  bool anchor(const Entry& e) const { return cap_on_sync ? e.header_sync : e.header_first; }
  int cap_on_header_ahead = 0;
  bool cap_released_on_header = false;
  int64_t visible_last_open = 0;
  std::deque<int64_t> visible_history;
  std::deque<int64_t> free_starts;
  bool random_guards = false;
  bool beat_written = false;
  bool drained_seen = false;
  std::deque<std::pair<int64_t, int64_t>> free_history;
  int design_errors = 0;
  std::array<int64_t, 3> counter_apart{{-1, -1, -1}};
  int64_t taken_view() {
    visible_history.push_back(visible(now));
    while (int(visible_history.size()) > options.space_latency + 1) visible_history.pop_front();
    return visible_history.size() == size_t(options.space_latency + 1) ? visible_history.front() : 0;
  }

  int64_t core_quota = 0;
  double core_rate = 0.5;
  int64_t core_stall_until = 0;
  bool core_free_running = false;
  uint64_t beats_checked = 0;

  // core reset sequence
  struct CoreReset {
    bool active = false;
    int64_t flush_from = forever, flush_until = forever;
    int64_t flag_from = forever, flag_until = forever;
  } reset_seq;
  uint64_t core_resets = 0;

  // core receiver
  struct Receiver {
    bool in_packet = false;
    int64_t packet = -1;
    unsigned seq = 0;
    int n = 0;
    int record = 0;
    int beat = 0;
  } receiver;
  std::vector<unsigned> delivered;
  std::set<int64_t> delivered_index;
  uint64_t double_counted = 0;

  int64_t last_activity = 0;

  // preconditions per case
  std::map<std::string, bool> preconditions;

  // helpers
  void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void trace(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void reset_all(int ring_size, bool sdram);
  void cycle();
  void drive();
  void sample();
  void advance();
  int64_t visible(int64_t at) const;
  int replay_space() const;
  bool flushing(int64_t at) const { return reset_seq.active && at >= reset_seq.flush_from && at < reset_seq.flush_until; }
  bool flagging(int64_t at) const { return reset_seq.active && at >= reset_seq.flag_from && at < reset_seq.flag_until; }
  bool core_held(int64_t at) const {
    return reset_seq.active && at >= std::min(reset_seq.flush_from, reset_seq.flag_from);
  }
  bool wait_until(const std::function<bool()>& done, int64_t limit, const char* what);
  bool run_until(const std::function<bool()>& done, int64_t limit);
  bool settle(int64_t limit);
  bool record_valid_now() const;
  bool entries_done() const { return board.empty() && record_fifo.empty() && taken_entries.empty(); }
  void on_record(const Entry& e);
  void on_write_accept();
  void on_write_pull();
  void on_read_request(int64_t start);
  void on_read_accept();
  void on_read_data(uint64_t data);
  void on_replay_write();
  void on_drained();
  void on_ring_size(int size);
  void core_pop();
  void supervisor_step();
  void memory_step();
  void start_fault(int tail);
  void start_core_reset(bool with_last_take);
  void release_core_reset(int flag_delay, int flush_delay);
  void check_counters(const Expectations& expect);
  bool empty_probe();
  void push_record(int type, unsigned seq, int n, int record, bool good, uint64_t salt);
  uint64_t content(uint64_t salt, int record, int word) const { return mix(salt * 0x10001ull + uint64_t(record) * 977 + uint64_t(word)); }
  bool finish(const char* kind);

  // random stimulus
  struct Generator {
    bool in_packet = false;
    unsigned seq = 0;
    unsigned next_seq = 1;
    int n = 0;
    int record = 0;
    uint64_t salt = 0;
    bool closing = false;
  } gen;
  void generate_period(bool lost);
};

void Bench::fail(const char* format, ...) {
  ++errors;
  char text[512];
  std::va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  if (first_error_cycle < 0) {
    first_error_cycle = now;
    first_error = text;
  }
  if (errors <= 12) std::printf("  mismatch at cycle %" PRId64 " (%s): %s\n", now, step.c_str(), text);
}

void Bench::trace(const char* format, ...) {
  if (!options.trace || now < options.trace_from) return;
  std::va_list args;
  va_start(args, format);
  std::printf("  %10" PRId64 "  ", now);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

void Bench::reset_all(int ring_size, bool sdram) {
  ring = ring_size;
  ring_register = ring_size;
  ring_base = 0;
  use_sdram = sdram;
  errors = 0;
  first_error_cycle = -1;
  first_error.clear();
  aborted = false;
  now = 0;

  ref = Reference();
  ref.ring = ring;
  ref.plant_beat = options.plant == "beat";
  ref.note = [this](const char* t) { trace("%s", t); };
  ref.dut_refused = [this]() { return unsigned(top->store_full_drops) == std::min<uint32_t>(ref.store_full_drops + 1, 0xFFFF); };
  free_history.clear();
  free_starts.clear();

  board.clear();
  record_fifo.clear();
  taken_entries.clear();
  framer_epoch = false;
  framer_next = 0;
  entry_spacing = 1;
  record_period = 0;
  entry_rate = 1.0;
  present_hold_until = -1;
  peak_fifo = 0;

  supervisor = S_FLUSH;
  supervisor_since = 0;
  framer_stop = forever;
  framer_pause_until = 0;
  retrain_cycles = 24;
  drains = 0;
  cold = true;
  at_framer_stop = nullptr;

  runs.clear();
  grant = -1;
  eligible_at = {{0, 0}};
  was_valid = {{false, false}};
  pending_command = {{false, false}};
  port1_passed = 0;
  memory.assign(size_t(ring) * record_words, 0xDEADBEEFDEADBEEFull);
  hold_write = false;
  held_request_seen = false;
  memory_plant_word = options.plant == "memory" ? 5 : -1;

  active_writes.clear();
  active_reads.clear();
  request_start = {{-1, -1}};
  accepted_last = {{false, false}};
  write_runs = read_runs = halves_skipped = read_requests = 0;
  last_write_record = -1;
  last_write_packet = -1;
  wraps = 0;

  replay_fifo.clear();
  pushes = 0;
  pop_times.clear();
  pops_seen = 0;
  pops = 0;
  probe_release = -1;
  stale_reads = 0;
  last_flag = -1;
  visible_cap = -1;
  cap_on_header = false;
  cap_on_header_ahead = 0;
  cap_released_on_header = false;
  visible_last_open = 0;
  visible_history.clear();
  random_guards = false;
  drained_seen = false;
  design_errors = 0;
  counter_apart = {{-1, -1, -1}};
  core_quota = 0;
  core_rate = 0.5;
  core_stall_until = 0;
  core_free_running = false;
  beats_checked = 0;

  reset_seq = CoreReset();
  core_resets = 0;
  receiver = Receiver();
  delivered.clear();
  delivered_index.clear();
  double_counted = 0;
  last_activity = 0;
  preconditions.clear();

  if (sdram) {
    device_a = std::make_unique<lm::SdramDevice>("sdram a", lm::SdramTiming());
    device_b = std::make_unique<lm::SdramDevice>("sdram b", lm::SdramTiming());
    device_a->set_message_limit(10);
    device_b->set_message_limit(10);
  } else {
    device_a.reset();
    device_b.reset();
  }

  // mem reset with the ring size written under it
  top->use_sdram = sdram;
  top->ring_records = uint16_t(ring);
  top->rst_n = 0;
  top->link_fault = 1;
  top->core_in_reset = 0;
  top->record_valid = 0;
  top->replay_space = replay_depth;
  top->hold_write_grant = 0;
  top->plant_drained_early = options.plant == "early-drain";
  top->model_write_cmd_ready = 0;
  top->model_write_data_ready = 0;
  top->model_read_cmd_ready = 0;
  top->model_read_data_valid = 0;
  top->model_read_data = 0;
  top->a_dq_in = 0;
  top->b_dq_in = 0;
  for (int i = 0; i < 4; ++i) {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }
  top->clk = 0;
  top->rst_n = 1;
  top->eval();
  dut_ring = top->ring_size;
}

int64_t Bench::visible(int64_t at) const {
  int64_t seen = pops_seen;
  for (int64_t t : pop_times) {
    if (t + pointer_sync_cycles <= at) ++seen;
    else break;
  }
  if (visible_cap >= 0) seen = std::min(seen, visible_cap);
  return seen;
}

int Bench::replay_space() const {
  if (flushing(now)) return 0;
  int64_t used = pushes - visible(now);
  return int(replay_depth - used);
}

bool Bench::record_valid_now() const {
  if (supervisor == S_FLUSH) return false;
  if (record_fifo.empty() || record_fifo.front().visible > now) return false;
  if (now < present_hold_until) return false;
  return true;
}

void Bench::drive() {
  top->link_fault = supervisor != S_UP;
  top->core_in_reset = flagging(now);
  top->replay_space = uint16_t(replay_space());
  top->hold_write_grant = hold_write;

  bool valid = record_valid_now();
  top->record_valid = valid;
  const Entry e = valid ? record_fifo.front().entry : Entry();
  uint64_t head = (uint64_t(e.epoch) << 7) | (uint64_t(e.kind & 7) << 4) | uint64_t(e.info & 15);
  top->record_data[0] = uint32_t(e.data);
  top->record_data[1] = uint32_t(e.data >> 32);
  top->record_data[2] = uint32_t(head);

  // memory model outputs for this cycle
  top->model_write_cmd_ready = grant == 0;
  top->model_read_cmd_ready = grant == 1;
  bool pull = false, give = false;
  uint64_t data = 0;
  if (!runs.empty() && runs.front().next == now) {
    Run& r = runs.front();
    if (r.write) {
      pull = true;
    } else {
      give = true;
      size_t at = r.addr + size_t(r.words);
      data = at < memory.size() ? memory[at] : 0;
      if (memory_plant_word >= 0 && read_runs >= 3 && r.words == memory_plant_word) {
        data ^= 1ull << 17;
        memory_plant_word = -1;
      }
    }
  }
  top->model_write_data_ready = !use_sdram && pull;
  top->model_read_data_valid = !use_sdram && give;
  top->model_read_data = data;
}

void Bench::cycle() {
  ref.now = now;

  // a free made visible a set number of cycles before the header's first word is offered
  if (cap_on_header && cap_on_header_ahead > 0 && record_valid_now() && anchor(record_fifo.front().entry)) {
    visible_cap = -1;
    cap_on_header = false;
    probe_release = now;
    present_hold_until = now + cap_on_header_ahead;
    trace("free made visible %d cycles before the header's first word", cap_on_header_ahead);
  }
  drive();
  top->eval();

  // the free reaches mem in the cycle in which the writer takes the header's first word
  if (cap_on_header && cap_on_header_ahead == 0 && top->record_valid && top->record_ready &&
      anchor(record_fifo.front().entry)) {
    visible_cap = -1;
    cap_on_header = false;
    cap_released_on_header = true;
    top->replay_space = uint16_t(replay_space());
    top->eval();
    if (!top->record_ready) fail("record_ready fell when replay_space changed");
    trace("free made visible in the cycle of the header's first word");
  }

  sample();

  if (use_sdram) {
    auto pins = [this](bool a) {
      lm::SdramPins p;
      unsigned cmd = a ? top->a_cmd : top->b_cmd;
      p.cs_n = (cmd & 8u) != 0;
      p.ras_n = (cmd & 4u) != 0;
      p.cas_n = (cmd & 2u) != 0;
      p.we_n = (cmd & 1u) != 0;
      p.ba = a ? top->a_ba : top->b_ba;
      p.addr = a ? top->a_addr : top->b_addr;
      p.dq = a ? top->a_dq_out : top->b_dq_out;
      p.oe = a ? top->a_dq_oe : top->b_dq_oe;
      return p;
    };
    device_a->step(pins(true));
    device_b->step(pins(false));
    uint32_t value = 0;
    device_a->capture(now, value);
    top->a_dq_in = value;
    value = 0;
    device_b->capture(now, value);
    top->b_dq_in = value;
    if (top->lockstep_fault) fail("sdram controllers out of step");
  }

  top->clk = 1;
  Verilated::threadContextp()->timeInc(1);
  top->eval();
  top->clk = 0;
  Verilated::threadContextp()->timeInc(1);
  top->eval();
  if (Verilated::threadContextp()->gotError()) {
    fail("assertion in the design (message above)");
    // vl_stop also sets gotFinish, which would hide every later assertion
    Verilated::threadContextp()->gotError(false);
    Verilated::threadContextp()->gotFinish(false);
    if (++design_errors >= 20) {
      fail("run stopped after 20 assertions in the design");
      aborted = true;
    }
  }

  advance();
  ++now;
}

void Bench::sample() {
  if (top->ring_size != unsigned(dut_ring)) on_ring_size(top->ring_size);

  // the free pointer at the start of each cycle, for admission free_latency cycles on
  free_starts.push_back(ref.free_abs);
  while (int(free_starts.size()) > options.free_latency + 1) free_starts.pop_front();
  ref.admission_free = free_starts.front();

  // record fifo; the rules act on an entry entry_latency cycles after the writer takes it
  if (top->record_valid && top->record_ready) {
    Entry e = record_fifo.front().entry;
    record_fifo.pop_front();
    taken_entries.push_back({e, now});
    if (probe_release >= 0 && anchor(e)) {
      cap_released_on_header = now == probe_release + cap_on_header_ahead;
      preconditions["header's first word taken the set number of cycles after the free"] = cap_released_on_header;
      probe_release = -1;
    }
    last_activity = now;
  }
  while (!taken_entries.empty() && taken_entries.front().visible + options.entry_latency <= now) {
    const FifoEntry& f = taken_entries.front();
    if (random_guards) {
      // a header's first word may wait in the implementation until the next entry is taken,
      // and a header END of an open admission is judged by the store-full count a few cycles on
      if (f.entry.header_first && taken_entries.size() < 2) break;
      if (f.entry.kind == END && ref.tentative && now < f.visible + guard_cycles) break;
      int64_t floor_cycle = f.visible - 1 - guard_cycles;
      ref.free_floor = ref.free_abs;
      for (const auto& h : free_history)
        if (h.first > floor_cycle) ref.free_floor = std::min(ref.free_floor, h.second);
    }
    on_record(f.entry);
    taken_entries.pop_front();
  }

  // a request stays up with its fields until it is accepted
  const uint32_t waddr = top->write_cmd_addr, raddr = top->read_cmd_addr;
  const int wbursts = top->write_cmd_bursts, rbursts = top->read_cmd_bursts;
  if (pending_command[0] && (!top->write_cmd_valid || waddr != held_addr[0] || wbursts != held_bursts[0]))
    fail("write request dropped or changed before it was accepted");
  if (pending_command[1] && (!top->read_cmd_valid || raddr != held_addr[1] || rbursts != held_bursts[1]))
    fail("read request dropped or changed before it was accepted");
  pending_command[0] = top->write_cmd_valid && !top->write_cmd_ready;
  pending_command[1] = top->read_cmd_valid && !top->read_cmd_ready;
  held_addr = {{waddr, raddr}};
  held_bursts = {{wbursts, rbursts}};

  // port 0
  bool wvalid = top->write_cmd_valid;
  if (top->write_cmd_ready) {
    if (!wvalid) fail("write_cmd_ready without write_cmd_valid");
    else on_write_accept();
  }
  if (wvalid && hold_write && !top->write_cmd_ready) held_request_seen = true;
  if (top->write_data_ready) on_write_pull();

  // port 1
  bool rvalid = top->read_cmd_valid;
  if (rvalid && (!was_valid[1] || accepted_last[1])) {
    request_start[1] = now;
    on_read_request(now);
  }
  accepted_last[1] = false;
  if (top->read_cmd_ready) {
    if (!rvalid) fail("read_cmd_ready without read_cmd_valid");
    else {
      on_read_accept();
      accepted_last[1] = true;
    }
  }
  if (top->read_data_valid) on_read_data(top->read_data);

  // replay fifo
  beat_written = top->replay_write;
  if (beat_written) on_replay_write();

  // the writer flushes itself when it raises record_drained, so every entry the framer wrote
  // before the rx reset must be in by then; the supervisor samples the flag only while draining
  if (top->record_drained && !drained_seen && supervisor != S_UP && supervisor != S_FLUSH && !cold) {
    drained_seen = true;
    if (!record_fifo.empty()) fail("record_drained raised with %zu entries still in the record fifo", record_fifo.size());
  }
  if (supervisor == S_UP) drained_seen = false;
  if (supervisor == S_DRAIN && top->record_drained) on_drained();

  // frees from the taken count, after the cycle's admission
  int64_t view = taken_view();
  if (!flushing(now)) visible_last_open = view;
  if (!core_held(now)) {
    int64_t before = ref.free_abs;
    int freed = ref.free_taken(view);
    if (freed) {
      free_history.push_back({now, before});
      while (!free_history.empty() && free_history.front().first < now - 100000) free_history.pop_front();
      trace("%d packet(s) freed, free pointer %" PRId64, freed, ref.free_abs);
    }
  }

  // the reader acts on the first cycle of the in-reset flag
  if (reset_seq.active && now == reset_seq.flag_from) {
    last_flag = now;
    free_history.push_back({now, ref.free_abs});
    size_t before = ref.drops.size();
    ref.core_reset(visible_last_open);
    visible_history.clear();
    if (ref.drops.size() > before) {
      size_t dropped = ref.drops.back().first;
      if (delivered_index.count(int64_t(dropped))) ++double_counted;
      trace("core reset drops packet %u (%" PRId64 " beats taken in mem's view)", ref.committed[dropped].seq,
            ref.drops.back().second);
    } else {
      trace("core reset, no packet dropped, replay resumes at %" PRId64, ref.free_abs);
    }
    for (ActiveRead& r : active_reads) {
      if (!r.stale) ++stale_reads;
      r.stale = true;
    }
  }

  was_valid[0] = wvalid;
  was_valid[1] = rvalid;
  if (wvalid || rvalid) last_activity = now;

  // counters follow the rules within a few cycles
  const unsigned dut[3] = {top->store_full_drops, top->link_drops, top->core_reset_drops};
  const uint32_t rules[3] = {ref.store_full_drops, ref.link_drops, ref.core_reset_drops};
  static const char* const names[3] = {"store_full_drops", "link_drops", "core_reset_drops"};
  for (int i = 0; i < 3; ++i) {
    if (dut[i] == rules[i]) {
      counter_apart[i] = -1;
    } else if (counter_apart[i] < 0) {
      counter_apart[i] = now;
    } else if (now - counter_apart[i] == counter_slack_cycles) {
      fail("%s is %u, the rules give %u", names[i], dut[i], rules[i]);
    }
  }
}

void Bench::on_ring_size(int size) {
  // a new size only with every committed packet freed, no packet in the writer past its SYNC and no
  // run of either port in flight; the ring then starts again at record 0
  const int want = std::min(std::max(ring_register, 6), 39321);
  if (size != want) fail("ring size %d taken, the register gives %d", size, want);
  const bool empty = ref.write_abs == ref.free_abs && ref.free_index == ref.committed.size() &&
                     ref.state == Reference::NO_PACKET;
  const bool opened = ref.in_record && (ref.disposition == Reference::WRITE_RECORD ||
                                        (ref.disposition == Reference::HEADER_RECORD && ref.words > 0));
  if (!empty || opened || !active_writes.empty() || !active_reads.empty()) {
    fail("ring size changed from %d to %d with %" PRId64 " records held, %zu of %zu packets freed, "
         "%zu write and %zu read runs in flight", dut_ring, size, ref.write_abs - ref.free_abs, ref.free_index,
         ref.committed.size(), active_writes.size(), active_reads.size());
  }
  trace("ring size %d taken at record %" PRId64, size, ref.write_abs);
  dut_ring = size;
  ring = size;
  ref.ring = size;
  ring_base = ref.write_abs;
  if (memory.size() < size_t(ring) * record_words) memory.resize(size_t(ring) * record_words, 0xDEADBEEFDEADBEEFull);
}

void Bench::on_record(const Entry& e) {
  if (options.trace && (e.kind != WORD)) {
    trace("writer takes %s%s", e.kind == SYNC ? "SYNC " : e.kind == END ? "END " : "BADSYNC",
          e.kind == SYNC ? type_names[e.info & 3] : e.kind == END ? ((e.data & 1) ? "good" : "bad") : "");
  }
  ref.take(e);
}

void Bench::on_write_accept() {
  uint32_t addr = top->write_cmd_addr;
  int bursts = top->write_cmd_bursts;
  ++write_runs;
  last_activity = now;
  if (bursts != run_bursts) fail("write run of %d bursts, expected %d", bursts, run_bursts);
  if (addr % half_words != 0) fail("write run at word 0x%06x, not at a half record", addr);
  int64_t record = addr / record_words;
  int half = int((addr % record_words) / half_words);
  if (record >= ring) fail("write run to record %" PRId64 " outside a ring of %d", record, ring);

  ActiveWrite w;
  w.addr = addr;
  while (!ref.halves.empty()) {
    const Reference::Half& h = ref.halves.front();
    if (slot(h.record) == record && h.half == half) {
      w.half = h;
      w.matched = true;
      ref.halves.pop_front();
      break;
    }
    if (ref.optional(h.packet)) {
      ++halves_skipped;
      ref.halves.pop_front();
      continue;
    }
    fail("write run to record %" PRId64 " half %d, expected record %" PRId64 " half %d", record, half,
         slot(h.record), h.half);
    break;
  }
  if (!w.matched && ref.halves.empty()) fail("write run to record %" PRId64 " half %d with no record written", record, half);
  if (w.matched) {
    auto it = ref.last_half.find({w.half.record, w.half.half});
    if (it != ref.last_half.end() && it->second.first == w.half.serial) it->second.second = true;

    // records from the free pointer to the commit belong to replay, except a packet's own late runs
    const Reference::Packet* owner = ref.owner(w.half.record);
    if (owner && owner->serial != w.half.packet) {
      fail("write run to record %" PRId64 ", which holds packet %u, committed and not yet freed", record, owner->seq);
    }
    if (last_write_packet == w.half.packet && record < last_write_record) ++wraps;
    last_write_packet = w.half.packet;
    last_write_record = record;
  }
  active_writes.push_back(w);
  if (!use_sdram) {
    Run run;
    run.write = true;
    run.addr = addr;
    run.bursts = bursts;
    run.accepted = now;
    runs.push_back(run);
  }
}

void Bench::on_write_pull() {
  last_activity = now;
  if (active_writes.empty()) {
    fail("write data pulled with no write run accepted");
    return;
  }
  ActiveWrite& w = active_writes.front();
  uint64_t data = top->write_data;
  if (w.matched && data != w.half.words[w.pulled]) {
    fail("write run to record %" PRId64 " half %d word %d: 0x%016" PRIx64 ", written 0x%016" PRIx64,
         slot(w.half.record), w.half.half, w.pulled, data, w.half.words[w.pulled]);
  }
  if (!use_sdram && w.addr + size_t(w.pulled) < memory.size()) memory[w.addr + size_t(w.pulled)] = data;
  if (++w.pulled == half_words) active_writes.pop_front();
}

void Bench::on_read_request(int64_t start) {
  ++read_requests;
  uint32_t addr = top->read_cmd_addr;
  int bursts = top->read_cmd_bursts;
  if (reset_seq.active && start >= reset_seq.flag_from + 2) {
    fail("read requested while replay is held by a core reset");
    return;
  }
  if (stale_reads > 0) {
    fail("read requested before the runs accepted before the core reset have returned");
    return;
  }
  if (reset_seq.active && start >= reset_seq.flag_from) return;
  if (bursts != run_bursts) fail("read run of %d bursts, expected %d", bursts, run_bursts);
  uint32_t expected = uint32_t(slot(ref.read_abs) * record_words + ref.read_half * half_words);
  if (addr != expected) {
    fail("read run at word 0x%06x (record %u half %u), expected record %" PRId64 " half %d", addr,
         addr / record_words, (addr % record_words) / half_words, slot(ref.read_abs), ref.read_half);
    return;
  }
  if (ref.read_abs >= ref.committed_end()) {
    fail("read of record %" PRId64 ", which is not committed", slot(ref.read_abs));
    return;
  }
  auto it = ref.last_half.find({ref.read_abs, ref.read_half});
  if (it == ref.last_half.end() || !it->second.second) {
    fail("read of record %" PRId64 " half %d requested before its write run was accepted", slot(ref.read_abs),
         ref.read_half);
  }
}

void Bench::on_read_accept() {
  ++read_runs;
  last_activity = now;
  ActiveRead r;
  r.addr = top->read_cmd_addr;
  // a request raised before the reader saw the flag and accepted after it belongs to the old replay
  r.stale = last_flag >= 0 && now >= last_flag && request_start[1] < last_flag + 2;
  if (r.stale) {
    ++stale_reads;
  } else if (request_start[1] >= 0) {
    if (++ref.read_half == 2) {
      ref.read_half = 0;
      ++ref.read_abs;
    }
  }
  active_reads.push_back(r);
  if (!use_sdram) {
    Run run;
    run.write = false;
    run.addr = r.addr;
    run.bursts = top->read_cmd_bursts;
    run.accepted = now;
    runs.push_back(run);
  }
}

void Bench::on_read_data(uint64_t) {
  last_activity = now;
  if (active_reads.empty()) {
    fail("read data returned with no read run accepted");
    return;
  }
  ActiveRead& r = active_reads.front();
  if (++r.words == half_words) {
    if (r.stale) --stale_reads;
    active_reads.pop_front();
  }
}

void Bench::on_replay_write() {
  last_activity = now;
  const auto& w = top->replay_entry;
  Beat b;
  b.low = (uint64_t(w[1]) << 32) | w[0];
  b.high = (uint64_t(w[3]) << 32) | w[2];
  uint32_t side = w[4];
  b.index = int(side & 0xFFF);
  b.type = int((side >> 12) & 3);
  b.first = (side >> 14) & 1;
  b.epoch = (side >> 15) & 1;

  if (reset_seq.active && now >= reset_seq.flag_from) {
    if (now >= reset_seq.flag_from + 2 && now < reset_seq.flush_until) {
      fail("replay beat written while replay is held by a core reset");
    }
    return;
  }

  // the expected beat from the committed packets
  b.ready_at = now + pointer_sync_cycles;
  if (ref.stream_index >= ref.committed.size()) {
    fail("replay beat (first %d, type %d, index %d) of a packet that is not committed", b.first, b.type, b.index);
    if (!flushing(now) && int64_t(replay_fifo.size()) < replay_depth) replay_fifo.push_back(b);
    return;
  }
  Reference::Packet& p = ref.committed[ref.stream_index];
  int rec = ref.stream_record, beat = ref.stream_beat;
  uint64_t low = p.content[rec][2 * beat], high = p.content[rec][2 * beat + 1];
  bool first = beat == 0;
  if (b.first != first || b.low != low || b.high != high ||
      (first && (b.type != Reference::beat_type(rec) || b.index != Reference::beat_index(rec)))) {
    fail("replay beat %d of record %d of packet %u: first %d type %d index %d data 0x%016" PRIx64 "_%016" PRIx64
         ", expected first %d type %d index %d data 0x%016" PRIx64 "_%016" PRIx64,
         beat, rec, p.seq, b.first, b.type, b.index, b.high, b.low, first, Reference::beat_type(rec),
         Reference::beat_index(rec), high, low);
  }
  if (first) {
    if (rec == 0) p.epoch = b.epoch;
    else if (p.epoch != int(b.epoch)) fail("replay epoch of record %d of packet %u differs from its header's", rec, p.seq);
  }
  b.packet = int64_t(ref.stream_index);
  b.record = rec;
  b.beat = beat;
  ++beats_checked;
  if (++ref.stream_beat == record_beats) {
    ref.stream_beat = 0;
    if (++ref.stream_record == p.records) {
      ref.stream_record = 0;
      ++ref.stream_index;
    }
  }

  if (flushing(now)) return;
  if (int64_t(replay_fifo.size()) >= replay_depth) {
    fail("replay fifo overflow");
    return;
  }
  replay_fifo.push_back(b);
}

void Bench::on_drained() {
  size_t left = record_fifo.size() + (now < framer_stop ? board.size() : 0);
  if (left != 0) fail("record_drained with %zu entries written before the fault not yet taken", left);
  if (now < framer_stop) fail("record_drained while the framer still writes");
  ++drains;
  trace("record_drained after %" PRId64 " cycles of drain", now - drain_start);
  while (!taken_entries.empty()) {
    on_record(taken_entries.front().entry);
    taken_entries.pop_front();
  }
  ref.flush();
  supervisor = S_FLUSH;
  supervisor_since = now;
}

void Bench::start_fault(int tail) {
  supervisor = S_FAULT;
  supervisor_since = now;
  framer_stop = now + tail;
  trace("link fault, framer stops in %d cycles", tail);
}

void Bench::supervisor_step() {
  switch (supervisor) {
    case S_UP:
      break;
    case S_FAULT:
      if (now >= framer_stop && at_framer_stop) {
        at_framer_stop();
        at_framer_stop = nullptr;
      }
      if (now - supervisor_since >= quiet_cycles - 1 && now >= framer_stop) {
        supervisor = S_DRAIN;
        supervisor_since = now;
        drain_start = now;
      }
      break;
    case S_DRAIN:
      if (hold_write) drain_start = now;
      if (now - drain_start > drain_bound_cycles + (use_sdram && !top->init_done ? 30000 : 0)) {
        fail("no record_drained within %d cycles of the rx reset", drain_bound_cycles);
        aborted = true;
      }
      break;
    case S_FLUSH:
      if (now - supervisor_since >= flush_cycles - 1) {
        record_fifo.clear();
        board.clear();
        framer_epoch = !framer_epoch;
        supervisor = S_RETRAIN;
        supervisor_since = now;
        framer_stop = forever;
      }
      break;
    case S_RETRAIN:
      if (now - supervisor_since >= retrain_cycles) {
        supervisor = S_UP;
        supervisor_since = now;
        cold = false;
      }
      break;
  }
}

void Bench::memory_step() {
  if (use_sdram) return;

  // grant decided for this cycle is now taken
  if (grant == 0) {
    ++port1_passed;
  } else if (grant == 1) {
    port1_passed = 0;
  }
  bool granted_now = grant >= 0;
  grant = -1;

  // service of the run at the head: eight words a burst in consecutive cycles
  if (!runs.empty()) {
    Run& r = runs.front();
    if (r.next == now) {
      ++r.words;
      if (r.words == r.bursts * 8) {
        runs.pop_front();
        if (!runs.empty()) {
          Run& n = runs.front();
          n.next = std::max(now + 1 + int64_t(rng() % 3), n.accepted + (n.write ? 6 : 7));
        }
      } else if (r.words % 8 == 0) {
        r.next = now + 1 + (rng() % 4 == 0 ? int64_t(rng() % 6) : 0);
      } else {
        r.next = now + 1;
      }
    } else if (r.next == 0) {
      r.next = std::max(now + 1, r.accepted + (r.write ? 6 : 7));
    }
  }

  // next grant: one run in service and one waiting at most
  if (!granted_now && runs.size() < 2) {
    bool want0 = was_valid[0] && !hold_write && now >= eligible_at[0];
    bool want1 = was_valid[1] && now >= eligible_at[1];
    if (want0 && want1) grant = port1_passed >= 1 ? 1 : 0;
    else if (want0) grant = 0;
    else if (want1) grant = 1;
  }
  for (int p = 0; p < 2; ++p) {
    if (!was_valid[p] || grant == p) {
      uint64_t roll = rng() % 100;
      int64_t delay = roll < 60 ? 0 : roll < 95 ? int64_t(rng() % 12) : int64_t(rng() % 300);
      eligible_at[p] = now + 2 + delay;
    }
  }
}

void Bench::core_pop() {
  Beat b = replay_fifo.front();
  replay_fifo.pop_front();
  pop_times.push_back(now);
  ++pops;
  last_activity = now;
  if (core_quota > 0) --core_quota;

  Receiver& r = receiver;
  if (b.first && b.type == HEADER) {
    if (r.in_packet) fail("core: packet %u cut by the header of the next", r.seq);
    r = Receiver();
    r.in_packet = true;
    r.packet = b.packet;
    r.seq = unsigned((b.low >> 32) & 0xFFFF);
    r.n = int((b.low >> 16) & 0xFFFF);
  } else if (!r.in_packet) {
    fail("core: beat outside a packet (first %d type %d index %d)", b.first, b.type, b.index);
    return;
  }
  if (b.packet != r.packet || b.record != r.record || b.beat != r.beat) {
    fail("core: beat %d of record %d received where beat %d of record %d was due", b.beat, b.record, r.beat, r.record);
  }
  if (++r.beat == record_beats) {
    r.beat = 0;
    if (++r.record == r.n + 5) {
      if (delivered_index.count(r.packet)) fail("core: packet %u received whole twice", r.seq);
      delivered.push_back(r.seq);
      delivered_index.insert(r.packet);
      trace("core has packet %u whole", r.seq);
      r = Receiver();
    }
  }
}

void Bench::advance() {
  // framer writes the record fifo
  if ((supervisor == S_UP || (supervisor == S_FAULT && now < framer_stop)) && now >= framer_pause_until) {
    if (!board.empty() && record_fifo.size() < size_t(record_fifo_depth) && now >= framer_next &&
        (entry_rate >= 1.0 || std::uniform_real_distribution<double>(0, 1)(rng) < entry_rate)) {
      Entry e = board.front();
      board.pop_front();
      e.epoch = framer_epoch;
      if (drained_seen) fail("entry written before the rx reset arrives after record_drained");
      record_fifo.push_back({e, now + pointer_sync_cycles});
      peak_fifo = std::max(peak_fifo, record_fifo.size());
      framer_next = now + entry_spacing;
      if (e.record_end && record_period > 0) framer_next = (now / record_period + 1) * record_period;
    }
  }

  supervisor_step();
  memory_step();

  // replay fifo write pointer, as the write side counts it from the next cycle
  if (beat_written && !flushing(now) && !(reset_seq.active && now >= reset_seq.flag_from)) ++pushes;

  // core reset sequence
  if (reset_seq.active) {
    if (now + 1 == reset_seq.flush_from) {
      replay_fifo.clear();
      pushes = 0;
      pops = 0;
      pops_seen = 0;
      pop_times.clear();
      visible_cap = -1;
      receiver = Receiver();
    }
    if (now + 1 >= reset_seq.flush_until && now + 1 >= reset_seq.flag_until) {
      reset_seq = CoreReset();
      trace("core reset over");
    }
  }

  // core takes beats
  if (!core_held(now + 1) && !replay_fifo.empty() && replay_fifo.front().ready_at <= now &&
      (core_quota > 0 || core_free_running) &&
      now >= core_stall_until && std::uniform_real_distribution<double>(0, 1)(rng) < core_rate) {
    core_pop();
  }
  while (!pop_times.empty() && pop_times.front() + pointer_sync_cycles <= now + 1) {
    pop_times.pop_front();
    ++pops_seen;
  }
}

void Bench::start_core_reset(bool with_last_take) {
  reset_seq = CoreReset();
  reset_seq.active = true;
  if (with_last_take) {
    reset_seq.flag_from = now;
    reset_seq.flush_from = now + 1;
  } else {
    reset_seq.flush_from = now;
    reset_seq.flag_from = now + 2;
  }
  ++core_resets;
  if (reset_seq.flush_from == now) {
    replay_fifo.clear();
    pushes = 0;
    pops = 0;
    pops_seen = 0;
    pop_times.clear();
    visible_cap = -1;
    receiver = Receiver();
  }
  trace("core reset asserted");
}

void Bench::release_core_reset(int flag_delay, int flush_delay) {
  reset_seq.flag_until = now + flag_delay;
  reset_seq.flush_until = now + flag_delay + flush_delay;
  trace("core reset released");
}

bool Bench::wait_until(const std::function<bool()>& done, int64_t limit, const char* what) {
  int64_t end = now + limit;
  while (!done()) {
    if (aborted) return false;
    if (now >= end) {
      fail("time-out after %" PRId64 " cycles waiting for %s", limit, what);
      aborted = true;
      return false;
    }
    cycle();
  }
  return true;
}

bool Bench::run_until(const std::function<bool()>& done, int64_t limit) {
  int64_t end = now + limit;
  while (!done() && now < end && !aborted) cycle();
  return done();
}

bool Bench::settle(int64_t limit) {
  auto quiet = [this]() {
    if (!board.empty() || !record_fifo.empty() || supervisor != S_UP || reset_seq.active) return false;
    if (use_sdram && !top->init_done) return false;
    if (!runs.empty() || !active_writes.empty() || !active_reads.empty()) return false;
    if (core_free_running && !replay_fifo.empty()) return false;
    return now - last_activity > 1000;
  };
  return wait_until(quiet, limit, "the store to settle");
}

void Bench::push_record(int type, unsigned seq, int n, int record, bool good, uint64_t salt) {
  Entry sync;
  sync.kind = SYNC;
  sync.info = type;
  sync.header_sync = type == HEADER;
  board.push_back(sync);
  if (type != IDLE) {
    for (int w = 0; w < record_words; ++w) {
      Entry word;
      word.kind = WORD;
      word.data = content(salt, record, w);
      if (type == HEADER && w == 0) {
        word.data = (uint64_t(header_marker) << 48) | (uint64_t(seq & 0xFFFF) << 32) | (uint64_t(n & 0xFFFF) << 16) |
                    (salt & 0x3F);
        word.header_first = true;
      }
      board.push_back(word);
    }
  }
  Entry end;
  end.kind = END;
  end.data = good ? 1 : 0;
  end.record_end = true;
  board.push_back(end);
}

void Bench::check_counters(const Expectations& expect) {
  struct Counter {
    const char* name;
    unsigned dut;
    uint32_t reference;
  };
  const Counter counters[] = {
      {"store_full_drops", top->store_full_drops, ref.store_full_drops},
      {"link_drops", top->link_drops, ref.link_drops},
      {"core_reset_drops", top->core_reset_drops, ref.core_reset_drops},
  };
  for (const Counter& c : counters) {
    auto it = expect.counters.find(c.name);
    if (it != expect.counters.end()) {
      long want = it->second + (options.plant == "counter" && std::string(c.name) == "link_drops" ? 1 : 0);
      ++total_counters;
      if (long(c.dut) != want) fail("%s is %u, the case expects %ld", c.name, c.dut, want);
      if (long(c.reference) != it->second) {
        fail("bench reference gives %s %u against the case's %ld", c.name, c.reference, it->second);
      }
    }
    if (c.dut != c.reference) fail("%s is %u, the rules give %u", c.name, c.dut, c.reference);
  }
  for (const auto& kv : expect.counters) {
    if (kv.first != "store_full_drops" && kv.first != "link_drops" && kv.first != "core_reset_drops") {
      fail("unknown counter %s in the case", kv.first.c_str());
    }
  }
  if (bool(top->store_protocol_error) != ref.protocol_error) {
    fail("store_protocol_error is %d, the rules give %d", int(top->store_protocol_error), int(ref.protocol_error));
  }
  if (bool(top->sequence_restart) != ref.sequence_restart) {
    fail("sequence_restart is %d, the rules give %d", int(top->sequence_restart), int(ref.sequence_restart));
  }
  if (expect.ring_size >= 0 && int(top->ring_size) != expect.ring_size) {
    fail("ring size in use is %u, the case expects %d", unsigned(top->ring_size), expect.ring_size);
  }
  if (expect.replayed_given) {
    if (delivered != expect.replayed) {
      std::string got, want;
      for (unsigned s : delivered) got += " " + std::to_string(s);
      for (unsigned s : expect.replayed) want += " " + std::to_string(s);
      fail("replayed%s, the case expects%s", got.empty() ? " nothing" : got.c_str(), want.c_str());
    }
  }

  // the rules' view of what the core must have: every committed packet not dropped, in order
  std::vector<unsigned> rules;
  std::set<size_t> dropped;
  for (const auto& d : ref.drops) dropped.insert(d.first);
  for (size_t i = 0; i < ref.free_index; ++i) {
    if (!dropped.count(i) || delivered_index.count(int64_t(i))) rules.push_back(ref.committed[i].seq);
  }
  if (delivered != rules) fail("the core's packets differ from the committed packets less the core-reset drops");
}

bool Bench::empty_probe() {
  // packets of exactly ring_size records in all must be admitted into an empty ring and replayed
  // whole; a ring above 4,100 records takes several, as N is at most 4,095
  unsigned seq = ref.expected_valid ? ref.expected_seq : 1;
  std::vector<int> sizes;
  for (int left = ring; left > 0;) {
    int size = left <= 4100 ? left : left - 4100 < 6 ? left - 6 : 4100;
    sizes.push_back(size);
    left -= size;
  }
  size_t before = delivered.size();
  uint32_t full = top->store_full_drops, link = top->link_drops, core = top->core_reset_drops;
  step = "empty probe";
  for (size_t k = 0; k < sizes.size(); ++k) {
    int n = sizes[k] - 5;
    for (int r = 0; r < n + 5; ++r) push_record(Reference::beat_type(r), uint16_t(seq + k), n, r, true, 0xE0 + k * 8192 + r);
  }
  push_record(IDLE, 0, 0, 0, true, 0);
  core_quota += int64_t(ring) * record_beats;
  if (!wait_until([this]() { return core_quota == 0; }, 40000 + 400 * int64_t(ring), "the probe packets")) {
    fail("ring not empty: %zu packets of %d records in all did not come back", sizes.size(), ring);
    return false;
  }
  if (!settle(200000)) return false;
  if (top->store_full_drops != full) fail("ring not empty: a probe packet was refused");
  if (top->link_drops != link || top->core_reset_drops != core) fail("counters moved during the empty probe");
  if (delivered.size() != before + sizes.size() || delivered.back() != uint16_t(seq + sizes.size() - 1)) {
    fail("probe packets not replayed whole");
  }
  return true;
}

bool Bench::finish(const char* kind) {
  if (use_sdram) {
    device_a->finish();
    device_b->finish();
    uint64_t v = device_a->total_violations() + device_b->total_violations();
    if (v != 0) {
      device_a->report(stdout);
      device_b->report(stdout);
      fail("%" PRIu64 " sdram device violations", v);
    }
  }
  if (beats_checked == 0) fail("no replay beat was compared");
  total_beats += beats_checked;
  total_packets += delivered.size();
  bool pass = errors == 0;
  std::printf("%s %s %s: %zu packets replayed whole, %" PRIu64 " beats compared, drops store-full %u link %u "
              "core-reset %u, %" PRIu64 " write and %" PRIu64 " read runs, %" PRIu64 " core resets, %" PRIu64
              " drains, %" PRId64 " cycles\n",
              pass ? "PASS" : "FAIL", kind, run_name.c_str(), delivered.size(), beats_checked,
              unsigned(top->store_full_drops), unsigned(top->link_drops), unsigned(top->core_reset_drops), write_runs,
              read_runs, core_resets, drains, now);
  if (!pass) {
    std::printf("  first mismatch: %s, cycle %" PRId64 ", %s (%" PRIu64 " in all)\n", run_name.c_str(),
                first_error_cycle, first_error.c_str(), errors);
  }
  if (pass) ++runs_passed;
  else ++runs_failed;
  return pass;
}

std::vector<CaseLine> read_case(const std::string& path, std::string& title) {
  std::vector<CaseLine> lines;
  std::ifstream in(path);
  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    ++number;
    if (text.empty()) continue;
    if (text[0] == '#') {
      if (title.empty()) title = text.substr(1);
      continue;
    }
    CaseLine line;
    line.number = number;
    line.text = text;
    std::istringstream words(text);
    std::string w;
    while (words >> w) line.words.push_back(w);
    if (!line.words.empty()) lines.push_back(line);
  }
  return lines;
}

bool Bench::run_case(const std::string& path) {
  std::string title;
  std::vector<CaseLine> lines = read_case(path, title);
  std::string base = path.substr(path.find_last_of('/') + 1);
  if (base.size() > 4 && base.substr(base.size() - 4) == ".txt") base = base.substr(0, base.size() - 4);
  run_name = base;
  rng.seed(options.seed * 1000003ull + std::hash<std::string>()(base));

  int ring_size = 0;
  bool timed = false;
  for (const CaseLine& l : lines) {
    if (l.words[0] == "ring_size" && l.words.size() == 2) ring_size = std::atoi(l.words[1].c_str());
    if (l.words[0] == "free_with_next_header" || l.words[0] == "free_before_next_header" ||
        l.words[0] == "free_before_next_header_sync" || l.words[0] == "core_reset_with_last_take") {
      timed = true;
    }
  }
  if (timed && options.untimed_only) {
    std::printf("LEFT OUT case %s: lines up a free or the in-reset flag with the writer or the core to the cycle, "
                "which depends on the store's internal delays\n", base.c_str());
    ++runs_left_out;
    return true;
  }
  if (lines.empty() || ring_size < 6) {
    std::printf("FAIL case %s: no lines or no ring_size of 6 or more\n", base.c_str());
    ++runs_failed;
    return false;
  }
  reset_all(ring_size, options.sdram);
  core_rate = 0.5;

  Expectations expect;
  unsigned seq = 0;
  int n = 0, record = 0, word_index = 0, partial_type = IDLE;
  uint64_t salt = 1;
  bool defer_last_take = false;
  int free_ahead = -1;
  bool free_on_sync = false;

  auto parse_kv = [](const std::vector<std::string>& words, unsigned& seq, int& n) {
    for (const std::string& w : words) {
      if (w.rfind("seq=", 0) == 0) seq = unsigned(std::atoi(w.c_str() + 4));
      if (w.rfind("n=", 0) == 0) n = std::atoi(w.c_str() + 2);
    }
  };
  auto type_of = [](const std::string& w) {
    for (int t = 0; t < 4; ++t)
      if (w == type_names[t]) return t;
    return -1;
  };

  // cold start: the supervisor's first flush, then the link comes up
  step = "start";
  wait_until([this]() { return supervisor == S_UP; }, 1000, "the link to come up");

  for (size_t i = 0; i < lines.size() && !aborted; ++i) {
    const CaseLine& l = lines[i];
    const std::string& op = l.words[0];
    step = "line " + std::to_string(l.number) + " '" + l.text + "'";
    trace("%s", step.c_str());
    if (op == "ring_size") {
    } else if (op == "packet") {
      parse_kv(l.words, seq, n);
      ++salt;
      for (int r = 0; r < n + 5; ++r) push_record(Reference::beat_type(r), seq, n, r, true, salt);
      record = n + 5;
    } else if (op == "record" || op == "records") {
      int type = l.words.size() > 1 ? type_of(l.words[1]) : -1;
      if (type < 0) {
        fail("unknown record type");
        break;
      }
      int count = 1;
      bool good = true;
      if (op == "records") count = l.words.size() > 2 ? std::atoi(l.words[2].c_str()) : 0;
      for (const std::string& w : l.words)
        if (w == "bad") good = false;
      if (type == HEADER) {
        parse_kv(l.words, seq, n);
        ++salt;
        record = 0;
      }
      for (int k = 0; k < count; ++k) {
        if (type == IDLE) {
          push_record(IDLE, 0, 0, 0, good, 0);
        } else {
          push_record(type, seq, n, record, good, salt);
          ++record;
        }
      }
    } else if (op == "badsync") {
      Entry e;
      e.kind = BADSYNC;
      e.data = 0x1FF;
      e.record_end = true;
      board.push_back(e);
    } else if (op == "sync") {
      partial_type = type_of(l.words.size() > 1 ? l.words[1] : "");
      Entry e;
      e.kind = SYNC;
      e.info = partial_type < 0 ? 0 : partial_type;
      e.header_sync = partial_type == HEADER;
      board.push_back(e);
      word_index = 0;
    } else if (op == "words") {
      // the first word of a header after 'sync header' carries the seq= and n= of the line
      int count = l.words.size() > 1 ? std::atoi(l.words[1].c_str()) : 0;
      bool header = partial_type == HEADER && word_index == 0;
      if (header) {
        parse_kv(l.words, seq, n);
        ++salt;
        record = 0;
      }
      for (int k = 0; k < count; ++k, ++word_index) {
        Entry e;
        e.kind = WORD;
        e.data = content(salt, record, word_index);
        if (header && k == 0) {
          e.data = (uint64_t(header_marker) << 48) | (uint64_t(seq & 0xFFFF) << 32) | (uint64_t(n & 0xFFFF) << 16) |
                   (salt & 0x3F);
          e.header_first = true;
        }
        board.push_back(e);
      }
    } else if (op == "end") {
      Entry e;
      e.kind = END;
      e.data = l.words.size() > 1 && l.words[1] == "good" ? 1 : 0;
      e.record_end = true;
      board.push_back(e);
      ++record;
    } else if (op == "link_fault") {
      if (!wait_until([this]() { return board.empty(); }, 200000, "the framer to write its entries")) break;
      if (base == "drain_commits_complete_packet") {
        preconditions["record fifo holds the last record and its sync at the fault"] = record_fifo.size() >= 160;
      }
      start_fault(0);
    } else if (op == "retrain") {
      if (!wait_until([this]() { return supervisor == S_UP; }, 300000, "the drain, flush and retrain")) break;
    } else if (op == "hold_write_grant") {
      auto idle = [this]() {
        return entries_done() && !top->write_cmd_valid && active_writes.empty() &&
               (use_sdram || runs.empty()) && (!use_sdram || top->init_done);
      };
      if (!wait_until(idle, 200000, "the writer to go idle before the hold")) break;
      hold_write = true;
      held_request_seen = false;
    } else if (op == "release_write_grant") {
      if (base == "commit_waits_for_write") {
        // hold long enough for the reader to have asked for every record of the packet
        if (!wait_until([this]() { return entries_done(); }, 200000, "the idle records")) break;
        for (int k = 0; k < 3000; ++k) cycle();
        preconditions["write runs of the last record held after the following sync"] = held_request_seen &&
                                                                                      ref.commits == 1;
        if (read_requests != 0 || beats_checked != 0) {
          fail("replay read %" PRIu64 " runs and wrote %" PRIu64 " beats of packet 1 while its last write runs were held",
               read_requests, beats_checked);
        }
      }
      if (base == "drain_commits_complete_packet") {
        preconditions["writer held with a write run waiting"] = held_request_seen;
      }
      hold_write = false;
    } else if (op == "core_take") {
      // the core takes after the writer has taken every entry before the line
      if (!wait_until([this]() { return entries_done(); }, 400000, "the writer to take the entries"))
        break;
      int count = l.words.size() > 1 ? std::atoi(l.words[1].c_str()) : 0;
      bool next_last_take = i + 1 < lines.size() && lines[i + 1].words[0] == "core_reset_with_last_take";
      int64_t target = pops + int64_t(count) * record_beats;
      core_quota = int64_t(count) * record_beats;
      if (next_last_take || free_ahead >= 0) {
        int64_t cap = target - 1;
        visible_cap = cap;
        if (free_ahead >= 0) {
          cap_on_header = true;
          cap_on_sync = free_on_sync;
          cap_on_header_ahead = free_ahead + options.space_latency - options.entry_latency;
          if (cap_on_header_ahead < 0) fail("entry latency above space latency plus the case's lead");
          cap_released_on_header = false;
          free_ahead = -1;
        }
        defer_last_take = next_last_take;
      }
      int64_t limit = (use_sdram && !top->init_done ? 40000 : 0) + 20000 + int64_t(count) * 2000;
      if (!run_until([this]() { return core_quota == 0; }, limit)) {
        fail("core_take %d: %" PRId64 " of %d records arrived in %" PRId64 " cycles", count,
             (int64_t(count) * record_beats - core_quota) / record_beats, count, limit);
        core_quota = 0;
        visible_cap = -1;
        cap_on_header = false;
        continue;
      }
      int64_t shown = visible_cap >= 0 ? visible_cap : pops;
      if (!wait_until([this, shown]() { return visible(now) >= shown; }, 100, "mem to see the core's reads")) break;

      // the store's own delay from replay_space to the free is not the subject of an untimed take
      bool timed = visible_cap >= 0 || cap_on_header;
      for (int k = 0; k < (timed ? options.space_latency : settle_cycles); ++k) cycle();
    } else if (op == "ring_write") {
      // the register changes once the writer has taken every entry before the line
      if (!wait_until([this]() { return entries_done(); }, 400000, "the writer to take the entries")) break;
      ring_register = l.words.size() > 1 ? std::atoi(l.words[1].c_str()) : 0;
      top->ring_records = uint16_t(ring_register);
    } else if (op == "free_with_next_header") {
      free_ahead = 0;
      free_on_sync = false;
    } else if (op == "free_before_next_header") {
      free_ahead = l.words.size() > 1 ? std::atoi(l.words[1].c_str()) : 1;
      free_on_sync = false;
    } else if (op == "free_before_next_header_sync") {
      free_ahead = l.words.size() > 1 ? std::atoi(l.words[1].c_str()) : 1;
      free_on_sync = true;
    } else if (op == "core_reset" || op == "core_reset_with_last_take") {
      bool last_take = op == "core_reset_with_last_take";
      if (!wait_until([this]() { return entries_done(); }, 200000, "the record fifo to empty"))
        break;
      if (last_take) {
        if (!defer_last_take) fail("core_reset_with_last_take without a core_take before it");
        for (int k = 0; k < 30; ++k) cycle();
        preconditions["reader has read ahead into the next packet"] = ref.stream_index >= 1 && !replay_fifo.empty();
        visible_cap = -1;
        defer_last_take = false;
        for (int k = 0; k < options.space_latency; ++k) cycle();
        start_core_reset(true);
      } else {
        auto mid_run = [this]() { return !active_reads.empty() && active_reads.front().words > 0; };
        for (int k = 0; k < 5; ++k) cycle();
        bool replay_busy = ref.stream_index < ref.committed.size();
        if (replay_busy) run_until(mid_run, 20000);
        bool in_flight = mid_run();
        int64_t taken_head = visible(now);
        if (base == "core_reset_with_read_in_flight") {
          preconditions["read run of packet 1 returning at the reset"] = in_flight && ref.stream_index == 0;
          preconditions["core has taken none of packet 1"] = pops == 0;
        }
        if (base == "core_reset_with_tail_in_replay_fifo") {
          preconditions["tail of packet 1 in the replay fifo or in flight"] =
              (!replay_fifo.empty() || in_flight) && taken_head == 4 * record_beats;
        }
        start_core_reset(false);
      }
      cycle();
    } else if (op == "core_release") {
      if (!reset_seq.active) {
        fail("core_release without a core reset");
        continue;
      }
      int64_t held = std::min(reset_seq.flush_from, reset_seq.flag_from);
      wait_until([this, held]() { return now >= held + 40; }, 100, "the reset to be seen");
      release_core_reset(7, 4);
      if (!wait_until([this]() { return !reset_seq.active; }, 1000, "the core reset to end")) break;
    } else if (op == "expect") {
      if (l.words.size() >= 2 && l.words[1] == "replayed") {
        expect.replayed_given = true;
        for (size_t k = 2; k < l.words.size(); ++k) expect.replayed.push_back(unsigned(std::atoi(l.words[k].c_str())));
      } else if (l.words.size() == 2 && l.words[1] == "empty") {
        expect.empty = true;
      } else if (l.words.size() == 3 && l.words[1] == "ring_size") {
        expect.ring_size = std::atoi(l.words[2].c_str());
      } else if (l.words.size() == 3) {
        expect.counters[l.words[1]] = std::atol(l.words[2].c_str());
      } else {
        fail("unparsed expect line");
      }
    } else {
      fail("unparsed case line");
    }
  }

  if (!aborted) {
    step = "end of case";
    settle(400000);
  }
  if (!aborted) {
    check_counters(expect);
    if (base == "refused_in_free_cycle") {
      preconditions["free made visible in the cycle of the header's first word"] = cap_released_on_header;
    }
    if (base == "full_ring_wrap") preconditions["a packet's write runs wrapped past the last record"] = wraps >= 1;
    for (const auto& p : preconditions) {
      if (!p.second) fail("case precondition not reached: %s", p.first.c_str());
    }
    if (expect.empty) {
      if (!replay_fifo.empty()) fail("%zu beats left in the replay fifo", replay_fifo.size());
      core_free_running = false;
      empty_probe();
    }
  }
  if (options.trace || errors) std::printf("  case: %s\n", title.c_str());
  return finish("case");
}

void Bench::generate_period(bool lost) {
  Generator& g = gen;
  std::uniform_real_distribution<double> u(0, 1);
  size_t mark = board.size();
  if (!g.in_packet) {
    if (!g.closing && u(rng) < 0.35) {
      push_record(IDLE, 0, 0, 0, u(rng) > 0.03, 0);
    } else {
      g.in_packet = true;
      g.seq = g.next_seq++;
      g.record = 0;
      g.salt = mix(g.seq * 7919ull + options.seed);
      double roll = u(rng);
      if (g.closing) g.n = 1;
      else if (roll < 0.75) g.n = 1 + int(rng() % 4);
      else if (roll < 0.95) g.n = 5 + int(rng() % std::max(1, std::min(ring - 10, 40)));
      else g.n = ring - 5 + int(rng() % 4);
      g.n = std::min(std::max(1, g.n), 4095);
    }
  }
  if (g.in_packet) {
    double roll = u(rng);
    bool closing = g.closing;
    if (!closing && roll < 0.015) {
      Entry e;
      e.kind = BADSYNC;
      e.data = 1ull << (rng() % 9);
      e.record_end = true;
      board.push_back(e);
    } else {
      bool good = closing || u(rng) > 0.02;
      push_record(Reference::beat_type(g.record), g.seq, g.n, g.record, good, g.salt);
    }
    if (++g.record == g.n + 5) g.in_packet = false;
  }
  if (lost) board.resize(mark);
}

bool Bench::run_random(int64_t cycles, uint32_t seed, bool sdram) {
  run_name = std::string(sdram ? "sdram" : "model") + " seed " + std::to_string(seed);
  rng.seed(seed);
  int ring_size = options.ring > 0 ? options.ring : sdram ? 24 : 18 + int(rng() % 30);
  reset_all(ring_size, sdram);
  gen = Generator();
  random_guards = true;
  std::uniform_real_distribution<double> u(0, 1);
  core_free_running = true;
  core_rate = 0.4;
  if (sdram) {
    entry_spacing = 3;
    record_period = 500;
  } else {
    entry_rate = 0.8;
  }
  step = "random";
  std::printf("  random run %s: ring %d records, %" PRId64 " cycles\n", run_name.c_str(), ring, cycles);

  int64_t start = now;
  int64_t next_fault = now + 20000 + int64_t(rng() % 60000);
  int64_t next_reset = now + 15000 + int64_t(rng() % 50000);
  int64_t next_stall = now + int64_t(rng() % 20000);
  int64_t reset_release_at = -1;
  int64_t next_write_hold = now + int64_t(rng() % 30000);
  int64_t write_hold_until = 0;
  uint64_t faults = 0;

  while (now - start < cycles && !aborted) {
    if (use_sdram && !top->init_done) {
      cycle();
      continue;
    }
    if (board.size() < 400 && supervisor == S_UP) generate_period(false);

    // link fault: the framer stops within a few cycles, and the outage loses whole record periods
    if (now >= next_fault && supervisor == S_UP) {
      // the framer's last entry may come after a quiet spell, just before the rx reset
      int tail = int(rng() % quiet_cycles);
      int lost = 1 + int(rng() % 25);
      start_fault(tail);
      if (tail > 0 && u(rng) < 0.4) framer_pause_until = framer_stop - 1;
      at_framer_stop = [this, lost]() {
        board.clear();
        for (int k = 0; k < lost; ++k) generate_period(true);
      };
      retrain_cycles = 20 + int(rng() % 400);
      next_fault = now + 30000 + int64_t(rng() % 120000);
      ++faults;
    }

    // core reset: the core stops reading first, so mem has seen every beat taken before the flag
    if (now >= next_reset - guard_cycles - pointer_sync_cycles && now < next_reset && !reset_seq.active) {
      core_stall_until = std::max(core_stall_until, next_reset);
    }
    if (now >= next_reset && !reset_seq.active && reset_release_at < 0) {
      start_core_reset(false);
      reset_release_at = now + 20 + int64_t(rng() % 400);
      next_reset = now + 20000 + int64_t(rng() % 80000);
    }
    if (reset_release_at >= 0 && now >= reset_release_at) {
      release_core_reset(3 + int(rng() % 6), int(rng() % 7));
      reset_release_at = -1;
    }

    // the arbiter starves the writer now and then, so commits wait for their last runs while replay runs on
    if (now >= next_write_hold && !hold_write) {
      hold_write = true;
      write_hold_until = now + 500 + int64_t(rng() % 4000);
    }
    if (hold_write && now >= write_hold_until) {
      hold_write = false;
      next_write_hold = now + 5000 + int64_t(rng() % 40000);
    }

    // the core stalls now and then, so the ring fills
    if (now >= next_stall) {
      core_stall_until = now + int64_t(rng() % (u(rng) < 0.2 ? 30000 : 3000));
      next_stall = core_stall_until + int64_t(rng() % 20000);
    }

    cycle();
  }

  // close: the link up, a last good packet and idle records, the core takes everything
  step = "closing";
  hold_write = false;
  if (reset_release_at >= 0) {
    release_core_reset(5, 3);
    reset_release_at = -1;
  }
  if (!wait_until([this]() { return supervisor == S_UP && !reset_seq.active; }, 400000, "the link and core to recover"))
    return finish("random");
  core_stall_until = 0;
  gen.closing = true;
  while (gen.in_packet) generate_period(false);
  generate_period(false);
  while (gen.in_packet) generate_period(false);
  push_record(IDLE, 0, 0, 0, true, 0);
  push_record(IDLE, 0, 0, 0, true, 0);
  unsigned last_seq = gen.next_seq - 1;
  settle(2000000);

  if (!aborted) {
    Expectations none;
    check_counters(none);
    if (ref.free_index != ref.committed.size()) fail("%zu committed packets never freed", ref.committed.size() - ref.free_index);

    // every packet sent from the first good header on is replayed or counted once
    if (ref.first_good_header_seen) {
      int64_t sent = int64_t(last_seq) - ref.first_good_header + 1;
      int64_t accounted = int64_t(top->store_full_drops) + top->link_drops + int64_t(delivered.size()) +
                          top->core_reset_drops - int64_t(double_counted) + int64_t(ref.uncounted_gaps);
      if (sent != accounted) {
        fail("%" PRId64 " packets sent from the first good header, %" PRId64
             " replayed or counted (store-full %u, link %u, core-reset %u, replayed %zu, counted after delivery %" PRIu64 ")",
             sent, accounted, unsigned(top->store_full_drops), unsigned(top->link_drops),
             unsigned(top->core_reset_drops), delivered.size(), double_counted);
      }
      std::printf("  %" PRId64 " packets sent after the first good header, %zu replayed whole, %" PRIu64
                  " commits, %" PRIu64 " aborts, %" PRIu64 " refusals (%" PRIu64 " decided within the free's window), %"
                  PRIu64 " faults, peak record fifo %zu\n",
                  sent, delivered.size(), ref.commits, ref.aborts, ref.refusals, ref.tentative_admissions, faults,
                  peak_fifo);
    } else {
      fail("no good header in the run");
    }
    if (options.plant == "counter" && top->link_drops == ref.link_drops) {
      fail("link_drops is %u, the plant expects %u", unsigned(top->link_drops), ref.link_drops + 1);
    }
    if (halves_skipped) std::printf("  note: %" PRIu64 " buffered half records of aborted packets not written\n", halves_skipped);
    core_free_running = false;
    empty_probe();
  }
  return finish("random");
}

std::vector<std::string> list_cases(const std::string& dir) {
  std::vector<std::string> files;
  if (DIR* d = opendir(dir.c_str())) {
    while (dirent* e = readdir(d)) {
      std::string name = e->d_name;
      if (name.size() > 4 && name.substr(name.size() - 4) == ".txt") files.push_back(dir + "/" + name);
    }
    closedir(d);
  }
  std::sort(files.begin(), files.end());
  return files;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::threadContextp()->fatalOnError(false);
  Options options;
  std::vector<std::pair<int64_t, bool>> randoms;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    auto next = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "missing value after %s\n", a.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (a == "--case") options.cases.push_back(next());
    else if (a == "--cases") {
      std::vector<std::string> found = list_cases(next());
      if (found.empty()) {
        std::printf("FAIL store bench: no case files in %s\n", argv[i]);
        return 1;
      }
      options.cases.insert(options.cases.end(), found.begin(), found.end());
    } else if (a == "--random") randoms.push_back({std::atoll(next().c_str()), false});
    else if (a == "--random-sdram") randoms.push_back({std::atoll(next().c_str()), true});
    else if (a == "--seed") options.seed = uint32_t(std::atoll(next().c_str()));
    else if (a == "--ring") options.ring = std::atoi(next().c_str());
    else if (a == "--sdram") options.sdram = true;
    else if (a == "--plant") options.plant = next();
    else if (a == "--space-latency") options.space_latency = std::atoi(next().c_str());
    else if (a == "--entry-latency") options.entry_latency = std::atoi(next().c_str());
    else if (a == "--free-latency") options.free_latency = std::atoi(next().c_str());
    else if (a == "--trace") options.trace = true;
    else if (a == "--untimed-cases") options.untimed_only = true;
    else if (a == "--trace-from") {
      options.trace = true;
      options.trace_from = std::atoll(next().c_str());
    }
    else {
      std::fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (!options.plant.empty() && options.plant != "counter" && options.plant != "beat" && options.plant != "memory" &&
      options.plant != "early-drain") {
    std::fprintf(stderr, "unknown plant %s (counter, beat, memory, early-drain)\n", options.plant.c_str());
    return 2;
  }

  Bench bench(options);
  for (const std::string& c : options.cases) bench.run_case(c);
  uint32_t seed = options.seed;
  for (const auto& r : randoms) bench.run_random(r.first, seed++, r.second);

  int runs = bench.runs_passed + bench.runs_failed;
  bool pass = runs > 0 && bench.runs_failed == 0 && bench.total_beats > 0;
  std::printf("%s store bench: %d of %d runs passed%s, %" PRIu64 " packets replayed whole, %" PRIu64
              " beats compared, %" PRIu64 " case counters compared\n",
              pass ? "PASS" : "FAIL", bench.runs_passed, runs,
              bench.runs_left_out ? (", " + std::to_string(bench.runs_left_out) + " timed cases left out").c_str() : "",
              bench.total_packets, bench.total_beats, bench.total_counters);
  return pass ? 0 : 1;
}
