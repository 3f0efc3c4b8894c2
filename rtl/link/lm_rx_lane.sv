module lm_rx_lane
  import lm_link_pkg::*;
#(
  parameter bit DECISION       = 1'b0,
  parameter int LOCK_SIGHTINGS = 3,
  parameter int LOSS_MISSES    = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] nibble,
  input  logic       hunt_enable,
  input  logic [9:0] period_count,
  input  logic [8:0] tail_limit,

  output logic       idle_match,
  output logic       locked,
  output logic [9:0] sync_position,

  output logic       word_strobe,
  output logic [7:0] tail_words,
  output logic       tail_fits,
  output logic       period_start,

  output logic       word_valid,
  output lane_word_t word_out
);

  localparam int PAYLOAD = DECISION ? DECISION_WORDS : SAMPLE_WORDS;

  typedef enum logic [1:0] {HUNT, CONFIRM, LOCKED} state_t;

  state_t      state;
  logic [18:0] history;
  logic [3:0]  nibble_previous;
  logic [1:0]  offset;
  logic [1:0]  phase;
  logic [7:0]  index;
  logic [2:0]  sightings;
  logic [2:0]  misses;

  // bit stream
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      history         <= '0;
      nibble_previous <= '0;
      idle_match      <= 1'b0;
    end else begin
      history         <= {history[14:0], nibble};
      nibble_previous <= nibble;
      idle_match      <= nibble == ~nibble_previous && idle_nibble(nibble);
    end

  // candidates at four bit offsets
  logic [3:0] candidate;
  logic [1:0] candidate_offset;
  logic [3:0] sync_at;
  logic [3:0] idle_at;
  logic [3:0] idle_before [4];

  // the idle word before a sync word ended four cycles earlier, so its compare is delayed, not repeated
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int o = 0; o < 4; o++)
        idle_before[o] <= '0;
    else
      for (int o = 0; o < 4; o++)
        idle_before[o] <= {idle_before[o][2:0], idle_at[o]};

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      sync_at[o]   = sync_valid(history[o +: 16]);
      idle_at[o]   = history[o +: 16] == IDLE_WORD;
      candidate[o] = idle_before[o][3] && sync_at[o];
    end
    candidate_offset = '0;
    for (int o = 3; o >= 0; o--)
      if (candidate[o])
        candidate_offset = 2'(o);
  end

  logic [3:0] candidate_q;
  logic [1:0] candidate_offset_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      candidate_q        <= '0;
      candidate_offset_q <= '0;
    end else begin
      candidate_q        <= candidate;
      candidate_offset_q <= candidate_offset;
    end

  // word boundary
  logic        boundary;
  logic [7:0]  next_index;
  logic [15:0] word_now;

  // The bits of each cycle are aligned as they arrive, so only the newest nibble needs the offset
  // select. After a new offset the older three nibbles are stale for three cycles, which is long
  // before the next sync slot is checked.
  logic [3:0]  aligned_nibble;
  logic [11:0] aligned;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      aligned <= '0;
    else
      aligned <= {aligned[7:0], aligned_nibble};

  assign aligned_nibble = history[{3'd0, offset} +: 4];
  assign boundary       = state != HUNT && phase == 2'd0;
  assign next_index     = index == 8'(PERIOD_WORDS - 1) ? 8'd0 : index + 8'd1;
  assign word_now       = {aligned, aligned_nibble};

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && boundary && state == LOCKED && word_now != history[{3'd0, offset} +: 16])
      $error("lm_rx_lane: aligned word differs from the bit history");
`endif

  // registered word
  logic        word_q_valid;
  logic [15:0] word_q;
  logic [7:0]  index_q;
  logic        at_sync;
  logic        at_check;
  logic        past_check;
  logic        after_check;
  logic [7:0]  check_before;
  logic        word_sync;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_q_valid <= 1'b0;
      word_q       <= '0;
      index_q      <= '0;
      at_sync      <= 1'b0;
      at_check     <= 1'b0;
      after_check  <= 1'b0;
      past_check   <= 1'b0;
      word_sync    <= 1'b0;
    end else begin
      word_q_valid <= boundary;
      // position flags
      if (boundary) begin
        word_q      <= word_now;
        word_sync   <= sync_at[offset];
        index_q     <= next_index;
        at_sync     <= index == 8'(PERIOD_WORDS - 1);
        at_check    <= index == check_before;
        after_check <= at_check && index != 8'(PERIOD_WORDS - 1);
        past_check  <= (after_check || past_check) && index != 8'(PERIOD_WORDS - 1);
      end
    end

  logic sync_here;
  logic sync_seen;

  assign sync_here = word_q_valid && at_sync;
  assign sync_seen = word_sync;

  // alignment and lock
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= HUNT;
      offset    <= '0;
      phase     <= '0;
      index     <= '0;
      sightings <= '0;
      misses    <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (boundary)
        index <= next_index;

      case (state)
        HUNT:
          if (hunt_enable && candidate_q != '0) begin
            // the candidate is a cycle old, so the next word ends three cycles on
            offset    <= candidate_offset_q;
            phase     <= 2'd2;
            index     <= '0;
            sightings <= 3'd1;
            state     <= CONFIRM;
          end

        CONFIRM:
          if (!hunt_enable)
            state <= HUNT;
          else if (sync_here) begin
            if (sync_seen) begin
              sightings <= sightings + 3'd1;
              if (sightings + 3'd1 == 3'(LOCK_SIGHTINGS)) begin
                misses <= '0;
                state  <= LOCKED;
              end
            end else
              state <= HUNT;
          end

        LOCKED:
          if (!hunt_enable)
            state <= HUNT;
          else if (sync_here) begin
            if (sync_seen)
              misses <= '0;
            else if (misses + 3'd1 == 3'(LOSS_MISSES))
              state <= HUNT;
            else
              misses <= misses + 3'd1;
          end

        default:
          state <= HUNT;
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      locked <= 1'b0;
    else
      locked <= state == LOCKED;

  // crc, a nibble a cycle
  logic [15:0] crc;
  logic        record_open;
  logic        period_synced;
  logic [1:0]  crc_nibble;
  logic        crc_busy;

  function automatic logic [15:0] crc16_nibble(input logic [15:0] value, input logic [3:0] bits);
    logic [15:0] result;
    result = value;
    for (int i = 3; i >= 0; i--)
      result = {result[14:0], 1'b0} ^ (result[15] ^ bits[i] ? 16'h1021 : 16'h0000);
    return result;
  endfunction

  // one nibble step serves the sync word, the first nibble of a word and the three after it
  logic [15:0] crc_base;
  logic [3:0]  crc_bits;
  logic        crc_step;

  always_comb begin
    crc_base = word_q_valid && at_sync ? 16'hFFFF : crc;
    crc_bits = word_q_valid ? word_q[15:12] : word_q[4*crc_nibble +: 4];
    crc_step = word_q_valid ? at_sync || (record_open && !at_check) : crc_busy;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc           <= '1;
      check_before  <= '1;
      record_open   <= 1'b0;
      period_synced <= 1'b0;
      crc_nibble    <= '0;
      crc_busy      <= 1'b0;
    end else begin
      if (crc_step)
        crc <= crc16_nibble(crc_base, crc_bits);
      if (word_q_valid) begin
        crc_nibble <= 2'd2;
        if (at_sync) begin
          crc_busy      <= sync_seen;
          record_open   <= sync_seen;
          period_synced <= sync_seen;
          check_before  <= word_q[3:0] == 4'h8 ? 8'd0 : 8'(PAYLOAD);
        end else if (record_open && at_check) begin
          record_open <= 1'b0;
          crc_busy    <= 1'b0;
        end else if (record_open)
          crc_busy <= 1'b1;
      end else if (crc_busy) begin
        crc_nibble <= crc_nibble - 2'd1;
        if (crc_nibble == 2'd0)
          crc_busy <= 1'b0;
      end
    end

  // words out
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_out   <= '0;
    end else begin
      word_valid <= word_q_valid && state == LOCKED;
      if (word_q_valid) begin
        word_out.first      <= at_sync;
        word_out.sync_ok    <= at_sync && sync_seen;
        word_out.check      <= !at_sync && record_open && at_check;
        word_out.check_good <= word_q == crc;
        word_out.data       <= word_q;
      end
    end

  // The tap controller's limit reaches all nine lanes, so each lane compares against its own copy.
  // It changes only with the tracked lane, well before that lane can launch a probe.
  logic [8:0] limit_here;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      limit_here <= '0;
    else
      limit_here <= tail_limit;

  // idle tail and sync position
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_strobe   <= 1'b0;
      period_start  <= 1'b0;
      tail_words    <= '0;
      tail_fits     <= 1'b0;
      sync_position <= '0;
    end else begin
      word_strobe  <= word_q_valid && state == LOCKED;
      period_start <= sync_here && state == LOCKED;
      // tail_fits: the tail holds a probe of the length that tail_limit gives
      if (word_q_valid) begin
        if (state != LOCKED || at_sync) begin
          tail_words <= '0;
          tail_fits  <= 1'b0;
        end else if (period_synced && !record_open && past_check) begin
          tail_words <= 8'(PERIOD_WORDS - 1) - index_q;
          tail_fits  <= !limit_here[8] && index_q <= limit_here[7:0];
        end else begin
          tail_words <= '0;
          tail_fits  <= 1'b0;
        end
      end
      if (sync_here && state == LOCKED)
        sync_position <= period_count;
    end

endmodule
