`timescale 1ps/1ps

// Runs the link units of this tree beside those of an earlier revision (the ref_ modules that
// run_lockstep.sh extracts) on the same inputs and fails on the first output that differs.
module tb_link_lockstep;
  import lm_link_pkg::*;
  import lm_link_tb_pkg::*;

  int mismatches = 0;

  task automatic differs(input string name, input time at);
    if (mismatches < 20)
      $display("MISMATCH %s at %0.1f ns", name, real'(at) / 1000.0);
    mismatches++;
  endtask

  // receive side: the reference pair drives the environment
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
  logic [LANES-1:0] cflag = '0;
  logic             write_ready;
  logic [LANES-1:0] loadn [2], move [2], direction [2];
  logic             record_write [2];
  logic [71:0]      record_data [2];
  logic             heartbeat [2], status_toggle [2];
  logic [$bits(rx_status_t)-1:0] status [2];

  // A reference without the rx reset register (+late_release) leaves reset one edge later, as the
  // design does behind that register.
  bit   late_release = 1'b0;
  logic reference_release;

  initial
    late_release = $test$plusargs("late_release");

  always_ff @(posedge rx_sclk or negedge rx_arst_n)
    if (!rx_arst_n)
      reference_release <= 1'b0;
    else
      reference_release <= 1'b1;

  ref_lm_rx_link rx_reference (
    .rx_sclk            (rx_sclk),
    .rx_arst_n          (rx_arst_n && (reference_release || !late_release)),
    .rx_keep_arst_n     (rx_keep_arst_n),
    .full_search        (rx_full_search),
    .epoch              (rx_epoch),
    .enable             (rx_enable),
    .track_enable       (rx_track_enable),
    .rx_nibbles         (rx_nibbles),
    .rx_delay_loadn     (loadn[0]),
    .rx_delay_move      (move[0]),
    .rx_delay_direction (direction[0]),
    .rx_delay_cflag     (cflag),
    .record_write       (record_write[0]),
    .record_data        (record_data[0]),
    .record_full        (!write_ready),
    .heartbeat          (heartbeat[0]),
    .status_toggle      (status_toggle[0]),
    .status             (status[0])
  );

  lm_rx_link rx_design (
    .rx_sclk            (rx_sclk),
    .rx_arst_n          (rx_arst_n),
    .rx_keep_arst_n     (rx_keep_arst_n),
    .full_search        (rx_full_search),
    .epoch              (rx_epoch),
    .enable             (rx_enable),
    .track_enable       (rx_track_enable),
    .rx_nibbles         (rx_nibbles),
    .rx_delay_loadn     (loadn[1]),
    .rx_delay_move      (move[1]),
    .rx_delay_direction (direction[1]),
    .rx_delay_cflag     (cflag),
    .record_write       (record_write[1]),
    .record_data        (record_data[1]),
    .record_full        (!write_ready),
    .heartbeat          (heartbeat[1]),
    .status_toggle      (status_toggle[1]),
    .status             (status[1])
  );

  always @(negedge air_clk) begin
    if (loadn[0] != loadn[1] || move[0] != move[1] || direction[0] != direction[1])
      differs("rx delay controls", $time);
    if (record_write[0] != record_write[1] || (record_write[0] && record_data[0] != record_data[1]))
      differs("rx record write", $time);
    if (heartbeat[0] != heartbeat[1] || status_toggle[0] != status_toggle[1] || status[0] != status[1])
      differs("rx status", $time);
  end

  logic        link_fault [2], record_fifo_flush [2], record_epoch [2];
  logic        design_arst_n, design_keep_arst_n, design_full_search, design_epoch, design_enable;
  logic        design_track_enable, design_eclk_stop, design_div_rst;
  logic        record_drained;
  logic        reg_request = 1'b0, reg_write = 1'b0;
  logic [7:0]  reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ack [2];
  logic [31:0] reg_read_data [2];

  ref_lm_link_supervisor supervisor_reference (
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
    .rx_heartbeat      (heartbeat[0]),
    .rx_status_toggle  (status_toggle[0]),
    .rx_status         (status[0]),
    .link_fault        (link_fault[0]),
    .record_drained    (record_drained),
    .record_fifo_flush (record_fifo_flush[0]),
    .record_epoch      (record_epoch[0]),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack[0]),
    .reg_read_data     (reg_read_data[0])
  );

  lm_link_supervisor supervisor_design (
    .clk               (mem_clk),
    .rst_n             (mem_rst_n),
    .rx_arst_n         (design_arst_n),
    .rx_keep_arst_n    (design_keep_arst_n),
    .rx_full_search    (design_full_search),
    .rx_epoch          (design_epoch),
    .rx_enable         (design_enable),
    .rx_track_enable   (design_track_enable),
    .rx_eclk_stop      (design_eclk_stop),
    .rx_div_rst        (design_div_rst),
    .rx_heartbeat      (heartbeat[0]),
    .rx_status_toggle  (status_toggle[0]),
    .rx_status         (status[0]),
    .link_fault        (link_fault[1]),
    .record_drained    (record_drained),
    .record_fifo_flush (record_fifo_flush[1]),
    .record_epoch      (record_epoch[1]),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack[1]),
    .reg_read_data     (reg_read_data[1])
  );

  always @(negedge mem_clk) begin
    if ({rx_arst_n, rx_keep_arst_n, rx_full_search, rx_epoch, rx_enable, rx_track_enable, rx_eclk_stop,
         rx_div_rst} !=
        {design_arst_n, design_keep_arst_n, design_full_search, design_epoch, design_enable,
         design_track_enable, design_eclk_stop, design_div_rst})
      differs("supervisor rx controls", $time);
    if (link_fault[0] != link_fault[1] || record_fifo_flush[0] != record_fifo_flush[1] ||
        record_epoch[0] != record_epoch[1])
      differs("supervisor record controls", $time);
    if (reg_ack[0] != reg_ack[1] || (reg_ack[0] && reg_read_data[0] != reg_read_data[1]))
      differs($sformatf("supervisor register 0x%h", reg_address), $time);
  end

  // what the run covered
  int tap_moves = 0;
  int records_written = 0;
  int full_cycles = 0;

  always @(posedge rx_sclk) begin
    if (rx_reference.taps.tap_write != '0)
      tap_moves++;
    if (record_write[0])
      records_written++;
    if (!write_ready)
      full_cycles++;
  end

  // supervisor state changes, for the log
  int state_seen = -1;

  always @(posedge mem_clk)
    if (int'(supervisor_reference.state) != state_seen) begin
      state_seen = int'(supervisor_reference.state);
      $display("supervisor state %0d at %0.1f us", state_seen, real'($time) / 1.0e6);
    end

  // record fifo and a writer that stalls now and then
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [71:0] read_data;
  logic        write_flush, read_flush;
  int          empty_run = 0;
  int          fault_age = 0;
  logic        drained = 1'b0;
  bit          stall_reads = 1'b0;

  lm_async_fifo #(.WIDTH(72), .DEPTH(512)) record_fifo (
    .write_clk    (rx_sclk),
    .write_arst_n (rx_keep_arst_n),
    .write_valid  (record_write[0]),
    .write_ready  (write_ready),
    .write_data   (record_data[0]),
    .write_flush  (write_flush),
    .read_clk     (mem_clk),
    .read_arst_n  (mem_rst_n && !record_fifo_flush[0]),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .read_flush   (read_flush)
  );

  assign record_drained = drained;

  always @(posedge mem_clk) begin
    read_ready <= !stall_reads || $urandom_range(7) == 0;
    empty_run  <= read_valid ? 0 : empty_run + 1;
    fault_age  <= link_fault[0] ? fault_age + 1 : 0;
    if (!link_fault[0])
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
      move_previous[l] <= move[0][l];
      if (!loadn[0][l]) begin
        channel.tap[l] = 0;
        cflag[l] <= 1'b0;
      end else if (move[0][l] && !move_previous[l]) begin
        if (!direction[0][l] && channel.tap[l] < 127)
          channel.tap[l] = channel.tap[l] + 1;
        else if (direction[0][l] && channel.tap[l] > 0)
          channel.tap[l] = channel.tap[l] - 1;
        else
          cflag[l] <= 1'b1;
      end
    end

  task automatic register_access(input logic [7:0] address, input bit write, input logic [31:0] value);
    @(negedge mem_clk);
    reg_address    = address;
    reg_write      = write;
    reg_write_data = value;
    reg_request    = 1'b1;
    @(negedge mem_clk);
    reg_request = 1'b0;
    reg_write   = 1'b0;
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 48; a++)
      register_access(8'(a), 1'b0, '0);
  endtask

  // eye drift within what tracking follows: up to a tap per 125 us
  bit drifting = 1'b0;
  int drift_sign = 1;

  initial
    forever begin
      #(10us);
      if (drifting)
        for (int l = 0; l < LANES; l++)
          channel.skew_ps[l] = channel.skew_ps[l] + drift_sign * (l % 3 == 0 ? 2 : l % 3 == 1 ? 1 : 0);
    end

  // transmit side
  logic        tx_clk = 1'b0;
  logic        tx_arst_n = 1'b0;
  logic        core_in_reset = 1'b0;
  logic        weight_valid;
  logic [33:0] weight_data;
  logic        weight_ready [2];
  logic [31:0] tx_nibbles [2];
  logic [15:0] frames_sent [2], frames_poisoned [2], format_errors [2];
  logic [33:0] fifo [$];
  bit          tx_done = 1'b0;

  always #3333 tx_clk = !tx_clk;

  ref_lm_tx_link tx_reference (
    .tx_sclk         (tx_clk),
    .tx_arst_n       (tx_arst_n),
    .core_in_reset   (core_in_reset),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready[0]),
    .weight_data     (weight_data),
    .tx_nibbles      (tx_nibbles[0]),
    .frames_sent     (frames_sent[0]),
    .frames_poisoned (frames_poisoned[0]),
    .format_errors   (format_errors[0])
  );

  lm_tx_link tx_design (
    .tx_sclk         (tx_clk),
    .tx_arst_n       (tx_arst_n),
    .core_in_reset   (core_in_reset),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready[1]),
    .weight_data     (weight_data),
    .tx_nibbles      (tx_nibbles[1]),
    .frames_sent     (frames_sent[1]),
    .frames_poisoned (frames_poisoned[1]),
    .format_errors   (format_errors[1])
  );

  // frames over the whole run; the counters restart with every tx reset
  int frames_total = 0;
  int poisoned_total = 0;
  logic [15:0] sent_before = '0;
  logic [15:0] poisoned_before = '0;

  always @(posedge tx_clk) begin
    if (frames_sent[0] > sent_before)
      frames_total += int'(frames_sent[0] - sent_before);
    if (frames_poisoned[0] > poisoned_before)
      poisoned_total += int'(frames_poisoned[0] - poisoned_before);
    sent_before     <= frames_sent[0];
    poisoned_before <= frames_poisoned[0];
  end

  assign weight_valid = fifo.size() > 0;
  assign weight_data  = fifo.size() > 0 ? fifo[0] : '0;

  always @(posedge tx_clk)
    if (weight_valid && weight_ready[0])
      void'(fifo.pop_front());

  always @(negedge tx_clk)
    if (weight_ready[0] != weight_ready[1] || tx_nibbles[0] != tx_nibbles[1] ||
        frames_sent[0] != frames_sent[1] || frames_poisoned[0] != frames_poisoned[1] ||
        format_errors[0] != format_errors[1])
      differs("tx outputs", $time);

  task automatic produce(input int tag, input int cycles_per_tone, input int tones);
    fifo.push_back({WEIGHT_START, 16'(tag), 16'(tag + 1000)});
    for (int t = 0; t < tones; t++) begin
      repeat (cycles_per_tone + $urandom_range(2)) @(posedge tx_clk);
      for (int e = 0; e < 16; e++)
        fifo.push_back({WEIGHT_ELEMENT, 32'($urandom)});
    end
  endtask

  initial begin
    repeat (8) @(posedge tx_clk);
    tx_arst_n = 1'b1;
    repeat (40) @(posedge tx_clk);
    for (int frame = 0; frame < 60; frame++) begin
      int kind;
      kind = $urandom_range(9);
      case (kind)
        0: produce(frame, 40, 56);
        1: produce(frame, 18, $urandom_range(1, 55));
        2: begin
          fork
            produce(frame, 18, 56);
            begin
              repeat ($urandom_range(100, 1500)) @(posedge tx_clk);
              core_in_reset = 1'b1;
              repeat ($urandom_range(2, 30)) @(posedge tx_clk);
              core_in_reset = 1'b0;
            end
          join
        end
        3: begin
          fifo.push_back({WEIGHT_ELEMENT, 32'($urandom)});
          produce(frame, 18, 56);
        end
        4: begin
          fork
            produce(frame, 18, 56);
            begin
              repeat ($urandom_range(100, 1500)) @(posedge tx_clk);
              tx_arst_n = 1'b0;
              repeat ($urandom_range(1, 10)) @(posedge tx_clk);
              tx_arst_n = 1'b1;
            end
          join
        end
        default: produce(frame, $urandom_range(14, 19), 56);
      endcase
      repeat ($urandom_range(0, 400)) @(posedge tx_clk);
    end
    repeat (3000) @(posedge tx_clk);
    $display("tx: %0d frames sent, %0d of them poisoned", frames_total, poisoned_total);
    tx_done = 1'b1;
  end

  initial begin
    channel = new();
    for (int l = 0; l < LANES; l++) begin
      channel.skew_ps[l] = (l * 523) % 3000 + 40;
      move_previous[l]   = 1'b0;
    end
    for (int k = 0; k < 6000; k++)
      channel.schedule.push_back(k % 7 == 0 ? 1 : k % 7 < 5 ? 2 + (k % 2) : 0);
    rx_nibbles = '0;

    repeat (10) @(posedge mem_clk);
    @(negedge mem_clk);
    mem_rst_n = 1'b1;
    register_access(8'h03, 1'b0, '0);

    // start-up search, then traffic with drifting eyes and a writer that stalls, briefly and then
    // for long enough to overflow the framer
    #(700us);
    read_all_registers();
    drifting = 1'b1;
    repeat (6) begin
      stall_reads = 1'b1;
      #(12us);
      stall_reads = 1'b0;
      #(40us);
    end
    read_all_registers();
    stall_reads = 1'b1;
    #(60us);
    stall_reads = 1'b0;
    #(600us);
    read_all_registers();

    // a bad crc and a bad sync word, a slip, a lost clock, a requested retrain and a full search
    channel.corrupt_crc_lane = 4;
    channel.corrupt_period   = bit_time / PERIOD_BITS + 3;
    #(60us);
    channel.corrupt_sync_lane   = 2;
    channel.corrupt_sync_period = bit_time / PERIOD_BITS + 3;
    #(60us);
    register_access(8'h02, 1'b1, 32'd1);
    channel.slip[5] = 1;
    #(150us);
    read_all_registers();
    forwarded = 1'b0;
    #(20us);
    read_all_registers();
    forwarded = 1'b1;
    #(150us);
    drift_sign = -1;
    register_access(8'h01, 1'b1, 32'h1);
    #(150us);
    register_access(8'h01, 1'b1, 32'h2);
    register_access(8'h01, 1'b1, 32'h5);
    #(900us);
    read_all_registers();
    register_access(8'h01, 1'b1, 32'h8);
    register_access(8'h01, 1'b1, 32'h4);
    #(1000us);
    read_all_registers();

    wait (tx_done);
    $display("rx: %0d entries written, %0d cycles with the fifo full, %0d tracking moves, %0d retrains, %0d good records since the last clear",
             records_written, full_cycles, tap_moves, supervisor_reference.retrain_count,
             supervisor_reference.record_good_count);
    check(mismatches == 0, $sformatf("%0d cycles with differing outputs", mismatches));
    if (errors == 0)
      $display("tb_link_lockstep: 1 passed, 0 failed");
    else
      $display("tb_link_lockstep: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
