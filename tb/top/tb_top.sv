`timescale 1ps / 1ps

`include "tb_paths.svh"

module tb_top;

  import "DPI-C" function int tb_init(input string packets, input string dump, input int flip_frame,
                                      input int bound_cycles, input longint core_period_ps,
                                      input string clock_losses, input string slips);
  import "DPI-C" function void tb_tone_issue(input int tag, input int index, input longint time_ps,
                                             input longint cycle);
  import "DPI-C" function int tb_frames_complete();
  import "DPI-C" function void tb_note(input string name, input longint value);
  import "DPI-C" function void tb_fail(input string text);
  import "DPI-C" function void tb_close(input int timed_out);
  import "DPI-C" function int tb_report();
  import "DPI-C" function void tb_core_reset();
  import "DPI-C" function int tb_frame_seen(input int packet, input int tag);
  import "DPI-C" function int tb_link_drops();
  import "DPI-C" function int tb_reset_drops();
  import "DPI-C" function int tb_store_drops();
  import "DPI-C" function void tb_allow_store_drops();
  import "DPI-C" function void tb_progress(input longint time_ps, input int leds, input longint periods);
  import "DPI-C" function void tb_core_reset_uncounted(input longint void_until_ps);
  import "DPI-C" function void tb_tx_reset(input longint void_until_ps, input int hold_ns);
  import "DPI-C" function void tb_tx_quiet(input longint from_ps, input longint to_ps);
  import "DPI-C" function void tb_mem_reset(input longint void_until_ps);
  import "DPI-C" function void tb_source_pause(input int paused);
  import "DPI-C" function void tb_source_resumed();
  import "DPI-C" function int tb_packets_from(input int first);
  import "DPI-C" function int tb_source_packets();
  import "DPI-C" function void tb_plant();
  import "DPI-C" function void tb_corrupt_read(input longint word);
  import "DPI-C" function void tb_cut_packet(input int packet);
  import "DPI-C" function int tb_source_idle_after(input int packet);

  // +plant makes every check of the new cases fail once on a wrong expectation or a bench fault
  bit plant;
  initial begin
    plant = $test$plusargs("plant");
    if (plant) tb_plant();
  end

  localparam longint CORE_PERIOD_PS = 20000;

  // board clocks and reset
  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic board_reset_n = 1'b0;

  always #20000 ref_clk = !ref_clk;
  always #8333 usb_clk = !usb_clk;

  // pins
  logic       rx_clk_p;
  logic [8:0] rx_lane_p;
  logic       tx_clk_p;
  logic [7:0] tx_lane_p;

  logic        sdram_a_clk, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  logic [1:0]  sdram_a_ba;
  logic [11:0] sdram_a_addr;
  wire  [31:0] sdram_a_dq;
  logic        sdram_b_clk, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  logic [1:0]  sdram_b_ba;
  logic [11:0] sdram_b_addr;
  wire  [31:0] sdram_b_dq;

  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [3:0]  led;

  // lanes that the run holds low on their way to the pins
  logic [8:0] lanes_held_low = '0;

  lm_fpga_top dut (
    .ref_clk, .board_reset_n,
    .rx_clk_p, .rx_lane_p(rx_lane_p & ~lanes_held_low),
    .tx_clk_p, .tx_lane_p,
    .sdram_a_clk, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dq,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .led
  );

  // companion board
  logic   start_packets = 1'b0;
  logic   file_done;
  longint periods_sent, period_ps, clock_lost_ps, clock_back_ps, fault_ps;
  int     faults;

  lvds_source source (
    .clk_p(rx_clk_p), .lane_p(rx_lane_p), .start(start_packets), .file_done, .periods(periods_sent), .period_ps,
    .clock_lost_ps, .clock_back_ps, .faults, .fault_ps
  );

  // weight receiver
  lvds_sink sink (.clk_p(tx_clk_p), .lane_p(tx_lane_p));

  // memories; the fpga's output enable is taken from its i/o cells
  sdram_model #(.DEVICE(0)) sdram_a (
    .clk(sdram_a_clk), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n), .cas_n(sdram_a_cas_n), .we_n(sdram_a_we_n),
    .ba(sdram_a_ba), .addr(sdram_a_addr), .dq(sdram_a_dq), .fpga_drives(`TB_SDRAM_A_DRIVES)
  );

  sdram_model #(.DEVICE(1)) sdram_b (
    .clk(sdram_b_clk), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n), .cas_n(sdram_b_cas_n), .we_n(sdram_b_we_n),
    .ba(sdram_b_ba), .addr(sdram_b_addr), .dq(sdram_b_dq), .fpga_drives(`TB_SDRAM_B_DRIVES)
  );

  logic usb_reset_forced = 1'b0;
  bit   mem_reset_forced = 1'b0;

  usb_host host (
    .clk(usb_clk), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n),
    .fpga_drives(`TB_USB_DRIVES), .in_reset(usb_reset_forced)
  );

  // the SDRAMs see COMMAND INHIBIT from the moment a mem reset is asserted
  int commands_in_reset = 0;

  always @(posedge sdram_a_clk)
    if (mem_reset_forced && (!sdram_a_cs_n || !sdram_b_cs_n)) begin
      if (commands_in_reset == 0)
        tb_fail("sdram: a command while the mem domain is in reset");
      commands_in_reset++;
    end

  // tone issue times and core cycles
  longint core_cycles = 0;
  longint last_core_edge = -1;

  always @(posedge `TB_CORE.clk) begin
    if (last_core_edge >= 0 && ($time - last_core_edge < CORE_PERIOD_PS - 1 || $time - last_core_edge > CORE_PERIOD_PS + 1))
      tb_fail($sformatf("core clock period %0d ps", $time - last_core_edge));
    last_core_edge = $time;
    core_cycles++;
    if (`TB_CORE.tone_issue_valid)
      tb_tone_issue(int'(`TB_CORE.tone_issue_tag), int'(`TB_CORE.tone_issue_index), $time, core_cycles);
  end

  // status counters; drops only where the run planted a fault
  task automatic counter(input string name, input longint value, input longint expected = -1);
    tb_note(name, value);
    if (expected >= 0 && value != expected)
      tb_fail($sformatf("%s: %0d, expected %0d", name, value, expected));
  endtask

  // weight writes lost to a tx or mem reset are not overflows, and the tx framer drops the elements
  // before the next START without a format error (Link chapter, Transmit)
  task automatic counters();
    counter("store full drops", longint'(`TB_TOP.store_full_drops), tb_store_drops());
    if (ring_limited && !ring_fill_unchecked && `TB_TOP.store_full_drops == 0)
      tb_fail("the store never ran full with the ring limited");
    counter("link drops", longint'(`TB_TOP.link_drops), tb_link_drops());
    counter("core reset drops", longint'(`TB_TOP.core_reset_drops), tb_reset_drops());
    counter("committed packets", longint'(`TB_TOP.committed_packets),
            mem_resets > 0 ? tb_packets_from(resumed_from) + longint'(plant) : -1);
    counter("replayed packets", longint'(`TB_TOP.replayed_packets), mem_resets > 0 ? tb_packets_from(resumed_from) : -1);
    counter("core packet drops", longint'(`TB_TOP.packet_drop_count), mem_resets > 0 ? -1 : 0);
    counter("weight fifo overflows", longint'(`TB_TOP.weight_overflow_count), 0);
    counter("core mode errors", longint'(`TB_TOP.mode_error), 0);
    counter("core step stall, most cycles", longint'(`TB_TOP.step_stall_max));
    counter("core slots", longint'(`TB_TOP.slot_count));
    counter("tx frames sent", longint'(`TB_TOP.frames_sent));
    counter("tx frames poisoned", longint'(`TB_TOP.frames_poisoned));
    if (`TB_TOP.frames_poisoned > core_resets + tx_resets + mem_resets)
      tb_fail($sformatf("%0d tx frames poisoned after %0d resets", `TB_TOP.frames_poisoned,
                        core_resets + tx_resets + mem_resets));
    counter("tx frame format errors", longint'(`TB_TOP.frame_format_errors), 0);
    counter("sdram lockstep fault", longint'(`TB_TOP.sdram_lockstep_fault), 0);
    counter("link retrains", longint'(`TB_TOP.supervisor.retrain_count), faults);
    counter("link retrain budget misses", longint'(`TB_TOP.supervisor.budget_miss_count), 0);
    counter("link longest retrain, mem cycles", longint'(`TB_TOP.supervisor.max_retrain));
    counter("link start-up, mem cycles", longint'(`TB_TOP.supervisor.startup_cycles));
  endtask

  // retrain after each link fault, from the fault on the wire to the link up again
  localparam real RETRAIN_LIMIT_US = 100.0;
  real retrain_longest_us = 0.0;

  initial
    forever begin
      longint start, up, back;
      @(faults);
      start = fault_ps;
      back = -1;
      $display("%10.3f us  link fault %0.3f ns after the first bit of its record period", start / 1.0e6,
               (start - period_ps) / 1.0e3);
      wait (!`TB_LINK_UP);
      wait (`TB_LINK_UP);
      up = $time;
      if (clock_back_ps > start)
        back = clock_back_ps;
      $display("%10.3f us  link up %0.2f us after the fault%s", up / 1.0e6, (up - start) / 1.0e6,
               back > 0 ? $sformatf(", %0.2f us after the clock came back", (up - back) / 1.0e6) : "");
      if ((up - start) / 1.0e6 > retrain_longest_us)
        retrain_longest_us = (up - start) / 1.0e6;
      if ((up - start) / 1.0e6 > RETRAIN_LIMIT_US)
        tb_fail($sformatf("retrain took %0.2f us, more than %0.0f us", (up - start) / 1.0e6, RETRAIN_LIMIT_US));
    end

  // core domain reset once a given frame has left, through the domain's reset synchronizer
  string core_reset_argument;
  int    core_reset_packet, core_reset_tag, core_reset_ns, core_resets = 0;

  initial
    if ($value$plusargs("core_reset=%s", core_reset_argument) &&
        $sscanf(core_reset_argument, "%d,%d,%d", core_reset_packet, core_reset_tag, core_reset_ns) == 3) begin
      wait (start_packets);
      while (tb_frame_seen(core_reset_packet, core_reset_tag) == 0)
        #100000;
      // off the core edge that the poll may share, as in assert_reset
      #1000;
      $display("%10.3f us  core reset for %0d ns after the frame tagged %0d of packet %0d", $time / 1.0e6,
               core_reset_ns, core_reset_tag, core_reset_packet);
      tb_core_reset();
      core_resets++;
      force `TB_CORE_RESET = 1'b0;
      #(longint'(core_reset_ns) * 1000);
      release `TB_CORE_RESET;
    end

  // progress line
  real progress_us;

  initial begin
    if (!$value$plusargs("progress_us=%f", progress_us)) progress_us = 0.0;
    if (progress_us > 0.0)
      forever begin
        #(longint'(progress_us * 1.0e6));
        tb_progress($time, int'(led), periods_sent);
      end
  end

  // link and status events
  bit trace_link;
  int supervisor_state = -1;

  initial trace_link = $test$plusargs("trace_link");

  always @(led)
    if (trace_link)
      $display("%10.3f us  leds %b", $time / 1.0e6, led);

  always @(posedge `TB_TOP.mem_clk)
    if (trace_link && int'(`TB_TOP.supervisor.state) != supervisor_state) begin
      supervisor_state = int'(`TB_TOP.supervisor.state);
      $display("%10.3f us  supervisor state %0d", $time / 1.0e6, supervisor_state);
    end

  // ring size below the record region, written over usb, so that a short run fills the store; the
  // offered-load sweep writes it for every load and judges the drops itself
  int ring_register = 0;
  bit ring_limited = 1'b0;
  bit ring_fill_unchecked;

  initial ring_fill_unchecked = $test$plusargs("ring_fill_unchecked");

  // register map
  localparam int USB = 0, CORE = 1, MEM = 2, RX = 3, TX = 4;
  localparam int RING_RECORDS_MAX = 39321;

  function automatic string domain_name(input int domain);
    case (domain)
      USB: return "usb";
      CORE: return "core";
      MEM: return "mem";
      RX: return "rx";
      default: return "tx";
    endcase
  endfunction

  function automatic int scratch_address(input int domain);
    return domain == USB ? 8'h02 : 8'h01;
  endfunction

  // identification of every domain but rx, which has none
  task automatic identify();
    logic [31:0] value;
    logic [31:0] expected [5] = '{32'h4C4D4842, 32'h4C4D0001, 32'h4C4D0002, 32'h0, 32'h4C4D0004};
    foreach (expected[d]) begin
      if (d == RX) continue;
      if (plant && d == USB) host.plant_bound = 1'b1;
      host.read_ok(d, 8'h00, value);
      if (plant && d == TX) expected[d] ^= 32'h1;
      if (value !== expected[d])
        tb_fail($sformatf("usb: %s identification 0x%08x, expected 0x%08x", domain_name(d), value, expected[d]));
    end
  endtask

  task automatic expect_register(input int domain, input int address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    host.read_ok(domain, address, value);
    tb_note($sformatf("usb read of %s", what), longint'(value));
    if (value !== expected)
      tb_fail($sformatf("usb: %s reads %0d, expected %0d", what, value, expected));
  endtask

  // ring size written by the host: a value above the record region is stored as the whole region
  task automatic ring_size_register();
    host.write_ok(MEM, 8'h02, 32'd65535);
    expect_register(MEM, 8'h02, plant ? 32'd65535 : RING_RECORDS_MAX, "ring size after a write of 65,535");
    host.write_ok(MEM, 8'h02, ring_register);
    expect_register(MEM, 8'h02, ring_register, "ring size");
    $display("%10.3f us  ring size %0d written over usb", $time / 1.0e6, ring_register);
    ring_limited = 1'b1;
    tb_allow_store_drops();
  endtask

  // trace windows: probe, start symbol (tag for probe 3), length, all in repeat mode
  string trace_argument, trace_out;
  int    trace_probe [$], trace_start [$], trace_length [$];

  function automatic void parse_windows(input string text);
    int from, probe, start, length;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == "/") begin
        if ($sscanf(text.substr(from, i - 1), "%d:%d:%d", probe, start, length) != 3 || probe < 0 || probe > 3)
          tb_fail($sformatf("bad trace window %s", text.substr(from, i - 1)));
        trace_probe.push_back(probe);
        trace_start.push_back(start);
        trace_length.push_back(length);
        from = i + 1;
      end
  endfunction

  task automatic arm_windows();
    logic [31:0] value;
    foreach (trace_probe[i]) begin
      host.write_ok(CORE, 8'h40 + 4 * trace_probe[i], {3'd0, 13'(trace_length[i]), 3'd0, 13'(trace_start[i])});
      host.write_ok(CORE, 8'h41 + 4 * trace_probe[i], 32'h13);
      host.read_ok(CORE, 8'h41 + 4 * trace_probe[i], value);
      if (value[3:0] != 4'b0111)
        tb_fail($sformatf("trace probe %0d control reads 0x%08x after arming, expected enabled, repeat, armed",
                          trace_probe[i], value));
    end
    $display("%10.3f us  %0d trace windows armed over usb", $time / 1.0e6, trace_probe.size());
  endtask

  // wait until every record is in the trace region, then read the region back in blocks
  task automatic read_trace();
    logic [31:0] value, words, last_words;
    byte unsigned bytes [$];
    int status, file, quiet, block;
    longint deadline;

    deadline = $time + 2000 * 1000000;
    quiet = 0;
    last_words = '1;
    while (quiet < 2 && $time < deadline) begin
      #(10 * 1000000);
      host.read_ok(CORE, 8'h50, value);
      if (!value[9]) begin
        quiet = 0;
        continue;
      end
      host.read_ok(MEM, 8'h41, value);
      host.read_ok(MEM, 8'h42, words);
      quiet = value[5:1] == 0 && words == last_words ? quiet + 1 : 0;
      last_words = words;
    end
    if (quiet < 2)
      tb_fail("trace: the spill never went idle");

    file = $fopen({trace_out, ".counts"}, "w");
    for (int p = 0; p < 4; p++) begin
      host.read_ok(CORE, 8'h42 + 4 * p, value);
      $fwrite(file, "probe %0d captured %0d dropped %0d\n", p, value[15:0], value[31:16]);
    end
    host.read_ok(MEM, 8'h44, value);
    $fwrite(file, "cut %0d\n", value);
    $fwrite(file, "words %0d\n", words);
    $fclose(file);

    file = $fopen(trace_out, "w");
    for (int start = 0; start < int'(words); start += block) begin
      block = int'(words) - start < 2048 ? int'(words) - start : 2048;
      host.block_read(start, block, bytes, status);
      if (status != 0)
        tb_fail($sformatf("trace: block read of %0d words at %0d ended with status %0d", block, start, status));
      for (int w = 0; w < bytes.size() / 8; w++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) word = {word[55:0], bytes[8 * w + b]};
        $fwrite(file, "%016x\n", word);
      end
    end
    $fclose(file);
    $display("%10.3f us  trace region read over usb: %0d words", $time / 1.0e6, words);
    tb_note("trace words read over usb", longint'(words));
  endtask

  // counters read over usb against the same counters in the design, with traffic at rest
  task automatic same_counter(input int domain, input int address, input longint actual, input string name);
    logic [31:0] value;
    host.read_ok(domain, address, value);
    if (longint'(value) != actual)
      tb_fail($sformatf("usb: %s reads %0d over usb, %0d in the design", name, value, actual));
  endtask

  task automatic usb_counters();
    logic [31:0] value;
    same_counter(MEM, 8'h03, longint'(`TB_TOP.store_full_drops), "store full drops");
    same_counter(MEM, 8'h04, longint'(`TB_TOP.link_drops), "link drops");
    same_counter(MEM, 8'h05, longint'(`TB_TOP.core_reset_drops), "core reset drops");
    same_counter(MEM, 8'h06, longint'(`TB_TOP.committed_packets), "committed packets");
    same_counter(MEM, 8'h07, longint'(`TB_TOP.replayed_packets), "replayed packets");
    same_counter(CORE, 8'h02, longint'(`TB_TOP.slot_count), "core slots");
    same_counter(CORE, 8'h05, longint'(`TB_TOP.packet_drop_count), "core packet drops");
    same_counter(TX, 8'h02, longint'(`TB_TOP.frames_sent) + longint'(plant), "tx frames sent");
    same_counter(TX, 8'h03, longint'(`TB_TOP.frames_poisoned), "tx frames poisoned");
    same_counter(RX, 8'h04, longint'(`TB_TOP.supervisor.retrain_count), "link retrains");

    // the bridge's own counts of replies by status, and of bytes taken after a refused one
    for (int status = 1; status <= 3; status++) begin
      int address, seen;
      address = status == 1 ? 8'h05 : status == 2 ? 8'h04 : 8'h06;
      seen = host.status_count[status] + (plant && status == 1 ? 1 : 0);
      host.read_ok(USB, address, value);
      if (value != 32'(seen))
        tb_fail($sformatf("usb: %0d replies with status %0d counted, %0d seen by the host", value, status, seen));
    end
    if (plant) host.plant_hold = 1'b1;
    host.read_ok(USB, 8'h07, value);
    if (value != 0)
      tb_fail($sformatf("usb: %0d bytes taken by the chip after a refused byte", value));
    tb_note("usb bytes to the fpga", host.bytes_in);
    tb_note("usb bytes to the host", host.bytes_out);
    tb_note("usb bytes refused by the chip", host.refusals);
  endtask

  // domain reset alone, with register accesses during it and in its first cycles after
  string  reset_argument;
  int     tx_resets = 0, mem_resets = 0, resumed_from = -1;
  int     scenarios = 0;
  longint reset_start_ps;

  task automatic assert_reset(input int domain, input int hold_ns);
    // a nanosecond off the triggering edge, because the core and mem edges meet every 40 ns and a
    // reset forced on a shared edge would race the registers that the same edge clocks
    #1000;
    reset_start_ps = $time;
    case (domain)
      CORE: begin
        tb_core_reset();
        core_resets++;
        force `TB_CORE_RESET = 1'b0;
      end
      TX: begin
        tb_tx_reset($time + longint'(hold_ns) * 1000 + 20 * 1000000, hold_ns);
        tb_tx_quiet(plant ? $time - 2000000 : $time + 200000, 64'h7FFFFFFFFFFFFFFF);
        tx_resets++;
        force `TB_TX_RESET = 1'b0;
      end
      MEM: begin
        tb_mem_reset($time + 40 * 1000000);
        tb_source_pause(1);
        mem_resets++;
        force `TB_MEM_RESET = 1'b0;
        mem_reset_forced = 1'b1;
      end
      default: begin
        usb_reset_forced = 1'b1;
        force `TB_USB_RESET = 1'b0;
      end
    endcase
    $display("%10.3f us  %s reset asserted", $time / 1.0e6, domain_name(domain));
  endtask

  task automatic release_reset(input int domain);
    case (domain)
      CORE: release `TB_CORE_RESET;
      TX: begin
        release `TB_TX_RESET;
        tb_tx_quiet(plant ? reset_start_ps - 2000000 : reset_start_ps + 200000, $time);
      end
      MEM: begin
        release `TB_MEM_RESET;
        mem_reset_forced = 1'b0;
      end
      default: begin
        release `TB_USB_RESET;
        usb_reset_forced = 1'b0;
        host.usb_reset_seen();
      end
    endcase
    $display("%10.3f us  %s reset released after %0.2f us", $time / 1.0e6, domain_name(domain),
             ($time - reset_start_ps) / 1.0e6);
  endtask

  // A write raised after the reset began either ends with status 1 and has no effect, or with
  // status 0 and has it, and a read returns the value of the last effective write since the reset
  // (or the reset value), or status 1 and zero bytes. The Host chapter gives status 1 for an access
  // to a domain in reset; the Interface chapter gives a time-out for mem, so a mem access in reset
  // is only required to fail.
  logic [31:0] scratch_model;

  task automatic judge_write(input int domain, input logic [31:0] value, input int status, input string when);
    $display("%10.3f us  %s scratch write %s: status %0d", $time / 1.0e6, domain_name(domain), when, status);
    if (status == 0) scratch_model = value;
    else if (!(status == 1 || (domain == MEM && status == 2)))
      tb_fail($sformatf("usb: %s scratch write %s ended with status %0d", domain_name(domain), when, status));
  endtask

  task automatic judge_read(input int domain, input logic [31:0] value, input int status, input string when);
    $display("%10.3f us  %s scratch read %s: status %0d, 0x%08x", $time / 1.0e6, domain_name(domain), when,
             status, value);
    if (status == 0 && value !== scratch_model)
      tb_fail($sformatf("usb: %s scratch read %s gives 0x%08x, expected 0x%08x", domain_name(domain), when, value,
                        scratch_model));
    else if (status != 0 && value !== 32'h0)
      tb_fail($sformatf("usb: %s scratch read %s ended with status %0d and data 0x%08x", domain_name(domain), when,
                        status, value));
    else if (status != 0 && !(status == 1 || (domain == MEM && status == 2)))
      tb_fail($sformatf("usb: %s scratch read %s ended with status %0d", domain_name(domain), when, status));
  endtask

  // Four commands wait in the chip when the reset ends: write, read, write, read of the scratch
  // register. The reset is released in the usb cycle in which the bridge takes the first command's
  // last byte, so that access starts in the first cycle after the reset; the last two must succeed.
  task automatic accesses_at_release(input int domain, input int hold_ns);
    logic [31:0] first_value, second_value, value;
    byte unsigned bytes [$];
    longint sent, done, released;
    int address, status;

    address = scratch_address(domain);
    first_value = 32'h5EED0000 | (domain << 8) | 8'h11;
    second_value = 32'h5EED0000 | (domain << 8) | 8'h22;
    while ($time - reset_start_ps < longint'(hold_ns) * 1000)
      @(posedge usb_clk);

    host.send(7, {8'h57, 8'(domain), 8'(address), first_value});
    host.send(3, {8'h52, 8'(domain), 8'(address)});
    host.send(7, {8'h57, 8'(domain), 8'(address), second_value});
    host.send(3, {8'h52, 8'(domain), 8'(address)});
    if (domain == USB) begin
      // the bridge itself is in reset and takes nothing until it ends
      repeat (20) @(posedge usb_clk);
      if (host.to_device.size() != 20)
        tb_fail("usb: the bridge took bytes while the usb domain was in reset");
      release_reset(domain);
    end else begin
      while (host.to_device.size() > 13)
        @(posedge usb_clk);
      release_reset(domain);
    end
    released = host.cycle;

    host.receive(2, 2 * 1024 + 200, bytes, done);
    host.command_done("write at the end of the reset", 8'h57, bytes, 2, -1, done, 0);
    judge_write(domain, first_value, bytes.size() == 2 ? int'(bytes[1]) : -1, "as the reset ends");
    host.receive(6, 2 * 1024 + 200, bytes, done);
    host.command_done("read at the end of the reset", 8'h52, bytes, 6, -1, done, 0);
    judge_read(domain, bytes.size() == 6 ? {bytes[1], bytes[2], bytes[3], bytes[4]} : 'x,
               bytes.size() == 6 ? int'(bytes[5]) : -1, "after the reset");
    host.receive(2, 2 * 1024 + 200, bytes, done);
    host.command_done("second write after the reset", 8'h57, bytes, 2, -1, done, 0);
    status = bytes.size() == 2 ? int'(bytes[1]) : -1;
    judge_write(domain, second_value, status, "after the reset");
    if (status != 0)
      tb_fail($sformatf("usb: the second %s write after the reset ended with status %0d", domain_name(domain),
                        status));
    host.receive(6, 2 * 1024 + 200, bytes, done);
    host.command_done("second read after the reset", 8'h52, bytes, 6, -1, done, 0);
    value = bytes.size() == 6 ? {bytes[1], bytes[2], bytes[3], bytes[4]} : 'x;
    status = bytes.size() == 6 ? int'(bytes[5]) : -1;
    if (plant) scratch_model ^= 32'h1;
    judge_read(domain, value, status, "at the end");
    if (status != 0)
      tb_fail($sformatf("usb: the last %s read after the reset ended with status %0d", domain_name(domain), status));
    tb_note($sformatf("usb cycles from the %s reset release to the last reply", domain_name(domain)),
            done - released);
  endtask

  // while the domain is in reset: its in-reset bit is set, and a write and a read of it fail
  task automatic accesses_in_reset(input int domain);
    logic [31:0] value;
    int status;
    #(300 * 1000);
    host.read_ok(USB, 8'h03, value);
    $display("%10.3f us  in-reset flags 0x%02x", $time / 1.0e6, value[4:0]);
    if (!value[plant ? 0 : domain])
      tb_fail($sformatf("usb: in-reset flags 0x%02x during the %s reset", value[4:0], domain_name(domain)));
    if (domain == MEM && value[3] != value[2])
      tb_fail($sformatf("usb: in-reset flags 0x%02x, rx must read as mem", value[4:0]));
    host.write_register(domain, scratch_address(domain), 32'hDEAD0000 | domain, status);
    judge_write(domain, 32'hDEAD0000 | domain, status, "in reset");
    if (status == 0)
      tb_fail($sformatf("usb: a %s write in reset ended with status 0", domain_name(domain)));
    host.read_register(domain, scratch_address(domain), value, status);
    judge_read(domain, value, status, "in reset");
    if (status == 0)
      tb_fail($sformatf("usb: a %s read in reset ended with status 0", domain_name(domain)));
  endtask

  // each reset alone in mid-traffic, once frame T of packet P has left
  // the packet of the last header the core took, and the data record whose first beat it took last
  int header_taken = -1, data_packet = -1, data_record = -1;

  always @(posedge `TB_CORE.clk)
    if (`TB_REPLAY_VALID && `TB_REPLAY_READY && `TB_REPLAY_FIRST) begin
      if (`TB_REPLAY_TYPE == 1)
        header_taken = int'(`TB_REPLAY_DATA[47:32]);
      data_packet = `TB_REPLAY_TYPE == 3 ? header_taken : -1;
      data_record = int'(`TB_REPLAY_INDEX);
    end

  // a trigger T above 0 waits for frame T of packet P to leave, below 0 for the core to take the first
  // beat of data record -T of packet P, so that the reset cuts that record after its first beat
  task automatic domain_reset(input int domain, input int packet, input int tag, input int hold_ns);
    logic [31:0] value;
    byte unsigned reference [$], bytes [$];
    int status, words;

    // scratch before the reset
    scratch_model = 32'hA5A50000 | domain;
    host.write_ok(domain, scratch_address(domain), scratch_model);
    host.read_ok(domain, scratch_address(domain), value);
    if (value !== scratch_model)
      tb_fail($sformatf("usb: %s scratch reads 0x%08x before the reset", domain_name(domain), value));
    if (tag > 0) begin
      while (tb_frame_seen(packet, tag) == 0)
        #100000;
    end else begin
      while (!(data_packet == packet && data_record == -tag) && !file_done)
        @(posedge `TB_CORE.clk);
      if (data_packet == packet && data_record == -tag)
        $display("%10.3f us  the core has taken the first beat of data record %0d of packet %0d", $time / 1.0e6,
                 -tag, packet);
      else
        tb_fail($sformatf("the core never took data record %0d of packet %0d", -tag, packet));
    end

    // for usb a block read of the trace region as a reference, and the same read cut by the reset
    if (domain == USB) begin
      host.read_ok(MEM, 8'h42, value);
      words = int'(value);
      if (words < 256)
        tb_fail($sformatf("usb: only %0d words in the trace region for the cut block read", words));
      if (plant) usb_reset_forced = 1'b1;
      host.block_read(0, words, reference, status);
      usb_reset_forced = 1'b0;
      if (status != 0)
        tb_fail($sformatf("usb: reference block read ended with status %0d", status));
      host.send(6, {8'h42, 24'd0, 16'(words)});
      while (host.to_host.size() < 4 * words)
        @(posedge usb_clk);
    end

    if (plant && domain == MEM) begin
      mem_reset_forced = 1'b1;
      #(2 * 1000000);
    end
    assert_reset(domain, hold_ns);
    scratch_model = 32'h0;
    if (domain == USB) begin
      // the cut reply drains from the chip; the host drops it and finds the boundary with echoes
      host.flush_replies();
    end else begin
      accesses_in_reset(domain);
    end
    accesses_at_release(domain, hold_ns);

    case (domain)
      CORE: begin
        // trace capture is back to its reset values
        expect_register(CORE, 8'h4C, plant ? 32'h00010002 : 32'h00010001, "probe 3 window after the core reset");
        expect_register(CORE, 8'h4D, 32'h0, "probe 3 control after the core reset");
      end
      USB: begin
        int echo_status;
        host.echo(echo_status);
        if (echo_status != 0)
          tb_fail($sformatf("usb: echo after the usb reset ended with status %0d", echo_status));
        for (int address = 8'h04; address <= 8'h07; address++) begin
          host.read_ok(USB, address, value);
          if (value != (plant && address == 8'h04 ? 1 : 0))
            tb_fail($sformatf("usb: register 0x%02x reads %0d after the usb reset", address, value));
        end

        // the block in mem ended with the flush; a new block reads the same words
        host.read_ok(MEM, 8'h0A, value);
        if (value[31])
          tb_fail($sformatf("usb: trace readout still busy after the usb reset (0x%08x)", value));
        host.block_read(0, words, bytes, status);
        if (plant) reference[0] ^= 8'h01;
        if (status != 0 || bytes != reference)
          tb_fail($sformatf("usb: block read after the usb reset differs from the one before (status %0d)",
                            status));
      end
      MEM: begin
        // the SDRAMs start their initialization again, the store and its counters are empty
        host.read_ok(MEM, 8'h09, value);
        if (value[0] != plant)
          tb_fail($sformatf("usb: SDRAM initialized bit %0d right after the mem reset", value[0]));
        expect_register(MEM, 8'h02, plant ? 32'd24 : RING_RECORDS_MAX, "ring size after the mem reset");
        expect_register(MEM, 8'h06, 0, "committed packets after the mem reset");
      end
      default: ;
    endcase
  endtask

  string scenario_list [$];

  initial
    if ($value$plusargs("domain_reset=%s", reset_argument)) begin
      int from;
      scenarios++;
      from = 0;
      for (int i = 0; i <= reset_argument.len(); i++)
        if (i == reset_argument.len() || reset_argument[i] == "/") begin
          scenario_list.push_back(reset_argument.substr(from, i - 1));
          from = i + 1;
        end
      wait (start_packets);
      foreach (scenario_list[i]) begin
        string name;
        int domain, packet, tag, hold_ns, fields;
        domain = -1;
        for (int c = 0; c < scenario_list[i].len(); c++)
          if (scenario_list[i][c] == ",") begin
            name = scenario_list[i].substr(0, c - 1);
            fields = $sscanf(scenario_list[i].substr(c + 1, scenario_list[i].len() - 1), "%d,%d,%d", packet, tag,
                             hold_ns);
            if (fields == 3)
              domain = name == "core" ? CORE : name == "mem" ? MEM : name == "tx" ? TX : name == "usb" ? USB : -1;
            break;
          end
        if (domain < 0) begin
          tb_fail($sformatf("bad domain reset %s", scenario_list[i]));
          break;
        end
        domain_reset(domain, packet, tag, hold_ns);

        // after a mem reset the link and the store start again; packets wait until they are ready
        if (domain == MEM) begin
          int ready;
          ready = 0;
          while (ready < 3 && $time - reset_start_ps < 3000 * 1000000) begin
            #4000000;
            ready = `TB_READY ? ready + 1 : 0;
          end
          if (ready < 3)
            tb_fail("link or store not ready 3 ms after the mem reset");
          tb_note("link and store ready again, us after the mem reset", ($time - reset_start_ps) / 1000000);
          expect_register(MEM, 8'h09, 32'h1, "sdram status after the mem reset");
          tb_source_resumed();
          resumed_from = tb_source_packets();
          tb_source_pause(0);
        end
      end
      scenarios--;
    end

  // A core reset while the first beat of packet S waits in the replay fifo's output register: the
  // core has taken every beat of the packet before it, so by the Packet store chapter that packet
  // is freed, nothing is counted, and packet S is replayed whole.
  string  replay_argument;
  int     replay_packet, replay_wait, replay_hold_ns, waiting_cycles = 0;
  bit     replay_armed = 1'b0, replay_fired = 1'b0;
  longint replay_give_up_ps = 0;

  always @(posedge `TB_CORE.clk)
    if (replay_armed && !replay_fired) begin
      if (`TB_REPLAY_VALID && !`TB_REPLAY_READY && `TB_REPLAY_FIRST && `TB_REPLAY_TYPE == 1 &&
          int'(`TB_REPLAY_DATA[47:32]) == replay_packet)
        waiting_cycles++;
      else
        waiting_cycles = 0;
      if (waiting_cycles >= replay_wait)
        replay_fired = 1'b1;
    end

  initial
    if ($value$plusargs("replay_reset=%s", replay_argument)) begin
      if ($sscanf(replay_argument, "%d,%d,%d", replay_packet, replay_wait, replay_hold_ns) != 3)
        tb_fail($sformatf("bad replay reset %s", replay_argument));
      scenarios++;
      wait (start_packets);
      replay_armed = 1'b1;
      while (!replay_fired && !(file_done && $time - replay_give_up_ps > 400 * 1000000)) begin
        if (!file_done) replay_give_up_ps = $time;
        #1000000;
      end
      if (!replay_fired) begin
        tb_fail($sformatf("the header of packet %0d never waited %0d cycles at the core's replay port",
                          replay_packet, replay_wait));
      end else begin
        $display("%10.3f us  core reset for %0d ns with the header of packet %0d waiting %0d cycles at the replay port",
                 $time / 1.0e6, replay_hold_ns, replay_packet, waiting_cycles);
        tb_core_reset_uncounted($time + longint'(replay_hold_ns) * 1000 + 20 * 1000000);
        core_resets++;
        force `TB_CORE_RESET = 1'b0;
        #(longint'(replay_hold_ns) * 1000);
        release `TB_CORE_RESET;
      end
      scenarios--;
    end

  // rx registers during a retrain: the supervisor answers on mem throughout
  bit rx_poll;
  int rx_polls = 0, rx_fault_seen = 0, rx_reset_seen = 0;

  initial begin
    rx_poll = $test$plusargs("rx_poll");
    if (rx_poll) begin
      scenarios++;

      // a fault that never comes must end the run, not hang it
      wait (faults != 0 || file_done);
      if (faults == 0)
        tb_fail("usb: no link fault came for the rx status reads");
      while (faults != 0 && `TB_LINK_UP && $time - fault_ps < 5 * 1000000)
        #100000;
      while (faults != 0 && (!(`TB_LINK_UP) || rx_polls < 4)) begin
        logic [31:0] value;
        int status;
        host.read_register(RX, 8'h00, value, status);
        rx_polls++;
        if (status != 0)
          tb_fail($sformatf("usb: rx status read during the retrain ended with status %0d", status));
        if (value[20]) rx_fault_seen++;
        if (value[5]) rx_reset_seen++;
        #(2 * 1000000);
      end
      tb_note("rx status reads during the retrain", rx_polls);
      tb_note("rx status reads with the link fault set", rx_fault_seen);
      tb_note("rx status reads with rx in reset", rx_reset_seen);
      if (faults != 0 && (rx_fault_seen == 0 || rx_reset_seen == 0 || (plant && rx_fault_seen <= rx_polls)))
        tb_fail("usb: the rx status never showed the link fault and rx in reset during the retrain");
      scenarios--;
    end
  end

  task automatic retrain_registers();
    logic [31:0] value;
    expect_register(RX, 8'h04, 32'(faults + int'(plant)), "rx retrain count");
    expect_register(RX, 8'h08, 32'(faults), "rx clock loss count");
    expect_register(RX, 8'h0A, 32'h0, "rx budget miss count");
    host.read_ok(RX, 8'h06, value);
    tb_note("rx longest retrain, mem cycles, over usb", longint'(value));
    if (value > (plant ? 10000 : 12500))
      tb_fail($sformatf("usb: longest retrain %0d mem cycles, more than %0d", value, plant ? 10000 : 12500));
  endtask

  // Beat 0 of every record that the core takes carries the record type and its index within that
  // type: 0 for the header, 0 to 3 for the HT-LTF records, k for data record k (Formats chapter,
  // Replay beats). A reset flushes the replay FIFO, and the count starts again at the next header.
  int  replay_ltf = -1, replay_data = -1, replay_position = -1, replay_checked = 0, replay_wrong = 0;
  bit  store_flags;

  always @(posedge `TB_CORE.clk)
    if (!`TB_CORE.rst_n || `TB_TOP.replay_flush) begin
      replay_ltf = -1;
      replay_data = -1;
      replay_position = -1;
    end else if (`TB_REPLAY_VALID && `TB_REPLAY_READY && `TB_REPLAY_FIRST) begin
      int expected;
      expected = -1;
      if (`TB_REPLAY_TYPE == 1) begin
        replay_ltf = 0;
        replay_data = 1;
        replay_position = 0;
        expected = 0;
      end else if (`TB_REPLAY_TYPE == 2 && replay_ltf >= 0) begin
        expected = replay_ltf;
        replay_ltf++;
      end else if (`TB_REPLAY_TYPE == 3 && replay_data >= 0) begin
        expected = replay_data;
        replay_data++;
      end
      if (replay_position >= 0 && `TB_REPLAY_TYPE != 1) replay_position++;
      if (plant && store_flags && replay_position >= 0) expected = replay_position;
      if (expected >= 0) begin
        replay_checked++;
        if (int'(`TB_REPLAY_INDEX) != expected) begin
          if (replay_wrong == 0)
            tb_fail($sformatf("replay beat 0 of a record of type %0d carries index %0d, expected %0d",
                              `TB_REPLAY_TYPE, `TB_REPLAY_INDEX, expected));
          replay_wrong++;
        end
      end
    end

  // Store status over usb: mem register 0x09 shows the store's protocol error after packet 1 of the
  // file is cut short and the sequence restart after packets 2 to 19 are left out, and 0x02 reads the
  // ring size in use, which changes only once the ring is empty.
  int cut_packet;

  initial store_flags = $test$plusargs("store_flags");

  task automatic store_flags_before();
    expect_register(MEM, 8'h09, 32'h1, "store status before the first packet");
    host.write_ok(MEM, 8'h02, 32'd3);
    expect_register(MEM, 8'h02, plant ? 32'd3 : 32'd6, "ring size in use after a write of 3");
    host.write_ok(MEM, 8'h02, 32'd65535);
    expect_register(MEM, 8'h02, RING_RECORDS_MAX, "ring size in use after a write of 65,535");
  endtask

  initial
    if ($test$plusargs("store_flags")) begin
      logic [31:0] value;
      scenarios++;
      wait (start_packets);

      // a new size written while packet 0 is in the ring waits until the ring is empty
      while (tb_frame_seen(0, 2) == 0)
        #100000;
      host.write_ok(MEM, 8'h02, 32'd20000);
      expect_register(MEM, 8'h02, plant ? 32'd20000 : RING_RECORDS_MAX, "ring size in use with packet 0 in the ring");

      // the cut packet is behind, the header after the left-out packets not yet sent
      while (!tb_source_idle_after(1))
        #100000;
      #(8 * 1000000);
      host.read_ok(MEM, 8'h09, value);
      $display("%10.3f us  store status 0x%02x after the cut packet", $time / 1.0e6, value[3:0]);
      if (value[3:2] != (plant ? 2'b11 : 2'b01))
        tb_fail($sformatf("usb: store status 0x%02x after the cut packet, expected the protocol error alone",
                          value[3:0]));
      scenarios--;
    end

  task automatic store_flags_after();
    logic [31:0] value;
    host.read_ok(MEM, 8'h09, value);
    tb_note("usb read of the store status", longint'(value));
    if (value[3:2] != {`TB_TOP.sequence_restart, `TB_TOP.store_protocol_error})
      tb_fail($sformatf("usb: store status 0x%02x over usb, protocol error %0d and restart %0d in the design",
                        value[3:0], `TB_TOP.store_protocol_error, `TB_TOP.sequence_restart));
    if (value[3:0] != (plant ? 4'b0101 : 4'b1101))
      tb_fail($sformatf("usb: store status 0x%02x at the end, expected both flags and the SDRAM initialized",
                        value[3:0]));
    expect_register(MEM, 8'h02, 32'd20000, "ring size in use at the end");
  endtask

  // Window sequence: probe 3 on tag 4 once, probe 2 on symbol 2 in repeat mode, armed during packet 0,
  // which reaches neither window. Packet 1 opens both, and packets 2 and 3 follow back to back. The
  // first record of packet 2 closes the probe 3 window, and the first probe 2 record of packet 3
  // closes that probe's second window without opening another. A window's sequence is the packet
  // that opened it.
  initial
    if ($test$plusargs("window_sequence")) begin
      logic [31:0] value;
      scenarios++;
      wait (start_packets);
      host.write_ok(CORE, 8'h4C, 32'h00010004);
      host.write_ok(CORE, 8'h4D, 32'h11);
      host.write_ok(CORE, 8'h48, 32'h00010002);
      host.write_ok(CORE, 8'h49, 32'h13);
      host.read_ok(CORE, 8'h50, value);
      if (value[7:4] != 4'b0101)
        tb_fail($sformatf("usb: probe states 0x%02x after arming, expected probes 2 and 3 armed", value[7:0]));

      while (tb_frame_seen(3, 3) == 0)
        #1000000;
      #(20 * 1000000);
      host.read_ok(CORE, 8'h4D, value);
      $display("%10.3f us  probe 3 control 0x%08x", $time / 1.0e6, value);
      if (value[31:16] != 16'd1 || value[3:0] != 4'b1101)
        tb_fail($sformatf("usb: probe 3 control reads 0x%08x, expected sequence 1, done, enabled", value));
      expect_register(CORE, 8'h4E, 32'd57, "probe 3 counts, captured");
      host.read_ok(CORE, 8'h49, value);
      $display("%10.3f us  probe 2 control 0x%08x", $time / 1.0e6, value);
      if (value[31:16] != 16'd2 || value[3:0] != 4'b0111)
        tb_fail($sformatf("usb: probe 2 control reads 0x%08x, expected sequence 2, armed, repeat, enabled", value));
      expect_register(CORE, 8'h4A, 32'd114, "probe 2 counts, captured");
      scenarios--;
    end

  // A start-up search with one lane held low fails. From then until the next search gives its
  // result, rx STATUS bit 7 and bit 29 of that lane's LANE_STATE must read set (Link chapter,
  // Registers); the lane is let go when the supervisor leaves ALIGN, so the next search succeeds and
  // both must read clear once STATUS shows the taps ready. Each pair reads LANE_STATE before STATUS,
  // so a pair whose STATUS shows the taps not yet ready was read wholly before that result.
  localparam int SUPERVISOR_WAIT_CLOCK = 1, SUPERVISOR_ALIGN = 8;

  int     dead_lane = -1, dead_held = 0, dead_wrong = 0, dead_cleared = 0;
  longint dead_failed_ps = -1;

  initial
    if ($value$plusargs("dead_lane=%d", dead_lane)) begin
      lanes_held_low[dead_lane] = 1'b1;
      while (int'(`TB_TOP.supervisor.state) != SUPERVISOR_ALIGN)
        #100000;
      while (int'(`TB_TOP.supervisor.state) == SUPERVISOR_ALIGN)
        #100000;
      dead_failed_ps = $time;
      $display("%10.3f us  supervisor left ALIGN for state %0d with lane %0d held low", $time / 1.0e6,
               int'(`TB_TOP.supervisor.state), dead_lane);
      if (int'(`TB_TOP.supervisor.state) != SUPERVISOR_WAIT_CLOCK || `TB_TOP.supervisor.need_search !== 1'b1)
        tb_fail($sformatf("the search with lane %0d held low did not fail", dead_lane));
      lanes_held_low = '0;
    end

  initial
    if ($test$plusargs("dead_lane")) begin
      logic [31:0] lane_value, status_value, value;
      longint      issued;
      int          status;
      bit          others_read;
      #(20 * 1000000);
      others_read = 1'b0;
      while (dead_cleared < 2 && $time < 2000 * 1000000) begin
        issued = $time;
        host.read_register(RX, 8'h20 + dead_lane, lane_value, status);
        if (status != 0) tb_fail($sformatf("usb: LANE_STATE read ended with status %0d", status));
        host.read_register(RX, 8'h00, status_value, status);
        if (status != 0) tb_fail($sformatf("usb: STATUS read ended with status %0d", status));
        if (dead_failed_ps < 0 || issued <= dead_failed_ps) begin
          #(2 * 1000000);
          continue;
        end
        if (status_value[9]) begin
          if (status_value[7] || (dead_cleared > 0 && lane_value[29])) begin
            tb_fail($sformatf("rx STATUS 0x%08x, LANE_STATE %0d 0x%08x after the next search chose its taps",
                              status_value, dead_lane, lane_value));
            dead_wrong++;
          end
          dead_cleared++;
        end else if (status_value[7] && lane_value[29]) begin
          dead_held++;
          if (!others_read) begin
            for (int l = 0; l < 9; l++) begin
              host.read_ok(RX, 8'h20 + l, value);
              if (l != dead_lane && value[29])
                tb_fail($sformatf("rx LANE_STATE %0d 0x%08x shows a failed search on a good lane", l, value));
            end
            others_read = 1'b1;
          end
        end else begin
          if (dead_wrong == 0)
            tb_fail($sformatf("rx STATUS 0x%08x, LANE_STATE %0d 0x%08x %0.2f us after the failed search, before the next result",
                              status_value, dead_lane, lane_value, (issued - dead_failed_ps) / 1.0e6));
          dead_wrong++;
        end
        #(2 * 1000000);
      end
      tb_note("rx reads with the failed search held", dead_held);
      tb_note("rx reads without it before the next result", dead_wrong);
      tb_note("rx reads after the next result", dead_cleared);
      if (dead_held == 0 || dead_wrong > 0 || dead_cleared < 2)
        tb_fail($sformatf("rx failed search: %0d reads held it, %0d lost it, %0d after the next result",
                          dead_held, dead_wrong, dead_cleared));
    end

  // A tx reset while the core writes a frame, with the reset reaching the weight FIFO's read pointer
  // synchronizer a core cycle after the write counter, as a skewed reset tree may. It is asserted
  // after a core edge at which the core writes and the pointer seen on the write side is 1 to 258,
  // so that the write counter cleared alone gives a count of 254 or more. Core 0x04 must read 0.
  int tx_skew_packet, tx_skew_tag, tx_skew_ns;

  function automatic int gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int b = 7; b >= 0; b--) binary[b] = binary[b + 1] ^ gray[b];
    return int'(binary);
  endfunction

  initial
    if ($test$plusargs("tx_reset_skew")) begin
      string       argument;
      logic [8:0]  pointer_seen;
      logic [31:0] value;
      longint      asserted;
      void'($value$plusargs("tx_reset_skew=%s", argument));
      if ($sscanf(argument, "%d,%d,%d", tx_skew_packet, tx_skew_tag, tx_skew_ns) != 3)
        tb_fail($sformatf("bad tx reset skew %s", argument));
      scenarios++;
      wait (start_packets);
      while (tb_frame_seen(tx_skew_packet, tx_skew_tag) == 0)
        #100000;
      do begin
        @(posedge `TB_CORE.clk);
        #500;
        pointer_seen = `TB_TOP.weight_fifo.read_gray_seen;
      end while (!(`TB_CORE.writer.write != '0 && gray_to_binary(pointer_seen) >= 1 &&
                   gray_to_binary(pointer_seen) <= 258));
      assert_reset(TX, tx_skew_ns);
      asserted = $time;
      force `TB_TOP.weight_fifo.read_gray_seen = pointer_seen;
      @(posedge `TB_CORE.clk);
      #1000;
      release `TB_TOP.weight_fifo.read_gray_seen;
      $display("%10.3f us  weight fifo read pointer %0d held on the write side for a core cycle of the tx reset",
               $time / 1.0e6, gray_to_binary(pointer_seen));
      #(longint'(tx_skew_ns) * 1000 - ($time - asserted));
      release_reset(TX);
      #(20 * 1000000);
      host.read_ok(CORE, 8'h04, value);
      tb_note("usb read of core 0x04 after the tx reset", longint'(value));
      if (value != 0)
        tb_fail($sformatf("usb: core 0x04 reads 0x%08x after the tx reset, expected 0", value));
      scenarios--;
    end

  // run
  string  packets, dump, clock_losses, slips;
  int     flip_frame, bound_cycles, timed_out, ready_periods;
  real    startup_limit_us;
  longint start_ps, file_done_ps, drain_limit_ps, start_periods, corrupt_read;
  bit     use_host, trace_readout;

  initial begin
    if (!$value$plusargs("packets=%s", packets)) packets = "build/tb_top/short/packets.txt";
    if (!$value$plusargs("dump=%s", dump)) dump = "build/tb_top/short/model.dump";
    if (!$value$plusargs("flip_frame=%d", flip_frame)) flip_frame = -1;
    if (!$value$plusargs("deadline_cycles=%d", bound_cycles)) bound_cycles = 16 + 352;
    if (!$value$plusargs("startup_limit_us=%f", startup_limit_us)) startup_limit_us = 2000.0;
    if (!$value$plusargs("clock_loss=%s", clock_losses)) clock_losses = "";
    if (!$value$plusargs("slip=%s", slips)) slips = "";
    if (!$value$plusargs("ring_register=%d", ring_register)) ring_register = 0;
    if ($value$plusargs("trace_windows=%s", trace_argument)) parse_windows(trace_argument);
    trace_readout = $value$plusargs("trace_out=%s", trace_out);
    use_host = ring_register > 0 || trace_probe.size() > 0 || $test$plusargs("domain_reset") ||
               $test$plusargs("replay_reset") || $test$plusargs("rx_poll") || store_flags ||
               $test$plusargs("tx_reset_skew");
    if (tb_init(packets, dump, flip_frame, bound_cycles, CORE_PERIOD_PS, clock_losses, slips) != 0) begin
      $display("FAIL top: bench set-up");
      $fatal(1);
    end
    if ($value$plusargs("corrupt_read=%d", corrupt_read)) tb_corrupt_read(corrupt_read);
    if ($value$plusargs("cut_packet=%d", cut_packet)) tb_cut_packet(cut_packet);

    #300000 board_reset_n = 1'b1;

    // idle records until the link has been up and the store ready for three periods
    ready_periods = 0;
    while (ready_periods < 3 && $time < longint'(startup_limit_us * 1.0e6)) begin
      #4000000;
      ready_periods = `TB_READY ? ready_periods + 1 : 0;
    end
    if (!(`TB_READY)) begin
      tb_fail($sformatf("link or store not ready %0.0f us after reset", startup_limit_us));
      tb_close(0);
      void'(tb_report());
      $display("FAIL top: start-up");
      $fatal(1);
    end
    start_ps = $time;
    tb_note("start-up, ns after the board reset", (start_ps - 300000) / 1000);

    // host set-up over usb before the first packet
    if (use_host) begin
      identify();
      if (store_flags) store_flags_before();
      if (ring_register > 0) ring_size_register();
      if (trace_probe.size() > 0) arm_windows();
      tb_note("host set-up, us", ($time - start_ps) / 1000000);
    end
    start_packets = 1'b1;

    // drain: every record period of the backlog takes less than 8 us of core time
    start_periods = periods_sent;
    wait (file_done && scenarios == 0);
    file_done_ps = $time;
    drain_limit_ps = $time + longint'((8.0 * (periods_sent - start_periods) + 200.0) * 1.0e6);
    while (tb_frames_complete() == 0 && $time < drain_limit_ps)
      #1000000;
    timed_out = tb_frames_complete() == 0;

    // stay a little longer to catch a duplicate or extra frame
    #(40 * 1000000);
    tb_note("packets sent, us", (file_done_ps - start_ps) / 1000000);

    // trace readout and counters over usb
    if (trace_readout) read_trace();
    if (faults > 0 && rx_poll) retrain_registers();
    if (use_host) usb_counters();
    if (store_flags) store_flags_after();
    tb_note("replay records checked for their type and index", replay_checked);
    if (replay_checked == 0)
      tb_fail("no replay record was checked for its type and index");

    tb_note("run, us", $time / 1000000);
    tb_close(timed_out);
    counters();
    tb_note("retrain, longest us", longint'(retrain_longest_us));
    if (tb_report() != 0)
      $fatal(1);
    $finish;
  end

endmodule
