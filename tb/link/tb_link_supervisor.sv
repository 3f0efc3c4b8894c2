`timescale 1ps/1ps

module tb_link_supervisor;
  import lm_link_pkg::*;
  import lm_link_tb_pkg::*;

  // air clock of the companion board and the gated rx_sclk behind ECLKSYNCB and CLKDIVF
  logic air_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic forwarded = 1'b1;
  logic gate = 1'b0;
  logic rx_sclk;
  logic mem_rst_n = 1'b0;

  always #3333 air_clk = !air_clk;
  always #4000 mem_clk = !mem_clk;

  logic rx_arst_n, rx_keep_arst_n, rx_full_search, rx_epoch, rx_enable, rx_track_enable;
  logic rx_eclk_stop, rx_div_rst;

  always @(negedge air_clk)
    gate <= forwarded && !rx_eclk_stop && !rx_div_rst;
  assign rx_sclk = air_clk & gate;

  logic [35:0]      rx_nibbles;
  logic [LANES-1:0] rx_delay_loadn, rx_delay_move, rx_delay_direction;
  logic [LANES-1:0] rx_delay_cflag = '0;
  logic             heartbeat;
  logic             status_toggle;
  rx_status_t       status;

  logic link_fault, record_drained, record_fifo_flush, record_epoch;
  logic reg_request = 1'b0, reg_write = 1'b0, reg_ack;
  logic [7:0]  reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;

  // record fifo read side, wired as in the top level
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [71:0] read_data;
  logic        read_pending;

  lm_rx_link rx (
    .rx_sclk            (rx_sclk),
    .rx_arst_n          (rx_arst_n),
    .rx_keep_arst_n     (rx_keep_arst_n),
    .full_search        (rx_full_search),
    .epoch              (rx_epoch),
    .enable             (rx_enable),
    .track_enable       (rx_track_enable),
    .rx_nibbles         (rx_nibbles),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction),
    .rx_delay_cflag     (rx_delay_cflag),
    .mem_clk            (mem_clk),
    .record_write_arst_n(!record_fifo_flush),
    .record_read_arst_n (mem_rst_n && !record_fifo_flush),
    .record_valid       (read_valid),
    .record_ready       (read_ready),
    .record_data        (read_data),
    .record_pending     (read_pending),
    .heartbeat          (heartbeat),
    .status_toggle      (status_toggle),
    .status             (status)
  );

  lm_link_supervisor supervisor (
    .clk               (mem_clk),
    .rst_n             (mem_rst_n),
    .rx_arst_n         (rx_arst_n),
    .rx_keep_arst_n    (rx_keep_arst_n),
    .rx_full_search    (rx_full_search),
    .rx_epoch          (rx_epoch),
    .rx_enable         (rx_enable),
    .rx_track_enable   (rx_track_enable),
    .rx_eclk_stop      (rx_eclk_stop),
    .rx_div_rst        (rx_div_rst),
    .rx_heartbeat      (heartbeat),
    .rx_status_toggle  (status_toggle),
    .rx_status         (status),
    .link_fault        (link_fault),
    .record_drained    (record_drained),
    .record_fifo_flush (record_fifo_flush),
    .record_epoch      (record_epoch),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack),
    .reg_read_data     (reg_read_data)
  );

  // record writer model: reads every cycle and reports drained no sooner than 200 mem cycles
  // after a fault, as a writer busy with a long drain would
  int   empty_run;
  int   fault_age;
  logic drained = 1'b0;
  assign record_drained = drained;

  always @(posedge mem_clk) begin
    read_ready <= 1'b1;
    empty_run  <= read_valid || read_pending ? 0 : empty_run + 1;
    fault_age  <= link_fault ? fault_age + 1 : 0;
    if (!link_fault)
      drained <= 1'b0;
    else if (empty_run > 8 && fault_age > 200)
      drained <= 1'b1;
  end

  // channel and delay lines
  channel_c channel;
  longint   bit_time = 0;
  logic     move_previous [LANES];

  always @(posedge air_clk) begin
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 4; b++)
        rx_nibbles[4*l + 3 - b] <= channel.sampled_bit(l, bit_time + b);
    bit_time <= bit_time + 4;
  end

  always @(posedge rx_sclk)
    for (int l = 0; l < LANES; l++) begin
      move_previous[l] <= rx_delay_move[l];
      if (!rx_delay_loadn[l])
        channel.tap[l] = 0;
      else if (rx_delay_move[l] && !move_previous[l]) begin
        if (!rx_delay_direction[l] && channel.tap[l] < 127)
          channel.tap[l] = channel.tap[l] + 1;
        else if (rx_delay_direction[l] && channel.tap[l] > 0)
          channel.tap[l] = channel.tap[l] - 1;
      end
    end

  // scoreboard on the mem side of the fifo
  record_entry_t entry;
  int   good_ends_new_epoch;
  time  first_good_time;
  int   writes_during_fault;
  logic expected_epoch;

  always @(posedge mem_clk)
    if (read_valid && read_ready) begin
      entry = read_data;
      if (entry.kind == ENTRY_END && entry.data[0] && entry.epoch == expected_epoch && !link_fault) begin
        if (good_ends_new_epoch == 0)
          first_good_time = $time;
        good_ends_new_epoch++;
      end
    end

  always @(posedge rx_sclk)
    if (rx.framer.push_q && rx.framer.descriptor_ready && !rx_arst_n)
      writes_during_fault++;

  // handshake order: fault, then drained, then flush
  logic flush_seen_without_drain;
  logic flush_previous = 1'b1;
  always @(posedge mem_clk) begin
    flush_previous <= record_fifo_flush;
    if (mem_rst_n && record_fifo_flush && !flush_previous && !(link_fault && record_drained))
      flush_seen_without_drain = 1'b1;
  end

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    @(negedge mem_clk);
    reg_address = address;
    reg_write   = 1'b0;
    reg_request = 1'b1;
    @(negedge mem_clk);
    reg_request = 1'b0;
    check(!reg_ack, $sformatf("register 0x%h not acknowledged in the next cycle", address));
    @(negedge mem_clk);
    acknowledged = reg_ack;
    check(acknowledged, $sformatf("register 0x%h acknowledged in the second cycle", address));
    value = reg_read_data;
  endtask

  task automatic wait_up(input time limit);
    time start;
    start = $time;
    while (supervisor.state != 4'd10 && $time - start < limit)
      @(posedge mem_clk);
  endtask

  initial begin
    logic [31:0] value;
    time         event_time;
    channel = new();
    for (int l = 0; l < LANES; l++) begin
      channel.skew_ps[l]  = (l * 523) % 3000 + 40;
      move_previous[l] = 1'b0;
    end
    for (int k = 0; k < 4000; k++)
      channel.schedule.push_back(k % 7 == 0 ? 1 : k % 7 < 5 ? 2 + (k % 2) : 0);
    rx_nibbles = '0;
    empty_run  = 0;
    fault_age  = 0;
    good_ends_new_epoch = 0;
    writes_during_fault = 0;
    flush_seen_without_drain = 1'b0;

    expected_epoch = 1'b1;
    repeat (10) @(posedge mem_clk);
    @(negedge mem_clk);
    mem_rst_n = 1'b1;

    // a register read in the first cycle after the mem reset
    register_read(8'h03, value);
    check(value == 32'd4000, $sformatf("drain time-out register reads its reset value (%0d)", value));

    // start-up with the full search
    wait_up(2000us);
    register_read(8'h07, value);
    $display("start-up: link up after %0d mem cycles (%0.1f us)", value, real'(value) / 125.0);
    check(supervisor.state == 4'd10, "link up after start-up");
    // kept taps as the lane registers report them
    for (int l = 0; l < LANES; l++) begin
      register_read(8'h20 + 8'(l), value);
      check(channel.margin_ps(l, int'(value[6:0])) >= UI_PS / 2 - 4 * TAP_PS,
            $sformatf("lane %0d tap %0d near its eye centre", l, value[6:0]));
      check(value[14:8] >= 7'd45, $sformatf("lane %0d eye width %0d", l, value[14:8]));
    end
    #(200us);
    check(good_ends_new_epoch > 40, $sformatf("good records flow (%0d)", good_ends_new_epoch));

    // lost framing: a one-bit slip on lane 3
    expected_epoch      = !record_epoch;
    good_ends_new_epoch = 0;
    writes_during_fault = 0;
    event_time = $time;
    channel.slip[3] = 1;
    #(150us);
    register_read(8'h05, value);
    $display("slip: supervisor retrain time %0d mem cycles (%0.1f us), first good END %0.1f us after the slip",
             value, real'(value) / 125.0, real'(first_good_time - event_time) / 1.0e6);
    check(value > 0 && value <= 12_500, "framing retrain within 12,500 mem cycles");
    check(good_ends_new_epoch > 0 && first_good_time - event_time < 100us, "first good record within 100 us");
    check(writes_during_fault == 0, "no fifo writes while the link is faulted");
    check(!flush_seen_without_drain, "flush only after drained");
    register_read(8'h09, value);
    check(value == 1, $sformatf("one framing loss counted (%0d)", value));

    // lost forwarded clock for 20 us; registers answer meanwhile
    expected_epoch      = !record_epoch;
    good_ends_new_epoch = 0;
    event_time = $time;
    forwarded = 1'b0;
    #(5us);
    register_read(8'h00, value);
    $display("status during clock loss: %h", value);
    check(value[20] == 1'b1 && value[21] == 1'b0, "status shows the fault and no clock");
    #(15us);
    forwarded = 1'b1;
    #(130us);
    register_read(8'h05, value);
    $display("clock loss: supervisor retrain time %0d mem cycles (%0.1f us), first good END %0.1f us after the loss",
             value, real'(value) / 125.0, real'(first_good_time - event_time) / 1.0e6);
    check(value > 0 && value <= 12_500, "clock-loss retrain within 12,500 mem cycles");
    check(good_ends_new_epoch > 0 && first_good_time - event_time < 100us, "first good record within 100 us of the loss");
    register_read(8'h08, value);
    check(value == 1, $sformatf("one clock loss counted (%0d)", value));
    register_read(8'h0A, value);
    check(value == 0, "no budget misses");
    register_read(8'h06, value);
    $display("longest retrain %0d mem cycles (%0.1f us)", value, real'(value) / 125.0);

    // a retrain asked for by register
    @(negedge mem_clk);
    reg_address    = 8'h01;
    reg_write      = 1'b1;
    reg_write_data = 32'h5;
    reg_request    = 1'b1;
    @(negedge mem_clk);
    reg_request = 1'b0;
    reg_write   = 1'b0;
    #(100us);
    register_read(8'h04, value);
    check(value == 3, $sformatf("three retrains counted (%0d)", value));
    register_read(8'h00, value);
    check(value[4] == 1'b1, "link up again after the requested retrain");

    // one crc error on lane 5, then the counters cleared by register
    begin
      logic [15:0] counted [LANES];
      for (int l = 0; l < LANES; l++) begin
        register_read(8'h10 + 8'(l), value);
        counted[l] = value[15:0];
      end
      channel.corrupt_crc_lane = 5;
      channel.corrupt_period   = bit_time / PERIOD_BITS + 3;
      #(30us);
      for (int l = 0; l < LANES; l++) begin
        register_read(8'h10 + 8'(l), value);
        check(value[15:0] == counted[l] + 16'(l == 5),
              $sformatf("lane %0d crc errors %0d, %0d before", l, value[15:0], counted[l]));
      end
      @(negedge mem_clk);
      reg_address    = 8'h01;
      reg_write      = 1'b1;
      reg_write_data = 32'hC;
      reg_request    = 1'b1;
      @(negedge mem_clk);
      reg_request = 1'b0;
      reg_write   = 1'b0;
      repeat (2) @(negedge mem_clk);
      for (int l = 0; l < LANES; l++) begin
        register_read(8'h10 + 8'(l), value);
        check(value == 0, $sformatf("lane %0d crc errors %0d after the clear", l, value));
      end
    end

    if (errors == 0)
      $display("tb_link_supervisor: 1 passed, 0 failed");
    else
      $display("tb_link_supervisor: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
