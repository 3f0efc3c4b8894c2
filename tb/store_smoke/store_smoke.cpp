#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vstore_smoke_top.h"
#include "sdram_device.hpp"
#include "../common/coverage.hpp"

using lm::SdramDevice;
using lm::SdramPins;
using lm::SdramTiming;
using lm::Violation;

namespace {

// record fifo entry kinds and record types, as in the formats chapter
constexpr int entry_sync = 0;
constexpr int entry_word = 1;
constexpr int entry_end = 2;
constexpr int entry_badsync = 3;
constexpr int record_idle = 0;
constexpr int record_header = 1;
constexpr int record_ltf = 2;
constexpr int record_data = 3;

constexpr int stored_words = 160;
constexpr int record_beats = 80;
constexpr size_t record_fifo_depth = 512;
constexpr int supervisor_quiet_cycles = 16;
constexpr int64_t drain_bound_cycles = 3130;
constexpr int64_t core_period_ns = 20;
constexpr int64_t mem_period_ns = 8;

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

// stored word w of record `position` of packet `seq` with n data records
uint64_t stored_word(int seq, int n, int position, int w) {
  if (position == 0 && w == 0) {
    return 0x4C4Dull << 48 | uint64_t(seq & 0xffff) << 32 | uint64_t(n) << 16 | 0x0003u;
  }
  return mix(uint64_t(seq) << 40 ^ uint64_t(position) << 16 ^ uint64_t(w));
}

struct Entry {
  int kind = 0;
  int info = 0;
  uint64_t data = 0;
};

// one record period of the companion board, or a control step between periods
struct Period {
  enum Kind { record, core_allow, core_reset, core_reset_waiting, ring_write } kind = record;
  std::vector<std::pair<int, Entry>> entries;  // offset in the period, entry
  int cut = -1;                                // the link fails before this entry
  int64_t outage = 0;
  int64_t hold = 0;                            // write grants held from the period start
  int count = 0;
  int seq = 0;
  int beats = 0;
  int64_t cycles = 0;
  int64_t after = 0;
};

class Script {
 public:
  std::vector<Period> periods;
  std::map<int, int> lengths;  // seq -> n

  void idle(int count = 1) {
    for (int i = 0; i < count; ++i) record(record_idle, 0, 0, 0, true);
  }

  // bad_record gets a bad END; badsync_after puts a BADSYNC in place of the following period
  void packet(int seq, int n, int bad_record = -1, bool badsync_after = false) {
    lengths[seq] = n;
    for (int p = 0; p < n + 5; ++p) {
      int type = p == 0 ? record_header : p <= 4 ? record_ltf : record_data;
      record(type, seq, n, p, p != bad_record);
    }
    if (badsync_after) badsync();
  }

  void badsync() {
    Period period;
    period.entries.push_back({0, Entry{entry_badsync, 0, 0x1ff}});
    cut_here(period);
    periods.push_back(period);
  }

  // the link fails after `entries` entries of the record period `ahead` periods from here
  void link_fault(int64_t outage_cycles, int ahead, int entries) {
    fault_ahead = ahead;
    fault_entries = entries;
    fault_outage = outage_cycles;
  }

  // the arbiter grants nothing to the writer for `cycles` cycles from the start of the record
  // period `ahead` periods from here
  void hold_grant(int64_t cycles, int ahead) {
    hold_ahead = ahead;
    hold_cycles = cycles;
  }

  void core_allow(int packets) {
    Period period;
    period.kind = Period::core_allow;
    period.count = packets;
    periods.push_back(period);
  }

  // the core resets after it has taken `beats` beats of packet `seq`, for `cycles` core cycles
  void core_reset(int seq, int beats, int64_t cycles) {
    Period period;
    period.kind = Period::core_reset;
    period.seq = seq;
    period.beats = beats;
    period.cycles = cycles;
    periods.push_back(period);
  }

  // the core, stopped after packet `seq`, resets `after` core cycles after its last beat with the
  // first beat of the next packet waiting in the replay fifo's output register
  void core_reset_after(int seq, int64_t after, int64_t cycles) {
    Period period;
    period.kind = Period::core_reset;
    period.seq = seq;
    period.beats = -1;
    period.after = after;
    period.cycles = cycles;
    periods.push_back(period);
  }

  // the core, stopped between packets, resets here with a beat waiting in the replay fifo's
  // output register
  void core_reset_waiting(int64_t cycles) {
    Period period;
    period.kind = Period::core_reset_waiting;
    period.cycles = cycles;
    periods.push_back(period);
  }

  // the ring size register changes here, without a mem reset
  void ring_write(int records) {
    Period period;
    period.kind = Period::ring_write;
    period.count = records;
    periods.push_back(period);
  }

 private:
  int fault_ahead = -1;
  int hold_ahead = -1;
  int64_t hold_cycles = 0;
  int fault_entries = 0;
  int64_t fault_outage = 0;

  void cut_here(Period& period) {
    if (fault_ahead == 0) {
      period.cut = fault_entries;
      period.outage = fault_outage;
    }
    if (fault_ahead >= 0) --fault_ahead;
    if (hold_ahead == 0) period.hold = hold_cycles;
    if (hold_ahead >= 0) --hold_ahead;
  }

  void record(int type, int seq, int n, int position, bool good) {
    Period period;
    period.entries.push_back({0, Entry{entry_sync, type, 0}});
    if (type != record_idle) {
      for (int w = 0; w < stored_words; ++w) {
        period.entries.push_back({2 + 3 * w, Entry{entry_word, 0, stored_word(seq, n, position, w)}});
      }
    }
    period.entries.push_back({490, Entry{entry_end, 0, good ? 1u : 0u}});
    cut_here(period);
    periods.push_back(period);
  }
};

struct Expect {
  bool strict = true;
  std::vector<int> replayed;
  int store_full_drops = 0;
  int link_drops = 0;
  int core_reset_drops = 0;
  bool check_starvation = false;
  size_t min_fifo_peak = 0;
  int ring_size = -1;
};

struct Options {
  std::string scenario;
  std::string plant;
  int64_t period_cycles = 500;
};

class Bench {
 public:
  explicit Bench(const Options& options)
      : options(options),
        top(std::make_unique<Vstore_smoke_top>()),
        device_a("sdram a", SdramTiming()),
        device_b("sdram b", SdramTiming()) {}
  ~Bench() { write_coverage(*top); }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void mem_cycle();
  void core_edge(bool rising);
  void take_beat(const uint8_t* raw);
  void board_step();
  bool run(Script& script, const Expect& expect, uint16_t ring_records);

  Options options;
  std::unique_ptr<Vstore_smoke_top> top;
  SdramDevice device_a;
  SdramDevice device_b;

  int64_t now = 0;
  int64_t core_cycles = 0;
  uint64_t errors = 0;

  // record fifo model and the companion board
  std::deque<Entry> fifo;
  size_t fifo_peak = 0;
  int epoch = 0;
  bool link_fault = true;
  std::vector<Period>* periods = nullptr;
  size_t period_index = 0;
  int64_t period_start = 0;
  bool board_started = false;
  int64_t hold_until = 0;
  bool board_done = false;

  // supervisor model
  enum { link_up, fault_quiet, draining, outage } link_state = link_up;
  int64_t link_timer = 0;
  int64_t outage_cycles = 0;
  int64_t longest_drain = 0;
  int drains = 0;

  // core model
  bool core_reset = true;
  int64_t core_release_at = 40;
  int core_allowance = -1;
  int reset_seq = -1;
  int reset_beats = 0;
  int64_t reset_cycles = 0;
  int64_t reset_after = 0;
  int64_t reset_at = -1;
  int64_t record_pace = 0;
  int64_t record_started = -1000000;
  int resets = 0;

  // scoreboard
  std::map<int, int> lengths;
  bool in_packet = false;
  int packet_seq = 0;
  int packet_n = 0;
  int packet_epoch = 0;
  int position = 0;
  int beat = 0;
  int beats_in_packet = 0;
  std::vector<int> received;
  std::set<int> completed;
  uint64_t beats_taken = 0;
  uint64_t beats_checked = 0;

  // rate figures
  std::vector<int64_t> commit_times;
  uint16_t committed_seen = 0;
  uint64_t starved = 0;
  uint64_t write_runs = 0;
  uint64_t read_runs = 0;
};

void Bench::error(const char* format, ...) {
  ++errors;
  if (errors > 20) return;
  std::va_list args;
  va_start(args, format);
  std::fprintf(stderr, "cycle %" PRId64 ": ", now);
  std::vfprintf(stderr, format, args);
  std::fprintf(stderr, "\n");
  va_end(args);
}

uint64_t word_at(const uint8_t* raw, int word) {
  uint64_t value = 0;
  for (int i = 7; i >= 0; --i) value = value << 8 | raw[8 * word + i];
  return value;
}

// replay entry: {epoch, first, type 2, index 12, beat 128}
void Bench::take_beat(const uint8_t* raw) {
  uint64_t low = word_at(raw, 0);
  uint64_t high = word_at(raw, 1);
  unsigned tags = raw[16] | unsigned(raw[17]) << 8;
  int index = tags & 0xfff;
  int type = (tags >> 12) & 3;
  bool first = (tags >> 14) & 1;
  int beat_epoch = (tags >> 15) & 1;
  ++beats_taken;

  if (!in_packet) {
    if (!first || type != record_header || index != 0) {
      error("replay starts without a header beat (first %d type %d index %d)", first, type, index);
      return;
    }
    packet_seq = int((low >> 32) & 0xffff);
    packet_n = int((low >> 16) & 0xffff);
    auto it = lengths.find(packet_seq);
    if (it == lengths.end() || it->second != packet_n) {
      error("replay gives packet %d with %d data records, which was never sent", packet_seq, packet_n);
      return;
    }
    if (completed.count(packet_seq)) error("packet %d replayed a second time", packet_seq);
    in_packet = true;
    packet_epoch = beat_epoch;
    position = 0;
    beat = 0;
    beats_in_packet = 0;
    if (core_allowance > 0) --core_allowance;
  }

  int want_type = position == 0 ? record_header : position <= 4 ? record_ltf : record_data;
  int want_index = position == 0 ? 0 : position <= 4 ? position - 1 : position - 4;
  if (first != (beat == 0)) error("packet %d record %d beat %d: first flag %d", packet_seq, position, beat, first);
  if (beat == 0 && (type != want_type || index != want_index)) {
    error("packet %d record %d: type %d index %d, expected type %d index %d", packet_seq, position, type, index,
          want_type, want_index);
  }
  if (beat_epoch != packet_epoch) error("packet %d: epoch changes inside the packet", packet_seq);
  uint64_t expect_low = stored_word(packet_seq, packet_n, position, 2 * beat);
  uint64_t expect_high = stored_word(packet_seq, packet_n, position, 2 * beat + 1);
  if (options.plant == "word" && packet_seq == 2 && position == 3 && beat == 17) expect_high ^= 1ull << 40;
  if (low != expect_low || high != expect_high) {
    error("packet %d record %d beat %d: %016" PRIx64 " %016" PRIx64 ", expected %016" PRIx64 " %016" PRIx64,
          packet_seq, position, beat, high, low, expect_high, expect_low);
  }
  ++beats_checked;
  ++beats_in_packet;

  if (++beat == record_beats) {
    beat = 0;
    if (++position == packet_n + 5) {
      received.push_back(packet_seq);
      completed.insert(packet_seq);
      in_packet = false;
    }
  }
}

void Bench::core_edge(bool rising) {
  if (!rising) {
    top->core_clk = 0;
    top->eval();
    if (core_reset && core_cycles >= core_release_at) {
      core_reset = false;
      top->core_arst_n = 1;
      top->eval();
    }
    return;
  }

  // a reset a set number of cycles after a packet's last beat, with the next one waiting
  if (reset_at >= 0 && core_cycles >= reset_at) {
    reset_at = -1;
    if (in_packet || !top->replay_valid) error("no beat waiting in the replay fifo's output register at the reset");
    core_reset = true;
    core_release_at = core_cycles + reset_cycles;
    ++resets;
  }

  // the core wants a beat when its pace and allowance let it start or continue a record
  bool wants = !core_reset;
  if (wants && !in_packet && core_allowance == 0) wants = false;
  if (wants && beat == 0 && record_pace > 0 && core_cycles < record_started + record_pace) wants = false;
  top->replay_ready = wants;
  top->eval();
  if (wants && !top->replay_valid && !commit_times.empty()) {
    size_t packet = received.size();
    if (packet < commit_times.size() && commit_times[packet] + 2000 <= now) ++starved;
  }
  if (wants && top->replay_valid) {
    if (beat == 0) record_started = core_cycles;
    take_beat(reinterpret_cast<const uint8_t*>(top->replay_read_entry.data()));
    if (in_packet && packet_seq == reset_seq && beats_in_packet == reset_beats) {
      // reset asserted after this edge, so the beat just taken is the last one
      reset_seq = -1;
      core_reset = true;
      core_release_at = core_cycles + reset_cycles;
      in_packet = false;
      ++resets;
    }
    if (reset_seq >= 0 && reset_beats < 0 && !in_packet && !received.empty() && received.back() == reset_seq) {
      reset_seq = -1;
      reset_at = core_cycles + reset_after;
    }
  }
  top->core_clk = 1;
  top->eval();
  top->replay_ready = 0;
  if (core_reset && top->core_arst_n) {
    top->core_arst_n = 0;
    top->eval();
  }
  ++core_cycles;
}

void Bench::board_step() {
  // supervisor
  switch (link_state) {
    case link_up:
      break;
    case fault_quiet:
      if (++link_timer == supervisor_quiet_cycles) {
        link_state = draining;
        link_timer = 0;
      }
      break;
    case draining:
      ++link_timer;
      if (top->record_drained) {
        longest_drain = std::max(longest_drain, link_timer);
        if (!fifo.empty()) error("record_drained with %zu entries still in the record fifo", fifo.size());
        fifo.clear();
        epoch ^= 1;
        ++drains;
        link_state = outage;
        link_timer = 0;
      } else if (link_timer > drain_bound_cycles) {
        error("no record_drained within %" PRId64 " cycles", drain_bound_cycles);
        link_state = outage;
      }
      break;
    case outage:
      if (++link_timer >= outage_cycles) {
        link_state = link_up;
        link_fault = false;
        period_start = now;
      }
      break;
  }
  if (link_state != link_up || board_done) return;
  // one period of the script
  while (period_index < periods->size()) {
    Period& period = (*periods)[period_index];
    if (period.kind == Period::record) break;
    if (period.kind == Period::core_allow) core_allowance = period.count;
    if (period.kind == Period::core_reset) {
      reset_seq = period.seq;
      reset_beats = period.beats;
      reset_cycles = period.cycles;
      reset_after = period.after;
    }
    if (period.kind == Period::core_reset_waiting) {
      if (in_packet || !top->replay_valid) error("no beat waiting in the replay fifo's output register at the reset");
      core_reset = true;
      core_release_at = core_cycles + period.cycles;
      ++resets;
    }
    if (period.kind == Period::ring_write) top->ring_records = uint16_t(period.count);
    ++period_index;
  }
  if (period_index == periods->size()) {
    board_done = true;
    return;
  }
  Period& period = (*periods)[period_index];
  int64_t offset = now - period_start;
  if (offset == 0 && period.hold > 0) hold_until = now + period.hold;
  for (size_t i = 0; i < period.entries.size(); ++i) {
    const auto& [at, entry] = period.entries[i];
    if (at != offset) continue;
    if (int64_t(i) == period.cut) {
      link_fault = true;
      link_state = fault_quiet;
      link_timer = 0;
      outage_cycles = period.outage;
      ++period_index;
      return;
    }
    if (fifo.size() == record_fifo_depth) {
      error("record fifo overflow");
    } else {
      fifo.push_back(entry);
      fifo_peak = std::max(fifo_peak, fifo.size());
    }
  }
  if (offset + 1 >= options.period_cycles) {
    ++period_index;
    period_start = now + 1;
  }
}

void Bench::mem_cycle() {
  // core edges inside this mem cycle
  int64_t begin = now * mem_period_ns;
  int64_t end = begin + mem_period_ns;
  for (int64_t t = begin; t < end; ++t) {
    int64_t phase = t % core_period_ns;
    if (phase == 3) core_edge(true);
    if (phase == 13) core_edge(false);
  }

  // mem inputs
  top->link_fault = link_fault;
  top->hold_write_grant = now < hold_until;
  top->record_valid = !fifo.empty();
  if (!fifo.empty()) {
    const Entry& e = fifo.front();
    top->record_data[0] = uint32_t(e.data);
    top->record_data[1] = uint32_t(e.data >> 32);
    top->record_data[2] = uint32_t(e.info | e.kind << 4 | epoch << 7);
  }
  top->eval();
  bool popped = top->record_valid && top->record_ready;
  if (top->write_accept) ++write_runs;
  if (top->read_accept) ++read_runs;
  if (top->lockstep_fault) error("sdram controllers out of step");
  if (top->committed_packets != committed_seen) {
    committed_seen = top->committed_packets;
    commit_times.push_back(now);
  }

  SdramPins pa, pb;
  auto pins = [](unsigned cmd, unsigned ba, unsigned addr, uint32_t dq, bool oe) {
    SdramPins p;
    p.cs_n = cmd & 8u;
    p.ras_n = cmd & 4u;
    p.cas_n = cmd & 2u;
    p.we_n = cmd & 1u;
    p.ba = ba;
    p.addr = addr;
    p.dq = dq;
    p.oe = oe;
    return p;
  };
  device_a.step(pins(top->a_cmd, top->a_ba, top->a_addr, top->a_dq_out, top->a_dq_oe));
  device_b.step(pins(top->b_cmd, top->b_ba, top->b_addr, top->b_dq_out, top->b_dq_oe));
  uint32_t value = 0;
  device_a.capture(now, value);
  top->a_dq_in = value;
  device_b.capture(now, value);
  top->b_dq_in = value;

  top->clk = 1;
  top->eval();
  top->clk = 0;
  top->eval();
  if (popped) fifo.pop_front();
  ++now;
  if (board_started) board_step();
}

bool Bench::run(Script& script, const Expect& expect, uint16_t ring_records) {
  periods = &script.periods;
  lengths = script.lengths;

  // both resets from power-up; the link is down until the sdram is ready, as after a board reset
  top->clk = 0;
  top->core_clk = 0;
  top->rst_n = 1;
  top->core_arst_n = 1;
  top->ring_records = ring_records;
  top->link_fault = 1;
  top->eval();
  top->rst_n = 0;
  top->core_arst_n = 0;
  top->eval();
  for (int i = 0; i < 10; ++i) mem_cycle();
  top->rst_n = 1;
  top->eval();

  // the supervisor's start-up flush toggles the epoch once
  bool drained_at_start = false;
  while (!top->init_done && now < 40000) {
    mem_cycle();
    drained_at_start = drained_at_start || top->record_drained;
  }
  if (!top->init_done) error("sdram init did not finish");
  if (!drained_at_start) error("the writer never reported the start-up drain");
  epoch = 1;
  link_fault = false;
  link_state = link_up;
  period_start = now + 1;
  board_started = true;

  int64_t limit = now + 40000000;
  while (!board_done && now < limit) mem_cycle();

  // idle records until replay has ended
  Script tail;
  tail.idle(1);
  periods = &tail.periods;
  size_t expected_count = expect.strict ? expect.replayed.size() : 0;
  int64_t quiet_since = now;
  uint64_t last_beats = beats_taken;
  while (now < limit) {
    if (board_done) {
      board_done = false;
      period_index = 0;
      period_start = now + 1;
    }
    mem_cycle();
    if (beats_taken != last_beats) {
      last_beats = beats_taken;
      quiet_since = now;
    }
    bool ended = expect.strict ? received.size() >= expected_count : true;
    if (ended && now - quiet_since > 20000 && top->records_in_store == 0) break;
  }

  bool pass = errors == 0;
  std::printf("packets replayed whole:");
  for (int s : received) std::printf(" %d", s);
  std::printf("\n");
  std::printf("counters: store_full_drops %u link_drops %u core_reset_drops %u committed %u replayed %u "
              "records_in_store %u\n",
              top->store_full_drops, top->link_drops, top->core_reset_drops, top->committed_packets,
              top->replayed_packets, top->records_in_store);
  std::printf("beats checked %" PRIu64 ", write runs %" PRIu64 ", read runs %" PRIu64
              ", record fifo peak %zu of %zu entries\n",
              beats_checked, write_runs, read_runs, fifo_peak, record_fifo_depth);
  std::printf("link faults drained %d (longest drain %" PRId64 " cycles), core resets %d\n", drains,
              longest_drain, resets);

  auto check = [&](const char* name, int got, int want) {
    if (got != want) {
      std::printf("FAIL %s %d, expected %d\n", name, got, want);
      pass = false;
    }
  };
  std::vector<int> want = expect.replayed;
  if (options.plant == "order" && want.size() >= 2) std::swap(want[0], want[1]);
  if (expect.strict) {
    if (received != want) {
      std::printf("FAIL replayed packets differ from the expected list:");
      for (int s : want) std::printf(" %d", s);
      std::printf("\n");
      pass = false;
    }
    check("store_full_drops", top->store_full_drops, expect.store_full_drops);
  } else {
    // admission decides which packets the small ring takes; every sent packet is replayed or refused
    int sent = int(script.lengths.size());
    check("replayed plus refused packets", int(received.size()) + top->store_full_drops, sent);
    if (!std::is_sorted(received.begin(), received.end())) {
      std::printf("FAIL packets replayed out of order\n");
      pass = false;
    }
  }
  check("link_drops", top->link_drops, expect.link_drops);
  check("core_reset_drops", top->core_reset_drops, expect.core_reset_drops);
  check("committed_packets", top->committed_packets,
        int(received.size()) + expect.core_reset_drops);
  check("replayed_packets", top->replayed_packets, int(received.size()));
  check("records_in_store", top->records_in_store, 0);
  if (expect.ring_size >= 0) check("ring size in use", top->ring_size, expect.ring_size);
  if (beats_checked == 0) {
    std::printf("FAIL no replay beat checked\n");
    pass = false;
  }
  if (fifo_peak < expect.min_fifo_peak) {
    std::printf("FAIL record fifo peak %zu, the held grant should have stalled the writer to %zu\n", fifo_peak,
                expect.min_fifo_peak);
    pass = false;
  }
  if (expect.check_starvation) {
    std::printf("core cycles starved with a packet committed 2,000 cycles before: %" PRIu64 "\n", starved);
    if (starved != 0) pass = false;
  }

  device_a.finish();
  device_b.finish();
  for (SdramDevice* d : {&device_a, &device_b}) {
    for (int i = 0; i < static_cast<int>(Violation::count); ++i) {
      if (d->violations(static_cast<Violation>(i)) != 0) {
        d->report(stdout);
        pass = false;
        break;
      }
    }
  }
  if (device_a.undriven_words() + device_b.undriven_words() != 0) {
    std::printf("FAIL write words from an undriven bus\n");
    pass = false;
  }
  if (errors != 0) std::printf("FAIL %" PRIu64 " testbench errors\n", errors);
  return pass;
}

// packets with idle records between, one aborted by a bad END in a data record, and a held
// write grant that keeps packet 2 unpublished while later records stall in the record fifo
bool scenario_basic(Bench& bench) {
  Script s;
  s.idle(2);
  s.packet(1, 1);
  s.idle(1);
  s.hold_grant(1200, 7);
  s.packet(2, 3);
  s.packet(3, 2, 6);
  s.idle(1);
  s.packet(4, 1);
  s.idle(2);
  s.packet(5, 2);
  s.idle(1);
  Expect e;
  e.replayed = {1, 2, 4, 5};
  e.link_drops = 1;
  e.min_fifo_peak = 200;
  return bench.run(s, e, 39321);
}

// a ring of 13 records: full against empty, refusal, and a packet that wraps and fills the ring
bool scenario_full(Bench& bench) {
  Script s;
  s.core_allow(0);
  s.idle(1);
  s.packet(1, 1);
  s.packet(2, 1);
  s.packet(3, 1);
  s.idle(1);
  s.core_allow(1);
  s.idle(4);
  s.packet(4, 2);
  s.packet(5, 1);
  s.idle(1);
  s.core_allow(1000);
  Expect e;
  e.replayed = {1, 2, 4};
  e.store_full_drops = 2;
  return bench.run(s, e, 13);
}

// many laps of a 24-record ring with the core taking a record every 352 cycles
bool scenario_wrap(Bench& bench) {
  Script s;
  for (int k = 0; k < 24; ++k) {
    s.packet(k + 1, 1 + k % 4);
    s.idle(k % 3);
  }
  Expect e;
  e.strict = false;
  bench.record_pace = 352;
  return bench.run(s, e, 24);
}

// a link fault inside a data record, a packet lost whole in the outage, a core reset inside a
// packet, and a fault after a complete packet and its following sync, which must still commit
bool scenario_faults(Bench& bench) {
  Script s;
  s.idle(1);
  s.packet(1, 1);
  s.core_reset(2, 200, 60);
  s.idle(1);
  s.packet(2, 2);
  s.idle(1);
  s.link_fault(3000, 6, 41);
  s.packet(3, 3);
  s.idle(2);
  s.packet(5, 1);
  s.idle(1);
  s.packet(6, 1);
  s.link_fault(3000, 0, 1);
  s.idle(2);
  s.packet(7, 1);
  s.idle(1);
  Expect e;
  e.replayed = {1, 5, 6, 7};
  e.link_drops = 2;
  e.core_reset_drops = 1;
  return bench.run(s, e, 39321);
}

// a ring size written while packets are stored is taken once the ring is empty: packet 3 still
// finds the old size, packet 5 is refused by the new one, and packet 6 fills it exactly
bool scenario_resize(Bench& bench) {
  Script s;
  s.core_allow(0);
  s.idle(1);
  s.packet(1, 1);
  s.packet(2, 1);
  s.idle(1);
  s.ring_write(13);
  s.packet(3, 4);
  s.idle(1);
  s.core_allow(3);
  s.idle(12);
  s.packet(4, 3);
  s.packet(5, 1);
  s.idle(1);
  s.core_allow(1000);
  s.idle(6);
  s.packet(6, 8);
  s.idle(1);
  Expect e;
  e.replayed = {1, 2, 3, 4, 6};
  e.store_full_drops = 1;
  e.ring_size = 13;
  return bench.run(s, e, 39321);
}

// the core stops after packet 1 with the first beat of packet 2 in the replay fifo's output
// register and is reset there; packet 2 has not been taken, so it is replayed whole and not counted
bool scenario_waiting(Bench& bench) {
  Script s;
  s.core_allow(1);
  s.idle(1);
  s.packet(1, 1);
  s.packet(2, 2);
  s.idle(4);
  s.core_reset_waiting(60);
  s.idle(1);
  s.core_allow(1000);
  s.packet(3, 1);
  s.idle(1);
  Expect e;
  e.replayed = {1, 2, 3};
  return bench.run(s, e, 39321);
}

// the same with the reset 7 core cycles (17.5 mem cycles) after the last beat of packet 1, the
// shortest wait for which the Packet store chapter promises that nothing is dropped
bool scenario_waiting_soon(Bench& bench) {
  Script s;
  s.core_allow(0);
  s.idle(1);
  s.packet(1, 1);
  s.packet(2, 2);
  s.idle(2);
  s.core_reset_after(1, 7, 60);
  s.core_allow(1);
  s.idle(4);
  s.core_allow(1000);
  s.packet(3, 1);
  s.idle(1);
  Expect e;
  e.replayed = {1, 2, 3};
  return bench.run(s, e, 39321);
}

// full offered load for 300 records with the core taking a record every 352 cycles, so a backlog builds
bool scenario_rate(Bench& bench) {
  Script s;
  Expect e;
  for (int k = 1; k <= 12; ++k) {
    s.packet(k, 20);
    e.replayed.push_back(k);
  }
  s.idle(1);
  e.check_starvation = true;
  bench.record_pace = 352;
  return bench.run(s, e, 39321);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  if (argc < 2) {
    std::fprintf(stderr, "usage: store_smoke basic|full|wrap|faults|rate|resize|waiting|waiting-soon [--plant word|order]\n");
    return 2;
  }
  options.scenario = argv[1];
  for (int i = 2; i + 1 < argc; i += 2) {
    std::string a = argv[i];
    if (a == "--plant") options.plant = argv[i + 1];
  }
  Bench bench(options);
  std::printf("scenario %s%s%s\n", options.scenario.c_str(), options.plant.empty() ? "" : ", planted ",
              options.plant.c_str());
  bool pass;
  if (options.scenario == "basic") pass = scenario_basic(bench);
  else if (options.scenario == "full") pass = scenario_full(bench);
  else if (options.scenario == "wrap") pass = scenario_wrap(bench);
  else if (options.scenario == "faults") pass = scenario_faults(bench);
  else if (options.scenario == "rate") pass = scenario_rate(bench);
  else if (options.scenario == "resize") pass = scenario_resize(bench);
  else if (options.scenario == "waiting") pass = scenario_waiting(bench);
  else if (options.scenario == "waiting-soon") pass = scenario_waiting_soon(bench);
  else {
    std::fprintf(stderr, "unknown scenario %s\n", options.scenario.c_str());
    return 2;
  }
  std::printf("%s store_smoke %s\n", pass ? "PASS" : "FAIL", options.scenario.c_str());
  return pass ? 0 : 1;
}
