#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlm_sdram_tb_top.h"
#include "sdram_device.hpp"
#include "../common/coverage.hpp"

using lm::SdramDevice;
using lm::SdramPins;
using lm::SdramTiming;
using lm::Violation;

namespace {

// store layout in 64-bit words
constexpr uint32_t store_words = 1u << 23;
constexpr uint32_t record_words = 160;
constexpr uint32_t half_record_words = 80;
constexpr uint32_t record_region_words = 6u << 20;
constexpr uint32_t ring_records = record_region_words / record_words;
constexpr uint32_t trace_base = record_region_words;
constexpr uint32_t trace_bursts = (2u << 20) / 8;

// offered rates in 64-bit words per 125 MHz cycle
constexpr double clock_ghz = 0.125;
constexpr double raw_gbps = 64 * clock_ghz;
constexpr double record_rate = 160.0 / 500.0;  // 2.56 Gb/s
constexpr double spill_rate = 0.06;            // 0.48 Gb/s
constexpr double readout_rate = 0.06;          // 0.48 Gb/s
constexpr double replay_floor_gbps = 1.28;

// grant wait bound: four runs of ten bursts, one refresh, grant and capture
constexpr int burst_cycles = 8;
constexpr int run_bursts = 10;
constexpr int bank_cycle = 15;
constexpr int refresh_cycles = 9;
constexpr int64_t wait_bound_cycles =
    4 * (run_bursts * burst_cycles + bank_cycle - burst_cycles) + bank_cycle + refresh_cycles + 2;

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

struct Run {
  bool write = false;
  uint32_t addr = 0;
  int bursts = 0;
  std::vector<uint64_t> words;
};

struct Port {
  bool pending = false;
  Run command;
  int64_t since = 0;
  std::deque<Run> writes;
  size_t write_index = 0;
  std::deque<Run> reads;
  size_t read_index = 0;
  uint64_t words = 0;
  uint64_t grants = 0;
  int64_t longest_wait = 0;
  std::array<int, 4> overtaken{};
};

class Harness;

class Traffic {
 public:
  virtual ~Traffic() = default;
  virtual void start(Harness& h) = 0;
  virtual bool next(Harness& h, int port, Run& run) = 0;
  virtual void written(int, const Run&) {}
  virtual void read(int, const Run&) {}
  virtual void sample(Harness&) {}
  virtual bool drained() const { return true; }
  bool draining = false;
};

struct Options {
  std::string mode = "efficiency";
  uint32_t seed = 1;
  int64_t window = 1000000;
  double min_efficiency = 0.70;
  int64_t wait_bound = wait_bound_cycles;
  bool expect_violation = false;
  Violation expected = Violation::count;
  int64_t log_cycles = 0;
  std::string plant;
};

// what the bench sees of one device's pins: the write burst in progress, whether a reset cut it,
// and whether refresh has started on an initialized device
struct PinWatch {
  int burst_left = 0;
  bool cut = false;
  bool mode_loaded = false;
  bool refreshing = false;
  uint64_t stray_undriven = 0;
};

class Harness {
 public:
  explicit Harness(const Options& options)
      : options(options),
        top(std::make_unique<Vlm_sdram_tb_top>()),
        device_a("sdram a", SdramTiming()),
        device_b("sdram b", SdramTiming()),
        rng(options.seed) {
    shadow.assign(store_words, 0);
    shadow_valid.assign(store_words, 0);
  }
  ~Harness() { write_coverage(*top); }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void preload(uint32_t addr, uint64_t value);
  void reset_ports();
  void cycle();
  void drive_inputs();
  void accept(int p);
  void pull(int p);
  void receive(int p, uint64_t data);
  SdramPins pins(bool a) const;
  void log_pins() const;
  void step_device(int d);
  void plant_pins(int d, SdramPins& p);
  int random(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

  Options options;
  std::unique_ptr<Vlm_sdram_tb_top> top;
  SdramDevice device_a;
  SdramDevice device_b;
  std::mt19937_64 rng;
  std::unique_ptr<Traffic> traffic;

  std::vector<uint64_t> shadow;
  std::vector<uint8_t> shadow_valid;
  std::array<Port, 4> ports;
  uint64_t write_serial = 1;

  int64_t now = 0;
  bool reset = true;
  int64_t ready_since = -1;
  bool traffic_on = false;
  uint64_t errors = 0;
  uint64_t mismatches = 0;
  uint64_t fairness_breaks = 0;
  int64_t longest_wait = 0;
  int64_t log_left = 0;

  std::array<PinWatch, 2> watch;
  int64_t plant_from = -1;
  bool planted = false;
  bool plant_caught = false;
  bool devices_ended = false;
  uint64_t assertion_failures = 0;
};

void Harness::error(const char* format, ...) {
  ++errors;
  if (errors > 20) return;
  std::va_list args;
  va_start(args, format);
  std::fprintf(stderr, "cycle %" PRId64 ": ", now);
  std::vfprintf(stderr, format, args);
  std::fprintf(stderr, "\n");
  va_end(args);
}

void Harness::preload(uint32_t addr, uint64_t value) {
  shadow[addr] = value;
  shadow_valid[addr] = 1;
  unsigned bank = (addr >> 3) & 3u;
  unsigned column = (((addr >> 5) & 63u) << 3) | (addr & 7u);
  unsigned row = addr >> 11;
  device_a.poke(bank, row, column, static_cast<uint32_t>(value));
  device_b.poke(bank, row, column, static_cast<uint32_t>(value >> 32));
}

void Harness::reset_ports() {
  for (Port& p : ports) {
    p.pending = false;
    p.writes.clear();
    p.reads.clear();
    p.write_index = 0;
    p.read_index = 0;
    p.overtaken = {};
  }
}

SdramPins Harness::pins(bool a) const {
  SdramPins p;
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
}

void Harness::log_pins() const {
  static const char* const names[] = {"MRS", "REF", "PRE", "ACT", "WRITE", "READ", "BST", "NOP"};
  SdramPins p = pins(true);
  unsigned code = (p.ras_n ? 4u : 0u) | (p.cas_n ? 2u : 0u) | (p.we_n ? 1u : 0u);
  uint32_t value;
  bool captured = device_a.capture(now, value);
  std::printf("%10" PRId64 "  %-5s  %u  0x%03x  %-5s  %s\n", now, p.cs_n ? "-" : names[code], p.ba, p.addr,
              p.oe ? "drive" : "", captured ? "capture" : "");
}

#define PORT_FIELDS(n)                                                          \
  case n:                                                                       \
    cmd_ready = top->p##n##_cmd_ready;                                          \
    wr_ready = top->p##n##_wr_ready;                                            \
    rd_valid = top->p##n##_rd_valid;                                            \
    break;

void Harness::cycle() {
  top->rst_n = !reset;
  bool active = !reset && top->init_done;
  if (active && ready_since < 0) {
    ready_since = now;
    traffic->start(*this);
    traffic_on = true;
  }
  drive_inputs();
  top->eval();
  if (traffic_on) traffic->sample(*this);

  std::array<bool, 4> ready{}, pulls{}, returns{};
  for (int p = 0; p < 4; ++p) {
    bool cmd_ready = false, wr_ready = false, rd_valid = false;
    switch (p) {
      PORT_FIELDS(0)
      PORT_FIELDS(1)
      PORT_FIELDS(2)
      PORT_FIELDS(3)
    }
    ready[p] = cmd_ready;
    pulls[p] = wr_ready;
    returns[p] = rd_valid;
    if (!active && (cmd_ready || wr_ready || rd_valid)) {
      error("port %d handshake while in reset or before init ended", p);
    }
  }
  if (top->lockstep_fault) error("controllers out of step");

  if (log_left > 0) {
    log_pins();
    --log_left;
  }
  step_device(0);
  step_device(1);
  uint32_t value = 0;
  device_a.capture(now, value);
  top->a_dq_in = value;
  device_b.capture(now, value);
  top->b_dq_in = value;

  uint64_t data = top->rd_data;
  for (int p = 0; p < 4; ++p) {
    if (ready[p]) {
      if (ports[p].pending) accept(p);
      else error("port %d granted without a command", p);
    }
    if (pulls[p]) pull(p);
    if (returns[p]) receive(p, data);
  }

  top->clk = 1;
  top->eval();
  ++now;
  top->clk = 0;
  top->eval();
  if (Verilated::threadContextp()->gotError()) {
    ++assertion_failures;
    error("design assertion failed");
    // vl_stop also sets gotFinish, which would hide every later assertion
    Verilated::threadContextp()->gotError(false);
    Verilated::threadContextp()->gotFinish(false);
  }
}

// a write word sampled from an undriven bus is allowed only in the rest of a burst cut by a reset
void Harness::step_device(int d) {
  SdramDevice& device = d == 0 ? device_a : device_b;
  PinWatch& w = watch[d];
  SdramPins p = pins(d == 0);
  if (!options.plant.empty()) plant_pins(d, p);
  unsigned code = (p.ras_n ? 4u : 0u) | (p.cas_n ? 2u : 0u) | (p.we_n ? 1u : 0u);
  if (!p.cs_n) {
    if (code == 4 || code == 5) {
      w.burst_left = code == 4 ? SdramDevice::burst_length : 0;
      w.cut = false;
    }
    if (code == 0) w.mode_loaded = true;
    if (code == 1 && w.mode_loaded) w.refreshing = true;
  }

  uint64_t undriven = device.undriven_words();
  device.step(p);
  if (device.undriven_words() != undriven && !w.cut) {
    ++w.stray_undriven;
    error("sdram %c: write word from an undriven bus outside a burst cut by a reset", 'a' + d);
  }
  if (w.burst_left > 0 && --w.burst_left == 0) w.cut = false;
}

// planted faults on the pins the devices see, from plant_from on: one refresh hidden from both
// devices, or the last word of one write burst to sdram a left undriven
void Harness::plant_pins(int d, SdramPins& p) {
  if (plant_from < 0 || now < plant_from || planted) return;
  unsigned code = (p.ras_n ? 4u : 0u) | (p.cas_n ? 2u : 0u) | (p.we_n ? 1u : 0u);
  if (options.plant == "refresh" && !p.cs_n && code == 1) {
    p.cs_n = true;
    if (d == 1) planted = true;
  }
  if (options.plant == "undriven" && d == 0 && watch[0].burst_left == 1 && !watch[0].cut) {
    p.oe = false;
    planted = true;
  }
}

void Harness::accept(int p) {
  Port& port = ports[p];
  int64_t wait = now - std::max(port.since, ready_since);
  port.longest_wait = std::max(port.longest_wait, wait);
  longest_wait = std::max(longest_wait, wait);
  if (wait > options.wait_bound) {
    error("port %d waited %" PRId64 " cycles for its grant, bound %" PRId64, p, wait,
          options.wait_bound);
  }
  for (int q = 0; q < 4; ++q) {
    if (q == p || !ports[q].pending) continue;
    if (++ports[q].overtaken[p] > 1) {
      ++fairness_breaks;
      error("port %d granted twice while port %d waited", p, q);
    }
  }
  port.overtaken = {};
  ++port.grants;

  Run run = port.command;
  port.pending = false;
  if (run.write) {
    for (int i = 0; i < run.bursts * 8; ++i) {
      shadow[run.addr + i] = run.words[i];
      shadow_valid[run.addr + i] = 1;
    }
    port.writes.push_back(run);
  } else {
    run.words.resize(run.bursts * 8);
    for (int i = 0; i < run.bursts * 8; ++i) {
      if (!shadow_valid[run.addr + i]) error("port %d reads unwritten word 0x%06x", p, run.addr + i);
      run.words[i] = shadow[run.addr + i];
    }
    port.reads.push_back(run);
  }
}

void Harness::pull(int p) {
  Port& port = ports[p];
  if (port.writes.empty()) {
    error("write data pulled from port %d with no write granted", p);
    return;
  }
  ++port.words;
  if (++port.write_index == port.writes.front().words.size()) {
    traffic->written(p, port.writes.front());
    port.writes.pop_front();
    port.write_index = 0;
  }
}

void Harness::receive(int p, uint64_t data) {
  Port& port = ports[p];
  if (port.reads.empty()) {
    error("read data pushed to port %d with no read granted", p);
    return;
  }
  const Run& run = port.reads.front();
  uint64_t expected = run.words[port.read_index];
  if (data != expected) {
    ++mismatches;
    error("port %d word 0x%06zx read 0x%016" PRIx64 " expected 0x%016" PRIx64, p,
          run.addr + port.read_index, data, expected);
  }
  ++port.words;
  if (++port.read_index == run.words.size()) {
    traffic->read(p, run);
    port.reads.pop_front();
    port.read_index = 0;
  }
}

#define SET_PORT(n)                                                              \
  top->p##n##_cmd_valid = ports[n].pending;                                      \
  top->p##n##_cmd_write = ports[n].command.write;                                \
  top->p##n##_cmd_addr = ports[n].command.addr;                                  \
  top->p##n##_cmd_bursts = ports[n].command.bursts & 15;                         \
  top->p##n##_wr_data = ports[n].writes.empty()                                  \
                            ? 0                                                  \
                            : ports[n].writes.front().words[ports[n].write_index];

void Harness::drive_inputs() {
  if (!reset && traffic_on) {
    for (int p = 0; p < 4; ++p) {
      Port& port = ports[p];
      if (port.pending) continue;
      Run run;
      if (traffic->next(*this, p, run)) {
        if (run.write) {
          run.words.resize(run.bursts * 8);
          for (int i = 0; i < run.bursts * 8; ++i) run.words[i] = mix((uint64_t(run.addr + i) << 24) ^ write_serial);
          ++write_serial;
        }
        port.command = run;
        port.pending = true;
        port.since = now;
      }
    }
  }
  SET_PORT(0)
  SET_PORT(1)
  SET_PORT(2)
  SET_PORT(3)
}

uint32_t record_addr(uint64_t half) {
  return static_cast<uint32_t>(((half / 2) % ring_records) * record_words + (half % 2) * half_record_words);
}

uint32_t trace_addr(uint64_t burst) {
  return trace_base + static_cast<uint32_t>(burst % trace_bursts) * 8;
}

// Record writes at the link rate, replay reading every committed record as fast as it
// is granted, trace spill and host readout at their rates. The replay starts with a
// backlog so that it stays behind for the whole window.
class FullLoad : public Traffic {
 public:
  static constexpr uint64_t backlog_records = 1600;
  static constexpr uint64_t trace_backlog_bursts = 600;

  void start(Harness& h) override {
    begin = h.now;
    for (uint32_t a = 0; a < backlog_records * record_words; ++a) h.preload(a, mix(a));
    for (uint32_t b = 0; b < trace_backlog_bursts; ++b) {
      for (uint32_t i = 0; i < 8; ++i) h.preload(trace_addr(b) + i, mix(trace_addr(b) + i));
    }
    committed_halves = 2 * backlog_records;
    next_write_half = committed_halves;
    trace_committed = trace_backlog_bursts;
    spill_next = trace_backlog_bursts;
  }

  double arrived(Harness& h, double rate) const { return (h.now - begin) * rate; }

  bool next(Harness& h, int port, Run& run) override {
    switch (port) {
      case 0:
        if (draining || arrived(h, record_rate) < double(next_write_half - 2 * backlog_records + 1) * 80) return false;
        run = {true, record_addr(next_write_half), 10, {}};
        ++next_write_half;
        return true;
      case 1:
        if (next_read_half >= committed_halves) return false;
        run = {false, record_addr(next_read_half), 10, {}};
        ++next_read_half;
        return true;
      case 2: {
        if (draining) return false;
        if (spill_length == 0) spill_length = clip(spill_next, h.random(1, 10));
        if (arrived(h, spill_rate) - double(spill_words) < spill_length * 8.0) return false;
        run = {true, trace_addr(spill_next), spill_length, {}};
        spill_next += spill_length;
        spill_words += spill_length * 8;
        spill_length = 0;
        return true;
      }
      default: {
        if (readout_length == 0) readout_length = clip(readout_next, h.random(1, 10));
        int length = std::min<uint64_t>(readout_length, trace_committed - readout_next);
        if (length == 0) return false;
        if (!draining && arrived(h, readout_rate) - double(readout_words) < length * 8.0) return false;
        run = {false, trace_addr(readout_next), length, {}};
        readout_next += length;
        readout_words += length * 8;
        readout_length = 0;
        return true;
      }
    }
  }

  static int clip(uint64_t burst, int length) {
    uint64_t room = trace_bursts - burst % trace_bursts;
    return static_cast<int>(std::min<uint64_t>(length, room));
  }

  void written(int port, const Run& run) override {
    if (port == 0) ++committed_halves;
    if (port == 2) trace_committed += run.bursts;
  }

  void sample(Harness& h) override {
    if (in_window && !h.ports[1].pending) ++replay_idle_cycles;
    if (draining) return;
    double record_backlog = arrived(h, record_rate) - double(h.ports[0].words);
    double spill_backlog = arrived(h, spill_rate) - double(h.ports[2].words);
    double readout_backlog = arrived(h, readout_rate) - double(readout_words);
    longest_record_backlog = std::max(longest_record_backlog, record_backlog);
    longest_spill_backlog = std::max(longest_spill_backlog, spill_backlog);
    longest_readout_backlog = std::max(longest_readout_backlog, readout_backlog);
  }

  bool drained() const override {
    return next_read_half >= committed_halves && readout_next >= trace_committed;
  }

  int64_t begin = 0;
  uint64_t next_write_half = 0;
  uint64_t committed_halves = 0;
  uint64_t next_read_half = 0;
  uint64_t spill_next = 0;
  uint64_t spill_words = 0;
  int spill_length = 0;
  uint64_t trace_committed = 0;
  uint64_t readout_next = 0;
  uint64_t readout_words = 0;
  int readout_length = 0;
  bool in_window = false;
  uint64_t replay_idle_cycles = 0;
  double longest_record_backlog = 0;
  double longest_spill_backlog = 0;
  double longest_readout_backlog = 0;
};

// Every port asks for a run of 1 to 10 bursts at a random place in a 64 K word region
// as soon as its last one is granted. Ports 0 and 2 write, ports 1 and 3 read.
class Saturate : public Traffic {
 public:
  static constexpr uint32_t region_bursts = 8192;

  void start(Harness& h) override {
    for (uint32_t a = 0; a < region_bursts * 8; ++a) h.preload(a, mix(a ^ 0x5a5a5a5a));
  }

  bool next(Harness& h, int port, Run& run) override {
    if (draining) return false;
    int bursts = h.random(1, 10);
    uint32_t burst = static_cast<uint32_t>(h.random(0, region_bursts - bursts));
    run = {port == 0 || port == 2, burst * 8, bursts, {}};
    return true;
  }
};

bool device_clean(Harness& h, const SdramDevice& d) {
  bool clean = true;
  for (int i = 0; i < static_cast<int>(Violation::count); ++i) {
    Violation v = static_cast<Violation>(i);
    if (d.violations(v) != 0 && !(h.options.expect_violation && v == h.options.expected)) clean = false;
  }
  if (d.undriven_words() != 0) {
    std::printf("FAIL %" PRIu64 " write words from an undriven bus\n", d.undriven_words());
    clean = false;
  }
  return clean;
}

void run_until_drained(Harness& h, int64_t limit) {
  h.traffic->draining = true;
  int64_t stop = h.now + limit;
  while (h.now < stop) {
    bool idle = h.traffic->drained();
    for (const Port& p : h.ports) idle = idle && !p.pending && p.reads.empty() && p.writes.empty();
    if (idle) return;
    h.cycle();
  }
  h.error("traffic did not drain within %" PRId64 " cycles", limit);
}

void print_ports(Harness& h, const std::array<uint64_t, 4>& window_words, int64_t window,
                 const char* const names[4]) {
  std::printf("port  traffic         Gb/s in window  grants  longest wait (cycles)\n");
  for (int p = 0; p < 4; ++p) {
    double gbps = window > 0 ? window_words[p] * 64.0 * clock_ghz / double(window) : 0.0;
    std::printf("%-5d %-15s %14.3f  %6" PRIu64 "  %" PRId64 "\n", p, names[p], gbps, h.ports[p].grants,
                h.ports[p].longest_wait);
  }
}

// the end-of-run refresh check, once, before the devices are judged
void end_devices(Harness& h) {
  if (h.devices_ended) return;
  h.devices_ended = true;
  h.device_a.finish();
  h.device_b.finish();
}

int finish(Harness& h, bool pass) {
  end_devices(h);
  h.device_a.report(stdout);
  h.device_b.report(stdout);
  if (h.errors != 0) {
    std::printf("FAIL %" PRIu64 " testbench errors (%" PRIu64 " data mismatches, %" PRIu64 " design assertions)\n",
                h.errors, h.mismatches, h.assertion_failures);
    pass = false;
  }
  if (h.options.expect_violation) {
    uint64_t caught = h.device_a.violations(h.options.expected) + h.device_b.violations(h.options.expected);
    std::printf("%s planted %s violation %s\n", caught ? "PASS" : "FAIL", lm::violation_name(h.options.expected),
                caught ? "caught by the device model" : "not caught");
    return caught ? 0 : 1;
  }
  if (!h.options.plant.empty()) {
    std::printf("%s planted %s fault %s\n", h.plant_caught ? "PASS" : "FAIL", h.options.plant.c_str(),
                h.plant_caught ? "caught by the resets rule" : "not caught");
    return h.plant_caught ? 0 : 1;
  }
  std::printf("%s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}

int run_full_load(Harness& h) {
  auto* load = new FullLoad();
  h.traffic.reset(load);
  h.reset = true;
  for (int i = 0; i < 10; ++i) h.cycle();
  h.reset = false;

  while (h.ready_since < 0 && h.now < 40000) h.cycle();
  if (h.ready_since < 0) {
    h.error("init did not finish");
    return finish(h, false);
  }
  int64_t warmup = 20000;
  for (int64_t i = 0; i < warmup; ++i) h.cycle();

  uint64_t words_start = h.device_a.words_written() + h.device_a.words_read();
  std::array<uint64_t, 4> port_start;
  for (int p = 0; p < 4; ++p) port_start[p] = h.ports[p].words;
  load->in_window = true;
  if (h.options.log_cycles > 0) {
    std::printf("     cycle  cmd    ba addr   dq\n");
    h.log_left = h.options.log_cycles;
  }
  for (int64_t i = 0; i < h.options.window; ++i) h.cycle();
  load->in_window = false;
  uint64_t words = h.device_a.words_written() + h.device_a.words_read() - words_start;
  std::array<uint64_t, 4> window_words;
  for (int p = 0; p < 4; ++p) window_words[p] = h.ports[p].words - port_start[p];

  run_until_drained(h, 2000000);

  double efficiency = double(words) / double(h.options.window);
  double replay_gbps = window_words[1] * 64.0 * clock_ghz / double(h.options.window);
  int64_t bound = h.options.wait_bound;
  double record_limit = 2 * half_record_words + record_rate * bound;
  double spill_limit = 2 * half_record_words + spill_rate * bound;

  bool pass = true;
  std::printf("window %" PRId64 " cycles (%.3f ms) after %" PRId64 " cycles of init and warm-up\n",
              h.options.window, h.options.window / (clock_ghz * 1e6), h.ready_since + warmup);
  const char* const names[] = {"record writes", "replay reads", "trace spill", "host readout"};
  print_ports(h, window_words, h.options.window, names);
  std::printf("words on each device %" PRIu64 ", efficiency %.4f (%.3f of %.1f Gb/s), bar %.2f\n", words,
              efficiency, efficiency * raw_gbps, raw_gbps, h.options.min_efficiency);
  std::printf("replay idle cycles in window %" PRIu64 "\n", load->replay_idle_cycles);
  std::printf("longest backlog (words): record %.0f of %.0f, spill %.0f of %.0f, readout %.0f of %.0f\n",
              load->longest_record_backlog, record_limit, load->longest_spill_backlog, spill_limit,
              load->longest_readout_backlog, spill_limit);
  std::printf("longest grant wait %" PRId64 " cycles, bound %" PRId64 "\n", h.longest_wait, bound);
  std::printf("records written %" PRIu64 ", records replayed %" PRIu64 "\n",
              (load->next_write_half - 2 * FullLoad::backlog_records) / 2, load->next_read_half / 2);

  if (efficiency < h.options.min_efficiency) {
    std::printf("FAIL efficiency below the bar\n");
    pass = false;
  }
  if (load->replay_idle_cycles != 0) {
    std::printf("FAIL replay was not backlogged for the whole window, so the load was not full\n");
    pass = false;
  }
  if (replay_gbps < replay_floor_gbps) {
    std::printf("FAIL replay below %.2f Gb/s\n", replay_floor_gbps);
    pass = false;
  }
  if (load->longest_record_backlog > record_limit || load->longest_spill_backlog > spill_limit ||
      load->longest_readout_backlog > spill_limit) {
    std::printf("FAIL a rate-limited port fell behind its offered load\n");
    pass = false;
  }
  end_devices(h);
  if (!device_clean(h, h.device_a) || !device_clean(h, h.device_b)) pass = false;
  return finish(h, pass);
}

int run_saturate(Harness& h) {
  h.traffic.reset(new Saturate());
  h.reset = true;
  for (int i = 0; i < 10; ++i) h.cycle();
  h.reset = false;
  while (h.ready_since < 0 && h.now < 40000) h.cycle();
  uint64_t words_start = h.device_a.words_written() + h.device_a.words_read();
  std::array<uint64_t, 4> port_start;
  for (int p = 0; p < 4; ++p) port_start[p] = h.ports[p].words;
  for (int64_t i = 0; i < h.options.window; ++i) h.cycle();
  uint64_t words = h.device_a.words_written() + h.device_a.words_read() - words_start;
  std::array<uint64_t, 4> window_words;
  for (int p = 0; p < 4; ++p) window_words[p] = h.ports[p].words - port_start[p];
  run_until_drained(h, 100000);

  bool pass = true;
  const char* const names[] = {"random writes", "random reads", "random writes", "random reads"};
  print_ports(h, window_words, h.options.window, names);
  std::printf("efficiency with random runs of 1 to 10 bursts %.4f (not held to the bar)\n",
              double(words) / double(h.options.window));
  std::printf("longest grant wait %" PRId64 " cycles, bound %" PRId64 ", fairness breaks %" PRIu64 "\n",
              h.longest_wait, h.options.wait_bound, h.fairness_breaks);
  for (const Port& p : h.ports) {
    if (p.grants == 0) pass = false;
  }
  end_devices(h);
  if (!device_clean(h, h.device_a) || !device_clean(h, h.device_b)) pass = false;
  return finish(h, pass);
}

// Resets in the power-up wait, in the init refreshes, in mid-traffic during a read burst
// and during a write burst, and during a refresh. Every port raises a command in the
// first cycle after each reset ends.
int run_resets(Harness& h) {
  h.traffic.reset(new Saturate());
  struct Plan {
    const char* name;
    int length;
  };
  const Plan plan[] = {{"power-up wait", 3},
                       {"init refreshes", 2},
                       {"read burst", 1},
                       {"write burst", 7},
                       {"refresh", 4}};
  const int plans = sizeof plan / sizeof plan[0];

  h.reset = true;
  for (int i = 0; i < 10; ++i) h.cycle();
  h.reset = false;

  int64_t trigger_at = -1;
  auto triggered = [&](int k) {
    unsigned cmd = h.top->a_cmd;
    bool precharge_all = cmd == 0x2 && (h.top->a_addr & 0x400) != 0;
    switch (k) {
      case 0:
        return h.now >= 5000;
      case 1:
        if (trigger_at < 0 && precharge_all) trigger_at = h.now + 20;
        break;
      case 2:
        if (trigger_at < 0 && h.ready_since >= 0 && h.now > h.ready_since + 30000 && cmd == 0x5) trigger_at = h.now + 3;
        break;
      case 3:
        if (trigger_at < 0 && h.ready_since >= 0 && h.now > h.ready_since + 30000 && cmd == 0x4) trigger_at = h.now + 2;
        break;
      default:
        if (trigger_at < 0 && h.ready_since >= 0 && h.now > h.ready_since + 10000 && cmd == 0x1) trigger_at = h.now + 3;
        break;
    }
    return trigger_at >= 0 && h.now >= trigger_at;
  };

  bool pass = true;
  std::array<uint64_t, 2> expected_gaps{};
  std::array<uint64_t, 2> cut_words{};
  std::printf("reset             at cycle  length  cut words  init done  first grants (cycles after init done)\n");
  for (int k = 0; k < plans; ++k) {
    int64_t limit = h.now + 200000;
    while (!triggered(k)) {
      if (h.now > limit) {
        h.error("reset trigger %s not reached", plan[k].name);
        return finish(h, false);
      }
      h.cycle();
    }

    // a reset of an initialized store stops refresh for the new initialization and may cut one
    // write burst, whose remaining words come from an undriven bus (SDRAM chapter, Reset)
    int cut = h.watch[0].burst_left;
    for (int d = 0; d < 2; ++d) {
      PinWatch& w = h.watch[d];
      if (w.refreshing) ++expected_gaps[d];
      w.refreshing = false;
      w.cut = w.burst_left > 0;
      cut_words[d] += w.burst_left;
    }
    int64_t at = h.now;
    h.reset = true;
    h.traffic_on = false;
    h.reset_ports();
    std::fill(h.shadow_valid.begin(), h.shadow_valid.end(), 0);
    for (int i = 0; i < plan[k].length; ++i) h.cycle();
    h.reset = false;
    h.ready_since = -1;
    trigger_at = -1;

    // first cycle after the reset: every port asks at once
    int64_t release = h.now;
    h.traffic_on = true;
    h.cycle();
    for (int p = 0; p < 4; ++p) {
      if (!h.ports[p].pending || h.ports[p].since != release) {
        h.error("port %d did not raise a command in the first cycle after reset", p);
      }
    }
    std::array<uint64_t, 4> grants_before;
    for (int p = 0; p < 4; ++p) grants_before[p] = h.ports[p].grants;
    std::array<int64_t, 4> first{-1, -1, -1, -1};
    bool interrupted = false;
    int64_t stop = h.now + 40000;
    while (h.now < stop) {
      if (k + 1 < plans && triggered(k + 1)) {
        interrupted = true;
        break;
      }
      h.cycle();
      bool all = true;
      for (int p = 0; p < 4; ++p) {
        if (first[p] < 0 && h.ports[p].grants != grants_before[p]) first[p] = h.now - 1 - h.ready_since;
        all = all && first[p] >= 0;
      }
      if (all) break;
    }
    if (interrupted) {
      std::printf("%-17s %9" PRId64 "  %6d  %9d  %9s  reset again during init\n", plan[k].name, at, plan[k].length,
                  cut, "-");
      for (int p = 0; p < 4; ++p) {
        if (h.ports[p].grants != grants_before[p]) h.error("port %d granted before init ended", p);
      }
      continue;
    }
    std::printf("%-17s %9" PRId64 "  %6d  %9d  %9" PRId64 "  %" PRId64 " %" PRId64 " %" PRId64 " %" PRId64 "\n",
                plan[k].name, at, plan[k].length, cut, h.ready_since, first[0], first[1], first[2], first[3]);
    for (int p = 0; p < 4; ++p) {
      if (first[p] < 0) h.error("port %d never granted after the reset", p);
    }
  }
  h.plant_from = h.now + 5000;
  for (int64_t i = 0; i < 50000; ++i) h.cycle();
  run_until_drained(h, 100000);
  if (!h.options.plant.empty() && !h.planted) h.error("planted %s fault never applied", h.options.plant.c_str());

  std::printf("longest grant wait after init %" PRId64 " cycles, bound %" PRId64 "\n", h.longest_wait,
              h.options.wait_bound);
  end_devices(h);
  bool gaps_held = true;
  bool undriven_held = true;
  for (int d = 0; d < 2; ++d) {
    const SdramDevice& device = d == 0 ? h.device_a : h.device_b;
    const PinWatch& w = h.watch[d];
    uint64_t gaps = device.violations(Violation::t_refi);
    std::printf("sdram %c: %" PRIu64 " refresh gaps, %" PRIu64 " expected from the resets of an initialized store; "
                "%" PRIu64 " write words from an undriven bus, at most %" PRIu64 " left in bursts cut by resets\n",
                'a' + d, gaps, expected_gaps[d], device.undriven_words(), cut_words[d]);
    if (gaps != expected_gaps[d]) {
      std::printf("FAIL sdram %c: %" PRIu64 " refresh gaps, %" PRIu64 " expected\n", 'a' + d, gaps, expected_gaps[d]);
      gaps_held = false;
    }
    if (w.stray_undriven != 0 || device.undriven_words() > cut_words[d]) {
      std::printf("FAIL sdram %c: %" PRIu64 " write words from an undriven bus outside the bursts cut by resets\n",
                  'a' + d, w.stray_undriven);
      undriven_held = false;
    }
    if (device.total_violations() != gaps) {
      std::printf("FAIL sdram %c: %" PRIu64 " violations other than the refresh gaps\n", 'a' + d,
                  device.total_violations() - gaps);
      pass = false;
    }
  }
  if (expected_gaps[0] == 0 || cut_words[0] == 0) {
    std::printf("FAIL the resets did not include one of an initialized store and one in a write burst\n");
    pass = false;
  }

  h.plant_caught = h.options.plant == "refresh" ? !gaps_held : !undriven_held;
  return finish(h, pass && gaps_held && undriven_held);
}

void usage() {
  std::fprintf(stderr,
               "usage: store_harness efficiency|saturate|resets [--seed N] [--window CYCLES]\n"
               "       [--min-efficiency X] [--wait-bound CYCLES] [--expect-violation NAME]\n"
               "       [--log-commands CYCLES] [--plant refresh|undriven]\n");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  if (argc < 2) {
    usage();
    return 2;
  }
  options.mode = argv[1];
  for (int i = 2; i < argc; ++i) {
    std::string a = argv[i];
    if (i + 1 >= argc) {
      usage();
      return 2;
    }
    std::string v = argv[++i];
    if (a == "--seed") {
      options.seed = static_cast<uint32_t>(std::stoul(v));
    } else if (a == "--window") {
      options.window = std::stoll(v);
    } else if (a == "--min-efficiency") {
      options.min_efficiency = std::stod(v);
      if (options.min_efficiency < 0.70) {
        std::fprintf(stderr, "the efficiency bar is 0.70 and can only be raised\n");
        return 2;
      }
    } else if (a == "--wait-bound") {
      options.wait_bound = std::stoll(v);
      if (options.wait_bound > wait_bound_cycles) {
        std::fprintf(stderr, "the wait bound is %" PRId64 " cycles and can only be tightened\n",
                     wait_bound_cycles);
        return 2;
      }
    } else if (a == "--log-commands") {
      options.log_cycles = std::stoll(v);
    } else if (a == "--plant") {
      if (v != "refresh" && v != "undriven") {
        std::fprintf(stderr, "unknown plant %s (refresh, undriven)\n", v.c_str());
        return 2;
      }
      options.plant = v;
    } else if (a == "--expect-violation") {
      options.expect_violation = true;
      if (!lm::violation_from_name(v, options.expected)) {
        std::fprintf(stderr, "unknown violation %s\n", v.c_str());
        return 2;
      }
    } else {
      usage();
      return 2;
    }
  }
  if (options.mode == "efficiency" && options.window < 500000) {
    std::fprintf(stderr, "the efficiency window must be at least 500000 cycles (4 ms)\n");
    return 2;
  }

  if (!options.plant.empty() && options.mode != "resets") {
    std::fprintf(stderr, "--plant is for the resets run\n");
    return 2;
  }
  Verilated::threadContextp()->fatalOnError(false);

  Harness h(options);
  // reset asserted from power-up, before the clock runs
  h.top->clk = 0;
  h.top->rst_n = 1;
  h.top->eval();
  h.top->rst_n = 0;
  h.top->eval();
  std::printf("mode %s, seed %u\n", options.mode.c_str(), options.seed);
  if (options.mode == "efficiency") return run_full_load(h);
  if (options.mode == "saturate") {
    if (options.window == Options().window) h.options.window = 200000;
    return run_saturate(h);
  }
  if (options.mode == "resets") return run_resets(h);
  usage();
  return 2;
}
