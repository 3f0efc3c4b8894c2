`timescale 1ps/1ps

module tb_rx_framer;
  import lm_link_pkg::*;
  import lm_link_tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic epoch = 1'b1;
  logic [9:0] period_count = '0;

  logic [3:0]       nibble [LANES];
  logic [LANES-1:0] idle_match;
  logic [LANES-1:0] locked;
  logic [LANES-1:0] word_strobe;
  logic [LANES-1:0] period_start;
  logic [LANES-1:0] lane_valid;
  logic [9:0]       sync_position [LANES];
  logic [7:0]       tail_words [LANES];
  lane_word_t       lane_word [LANES];

  logic             aligned;
  logic             deskew_fault;
  logic             column_valid;
  lane_word_t       column [LANES];

  logic             record_write;
  logic [71:0]      record_data;
  logic             record_full;
  logic             sync_event;
  logic             sync_good;
  logic [1:0]       sync_record_type;
  logic [LANES-1:0] sync_lane_fail;
  logic             end_event;
  logic             end_good;
  logic [LANES-1:0] end_lane_fail;
  logic             armed;
  logic             overflow;

  always #3333 clk = !clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lm_rx_lane #(.DECISION(l == DECISION_LANE)) lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .nibble        (nibble[l]),
      .hunt_enable   (1'b1),
      .period_count  (period_count),
      .tail_limit    (9'd0),
      .idle_match    (idle_match[l]),
      .locked        (locked[l]),
      .sync_position (sync_position[l]),
      .word_strobe   (word_strobe[l]),
      .tail_words    (tail_words[l]),
      .tail_fits     (),
      .period_start  (period_start[l]),
      .word_valid    (lane_valid[l]),
      .word_out      (lane_word[l])
    );
  end

  lm_rx_deskew deskew (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_locked  (locked),
    .lane_valid   (lane_valid),
    .lane_word    (lane_word),
    .aligned      (aligned),
    .fault        (deskew_fault),
    .column_valid (column_valid),
    .column       (column)
  );

  lm_rx_framer framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable_in        (enable && aligned),
    .epoch            (epoch),
    .column_valid     (column_valid),
    .column           (column),
    .record_write     (record_write),
    .record_data      (record_data),
    .record_full      (record_full),
    .sync_event       (sync_event),
    .sync_good        (sync_good),
    .sync_record_type (sync_record_type),
    .sync_lane_fail   (sync_lane_fail),
    .end_event        (end_event),
    .end_good         (end_good),
    .end_lane_fail    (end_lane_fail),
    .armed            (armed),
    .overflow         (overflow)
  );

  channel_c channel;
  longint   bit_time = 0;
  int       full_percent = 0;

  // a four-entry fifo whose reader takes a word in a cycle with the chance of 100 - full_percent
  int       fifo_fill = 0;

  assign record_full = fifo_fill >= 4;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 4; b++)
        nibble[l][3 - b] <= channel.sampled_bit(l, bit_time + b);
    bit_time     <= bit_time + 4;
    period_count <= period_count == 10'd599 ? 10'd0 : period_count + 10'd1;
    fifo_fill    <= fifo_fill + int'(record_write) -
                    int'(fifo_fill > 0 && $urandom_range(99) >= full_percent);
  end

  // entry scoreboard
  record_entry_t entry;
  int  syncs, words, ends, badsyncs, good_ends, bad_ends, records_checked, word_mismatches;
  int  idle_syncs, order_errors, epoch_errors, overflows;
  logic [8:0] last_badsync_lanes;
  int  state_kind;
  logic [63:0] record_words [160];
  int  record_type;

  // cycles from each armed sync slot to its SYNC or BADSYNC entry
  longint cycle = 0;
  longint slot_cycles [$];
  longint sync_wait, sync_wait_max;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sync_event && armed)
      slot_cycles.push_back(cycle);
    if (record_write && (record_data[70:68] == ENTRY_SYNC || record_data[70:68] == ENTRY_BADSYNC) &&
        slot_cycles.size() != 0) begin
      sync_wait = cycle - slot_cycles.pop_front();
      if (sync_wait > sync_wait_max)
        sync_wait_max = sync_wait;
    end
    if (!enable)
      slot_cycles.delete();
  end

  function automatic void check_record();
    // find the period whose stored words match
    bit found;
    found = 0;
    foreach (channel.periods[i]) begin
      period_c p;
      p = channel.periods[i];
      if (p.record_type == record_type && p.stored[80] == record_words[80]) begin
        found = 1;
        for (int w = 0; w < 160; w++)
          if (p.stored[w] != record_words[w]) begin
            word_mismatches++;
            $display("word %0d: %h expected %h", w, record_words[w], p.stored[w]);
          end
      end
    end
    if (!found) begin
      word_mismatches++;
      $display("record of type %0d not found among %0d retained periods, first word %h", record_type,
               channel.periods.size(), record_words[0]);
    end
    records_checked++;
  endfunction

  always @(posedge clk) begin
    if (overflow)
      overflows++;
    if (record_write) begin
      entry = record_data;
      if (entry.epoch != epoch)
        epoch_errors++;
      case (entry.kind)
        ENTRY_SYNC: begin
          if (state_kind == 1)
            order_errors++;
          syncs++;
          record_type = entry.info;
          if (entry.info == 0)
            idle_syncs++;
          words      = 0;
          state_kind = 1;
        end
        ENTRY_WORD: begin
          if (state_kind != 1 || words >= 160)
            order_errors++;
          else
            record_words[words] = entry.data;
          words++;
        end
        ENTRY_END: begin
          if (state_kind != 1 || !(words == 0 && record_type == 0 || words == 160))
            order_errors++;
          ends++;
          if (entry.data[0]) begin
            good_ends++;
            if (record_type != 0)
              check_record();
          end else
            bad_ends++;
          state_kind = 0;
        end
        ENTRY_BADSYNC: begin
          if (state_kind == 1)
            order_errors++;
          badsyncs++;
          last_badsync_lanes = entry.data[8:0];
        end
        default:
          order_errors++;
      endcase
    end
  end

  task automatic clear_counts();
    syncs = 0; ends = 0; badsyncs = 0; good_ends = 0; bad_ends = 0;
    records_checked = 0; word_mismatches = 0; idle_syncs = 0; order_errors = 0; epoch_errors = 0;
    overflows = 0; sync_wait_max = 0;
  endtask

  initial begin
    channel = new();
    channel.edge_ps = 0;
    // per-lane skew up to two and a half words
    for (int l = 0; l < LANES; l++)
      channel.skew_ps[l] = ((l * 37) % 41) * UI_PS + UI_PS / 2;
    for (int k = 0; k < 400; k++)
      channel.schedule.push_back(k < 4 ? 0 : 1 + $urandom_range(2));
    for (int l = 0; l < LANES; l++)
      nibble[l] = '0;
    clear_counts();
    words      = 0;
    state_kind = 0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (aligned);
    $display("aligned after %0d cycles", bit_time / 4);
    check(bit_time / 4 < 5 * 600, "aligned within five record periods of reset");

    // nothing is written before enable
    repeat (3 * 600) @(posedge clk);
    check(syncs + badsyncs == 0, "no entries before enable");

    // clean records
    enable = 1'b1;
    repeat (12 * 600) @(posedge clk);
    $display("clean run: %0d sync, %0d end (%0d good), %0d records compared, %0d mismatched words",
             syncs, ends, good_ends, records_checked, word_mismatches);
    check(syncs >= 11 && syncs <= 12, "one SYNC per record period");
    check(badsyncs == 0 && bad_ends == 0, "no BADSYNC or bad END on a clean link");
    check(records_checked >= 10 && word_mismatches == 0, "stored words in stored order");
    check(order_errors == 0 && epoch_errors == 0, "entry order and epoch");
    $display("clean run: SYNC written at most %0d cycles after its sync slot", sync_wait_max);
    check(sync_wait_max <= 80, "SYNC within 80 cycles of its sync slot");

    // a stalled fifo delays but loses nothing
    clear_counts();
    full_percent = 60;
    repeat (12 * 600) @(posedge clk);
    full_percent = 0;
    repeat (2 * 600) @(posedge clk);
    $display("stalled run: %0d sync, %0d records compared, %0d mismatched, %0d overflows",
             syncs, records_checked, word_mismatches, overflows);
    check(syncs >= 13 && word_mismatches == 0 && overflows == 0 && order_errors == 0,
          "full flag stalls without loss at 60 percent");

    // crc error on lane 5 and a bad sync word on lane 2
    clear_counts();
    channel.corrupt_crc_lane    = 5;
    channel.corrupt_period      = bit_time / PERIOD_BITS + 4;
    channel.corrupt_sync_lane   = 2;
    channel.corrupt_sync_period = bit_time / PERIOD_BITS + 7;
    repeat (10 * 600) @(posedge clk);
    $display("faults: %0d bad END, %0d BADSYNC lanes %b", bad_ends, badsyncs, last_badsync_lanes);
    check(bad_ends == 1, "one bad END for the crc error");
    check(badsyncs == 1 && last_badsync_lanes == 9'b000000100, "one BADSYNC naming lane 2");
    check(order_errors == 0 && word_mismatches == 0, "order kept through faults");

    // idle periods give SYNC and END only
    clear_counts();
    channel.schedule = {};
    repeat (6 * 600) @(posedge clk);
    check(idle_syncs >= 5 && words == 0 && good_ends == ends, "idle records as SYNC and END");

    // enable low stops the writes at once
    clear_counts();
    enable = 1'b0;
    repeat (3 * 600) @(posedge clk);
    check(syncs + badsyncs + ends == 0, "no writes while disabled");

    if (errors == 0)
      $display("tb_rx_framer: 1 passed, 0 failed");
    else
      $display("tb_rx_framer: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
