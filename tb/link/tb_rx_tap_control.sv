`timescale 1ps/1ps

module tb_rx_tap_control;
  import lm_link_pkg::*;
  import lm_link_tb_pkg::*;

  localparam int N = LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic keep_rst_n = 1'b0;
  logic full_search = 1'b1;
  logic track_enable = 1'b1;
  logic [9:0] period_count = '0;

  logic [3:0]       nibble [N];
  logic [N-1:0]     idle_match;
  logic [N-1:0]     locked;
  logic [9:0]       sync_position [N];
  logic [N-1:0]     word_strobe;
  logic [7:0]       tail_words [N];
  logic [N-1:0]     tail_fits;
  logic [8:0]       tail_limit;
  logic [N-1:0]     period_start;
  logic [N-1:0]     word_valid;
  lane_word_t       word_out [N];
  logic [N-1:0]     loadn;
  logic [N-1:0]     move;
  logic [N-1:0]     direction;
  logic [N-1:0]     cflag;
  logic             ready;
  logic             searching;
  logic [N-1:0]     failed;
  logic [N-1:0]     narrow;
  logic [N-1:0]     limit;
  logic [6:0]       tap [N];
  logic [6:0]       width [N];

  int lane_of [N] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};

  always #3333 clk = !clk;

  for (genvar i = 0; i < N; i++) begin : g_lane
    lm_rx_lane #(.DECISION(i == N - 1)) lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .nibble        (nibble[i]),
      .hunt_enable   (ready),
      .period_count  (period_count),
      .tail_limit    (tail_limit),
      .idle_match    (idle_match[i]),
      .locked        (locked[i]),
      .sync_position (sync_position[i]),
      .word_strobe   (word_strobe[i]),
      .tail_words    (tail_words[i]),
      .tail_fits     (tail_fits[i]),
      .period_start  (period_start[i]),
      .word_valid    (word_valid[i]),
      .word_out      (word_out[i])
    );
  end

  lm_rx_tap_control taps (
    .clk             (clk),
    .rst_n           (rst_n),
    .keep_rst_n      (keep_rst_n),
    .full_search     (full_search),
    .track_enable    (track_enable),
    .idle_match      (idle_match),
    .locked          (locked),
    .word_strobe     (word_strobe),
    .period_start    (period_start),
    .tail_fits       (tail_fits),
    .tail_limit      (tail_limit),
    .delay_loadn     (loadn),
    .delay_move      (move),
    .delay_direction (direction),
    .delay_cflag     (cflag),
    .ready           (ready),
    .searching       (searching),
    .failed          (failed),
    .narrow          (narrow),
    .limit           (limit),
    .tap             (tap),
    .width           (width)
  );

  channel_c channel;
  longint   bit_time = 0;
  logic     move_previous [N];

  // delay line model: load returns to tap 0, each rising move steps one tap
  always @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      int lane;
      lane = lane_of[i];
      move_previous[i] <= move[i];
      if (!loadn[i]) begin
        channel.tap[lane] = 0;
        cflag[i] <= 1'b0;
      end else if (move[i] && !move_previous[i]) begin
        if (!direction[i] && channel.tap[lane] < 127)
          channel.tap[lane] = channel.tap[lane] + 1;
        else if (direction[i] && channel.tap[lane] > 0)
          channel.tap[lane] = channel.tap[lane] - 1;
        else
          cflag[i] <= 1'b1;
      end
      for (int b = 0; b < 4; b++)
        nibble[i][3 - b] <= channel.sampled_bit(lane, bit_time + b);
    end
    bit_time     <= bit_time + 4;
    period_count <= period_count == 10'd599 ? 10'd0 : period_count + 10'd1;
  end

  int bad_checks [N];
  int good_checks [N];

  always @(posedge clk)
    for (int i = 0; i < N; i++)
      if (rst_n && word_valid[i] && word_out[i].check) begin
        if (word_out[i].check_good)
          good_checks[i]++;
        else
          bad_checks[i]++;
      end

  task automatic clear_counts();
    for (int i = 0; i < N; i++) begin
      bad_checks[i]  = 0;
      good_checks[i] = 0;
    end
  endtask

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  initial begin
    longint start;
    channel = new();
    for (int l = 0; l < N; l++)
      channel.skew_ps[l] = (l * 677) % 3300 + 60;
    for (int i = 0; i < N; i++) begin
      nibble[i]        = '0;
      cflag[i]         = 1'b0;
      move_previous[i] = 1'b0;
    end

    // start-up search
    repeat (4) @(posedge clk);
    keep_rst_n = 1'b1;
    rst_n      = 1'b1;
    start      = bit_time / 4;
    wait (ready);
    $display("search done after %0d cycles (%0.1f us)", bit_time / 4 - start,
             real'(bit_time / 4 - start) / 150.0);
    check(bit_time / 4 - start <= 128 * (16 + 704 + 27 + 4) + 27 + 4 + 529 + 16,
          "search time within 128 taps of 751 cycles plus the choice and reload");
    for (int i = 0; i < N; i++) begin
      int lane;
      lane = lane_of[i];
      $display("lane %0d: tap %0d width %0d, eye centre %0d, margin %0d ps", lane, tap[i], width[i],
               channel.eye_centre_tap(lane), channel.margin_ps(lane, tap[i]));
      check(!failed[i], $sformatf("lane %0d search did not fail", lane));
      check(channel.tap[lane] == int'(tap[i]), $sformatf("lane %0d delay line sits at the kept tap", lane));
      check(channel.margin_ps(lane, tap[i]) >= UI_PS / 2 - 4 * TAP_PS,
            $sformatf("lane %0d tap within four steps of the eye centre", lane));
      check(width[i] >= 45 && width[i] <= 60, $sformatf("lane %0d eye width %0d taps", lane, width[i]));
    end

    // lock and clean records at the chosen taps
    repeat (4 * 600) @(posedge clk);
    clear_counts();
    repeat (8 * 600) @(posedge clk);
    for (int i = 0; i < N; i++) begin
      check(locked[i], $sformatf("lane %0d locked", lane_of[i]));
      check(bad_checks[i] == 0 && good_checks[i] >= 7,
            $sformatf("lane %0d crc good %0d bad %0d", lane_of[i], good_checks[i], bad_checks[i]));
    end

    // retrain: reload of the kept taps without a search
    begin
      logic [6:0] kept [N];
      for (int i = 0; i < N; i++) begin
        kept[i] = tap[i];
        channel.tap[lane_of[i]] = 100;
      end
      full_search = 1'b0;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      start = bit_time / 4;
      wait (ready);
      $display("reload done after %0d cycles", bit_time / 4 - start);
      check(bit_time / 4 - start <= 4 + 127 * 4 + 16 + 8, "reload within LOADN, 127 steps and settling");
      for (int i = 0; i < N; i++)
        check(channel.tap[lane_of[i]] == int'(kept[i]) && tap[i] == kept[i],
              $sformatf("lane %0d reloaded to its kept tap", lane_of[i]));
      wait (locked == '1);
      $display("lanes locked %0d cycles after the reload started", bit_time / 4 - start);
    end

    // tracking: the eye drifts by 300 ps, half a picosecond per record period
    begin
      int worst;
      int start_tap [N];
      worst = UI_PS;
      clear_counts();
      for (int i = 0; i < N; i++)
        start_tap[i] = tap[i];
      for (int step = 0; step < 300; step++) begin
        repeat (2 * 600) @(posedge clk);
        for (int i = 0; i < N; i++) begin
          channel.skew_ps[lane_of[i]] += 1;
          if (channel.tap[lane_of[i]] == int'(tap[i]) && channel.margin_ps(lane_of[i], tap[i]) < worst)
            worst = channel.margin_ps(lane_of[i], tap[i]);
        end
      end
      repeat (40 * 600) @(posedge clk);
      for (int i = 0; i < N; i++) begin
        $display("lane %0d: tap %0d -> %0d, margin now %0d ps", lane_of[i], start_tap[i], tap[i],
                 channel.margin_ps(lane_of[i], tap[i]));
        check(start_tap[i] - int'(tap[i]) >= 6, $sformatf("lane %0d tap followed the drift", lane_of[i]));
        check(channel.margin_ps(lane_of[i], tap[i]) >= UI_PS / 2 - 6 * TAP_PS,
              $sformatf("lane %0d margin kept", lane_of[i]));
        check(bad_checks[i] == 0, $sformatf("lane %0d no crc errors while tracking (%0d)", lane_of[i], bad_checks[i]));
        check(locked[i], $sformatf("lane %0d still locked", lane_of[i]));
      end
      $display("smallest margin at the data tap while drifting: %0d ps", worst);
      check(worst >= 400, "margin stayed above 400 ps");
    end

    if (errors == 0)
      $display("tb_rx_tap_control: 1 passed, 0 failed");
    else
      $display("tb_rx_tap_control: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
