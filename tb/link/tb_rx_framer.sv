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

  logic             mem_clk = 1'b0;
  logic             record_valid;
  logic             record_ready = 1'b1;
  logic [71:0]      record_data;
  logic             record_pending;
  logic             sync_event;
  logic             sync_good;
  logic [1:0]       sync_record_type;
  logic [LANES-1:0] sync_lane_fail;
  logic             end_event;
  logic             end_good;
  logic [LANES-1:0] end_lane_fail;
  logic             armed;
  logic             overflow;

  // the rx clock stops low while clk_hold is set; the mem clock runs on
  logic clk_hold = 1'b0;

  always begin
    #3333;
    if (!clk_hold || clk)
      clk = !clk;
  end

  always #4000 mem_clk = !mem_clk;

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
    .record_clk          (mem_clk),
    .record_write_arst_n (rst_n),
    .record_read_arst_n  (rst_n),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_data         (record_data),
    .record_pending      (record_pending),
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

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 4; b++)
        nibble[l][3 - b] <= channel.sampled_bit(l, bit_time + b);
    bit_time     <= bit_time + 4;
    period_count <= period_count == 10'd599 ? 10'd0 : period_count + 10'd1;
  end

  // the writer takes an entry in a mem cycle with the chance of 100 - full_percent
  always @(posedge mem_clk)
    record_ready <= $urandom_range(99) >= full_percent;

  logic record_take;
  assign record_take = record_valid && record_ready;

  // entry scoreboard
  record_entry_t entry;
  int  syncs, words, ends, badsyncs, good_ends, bad_ends, records_checked, word_mismatches;
  int  idle_syncs, order_errors, epoch_errors, overflows;
  logic [8:0] last_badsync_lanes;
  int  state_kind;
  logic [63:0] record_words [160];
  int  record_type;
  int  all_syncs, all_ends, all_slots;
  logic [1:0] previous_type;

  // rx cycles from each armed sync slot to its SYNC or BADSYNC in the record fifo, and whether
  // every record opened before it has its END there by then
  longint cycle = 0;
  longint slot_cycles [$];
  longint sync_wait, sync_wait_max;
  int     opened, closed, unclosed_at_slot, armed_slots;
  record_descriptor_t written;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sync_event && armed) begin
      slot_cycles.push_back(cycle);
      armed_slots++;
      all_slots++;
      if (opened != closed)
        unclosed_at_slot++;
    end
    if (framer.push_q && framer.descriptor_ready) begin
      written = framer.push_value_q;
      if (written.closing)
        closed++;
      else begin
        if (!written.badsync)
          opened++;
        if (slot_cycles.size() != 0) begin
          sync_wait = cycle - slot_cycles.pop_front();
          if (sync_wait > sync_wait_max)
            sync_wait_max = sync_wait;
        end
      end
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

  int most_held;

  always @(posedge clk) begin
    if (overflow)
      overflows++;
    if (int'(framer.crossing.held) > most_held)
      most_held = int'(framer.crossing.held);
  end

  always @(posedge mem_clk) begin
    if (record_take) begin
      entry = record_data;
      if (entry.epoch != epoch)
        epoch_errors++;
      case (entry.kind)
        ENTRY_SYNC: begin
          if (state_kind == 1)
            order_errors++;
          syncs++;
          all_syncs++;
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
          all_ends++;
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
    overflows = 0; sync_wait_max = 0; unclosed_at_slot = 0; armed_slots = 0;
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
    $display("clean run: SYNC in the record fifo at most %0d cycles after its sync slot, %0d of %0d slots with a record not yet ended",
             sync_wait_max, unclosed_at_slot, armed_slots);
    check(sync_wait_max <= 1, "SYNC in the record fifo a cycle after its sync slot");
    check(unclosed_at_slot == 0, "every earlier record's END in the record fifo at its next sync slot");

    // the rx clock stops two edges after a sync slot that follows a record; the mem side still
    // gives that record's words, its END and the SYNC
    clear_counts();
    previous_type = RECORD_IDLE;
    forever begin
      @(posedge clk);
      if (sync_event && armed) begin
        if (sync_record_type != RECORD_IDLE && previous_type != RECORD_IDLE)
          break;
        previous_type = sync_record_type;
      end
    end
    @(posedge clk);
    clk_hold = 1'b1;
    repeat (600) @(posedge mem_clk);
    $display("clock stop: %0d SYNC and %0d END of %0d sync slots while the rx clock was stopped, pending %0d",
             all_syncs, all_ends, all_slots, record_pending);
    check(all_syncs == all_slots && all_ends == all_slots - 1 && state_kind == 1 && words == 0 && !record_pending,
          "record, END and SYNC leave while the rx clock is stopped");
    check(records_checked >= 1 && word_mismatches == 0 && order_errors == 0, "record whole across the clock stop");
    clk_hold = 1'b0;
    repeat (4 * 600) @(posedge clk);
    check(word_mismatches == 0 && order_errors == 0 && overflows == 0, "records go on after the clock returns");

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

    // a writer that takes nothing for five periods: four records fill the four slots, the fifth
    // finds none and gives zero words and a bad END, and all of it leaves once the writer takes again
    clear_counts();
    most_held = 0;
    full_percent = 100;
    repeat (5 * 600) @(posedge clk);
    full_percent = 0;
    repeat (6 * 600) @(posedge clk);
    $display("full slots: at most %0d slots held, %0d overflows, %0d bad END, %0d records compared, %0d mismatched",
             most_held, overflows, bad_ends, records_checked, word_mismatches);
    check(most_held == 4 && overflows >= 1 && bad_ends >= 1, "a record that finds all four slots held is refused");
    check(records_checked >= 6 && word_mismatches == 0 && order_errors == 0,
          "every stored record whole after the writer resumes");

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

    // enable low stops the descriptors at once; those already written still leave
    enable = 1'b0;
    repeat (600) @(posedge clk);
    clear_counts();
    repeat (3 * 600) @(posedge clk);
    check(syncs + badsyncs + ends == 0 && !record_pending, "no entries while disabled");

    if (errors == 0)
      $display("tb_rx_framer: 1 passed, 0 failed");
    else
      $display("tb_rx_framer: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
