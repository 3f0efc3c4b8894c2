module lm_rx_link
  import lm_link_pkg::*;
#(
  parameter int JUDGE_CYCLES = 704
) (
  input  logic                  rx_sclk,
  input  logic                  rx_arst_n,
  input  logic                  rx_keep_arst_n,

  // levels from the supervisor
  input  logic                  full_search,
  input  logic                  epoch,
  input  logic                  enable,
  input  logic                  track_enable,

  // phy
  input  logic [4*LANES-1:0]    rx_nibbles,
  output logic [LANES-1:0]      rx_delay_loadn,
  output logic [LANES-1:0]      rx_delay_move,
  output logic [LANES-1:0]      rx_delay_direction,
  input  logic [LANES-1:0]      rx_delay_cflag,

  // record entries, mem side
  input  logic                  mem_clk,
  input  logic                  record_write_arst_n,
  input  logic                  record_read_arst_n,
  output logic                  record_valid,
  input  logic                  record_ready,
  output logic [71:0]           record_data,
  output logic                  record_pending,

  // to the supervisor
  output logic                  heartbeat,
  output logic                  status_toggle,
  output rx_status_t            status
);

  // resets
  logic domain_rst_n;
  logic domain_reset;
  logic rst_n;
  logic keep_rst_n;

  lm_reset_sync domain_reset_sync (
    .clk    (rx_sclk),
    .arst_n (rx_arst_n),
    .rst_n  (domain_rst_n)
  );

  // The flops take an active-high reset, so the synchronized reset is inverted in a register that
  // drives all of them directly, on the clock network on the device, instead of through one
  // inverter of the whole fan-out. The domain leaves reset one edge after the synchronizer.
  logic domain_reset_tree;

  always_ff @(posedge rx_sclk or negedge rx_arst_n)
    if (!rx_arst_n)
      domain_reset <= 1'b1;
    else
      domain_reset <= !domain_rst_n;

  lm_global_buffer reset_tree (.signal_in(domain_reset), .signal_out(domain_reset_tree));

  assign rst_n = !domain_reset_tree;

  lm_reset_sync #(.GLOBAL(1'b1)) keep_reset (
    .clk    (rx_sclk),
    .arst_n (rx_keep_arst_n),
    .rst_n  (keep_rst_n)
  );

  // supervisor levels
  logic full_search_sync;
  logic epoch_sync;
  logic enable_sync;
  logic track_enable_sync;

  lm_sync2 #(.WIDTH(4)) level_sync (
    .clk      (rx_sclk),
    .arst_n   (keep_rst_n),
    .async_in ({full_search, epoch, enable, track_enable}),
    .sync_out ({full_search_sync, epoch_sync, enable_sync, track_enable_sync})
  );

  // heartbeat, kept through a domain reset
  logic [2:0] heartbeat_count;

  always_ff @(posedge rx_sclk or negedge keep_rst_n)
    if (!keep_rst_n)
      heartbeat_count <= '0;
    else
      heartbeat_count <= heartbeat_count + 3'd1;

  assign heartbeat = heartbeat_count[2];

  // period counter
  logic [9:0] period_count;

  always_ff @(posedge rx_sclk or negedge rst_n)
    if (!rst_n)
      period_count <= '0;
    else if (period_count == 10'(4 * PERIOD_WORDS - 1))
      period_count <= '0;
    else
      period_count <= period_count + 10'd1;

  // lanes and taps
  logic [LANES-1:0] idle_match;
  logic [LANES-1:0] locked;
  logic [LANES-1:0] word_strobe;
  logic [LANES-1:0] period_start;
  logic [LANES-1:0] lane_valid;
  logic             taps_ready;
  logic             searching;
  logic [LANES-1:0] failed;
  logic [LANES-1:0] narrow;
  logic [LANES-1:0] limit;
  logic [LANES-1:0] tail_fits;
  logic [8:0]       tail_limit;
  logic [9:0]       sync_position [LANES];
  logic [6:0]       tap [LANES];
  logic [6:0]       width [LANES];
  lane_word_t       lane_word [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lm_rx_lane #(
      .DECISION (l == DECISION_LANE)
    ) lane (
      .clk           (rx_sclk),
      .rst_n         (rst_n),
      .nibble        (rx_nibbles[4*l +: 4]),
      .hunt_enable   (taps_ready),
      .period_count  (period_count),
      .tail_limit    (tail_limit),
      .idle_match    (idle_match[l]),
      .locked        (locked[l]),
      .sync_position (sync_position[l]),
      .word_strobe   (word_strobe[l]),
      .tail_words    (),
      .tail_fits     (tail_fits[l]),
      .period_start  (period_start[l]),
      .word_valid    (lane_valid[l]),
      .word_out      (lane_word[l])
    );
  end

  lm_rx_tap_control #(
    .JUDGE_CYCLES (JUDGE_CYCLES)
  ) taps (
    .clk             (rx_sclk),
    .rst_n           (rst_n),
    .keep_rst_n      (keep_rst_n),
    .full_search     (full_search_sync),
    .track_enable    (track_enable_sync),
    .idle_match      (idle_match),
    .locked          (locked),
    .word_strobe     (word_strobe),
    .period_start    (period_start),
    .tail_fits       (tail_fits),
    .tail_limit      (tail_limit),
    .delay_loadn     (rx_delay_loadn),
    .delay_move      (rx_delay_move),
    .delay_direction (rx_delay_direction),
    .delay_cflag     (rx_delay_cflag),
    .ready           (taps_ready),
    .searching       (searching),
    .failed          (failed),
    .narrow          (narrow),
    .limit           (limit),
    .tap             (tap),
    .width           (width)
  );

  // lane alignment and framing
  logic       aligned;
  logic       deskew_fault;
  logic       column_valid;
  lane_word_t column [LANES];

  lm_rx_deskew deskew (
    .clk          (rx_sclk),
    .rst_n        (rst_n),
    .lane_locked  (locked),
    .lane_valid   (lane_valid),
    .lane_word    (lane_word),
    .aligned      (aligned),
    .fault        (deskew_fault),
    .column_valid (column_valid),
    .column       (column)
  );

  logic             sync_event;
  logic             sync_good;
  logic [1:0]       sync_record_type;
  logic [LANES-1:0] sync_lane_fail;
  logic             end_event;
  logic             end_good;
  logic [LANES-1:0] end_lane_fail;
  logic             armed;
  logic             overflow;

  lm_rx_framer framer (
    .clk              (rx_sclk),
    .rst_n            (rst_n),
    .enable_in        (enable_sync && aligned),
    .epoch            (epoch_sync),
    .column_valid     (column_valid),
    .column           (column),
    .record_clk          (mem_clk),
    .record_write_arst_n (record_write_arst_n),
    .record_read_arst_n  (record_read_arst_n),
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

  // status refresh
  logic                               pending_sync;
  logic                               pending_sync_good;
  logic [1:0]                         pending_sync_type;
  logic [LANES-1:0]                   pending_sync_fail;
  logic                               pending_end;
  logic                               pending_end_good;
  logic [LANES-1:0]                   pending_end_fail;
  logic                               pending_overflow;
  logic                               pending_deskew_fault;
  logic [$clog2(STATUS_INTERVAL)-1:0] status_timer;
  logic [3:0]                         detail_lane;
  logic [LANES-1:0]                   detail_select;
  logic                               refresh;


  // lane details, picked by a one-hot lane select
  logic [6:0] tap_pick;
  logic [6:0] width_pick;
  logic [9:0] position_pick;

  always_comb begin
    tap_pick      = '0;
    width_pick    = '0;
    position_pick = '0;
    for (int l = 0; l < LANES; l++) begin
      tap_pick      = tap_pick | (tap[l] & {7{detail_select[l]}});
      width_pick    = width_pick | (width[l] & {7{detail_select[l]}});
      position_pick = position_pick | (sync_position[l] & {10{detail_select[l]}});
    end
  end

  logic [6:0] detail_tap;
  logic [6:0] detail_width;
  logic [9:0] detail_position;
  logic [1:0] detail_flags;

  always_ff @(posedge rx_sclk or negedge rst_n)
    if (!rst_n) begin
      detail_tap      <= '0;
      detail_width    <= '0;
      detail_position <= '0;
      detail_flags    <= '0;
    end else begin
      detail_tap      <= tap_pick;
      detail_width    <= width_pick;
      detail_position <= position_pick;
      detail_flags    <= {(narrow & detail_select) != '0, (limit & detail_select) != '0};
    end

  always_ff @(posedge rx_sclk or negedge rst_n)
    if (!rst_n) begin
      pending_sync         <= 1'b0;
      pending_sync_good    <= 1'b0;
      pending_sync_type    <= RECORD_IDLE;
      pending_sync_fail    <= '0;
      pending_end          <= 1'b0;
      pending_end_good     <= 1'b0;
      pending_end_fail     <= '0;
      pending_overflow     <= 1'b0;
      pending_deskew_fault <= 1'b0;
      status               <= '0;
      status_toggle        <= 1'b0;
      status_timer         <= '0;
      refresh              <= 1'b0;
      detail_lane          <= '0;
      detail_select        <= LANES'(1);
    end else begin
      status_timer <= status_timer + 1'b1;
      refresh      <= status_timer == $clog2(STATUS_INTERVAL)'(STATUS_INTERVAL - 2);

      if (refresh) begin
        status_toggle <= !status_toggle;
        detail_lane   <= detail_lane == 4'(LANES - 1) ? 4'd0 : detail_lane + 4'd1;
        detail_select <= {detail_select[LANES-2:0], detail_select[LANES-1]};

        status.taps_ready       <= taps_ready;
        status.searching        <= searching;
        // the failed lanes are complete once the search has ended
        status.search_failed    <= !searching && failed != '0;
        status.failed_lanes     <= searching ? '0 : failed;
        status.locked           <= locked;
        status.aligned          <= aligned;
        status.armed            <= armed;
        status.sync_seen        <= pending_sync || sync_event;
        status.sync_good        <= sync_event ? sync_good : pending_sync_good;
        status.sync_record_type <= sync_event ? sync_record_type : pending_sync_type;
        status.sync_lane_fail   <= sync_event ? sync_lane_fail : pending_sync_fail;
        status.end_seen         <= pending_end || end_event;
        status.end_good         <= end_event ? end_good : pending_end_good;
        status.end_lane_fail    <= end_event ? end_lane_fail : pending_end_fail;
        status.overflow         <= pending_overflow || overflow;
        status.deskew_fault     <= pending_deskew_fault || deskew_fault;
        status.detail_lane      <= detail_lane;
        status.detail_tap       <= detail_tap;
        status.detail_width     <= detail_width;
        status.detail_position  <= detail_position;
        status.detail_narrow    <= detail_flags[1];
        status.detail_limit     <= detail_flags[0];

        pending_sync         <= 1'b0;
        pending_end          <= 1'b0;
        pending_overflow     <= 1'b0;
        pending_deskew_fault <= 1'b0;
      end else begin
        if (sync_event) begin
          pending_sync      <= 1'b1;
          pending_sync_good <= sync_good;
          pending_sync_type <= sync_record_type;
          pending_sync_fail <= sync_lane_fail;
        end
        if (end_event) begin
          pending_end      <= 1'b1;
          pending_end_good <= end_good;
          pending_end_fail <= end_lane_fail;
        end
        if (overflow)
          pending_overflow <= 1'b1;
        if (deskew_fault)
          pending_deskew_fault <= 1'b1;
      end
    end

endmodule
