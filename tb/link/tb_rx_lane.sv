`timescale 1ps/1ps

module tb_rx_lane;
  import lm_link_pkg::*;
  import lm_link_tb_pkg::*;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] nibble [2];
  logic       hunt_enable = 1'b1;
  logic [9:0] period_count = '0;

  logic       idle_match [2];
  logic       locked [2];
  logic [9:0] sync_position [2];
  logic       word_strobe [2];
  logic [7:0] tail_words [2];
  logic       tail_fits [2];
  logic       period_start [2];
  logic       word_valid [2];
  lane_word_t word_out [2];

  // a probe needing 30 idle words
  localparam int TAIL_NEEDED = 30;

  always #3333 clk = !clk;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    lm_rx_lane #(.DECISION(i == 1)) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .nibble        (nibble[i]),
      .hunt_enable   (hunt_enable),
      .period_count  (period_count),
      .tail_limit    (9'(PERIOD_WORDS - 1 - TAIL_NEEDED)),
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

  channel_c channel;
  longint   bit_time = 0;
  int       lane_of [2] = '{0, 8};

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < 4; b++)
        nibble[i][3 - b] <= channel.sampled_bit(lane_of[i], bit_time + b);
    bit_time     <= bit_time + 4;
    period_count <= period_count == 10'd599 ? 10'd0 : period_count + 10'd1;
  end

  // scoreboard
  int firsts [2];
  int bad_syncs [2];
  int good_checks [2];
  int bad_checks [2];
  int idle_words [2];

  always @(posedge clk)
    for (int i = 0; i < 2; i++)
      if (rst_n && word_valid[i]) begin
        if (word_out[i].first) begin
          firsts[i]++;
          if (!word_out[i].sync_ok)
            bad_syncs[i]++;
        end
        if (word_out[i].check) begin
          if (word_out[i].check_good)
            good_checks[i]++;
          else
            bad_checks[i]++;
        end
        if (word_out[i].data == 16'h5A5A)
          idle_words[i]++;
      end

  task automatic clear_counts();
    for (int i = 0; i < 2; i++) begin
      firsts[i]      = 0;
      bad_syncs[i]   = 0;
      good_checks[i] = 0;
      bad_checks[i]  = 0;
      idle_words[i]  = 0;
    end
  endtask

  task automatic run_periods(input int count);
    repeat (count * 600) @(posedge clk);
  endtask

  initial begin
    channel = new();
    channel.edge_ps = 0;
    for (int i = 0; i < 2; i++)
      nibble[i] = '0;

    // crc references from an independent implementation
    check(crc_of('{16'hF0C8}) == 16'h568A, "tb crc of an idle sync word");
    check(crc_of('{16'hF0C4, 16'h0001, 16'h0002, 16'hFFFF}) == 16'h125E, "tb crc of a short record");
    check(crc16_word(crc16_word(crc16_word(crc16_word(16'hFFFF, 16'hF0C4), 16'h0001), 16'h0002),
                     16'hFFFF) == 16'h125E, "rtl crc of a short record");
    check(crc16_word(16'hFFFF, 16'hF0C8) == 16'h568A, "rtl crc of an idle sync word");

    // lock at every bit offset of a word
    for (int offset = 0; offset < 16; offset++) begin
      rst_n = 1'b0;
      channel.skew_ps[0] = offset * UI_PS + UI_PS / 2;
      channel.skew_ps[8] = (15 - offset) * UI_PS + UI_PS / 2;
      for (int k = 0; k < 8; k++)
        channel.schedule.push_back(k % 4);
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      run_periods(4);
      check(locked[0] && locked[1], $sformatf("offset %0d: both lanes locked after four periods", offset));
      clear_counts();
      run_periods(6);
      for (int i = 0; i < 2; i++) begin
        check(firsts[i] == 6, $sformatf("offset %0d lane %0d: %0d sync slots in six periods", offset, i, firsts[i]));
        check(bad_syncs[i] == 0, $sformatf("offset %0d lane %0d: %0d bad sync words", offset, i, bad_syncs[i]));
        check(good_checks[i] >= 5 && good_checks[i] <= 7 && bad_checks[i] == 0,
              $sformatf("offset %0d lane %0d: crc good %0d bad %0d", offset, i, good_checks[i], bad_checks[i]));
      end
    end

    // a corrupted crc word is flagged once and the lane stays locked
    channel.corrupt_crc_lane = 0;
    channel.corrupt_period   = bit_time / PERIOD_BITS + 3;
    clear_counts();
    run_periods(8);
    check(bad_checks[0] == 1, $sformatf("one bad crc on the corrupted lane, saw %0d", bad_checks[0]));
    check(bad_checks[1] == 0, "no bad crc on the other lane");
    check(locked[0], "lane stays locked through a crc error");

    // a one-bit slip costs lock after four missed sync words, then the lane locks again
    clear_counts();
    channel.slip[0] = 1;
    run_periods(6);
    check(bad_syncs[0] >= 1, $sformatf("slip seen as %0d bad sync words", bad_syncs[0]));
    clear_counts();
    run_periods(5);
    check(locked[0], "lane locked again after the slip");
    check(bad_checks[0] == 0 && good_checks[0] >= 1, "records good after relock");

    // idle tail length on the sample lane after a data record, and the fit flag beside it
    begin
      int longest;
      int fits_seen;
      int fit_errors;
      longest    = 0;
      fits_seen  = 0;
      fit_errors = 0;
      channel.schedule = {3, 3, 3, 3};
      repeat (2400) begin
        @(posedge clk);
        if (word_strobe[0] && int'(tail_words[0]) > longest)
          longest = tail_words[0];
        for (int i = 0; i < 2; i++) begin
          if (tail_fits[i] != (int'(tail_words[i]) >= TAIL_NEEDED))
            fit_errors++;
          if (tail_fits[i])
            fits_seen++;
        end
      end
      check(longest >= 82, $sformatf("longest tail seen %0d words", longest));
      check(fit_errors == 0 && fits_seen > 0,
            $sformatf("tail fit flag agrees with the tail length (%0d cycles fit, %0d disagree)", fits_seen, fit_errors));
    end

    if (errors == 0)
      $display("tb_rx_lane: 1 passed, 0 failed");
    else
      $display("tb_rx_lane: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
