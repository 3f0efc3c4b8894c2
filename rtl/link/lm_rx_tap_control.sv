module lm_rx_tap_control
  import lm_link_pkg::*;
#(
  parameter int TAPS           = 128,
  parameter int LOAD_CYCLES    = 4,
  parameter int STEP_CYCLES    = 4,
  parameter int SETTLE_CYCLES  = 16,
  parameter int JUDGE_CYCLES   = 704,
  parameter int RUN_CYCLES     = 64,
  parameter int MIN_WIDTH      = 8,
  parameter int TRACK_MARGIN   = 4,
  parameter int TRACK_PERIODS  = 1,
  parameter int TRACK_PATIENCE = 2,
  parameter int PROBE_SETTLE   = 8,
  parameter int PROBE_JUDGE    = 16,
  parameter int PROBE_TAIL     = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             keep_rst_n,

  input  logic             full_search,
  input  logic             track_enable,

  input  logic [LANES-1:0] idle_match,
  input  logic [LANES-1:0] locked,
  input  logic [LANES-1:0] word_strobe,
  input  logic [LANES-1:0] period_start,
  input  logic [LANES-1:0] tail_fits,
  output logic [8:0]       tail_limit,

  output logic [LANES-1:0] delay_loadn,
  output logic [LANES-1:0] delay_move,
  output logic [LANES-1:0] delay_direction,
  input  logic [LANES-1:0] delay_cflag,

  output logic             ready,
  output logic             searching,
  output logic [LANES-1:0] failed,
  output logic [LANES-1:0] narrow,
  output logic [LANES-1:0] limit,
  output logic [6:0]       tap [LANES],
  output logic [6:0]       width [LANES]
);

  localparam int TIMER_WIDTH = $clog2(JUDGE_CYCLES + 1);
  localparam int STEP_WIDTH  = $clog2(STEP_CYCLES);
  localparam logic [6:0] LAST_TAP = 7'(TAPS - 1);

  // sequencer states, one flop each
  localparam int S_START        = 0;
  localparam int S_LOAD         = 1;
  localparam int S_STEP         = 2;
  localparam int S_SETTLE       = 3;
  localparam int S_JUDGE        = 4;
  localparam int S_FINISH       = 5;
  localparam int S_CHOOSE       = 6;
  localparam int S_FAILED       = 7;
  localparam int S_READY        = 8;
  localparam int S_PROBE_SETTLE = 9;
  localparam int S_PROBE_JUDGE  = 10;
  localparam int S_PROBE_END    = 11;
  localparam int STATES         = 12;

  function automatic logic [STATES-1:0] state_code(input int index);
    return STATES'(1) << index;
  endfunction

  logic [STATES-1:0]      state;
  logic [STATES-1:0]      after_step;
  logic [TIMER_WIDTH-1:0] timer;
  logic [6:0]             position;
  logic [7:0]             steps_left;
  logic                   step_up;
  logic [STEP_WIDTH-1:0]  step_timer;
  logic                   reloading;
  logic [LANES-1:0]       step_mask;

  // verdicts and window records
  typedef struct packed {
    logic [6:0] window_start;
    logic [7:0] window_length;
    logic [6:0] inner_start;
    logic [7:0] inner_length;
    logic [6:0] any_start;
    logic [7:0] any_length;
  } windows_t;

  logic [6:0]       run [LANES];
  logic [LANES-1:0] tap_good;
  windows_t         windows [LANES];
  logic [3:0]       lane_index;
  windows_t         stored;
  windows_t         record;
  windows_t         updated;

  // kept tap writes
  logic [LANES-1:0] tap_write;

  // tracking
  logic [3:0]       track_lane;
  logic [LANES-1:0] track_select;
  logic             probe_late;
  logic [LANES-1:0] late_ok;
  logic             probe_bad;
  logic [3:0]       periods_since;

  logic       selected_idle;
  logic       selected_locked;
  logic       selected_period;
  logic       probe_window;
  logic       probe_result;

  // selected lane, a cycle late
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      selected_idle   <= 1'b0;
      selected_locked <= 1'b0;
      selected_period <= 1'b0;
    end else begin
      selected_idle   <= idle_match[track_lane];
      selected_locked <= locked[track_lane];
      selected_period <= period_start[track_lane];
    end

  assign probe_window    = (state[S_STEP] && after_step[S_PROBE_SETTLE]) ||
                           state[S_PROBE_SETTLE] || state[S_PROBE_JUDGE];
  assign probe_result    = !probe_bad && selected_idle && selected_locked;

  // probe geometry
  logic [6:0]  probe_distance;
  logic        late_in_range;
  logic        early_in_range;
  logic        lane_ready;
  logic [6:0]  selected_tap;
  logic [6:0]  selected_width;
  logic [7:0]  late_reach;
  logic [7:0]  distance_raw;

  // a lane's tail holds the probe up to the word index in tail_limit, negative when it never does
  localparam int PROBE_FIXED = PROBE_SETTLE + PROBE_JUDGE + PROBE_TAIL + 8;

  // step counts and taps of the tracking decision, ready before the probe ends
  logic       distance_one;
  logic       distance_two;
  logic [7:0] distance_less;
  logic [7:0] distance_more;
  logic       tap_bottom;
  logic       tap_top;
  logic [6:0] tap_less;
  logic [6:0] tap_more;
  logic       selected_late_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      selected_tap     <= '0;
      selected_width   <= '0;
      late_reach       <= '0;
      distance_raw     <= '0;
      probe_distance   <= '0;
      tail_limit       <= '0;
      late_in_range    <= 1'b0;
      early_in_range   <= 1'b0;
      distance_one     <= 1'b0;
      distance_two     <= 1'b0;
      distance_less    <= '0;
      distance_more    <= '0;
      tap_bottom       <= 1'b0;
      tap_top          <= 1'b0;
      tap_less         <= '0;
      tap_more         <= '0;
      selected_late_ok <= 1'b0;
    end else begin
      selected_tap     <= tap[track_lane];
      selected_width   <= width[track_lane];
      distance_raw     <= {2'b00, selected_width[6:1]} - 8'(TRACK_MARGIN);
      probe_distance   <= distance_raw[7] ? 7'd0 : distance_raw[6:0];
      tail_limit       <= 9'(PERIOD_WORDS - 1) -
                          9'((12'(probe_distance) * 12'(2 * STEP_CYCLES) + 12'(PROBE_FIXED + 3)) >> 2);
      late_reach       <= {1'b0, selected_tap} + {1'b0, probe_distance};
      late_in_range    <= late_reach <= {1'b0, LAST_TAP};
      early_in_range   <= selected_tap >= probe_distance;
      distance_one     <= probe_distance == 7'd1;
      distance_two     <= probe_distance == 7'd2;
      distance_less    <= {1'b0, probe_distance} - 8'd1;
      distance_more    <= {1'b0, probe_distance} + 8'd1;
      tap_bottom       <= selected_tap == 7'd0;
      tap_top          <= selected_tap == LAST_TAP;
      tap_less         <= selected_tap - 7'd1;
      tap_more         <= selected_tap + 7'd1;
      selected_late_ok <= late_ok[track_lane];
    end

  // the tracked lane is locked and a word of its tail, with room for the probe, has just come
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lane_ready <= 1'b0;
    else
      lane_ready <= (locked & word_strobe & tail_fits & track_select) != '0;

  logic launch;
  logic give_up;
  logic probe_allowed;
  logic patience_spent;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      probe_allowed  <= 1'b0;
      patience_spent <= 1'b0;
    end else begin
      probe_allowed  <= track_enable && periods_since >= 4'(TRACK_PERIODS) && probe_distance != '0 &&
                        (probe_late ? late_in_range : early_in_range);
      patience_spent <= periods_since >= 4'(TRACK_PERIODS + TRACK_PATIENCE);
    end

  assign launch  = probe_allowed && lane_ready;
  assign give_up = selected_period && patience_spent;

  // per-lane verdicts
  for (genvar l = 0; l < LANES; l++) begin : g_verdict
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        run[l]      <= '0;
        tap_good[l] <= 1'b0;
      end else if (state[S_SETTLE]) begin
        run[l]      <= '0;
        tap_good[l] <= 1'b0;
      end else if (state[S_JUDGE]) begin
        // a tap is good when the window holds RUN_CYCLES clean idle cycles in a row
        if (idle_match[l]) begin
          if (run[l] != '1)
            run[l] <= run[l] + 7'd1;
          if (run[l] == 7'(RUN_CYCLES - 1))
            tap_good[l] <= 1'b1;
        end else
          run[l] <= '0;
      end
  end

  // window bookkeeping, three steps a lane
  logic [1:0] finish_step;
  logic       good;
  logic       closes;
  logic [7:0] closing_length;
  logic [6:0] closing_start;
  logic       closing_inner;
  logic       beats_any;
  logic       beats_inner;
  logic       position_last;
  logic       position_zero;
  logic       record_empty;
  logic       record_start_zero;

  assign stored = windows[lane_index];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record         <= '0;
      good           <= 1'b0;
      closes         <= 1'b0;
      closing_length <= '0;
      closing_start  <= '0;
      closing_inner  <= 1'b0;
      beats_any         <= 1'b0;
      beats_inner       <= 1'b0;
      position_last     <= 1'b0;
      position_zero     <= 1'b0;
      record_empty      <= 1'b0;
      record_start_zero <= 1'b0;
    end else begin
      position_last <= position == LAST_TAP;
      position_zero <= position == 7'd0;

      if (finish_step == 2'd0) begin
        record <= stored;
        if (position_zero) begin
          record.window_length <= '0;
          record.inner_length  <= '0;
          record.any_length    <= '0;
        end
        record_empty      <= position_zero || stored.window_length == '0;
        record_start_zero <= stored.window_start == '0;
        good              <= tap_good[lane_index];
      end
      // a window grown by this tap beats a record it equalled before
      if (finish_step == 2'd1) begin
        closes         <= !good || position_last;
        closing_length <= good ? record.window_length + 8'd1 : record.window_length;
        closing_start  <= good && record_empty ? position : record.window_start;
        closing_inner  <= !(good && position_last) && (good && record_empty ? !position_zero : !record_start_zero);
        beats_any      <= good ? record.window_length >= record.any_length
                               : record.window_length > record.any_length;
        beats_inner    <= good ? record.window_length >= record.inner_length
                               : record.window_length > record.inner_length;
      end
    end

  always_comb begin
    updated = record;
    if (closes) begin
      updated.window_length = '0;
      if (beats_any) begin
        updated.any_length = closing_length;
        updated.any_start  = closing_start;
      end
      if (closing_inner && beats_inner) begin
        updated.inner_length = closing_length;
        updated.inner_start  = closing_start;
      end
    end else begin
      if (record_empty)
        updated.window_start = position;
      updated.window_length = closing_length;
    end
  end

  always_ff @(posedge clk)
    if (state[S_FINISH] && finish_step == 2'd2)
      windows[lane_index] <= updated;

  // widest window and its centre
  logic [6:0] chosen_tap;
  logic [6:0] chosen_width;
  logic       chosen_fails;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chosen_tap   <= '0;
      chosen_width <= '0;
      chosen_fails <= 1'b0;
    end else if (finish_step == 2'd1) begin
      chosen_fails <= record.inner_length < 8'(MIN_WIDTH) && record.any_length < 8'(MIN_WIDTH);
      if (record.inner_length >= 8'(MIN_WIDTH)) begin
        chosen_tap   <= record.inner_start + record.inner_length[7:1];
        chosen_width <= record.inner_length[6:0];
      end else begin
        chosen_tap   <= record.any_start + record.any_length[7:1];
        chosen_width <= record.any_length[7] ? LAST_TAP : record.any_length[6:0];
      end
    end

  logic [6:0] tracked_tap;

  for (genvar l = 0; l < LANES; l++) begin : g_kept
    always_ff @(posedge clk or negedge keep_rst_n)
      if (!keep_rst_n) begin
        tap[l]   <= '0;
        width[l] <= '0;
      end else if (state[S_CHOOSE] && finish_step == 2'd2 && lane_index == 4'(l) && !chosen_fails) begin
        tap[l]   <= chosen_tap;
        width[l] <= chosen_width;
      end else if (tap_write[l])
        tap[l] <= tracked_tap;
  end

  // sequencer events
  logic                   timer_done;
  logic [TIMER_WIDTH-1:0] after_timer;
  logic                   after_timer_zero;
  logic                   last_step;
  logic                   any_failed;
  logic                   bookkeeping_last;

  logic step_end;
  logic load_done;
  logic reload_start;
  logic search_start;
  logic step_done;
  logic steps_over;
  logic settle_done;
  logic judge_start;
  logic tracking_start;
  logic judge_done;
  logic finish_final;
  logic another_tap;
  logic search_done;
  logic choose_final;
  logic launch_now;
  logic give_up_now;
  logic probe_settled;
  logic probe_judged;
  logic probe_ended;
  logic move_less;
  logic move_more;
  logic mark_narrow;

  assign step_end       = step_timer == STEP_WIDTH'(STEP_CYCLES - 1);
  assign load_done      = state[S_LOAD] && timer_done;
  assign reload_start   = load_done && !searching;
  assign search_start   = load_done && searching;
  assign step_done      = state[S_STEP] && step_end;
  assign steps_over     = step_done && last_step;
  assign settle_done    = state[S_SETTLE] && timer_done;
  assign judge_start    = settle_done && searching;
  assign tracking_start = settle_done && !searching;
  assign judge_done     = state[S_JUDGE] && timer_done;
  assign finish_final   = state[S_FINISH] && bookkeeping_last;
  assign another_tap    = finish_final && !position_last;
  assign search_done    = finish_final && position_last;
  assign choose_final   = state[S_CHOOSE] && bookkeeping_last;
  assign launch_now     = state[S_READY] && launch;
  assign give_up_now    = state[S_READY] && !launch && give_up;
  assign probe_settled  = state[S_PROBE_SETTLE] && timer_done;
  assign probe_judged   = state[S_PROBE_JUDGE] && timer_done;
  assign probe_ended    = state[S_PROBE_END] && timer_done;

  // the early probe closes a round and may move the data tap one step on the way back
  assign move_less   = !probe_late && !selected_late_ok && probe_result && !tap_bottom;
  assign move_more   = !probe_late && selected_late_ok && !probe_result && !tap_top;
  assign mark_narrow = !probe_late && !selected_late_ok && !probe_result;

  // state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      state <= state_code(S_START);
    else begin
      state[S_START]        <= 1'b0;
      state[S_LOAD]         <= state[S_START] || (choose_final && !any_failed && !chosen_fails) ||
                               (state[S_LOAD] && !timer_done);
      state[S_STEP]         <= reload_start || another_tap || launch_now || probe_judged ||
                               (state[S_STEP] && !steps_over);
      state[S_SETTLE]       <= search_start || (steps_over && after_step[S_SETTLE]) ||
                               (state[S_SETTLE] && !timer_done);
      state[S_JUDGE]        <= judge_start || (state[S_JUDGE] && !timer_done);
      state[S_FINISH]       <= judge_done || (state[S_FINISH] && !bookkeeping_last);
      state[S_CHOOSE]       <= search_done || (state[S_CHOOSE] && !bookkeeping_last);
      state[S_FAILED]       <= (choose_final && (any_failed || chosen_fails)) || state[S_FAILED];
      state[S_READY]        <= tracking_start || probe_ended || (state[S_READY] && !launch);
      state[S_PROBE_SETTLE] <= (steps_over && after_step[S_PROBE_SETTLE]) ||
                               (state[S_PROBE_SETTLE] && !timer_done);
      state[S_PROBE_JUDGE]  <= probe_settled || (state[S_PROBE_JUDGE] && !timer_done);
      state[S_PROBE_END]    <= (steps_over && after_step[S_PROBE_END]) || (state[S_PROBE_END] && !timer_done);
    end

  // timer, done in the cycle it reaches zero
  logic timer_reload;

  assign timer_reload = state[S_START] || load_done || steps_over || judge_start || choose_final ||
                        probe_settled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timer      <= '0;
      timer_done <= 1'b0;
    end else if (timer_reload) begin
      timer <= ({TIMER_WIDTH{state[S_START] || choose_final}} & TIMER_WIDTH'(LOAD_CYCLES - 1)) |
               ({TIMER_WIDTH{load_done}} & TIMER_WIDTH'(SETTLE_CYCLES - 1)) |
               ({TIMER_WIDTH{steps_over}} & after_timer) |
               ({TIMER_WIDTH{judge_start}} & TIMER_WIDTH'(JUDGE_CYCLES - 1)) |
               ({TIMER_WIDTH{probe_settled}} & TIMER_WIDTH'(PROBE_JUDGE - 1));
      timer_done <= steps_over && after_timer_zero;
    end else if (!timer_done) begin
      timer      <= timer - 1'b1;
      timer_done <= timer == TIMER_WIDTH'(1);
    end

  // step engine
  logic steps_load;

  assign steps_load = reload_start || step_done || another_tap || launch_now || probe_judged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position         <= '0;
      steps_left       <= '0;
      last_step        <= 1'b0;
      step_up          <= 1'b1;
      step_timer       <= '0;
      step_mask        <= '0;
      reloading        <= 1'b0;
      after_step       <= state_code(S_SETTLE);
      after_timer      <= '0;
      after_timer_zero <= 1'b0;
    end else begin
      step_timer <= state[S_STEP] && !step_end ? step_timer + 1'b1 : '0;

      if (state[S_LOAD])
        position <= '0;
      else if (step_done)
        position <= step_up ? position + 7'd1 : position - 7'd1;

      if (steps_load) begin
        steps_left <= ({8{reload_start}} & 8'(TAPS - 1)) |
                      ({8{step_done}} & (steps_left - 8'd1)) |
                      ({8{another_tap}} & 8'd1) |
                      ({8{launch_now || (probe_judged && !move_less && !move_more)}} & {1'b0, probe_distance}) |
                      ({8{probe_judged && move_less}} & distance_less) |
                      ({8{probe_judged && move_more}} & distance_more);
        last_step  <= (step_done && steps_left == 8'd2) || another_tap ||
                      ((launch_now || (probe_judged && !move_less && !move_more)) && distance_one) ||
                      (probe_judged && move_less && distance_two);
      end

      if (load_done)
        step_up <= 1'b1;
      else if (launch_now)
        step_up <= probe_late;
      else if (probe_judged)
        step_up <= !probe_late;

      if (load_done)
        step_mask <= '1;
      else if (launch_now)
        step_mask <= track_select;

      if (reload_start)
        reloading <= 1'b1;
      else if (tracking_start)
        reloading <= 1'b0;

      // where a run of steps ends
      if (reload_start || another_tap) begin
        after_step       <= state_code(S_SETTLE);
        after_timer      <= TIMER_WIDTH'(SETTLE_CYCLES - 1);
        after_timer_zero <= SETTLE_CYCLES == 1;
      end else if (launch_now) begin
        after_step       <= state_code(S_PROBE_SETTLE);
        after_timer      <= TIMER_WIDTH'(PROBE_SETTLE - 1);
        after_timer_zero <= PROBE_SETTLE == 1;
      end else if (probe_judged) begin
        after_step       <= state_code(S_PROBE_END);
        after_timer      <= TIMER_WIDTH'(PROBE_TAIL - 1);
        after_timer_zero <= PROBE_TAIL == 1;
      end
    end

  // search bookkeeping, three steps a lane
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      searching        <= 1'b0;
      lane_index       <= '0;
      finish_step      <= '0;
      bookkeeping_last <= 1'b0;
      failed           <= '0;
      any_failed       <= 1'b0;
    end else begin
      any_failed       <= failed != '0;
      bookkeeping_last <= finish_step == 2'd1 && lane_index == 4'(LANES - 1);

      if (state[S_START])
        searching <= full_search;
      else if (choose_final)
        searching <= 1'b0;

      if (state[S_FINISH] || state[S_CHOOSE]) begin
        finish_step <= finish_step == 2'd2 ? 2'd0 : finish_step + 2'd1;
        if (finish_step == 2'd2)
          lane_index <= lane_index == 4'(LANES - 1) ? 4'd0 : lane_index + 4'd1;
      end

      if (state[S_CHOOSE] && finish_step == 2'd2 && chosen_fails)
        failed[lane_index] <= 1'b1;
    end

  // tracking
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      narrow        <= '0;
      limit         <= '0;
      track_lane    <= '0;
      track_select  <= LANES'(1);
      probe_late    <= 1'b1;
      late_ok       <= '1;
      probe_bad     <= 1'b0;
      periods_since <= '0;
      tap_write     <= '0;
      tracked_tap   <= '0;
    end else begin
      if (ready)
        limit <= limit | delay_cflag;

      if (launch_now)
        probe_bad <= 1'b0;
      else if (probe_window && (!selected_idle || !selected_locked))
        probe_bad <= 1'b1;

      if (tracking_start || give_up_now || probe_ended)
        periods_since <= '0;
      else if (selected_period && periods_since != '1)
        periods_since <= periods_since + 4'd1;

      if (give_up_now || (probe_ended && !probe_late)) begin
        track_lane   <= track_lane == 4'(LANES - 1) ? 4'd0 : track_lane + 4'd1;
        track_select <= {track_select[LANES-2:0], track_select[LANES-1]};
      end

      if (give_up_now)
        probe_late <= 1'b1;
      else if (probe_ended)
        probe_late <= !probe_late;

      if (probe_judged && probe_late)
        late_ok <= (late_ok & ~track_select) | (track_select & {LANES{probe_result}});

      if (probe_judged && mark_narrow)
        narrow <= narrow | track_select;

      tap_write <= probe_judged && (move_less || move_more) ? track_select : '0;
      if (probe_judged && move_less)
        tracked_tap <= tap_less;
      else if (probe_judged && move_more)
        tracked_tap <= tap_more;
    end

  // delay line controls
  logic step_high;

  assign step_high = state[S_STEP] && step_timer < STEP_WIDTH'(STEP_CYCLES / 2);

  always_comb
    for (int l = 0; l < LANES; l++) begin
      delay_loadn[l]     = !state[S_LOAD];
      delay_move[l]      = step_high && (reloading ? position < tap[l] : step_mask[l]);
      delay_direction[l] = !step_up;
    end

  // ready to every lane
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= state[S_READY] || state[S_PROBE_SETTLE] || state[S_PROBE_JUDGE] ||
               state[S_PROBE_END] || (state[S_STEP] && !after_step[S_SETTLE]);

endmodule
