module lm_link_supervisor
  import lm_link_pkg::*;
#(
  parameter int CLOCK_TIMEOUT     = 64,
  parameter int CLOCK_GOOD_EDGES  = 16,
  parameter int CHECK_CYCLES      = 64,
  parameter int CHECK_EDGES       = 8,
  parameter int EDGE_STEP_CYCLES  = 16,
  parameter int QUIET_CYCLES      = 16,
  parameter int FLUSH_CYCLES      = 8,
  parameter int SEARCH_TIMEOUT    = 312_500,
  parameter int RELOAD_TIMEOUT    = 7_500,
  parameter int FIRST_GOOD_TIMEOUT = 5_000,
  parameter int SILENCE_TIMEOUT   = 1_250,
  parameter int BUDGET_CYCLES     = 12_500
) (
  input  logic             clk,
  input  logic             rst_n,

  // rx domain control
  output logic             rx_arst_n,
  output logic             rx_keep_arst_n,
  output logic             rx_full_search,
  output logic             rx_epoch,
  output logic             rx_enable,
  output logic             rx_track_enable,
  output logic             rx_eclk_stop,
  output logic             rx_div_rst,

  // rx domain status
  input  logic             rx_heartbeat,
  input  logic             rx_status_toggle,
  input  rx_status_t       rx_status,

  // record writer and record fifo
  output logic             link_fault,
  input  logic             record_drained,
  output logic             record_fifo_flush,
  output logic             record_epoch,

  // register port
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_ack,
  output logic [31:0]      reg_read_data
);

  typedef enum logic [3:0] {
    S_COLD, S_WAIT_CLOCK, S_STOP, S_DIV_RESET, S_DIV_RELEASE, S_START_CLOCK, S_CHECK_CLOCK,
    S_RELEASE, S_ALIGN, S_FIRST_GOOD, S_UP, S_FAULT, S_DRAIN, S_FLUSH
  } state_t;

  localparam int STATES = 14;

  function automatic logic [STATES-1:0] state_code(input state_t index);
    return STATES'(1) << index;
  endfunction

  // the sequencer keeps one flop per state; state is its number, for the status register
  logic [STATES-1:0] at;
  state_t            state;

  always_comb begin
    state = S_COLD;
    for (int i = 0; i < STATES; i++)
      if (at[i])
        state = state_t'(i);
  end

  // heartbeat watch
  logic        heartbeat_sync;
  logic        heartbeat_previous;
  logic        heartbeat_edge;
  logic [7:0]  quiet;
  logic        clock_lost;

  lm_sync2 heartbeat_synchronizer (
    .clk      (clk),
    .arst_n   (rst_n),
    .async_in (rx_heartbeat),
    .sync_out (heartbeat_sync)
  );

  assign heartbeat_edge = heartbeat_sync != heartbeat_previous;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      heartbeat_previous <= 1'b0;
      quiet              <= '0;
      clock_lost         <= 1'b0;
    end else begin
      heartbeat_previous <= heartbeat_sync;
      clock_lost         <= quiet >= 8'(CLOCK_TIMEOUT - 1) && !heartbeat_edge;
      if (heartbeat_edge)
        quiet <= '0;
      else if (quiet != '1)
        quiet <= quiet + 8'd1;
    end

  // status capture
  logic       toggle_sync;
  logic       toggle_previous;
  logic       status_valid;
  rx_status_t status;

  lm_sync2 toggle_synchronizer (
    .clk      (clk),
    .arst_n   (rst_n),
    .async_in (rx_status_toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      status_valid    <= 1'b0;
      status          <= '0;
    end else begin
      toggle_previous <= toggle_sync;
      status_valid    <= toggle_sync != toggle_previous;
      if (toggle_sync != toggle_previous)
        status <= rx_status;
    end

  logic [LANES-1:0] end_lane_fail;
  assign end_lane_fail = status.end_lane_fail;

  // registers
  logic        retrain_request;
  logic        search_request;
  logic        clear_request;
  logic [3:0]  badsync_limit;
  logic [15:0] drain_timeout;

  logic [15:0] retrain_count;
  logic [23:0] last_retrain;
  logic [23:0] max_retrain;
  logic [23:0] startup_cycles;
  logic [15:0] clock_loss_count;
  logic [15:0] framing_loss_count;
  logic [15:0] budget_miss_count;
  logic [15:0] drain_timeout_count;
  logic [31:0] record_good_count;
  logic [31:0] record_bad_count;
  logic [15:0] badsync_count;
  logic [15:0] overflow_count;
  logic [15:0] lane_crc_errors [LANES];
  logic [31:0] lane_state [LANES];
  logic [LANES-1:0] failed_lanes;
  logic [LANES-1:0] failed_lanes_next;

  // sequencer
  logic [18:0] timer;
  logic [4:0]  edges;
  logic [23:0] retrain_timer;
  logic [23:0] bad_since;
  logic [3:0]  badsync_run;
  logic        need_search;
  logic        searched;
  logic        started;
  logic        record_is_idle;

  // Time-outs, step ends and limits are compared a cycle ahead of use. A flag set before a timer
  // restart is masked by timer_zero, which is set with every restart.
  logic timer_zero;
  logic silence_expired;
  logic first_good_expired;
  logic align_expired;
  logic drain_expired;
  logic badsync_limit_next;
  logic edge_step_near;
  logic check_near;
  logic quiet_near;
  logic flush_near;
  logic edge_step_done;
  logic check_done;
  logic quiet_done;
  logic flush_done;
  logic retrain_over_max;
  logic retrain_over_budget;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      silence_expired     <= 1'b0;
      first_good_expired  <= 1'b0;
      align_expired       <= 1'b0;
      drain_expired       <= 1'b0;
      badsync_limit_next  <= 1'b0;
      edge_step_near      <= 1'b0;
      check_near          <= 1'b0;
      quiet_near          <= 1'b0;
      flush_near          <= 1'b0;
      retrain_over_max    <= 1'b0;
      retrain_over_budget <= 1'b0;
    end else begin
      silence_expired     <= timer >= 19'(SILENCE_TIMEOUT - 1);
      first_good_expired  <= timer >= 19'(FIRST_GOOD_TIMEOUT - 1);
      align_expired       <= timer >= (searched ? 19'(SEARCH_TIMEOUT - 1) : 19'(RELOAD_TIMEOUT - 1));
      drain_expired       <= timer >= {3'b000, drain_timeout} - 19'd1;
      badsync_limit_next  <= badsync_run + 4'd1 >= badsync_limit;
      edge_step_near      <= timer == 19'(EDGE_STEP_CYCLES - 2);
      check_near          <= timer == 19'(CHECK_CYCLES - 2);
      quiet_near          <= timer == 19'(QUIET_CYCLES - 2);
      flush_near          <= timer == 19'(FLUSH_CYCLES - 2);
      // the retrain timer moves on by one before a first good record can use these
      retrain_over_max    <= clear_request || retrain_timer >= max_retrain;
      retrain_over_budget <= retrain_timer >= 24'(BUDGET_CYCLES);
    end

  // the timer equals N - 1 when it equalled N - 2 a cycle before and has not restarted since
  assign edge_step_done = edge_step_near && !timer_zero;
  assign check_done     = check_near && !timer_zero;
  assign quiet_done     = quiet_near && !timer_zero;
  assign flush_done     = flush_near && !timer_zero;

  function automatic logic [15:0] bump16(input logic [15:0] value);
    return value == '1 ? value : value + 16'd1;
  endfunction

  logic fault_now;
  logic fault_is_clock;

  always_comb begin
    fault_now      = 1'b0;
    fault_is_clock = 1'b0;
    if (at[S_FIRST_GOOD] || at[S_UP]) begin
      if (clock_lost) begin
        fault_now      = 1'b1;
        fault_is_clock = 1'b1;
      end else if (retrain_request)
        fault_now = 1'b1;
      else if (status_valid && (status.overflow || !status.aligned))
        fault_now = 1'b1;
      else if (status_valid && status.sync_seen && !status.sync_good && badsync_limit_next)
        fault_now = 1'b1;
      else if (at[S_UP] && silence_expired && !timer_zero)
        fault_now = 1'b1;
      else if (at[S_FIRST_GOOD] && first_good_expired && !timer_zero)
        fault_now = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      at                <= state_code(S_COLD);
      timer             <= '0;
      timer_zero        <= 1'b1;
      edges             <= '0;
      rx_arst_n         <= 1'b0;
      rx_keep_arst_n    <= 1'b0;
      rx_full_search    <= 1'b1;
      rx_epoch          <= 1'b0;
      rx_enable         <= 1'b0;
      rx_eclk_stop      <= 1'b0;
      rx_div_rst        <= 1'b1;
      link_fault        <= 1'b1;
      record_fifo_flush <= 1'b1;
      record_epoch      <= 1'b0;
      retrain_timer     <= '0;
      bad_since         <= '0;
      badsync_run       <= '0;
      need_search       <= 1'b1;
      searched          <= 1'b0;
      started           <= 1'b0;
      record_is_idle    <= 1'b1;
      retrain_count       <= '0;
      last_retrain        <= '0;
      max_retrain         <= '0;
      startup_cycles      <= '0;
      clock_loss_count    <= '0;
      framing_loss_count  <= '0;
      budget_miss_count   <= '0;
      drain_timeout_count <= '0;
      record_good_count   <= '0;
      record_bad_count    <= '0;
      badsync_count       <= '0;
      overflow_count      <= '0;
      for (int l = 0; l < LANES; l++)
        lane_state[l] <= '0;
    end else begin
      timer          <= timer == '1 ? timer : timer + 19'd1;
      timer_zero     <= 1'b0;
      rx_keep_arst_n <= 1'b1;
      if (retrain_timer != '1)
        retrain_timer <= retrain_timer + 24'd1;

      // The rx reset clears the status word and toggle, and the word that this makes the supervisor
      // take is not a lane's report, so lane details are taken only while rx is out of reset.
      if (status_valid && rx_arst_n)
        lane_state[status.detail_lane] <= {1'b0, status.detail_limit, 1'b0, status.detail_narrow, 2'b00,
                                           status.detail_position, 1'b0, status.detail_width, 1'b0,
                                           status.detail_tap};

      // period result counters
      if (status_valid) begin
        if (rx_enable && status.sync_seen) begin
          record_is_idle <= status.sync_record_type == RECORD_IDLE;
          if (!status.sync_good)
            badsync_count <= bump16(badsync_count);
        end
        if (rx_enable && status.end_seen) begin
          if (status.end_good && !(status.sync_seen ? status.sync_record_type == RECORD_IDLE
                                                    : record_is_idle))
            record_good_count <= record_good_count + 32'd1;
          if (!status.end_good)
            record_bad_count <= record_bad_count + 32'd1;
        end
        if (rx_enable && status.overflow)
          overflow_count <= bump16(overflow_count);
      end

      // lost framing timer
      if (status_valid && status.sync_seen && rx_enable) begin
        if (status.sync_good) begin
          badsync_run <= '0;
          bad_since   <= '0;
        end else begin
          badsync_run <= badsync_run == '1 ? badsync_run : badsync_run + 4'd1;
          if (badsync_run == '0)
            bad_since <= '0;
        end
      end
      if (badsync_run != '0 && bad_since != '1)
        bad_since <= bad_since + 24'd1;

      if (clear_request) begin
        retrain_count       <= '0;
        last_retrain        <= '0;
        max_retrain         <= '0;
        clock_loss_count    <= '0;
        framing_loss_count  <= '0;
        budget_miss_count   <= '0;
        drain_timeout_count <= '0;
        record_good_count   <= '0;
        record_bad_count    <= '0;
        badsync_count       <= '0;
        overflow_count      <= '0;
      end

      if (at[S_COLD]) begin
        retrain_timer <= '0;
        timer         <= '0;
        timer_zero    <= 1'b1;
        at            <= state_code(S_FLUSH);
      end

      // the divider runs free here, so the heartbeat shows whether the forwarded clock is back
      if (at[S_WAIT_CLOCK]) begin
        rx_eclk_stop <= 1'b0;
        rx_div_rst   <= 1'b0;
        if (clock_lost)
          edges <= '0;
        else if (heartbeat_edge && edges != '1)
          edges <= edges + 5'd1;
        if (edges >= 5'(CLOCK_GOOD_EDGES)) begin
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_STOP);
        end
      end

      // edge clock restart
      if (at[S_STOP]) begin
        rx_eclk_stop <= 1'b1;
        if (edge_step_done) begin
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_DIV_RESET);
        end
      end

      if (at[S_DIV_RESET]) begin
        rx_div_rst <= 1'b1;
        if (edge_step_done) begin
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_DIV_RELEASE);
        end
      end

      if (at[S_DIV_RELEASE]) begin
        rx_div_rst <= 1'b0;
        if (edge_step_done) begin
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_START_CLOCK);
        end
      end

      if (at[S_START_CLOCK]) begin
        rx_eclk_stop <= 1'b0;
        if (edge_step_done) begin
          timer      <= '0;
          timer_zero <= 1'b1;
          edges      <= '0;
          at         <= state_code(S_CHECK_CLOCK);
        end
      end

      if (at[S_CHECK_CLOCK]) begin
        if (heartbeat_edge && edges != '1)
          edges <= edges + 5'd1;
        if (check_done) begin
          timer      <= '0;
          timer_zero <= 1'b1;
          if (edges >= 5'(CHECK_EDGES) && !clock_lost) begin
            rx_full_search <= need_search;
            searched       <= need_search;
            at             <= state_code(S_RELEASE);
          end else begin
            edges <= '0;
            at    <= state_code(S_WAIT_CLOCK);
          end
        end
      end

      if (at[S_RELEASE]) begin
        rx_arst_n  <= 1'b1;
        timer      <= '0;
        timer_zero <= 1'b1;
        at         <= state_code(S_ALIGN);
      end

      // alignment on rx_sclk
      if (at[S_ALIGN])
        if (clock_lost || (status_valid && status.search_failed) || (align_expired && !timer_zero)) begin
          if (!clock_lost)
            need_search <= 1'b1;
          rx_arst_n  <= 1'b0;
          timer      <= '0;
          timer_zero <= 1'b1;
          edges      <= '0;
          at         <= state_code(S_WAIT_CLOCK);
        end else if (status_valid && status.aligned && status.taps_ready) begin
          if (searched)
            need_search <= 1'b0;
          rx_enable   <= 1'b1;
          link_fault  <= 1'b0;
          badsync_run <= '0;
          timer       <= '0;
          timer_zero  <= 1'b1;
          at          <= state_code(S_FIRST_GOOD);
        end

      // A retrain that reaches no good record is repeated with a full search
      if (at[S_FIRST_GOOD])
        if (fault_now) begin
          if (!fault_is_clock)
            need_search <= 1'b1;
          link_fault <= 1'b1;
          rx_enable  <= 1'b0;
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_FAULT);
        end else if (status_valid && status.end_seen && status.end_good && status.armed) begin
          if (started) begin
            last_retrain <= retrain_timer;
            if (retrain_over_max)
              max_retrain <= retrain_timer;
            if (retrain_over_budget)
              budget_miss_count <= bump16(budget_miss_count);
          end else
            startup_cycles <= retrain_timer;
          started    <= 1'b1;
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_UP);
        end

      if (at[S_UP]) begin
        if (status_valid && status.sync_seen) begin
          timer      <= '0;
          timer_zero <= 1'b1;
        end
        if (fault_now) begin
          retrain_count <= bump16(retrain_count);
          if (fault_is_clock) begin
            clock_loss_count <= bump16(clock_loss_count);
            retrain_timer    <= 24'(quiet);
          end else begin
            framing_loss_count <= bump16(framing_loss_count);
            retrain_timer      <= badsync_run != '0 ? bad_since : '0;
          end
          link_fault <= 1'b1;
          rx_enable  <= 1'b0;
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_FAULT);
        end
      end

      // the framer stops at an entry boundary before the domain reset cuts in
      if (at[S_FAULT])
        if (quiet_done) begin
          rx_arst_n  <= 1'b0;
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_DRAIN);
        end

      if (at[S_DRAIN])
        if (record_drained || (drain_expired && !timer_zero)) begin
          if (!record_drained)
            drain_timeout_count <= bump16(drain_timeout_count);
          timer      <= '0;
          timer_zero <= 1'b1;
          at         <= state_code(S_FLUSH);
        end

      if (at[S_FLUSH]) begin
        record_fifo_flush <= 1'b1;
        if (flush_done) begin
          record_fifo_flush <= 1'b0;
          rx_epoch          <= !rx_epoch;
          record_epoch      <= !rx_epoch;
          edges             <= '0;
          timer             <= '0;
          timer_zero        <= 1'b1;
          at                <= state_code(S_WAIT_CLOCK);
        end
      end

      if (search_request)
        need_search <= 1'b1;
    end

  // The rx reset that follows a failed search clears the rx status, so the failed lanes are kept
  // here from that result until the next search gives its own.
  always_comb begin
    failed_lanes_next = failed_lanes;
    if (at[S_ALIGN] && status_valid) begin
      if (status.search_failed)
        failed_lanes_next = status.failed_lanes;
      else if (searched && status.taps_ready)
        failed_lanes_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      failed_lanes <= '0;
    else
      failed_lanes <= failed_lanes_next;

  // Lane crc errors are counted one lane a cycle through one incrementer. A failure waits at most
  // nine cycles, and the next status capture is at least 50 cycles away. A clear loads zero into all
  // nine at once. The counter of the next lane in turn is picked a cycle ahead, which is safe
  // because only the lane in turn is written, or all of them by a clear.
  logic [LANES-1:0] crc_turn;
  logic [LANES-1:0] crc_next;
  logic [LANES-1:0] crc_pending;
  logic [LANES-1:0] crc_failed;
  logic [15:0]      crc_upcoming;
  logic [15:0]      crc_count;
  logic [15:0]      crc_value;
  logic             crc_saturated;
  logic             crc_count_now;

  assign crc_failed = status_valid && rx_enable && status.end_seen ? end_lane_fail : '0;
  assign crc_next   = {crc_turn[LANES-2:0], crc_turn[LANES-1]};

  always_comb begin
    crc_upcoming = '0;
    for (int l = 0; l < LANES; l++)
      crc_upcoming = crc_upcoming | (lane_crc_errors[l] & {16{crc_next[l]}});
    crc_count_now = (crc_pending & crc_turn) != '0;
    crc_value     = clear_request ? '0 : crc_saturated ? crc_count : crc_count + 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_turn      <= LANES'(1);
      crc_pending   <= '0;
      crc_count     <= '0;
      crc_saturated <= 1'b0;
      for (int l = 0; l < LANES; l++)
        lane_crc_errors[l] <= '0;
    end else begin
      crc_turn      <= crc_next;
      crc_count     <= clear_request ? '0 : crc_upcoming;
      crc_saturated <= !clear_request && crc_upcoming == '1;
      for (int l = 0; l < LANES; l++)
        if (clear_request || (crc_turn[l] && crc_count_now))
          lane_crc_errors[l] <= crc_value;
      if (clear_request)
        crc_pending <= '0;
      else
        crc_pending <= (crc_pending & ~crc_turn) | crc_failed;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && (crc_pending & ~crc_turn & crc_failed) != '0)
      $error("lm_link_supervisor: lane crc failure arrived before the last one was counted");
`endif

  // register access
  logic [31:0] read_value;
  logic [31:0] status_word;

  // The bridge holds the access fields until the answer, so the port is registered on entry and
  // the request, decode and answer stay inside this unit. Reads are answered a cycle later.
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      access_request    <= 1'b0;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_write_data <= '0;
    end else begin
      access_request    <= reg_request;
      access_write      <= reg_write;
      access_address    <= reg_address;
      access_write_data <= reg_write_data;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      status_word <= '0;
    else
      status_word <= {10'd0, !clock_lost, link_fault, status.locked, need_search,
                      status.taps_ready, status.aligned, failed_lanes_next != '0,
                      status.searching, !rx_arst_n, at[S_UP], state};

  always_comb begin
    read_value = '0;
    case (access_address)
      8'h00: read_value = status_word;
      8'h01: read_value = {29'd0, rx_track_enable, 2'b00};
      8'h02: read_value = {28'd0, badsync_limit};
      8'h03: read_value = {16'd0, drain_timeout};
      8'h04: read_value = {16'd0, retrain_count};
      8'h05: read_value = {8'd0, last_retrain};
      8'h06: read_value = {8'd0, max_retrain};
      8'h07: read_value = {8'd0, startup_cycles};
      8'h08: read_value = {16'd0, clock_loss_count};
      8'h09: read_value = {16'd0, framing_loss_count};
      8'h0A: read_value = {16'd0, budget_miss_count};
      8'h0B: read_value = {16'd0, drain_timeout_count};
      8'h0C: read_value = record_good_count;
      8'h0D: read_value = record_bad_count;
      8'h0E: read_value = {16'd0, badsync_count};
      8'h0F: read_value = {16'd0, overflow_count};
      default:
        if (access_address[7:4] == 4'h1 && access_address[3:0] < 4'(LANES))
          read_value = {16'd0, lane_crc_errors[access_address[3:0]]};
        else if (access_address[7:4] == 4'h2 && access_address[3:0] < 4'(LANES))
          read_value = lane_state[access_address[3:0]] | {2'b00, failed_lanes[access_address[3:0]], 29'd0};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack         <= 1'b0;
      reg_read_data   <= '0;
      retrain_request <= 1'b0;
      search_request  <= 1'b0;
      clear_request   <= 1'b0;
      rx_track_enable <= 1'b1;
      badsync_limit   <= 4'd2;
      drain_timeout   <= 16'd4000;
    end else begin
      reg_ack         <= access_request;
      retrain_request <= 1'b0;
      search_request  <= 1'b0;
      clear_request   <= 1'b0;
      if (access_request) begin
        reg_read_data <= read_value;
        if (access_write)
          case (access_address)
            8'h01: begin
              retrain_request <= access_write_data[0];
              search_request  <= access_write_data[1];
              rx_track_enable <= access_write_data[2];
              clear_request   <= access_write_data[3];
            end
            8'h02: badsync_limit <= access_write_data[3:0] == '0 ? 4'd1 : access_write_data[3:0];
            8'h03: drain_timeout <= access_write_data[15:0];
            default: ;
          endcase
      end
    end

endmodule
