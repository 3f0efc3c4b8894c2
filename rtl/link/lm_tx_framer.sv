module lm_tx_framer
  import lm_link_pkg::*;
#(
  parameter int PREFILL_TONES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_in_reset,

  // weight fifo read side
  input  logic                   weight_valid,
  output logic                   weight_ready,
  input  logic [33:0]            weight_data,

  input  logic [1:0]             phase,
  output logic [16*TX_LANES-1:0] lane_words,

  output logic [15:0]            frames_sent,
  output logic [15:0]            frames_poisoned,
  output logic [15:0]            format_errors
);

  localparam int SLOTS      = 32;
  localparam int SLOT_LIMIT = SLOTS - 4;

  // start queue, two deep
  logic [31:0] start_queue [2];
  logic [1:0]  start_count;
  logic        start_push;
  logic        start_pop;

  // input queue
  logic [32:0] entry [2];
  logic [1:0]  entry_count;
  logic        entry_space;
  logic        entry_push;
  logic        entry_valid;
  logic [32:0] entry_data;
  logic [32:0] arriving;

  assign arriving = {weight_data[33:32] == WEIGHT_START, weight_data[31:0]};
  logic        entry_take;

  assign weight_ready = entry_space;
  assign entry_push   = weight_valid && entry_space;
  assign entry_valid  = entry_count != 2'd0;
  assign entry_data   = entry[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_count <= '0;
      entry_space <= 1'b1;
      entry[0]    <= '0;
      entry[1]    <= '0;
    end else begin
      case ({entry_push, entry_take})
        2'b10: begin
          entry[entry_count[0]] <= arriving;
          entry_count           <= entry_count + 2'd1;
          entry_space           <= entry_count == 2'd0;
        end
        2'b01: begin
          entry[0]    <= entry[1];
          entry_count <= entry_count - 2'd1;
          entry_space <= 1'b1;
        end
        2'b11:
          if (entry_count == 2'd1)
            entry[0] <= arriving;
          else begin
            entry[0] <= entry[1];
            entry[1] <= arriving;
          end
        default: ;
      endcase
    end

  // tone ring
  logic [5:0]  write_slot;
  logic [5:0]  read_slot;
  logic [3:0]  write_element;
  logic [9:0]  frame_elements;
  logic        expect_start;
  logic [5:0]  available;
  logic [5:0]  owed;
  logic        tone_done;
  logic        take;
  logic        discard;
  logic        flush;

  logic        ring_write;
  logic [8:0]  ring_write_address;
  logic        ring_read;
  logic [8:0]  ring_read_address;
  logic [31:0] capture;

  // capture is the block ram's output register
  lm_sram_dp #(
    .WIDTH           (32),
    .DEPTH           (512),
    .OUTPUT_REGISTER (1'b1)
  ) ring (
    .write_clk     (clk),
    .write_enable  (ring_write),
    .write_address (ring_write_address),
    .write_data    (entry_data[31:0]),
    .read_clk      (clk),
    .read_enable   (ring_read),
    .read_address  (ring_read_address),
    .output_enable (1'b1),
    .read_data     (capture)
  );

  // writer
  logic is_start;
  logic accept;
  logic slots_free;
  logic restart;
  logic mid_tone;
  logic frame_last;
  logic started;

  // A start in the middle of a frame waits a cycle while everything in flight is dropped.
  // Elements before the first start after the tx reset belong to the frame that the weight fifo's
  // flush cut, so they are dropped without a format error.
  assign is_start     = entry_data[32];
  assign entry_take   = entry_valid && (core_in_reset ||
                        (!restart && (is_start ? expect_start && start_count != 2'd2
                                               : mid_tone || slots_free)));
  assign accept       = entry_take && !core_in_reset;
  assign flush        = core_in_reset || restart;
  assign start_push   = accept && is_start;

  assign ring_write         = accept && !is_start && !expect_start;
  assign ring_write_address = {write_slot[4:0], write_element};
  assign tone_done          = ring_write && write_element == 4'd15;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_slot     <= '0;
      write_element  <= '0;
      frame_elements <= '0;
      expect_start   <= 1'b1;
      restart        <= 1'b0;
      slots_free     <= 1'b0;
      mid_tone       <= 1'b0;
      frame_last     <= 1'b0;
      started        <= 1'b0;
      format_errors  <= '0;
    end else begin
      restart    <= entry_valid && is_start && !expect_start && !restart && !core_in_reset;
      slots_free <= write_slot - read_slot < 6'(SLOT_LIMIT);

      if ((restart || (accept && !is_start && expect_start && started)) && format_errors != '1)
        format_errors <= format_errors + 16'd1;
      if (start_push)
        started <= 1'b1;

      if (flush) begin
        write_slot    <= '0;
        write_element <= '0;
        mid_tone      <= 1'b0;
        expect_start  <= 1'b1;
      end else if (start_push) begin
        expect_start   <= 1'b0;
        frame_elements <= '0;
        frame_last     <= 1'b0;
      end else if (ring_write) begin
        write_element  <= write_element + 4'd1;
        mid_tone       <= write_element != 4'd15;
        frame_elements <= frame_elements + 10'd1;
        frame_last     <= frame_elements == 10'(TX_TONES * TX_ELEMENTS - 2);
        if (write_element == 4'd15)
          write_slot <= write_slot + 6'd1;
        if (frame_last)
          expect_start <= 1'b1;
      end
    end

  // sender
  typedef enum logic [1:0] {IDLE, PREPARE, FRAME} mode_t;

  mode_t       mode;
  logic [7:0]  slot;
  logic [15:0] tag;
  logic [15:0] sequence_number;
  logic        poisoned;
  logic [31:0] staging [15];
  logic [31:0] current [16];
  logic [3:0]  staging_element;
  logic [4:0]  staging_slot;
  logic        staging_active;
  logic        staging_blank;
  logic        step1_valid;
  logic [3:0]  step1_element;
  logic        step1_blank;
  logic        step2_shift;
  logic        step2_blank;
  logic [5:0]  next_tone;
  logic [15:0] crc [TX_LANES];
  logic [15:0] word [TX_LANES];

  logic decide;
  logic stage_phase;
  logic begin_frame;
  logic begin_pending;
  logic stage_now;
  logic load_now;

  // decision inputs, a cycle ahead
  logic frame_can_start;
  logic load_slot;
  logic more_tones;
  logic tones_waiting;
  logic prefill_reached;
  logic tone_done_q;
  logic removed_q;

  // phase decodes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decide      <= 1'b0;
      stage_phase <= 1'b0;
    end else begin
      decide      <= phase == 2'd2;
      stage_phase <= phase == 2'd1;
    end

  assign begin_frame = stage_phase && frame_can_start && !flush;
  // tone t is staged from phase 2 of slot 4t - 2 and becomes current at phase 3 of slot 4t + 2
  assign load_now    = decide && load_slot;
  assign stage_now   = begin_frame || (stage_phase && load_slot && more_tones);
  assign take        = stage_now && (begin_frame || !poisoned) && tones_waiting;
  assign discard     = !take && !removed_q && owed != '0 && tones_waiting;
  assign start_pop   = begin_frame;

  // the tone count moves a cycle after each finished, taken or discarded tone. the decisions use
  // threshold flags of the registered count, corrected by the decrement still in flight
  logic [5:0] available_next;
  logic       at_least_one;
  logic       at_least_two;
  logic       at_prefill;
  logic       above_prefill;

  assign available_next = available + 6'(tone_done_q) - 6'(removed_q);
  assign tones_waiting  = at_least_two || (at_least_one && !removed_q);
  assign prefill_reached = above_prefill || (at_prefill && !removed_q);

  // a threshold of the next count is compared on the registered count, so no adder is in the way
  function automatic logic reaches(input logic [5:0] count, input logic up, input logic down,
                                   input int threshold);
    if (up && !down)
      return count >= 6'(threshold - 1);
    else if (down && !up)
      return count >= 6'(threshold + 1);
    else
      return count >= 6'(threshold);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tone_done_q     <= 1'b0;
      removed_q       <= 1'b0;
      at_least_one    <= 1'b0;
      at_least_two    <= 1'b0;
      at_prefill      <= 1'b0;
      above_prefill   <= 1'b0;
      frame_can_start <= 1'b0;
      load_slot       <= 1'b0;
      more_tones      <= 1'b0;
    end else begin
      tone_done_q     <= tone_done && !flush;
      removed_q       <= (take || discard) && !flush;
      at_least_one    <= !flush && reaches(available, tone_done_q, removed_q, 1);
      at_least_two    <= !flush && reaches(available, tone_done_q, removed_q, 2);
      at_prefill      <= !flush && reaches(available, tone_done_q, removed_q, PREFILL_TONES);
      above_prefill   <= !flush && reaches(available, tone_done_q, removed_q, PREFILL_TONES + 1);
      frame_can_start <= mode == IDLE && !begin_pending && start_count != 2'd0 && owed == '0 &&
                         prefill_reached && !decide;
      load_slot       <= mode == FRAME && slot >= 8'd2 && slot[1:0] == 2'd2 && slot <= 8'd222 && !decide;
      more_tones      <= next_tone != 6'(TX_TONES);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_count    <= '0;
      start_queue[0] <= '0;
      start_queue[1] <= '0;
    end else if (flush) begin
      start_count <= '0;
    end else begin
      case ({start_push, start_pop})
        2'b10: begin
          start_queue[start_count[0]] <= entry_data[31:0];
          start_count                 <= start_count + 2'd1;
        end
        2'b01: begin
          start_queue[0] <= start_queue[1];
          start_count    <= start_count - 2'd1;
        end
        2'b11:
          if (start_count == 2'd1)
            start_queue[0] <= entry_data[31:0];
          else begin
            start_queue[0] <= start_queue[1];
            start_queue[1] <= entry_data[31:0];
          end
        default: ;
      endcase
    end

  // tone accounting
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_slot <= '0;
      available <= '0;
      owed      <= '0;
    end else if (flush) begin
      read_slot <= '0;
      available <= '0;
      owed      <= '0;
    end else begin
      if (take || discard)
        read_slot <= read_slot + 6'd1;
      available <= available_next;
      if (discard)
        owed <= owed - 6'd1;
      else if (stage_now && !take && !poisoned)
        owed <= 6'(TX_TONES) - next_tone;
    end

  // staging
  // the ring is read every cycle and only the reads that the steps mark are kept
  assign ring_read         = 1'b1;
  assign ring_read_address = staging_active ? {staging_slot, staging_element} : {read_slot[4:0], 4'd0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staging_active  <= 1'b0;
      staging_element <= '0;
      staging_slot    <= '0;
      staging_blank   <= 1'b1;
      step1_valid     <= 1'b0;
      step1_element   <= '0;
      step1_blank     <= 1'b1;
      step2_shift     <= 1'b0;
      step2_blank     <= 1'b1;
    end else begin
      step1_valid   <= stage_now || staging_active;
      step1_element <= stage_now ? 4'd0 : staging_element;
      step1_blank   <= stage_now ? !take : staging_blank;
      step2_shift   <= step1_valid && step1_element != 4'd15;
      step2_blank   <= step1_blank;
      if (stage_now) begin
        staging_active  <= 1'b1;
        staging_element <= 4'd1;
        staging_slot    <= read_slot[4:0];
        staging_blank   <= !take;
      end else if (staging_active) begin
        staging_element <= staging_element + 4'd1;
        if (staging_element == 4'd15)
          staging_active <= 1'b0;
      end
    end

  // elements 0 to 14 shift through staging, so that capture has few loads
  always_ff @(posedge clk) begin
    if (step2_shift) begin
      for (int e = 0; e < 14; e++)
        staging[e] <= staging[e + 1];
      staging[14] <= step2_blank ? 32'd0 : capture;
    end
  end

  // slot sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode            <= IDLE;
      slot            <= '0;
      tag             <= '0;
      sequence_number <= '0;
      poisoned        <= 1'b0;
      begin_pending   <= 1'b0;
      next_tone       <= '0;
      frames_sent     <= '0;
      frames_poisoned <= '0;
      for (int e = 0; e < 16; e++)
        current[e] <= '0;
    end else begin
      if (flush && mode != IDLE)
        poisoned <= 1'b1;

      if (stage_now) begin
        next_tone <= next_tone + 6'd1;
        if (!take && !poisoned && !flush)
          poisoned <= 1'b1;
      end

      if (begin_frame) begin
        tag             <= start_queue[0][31:16];
        sequence_number <= start_queue[0][15:0];
        poisoned        <= 1'b0;
        next_tone       <= 6'd1;
        begin_pending   <= 1'b1;
      end

      if (load_now) begin
        for (int e = 0; e < 15; e++)
          current[e] <= staging[e];
        current[15] <= step2_blank ? 32'd0 : capture;
      end

      if (decide)
        case (mode)
          IDLE:
            if (begin_pending) begin
              begin_pending <= 1'b0;
              mode          <= PREPARE;
            end
          PREPARE: begin
            slot <= '0;
            mode <= FRAME;
          end
          FRAME:
            if (slot == 8'(TX_FRAME_WORDS - 1)) begin
              mode <= IDLE;
              if (frames_sent != '1)
                frames_sent <= frames_sent + 16'd1;
              if (poisoned && frames_poisoned != '1)
                frames_poisoned <= frames_poisoned + 16'd1;
            end else
              slot <= slot + 8'd1;
          default:
            mode <= IDLE;
        endcase
    end

  // lane words for the next slot
  typedef enum logic [2:0] {W_IDLE, W_SYNC, W_TAG, W_SEQUENCE, W_CRC, W_PAYLOAD} word_kind_t;

  word_kind_t kind;
  logic [1:0] within_tone;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kind        <= W_IDLE;
      within_tone <= '0;
    end else begin
      within_tone <= slot[1:0] + 2'd2;
      if (mode == IDLE || (mode == FRAME && slot == 8'(TX_FRAME_WORDS - 1)))
        kind <= W_IDLE;
      else if (mode == PREPARE)
        kind <= W_SYNC;
      else if (slot == 8'd0)
        kind <= W_TAG;
      else if (slot == 8'd1)
        kind <= W_SEQUENCE;
      else if (slot == 8'(TX_FRAME_WORDS - 2))
        kind <= W_CRC;
      else
        kind <= W_PAYLOAD;
    end

  // crc, a nibble a cycle
  logic [15:0] lane_word [TX_LANES];
  logic [15:0] crc_bits [TX_LANES];
  logic        lane_word_counts;
  logic        crc_seed;

  function automatic logic [15:0] crc16_nibble(input logic [15:0] value, input logic [3:0] bits);
    logic [15:0] result;
    result = value;
    for (int i = 3; i >= 0; i--)
      result = {result[14:0], 1'b0} ^ (result[15] ^ bits[i] ? 16'h1021 : 16'h0000);
    return result;
  endfunction

  // crc_bits holds the lane word shifted a nibble a cycle, so the nibble due is always on top.
  // crc_seed marks the first cycle of a frame's tag word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_word_counts <= 1'b0;
      crc_seed         <= 1'b0;
      for (int l = 0; l < TX_LANES; l++) begin
        crc_bits[l] <= IDLE_WORD;
        crc[l]      <= '1;
      end
    end else begin
      crc_seed <= decide && mode == PREPARE;
      if (decide)
        lane_word_counts <= mode == PREPARE || (mode == FRAME && slot < 8'(TX_FRAME_WORDS - 2));
      for (int l = 0; l < TX_LANES; l++) begin
        crc_bits[l] <= decide ? word[l] : {crc_bits[l][11:0], 4'h0};
        if (lane_word_counts)
          crc[l] <= crc16_nibble(crc_seed ? 16'hFFFF : crc[l], crc_bits[l][15:12]);
      end
    end

  // Every word but a tone's first is prepared in phase 2 and taken at the decision, where only the
  // poisoned inversion of the crc is applied. The crc word folds in the last two nibbles of the last
  // payload word, which are on top of crc_bits in phase 2.
  logic [15:0] prepared [TX_LANES];
  logic [15:0] crc_word [TX_LANES];
  logic        prepared_crc;
  logic        tone_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prepared_crc <= 1'b0;
      tone_first   <= 1'b0;
      for (int l = 0; l < TX_LANES; l++) begin
        prepared[l] <= IDLE_WORD;
        crc_word[l] <= '0;
      end
    end else if (stage_phase) begin
      prepared_crc <= kind == W_CRC;
      tone_first   <= kind == W_PAYLOAD && within_tone == 2'd0;
      for (int l = 0; l < TX_LANES; l++) begin
        crc_word[l] <= crc16_nibble(crc16_nibble(crc[l], crc_bits[l][15:12]), crc_bits[l][11:8]);
        case (kind)
          W_SYNC:     prepared[l] <= TX_SYNC_WORD;
          W_TAG:      prepared[l] <= tag;
          W_SEQUENCE: prepared[l] <= sequence_number;
          W_PAYLOAD:
            case (within_tone)
              2'd1:    prepared[l] <= current[2*l][15:0];
              2'd2:    prepared[l] <= current[2*l + 1][31:16];
              default: prepared[l] <= current[2*l + 1][15:0];
            endcase
          default:    prepared[l] <= IDLE_WORD;
        endcase
      end
    end

  always_comb
    for (int l = 0; l < TX_LANES; l++)
      if (tone_first)
        word[l] = staging[2*l][31:16];
      else if (prepared_crc)
        word[l] = poisoned ? ~crc_word[l] : crc_word[l];
      else
        word[l] = prepared[l];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < TX_LANES; l++)
        lane_word[l] <= IDLE_WORD;
    end else if (decide)
      for (int l = 0; l < TX_LANES; l++)
        lane_word[l] <= word[l];

  always_comb
    for (int l = 0; l < TX_LANES; l++)
      lane_words[16*l +: 16] = lane_word[l];

endmodule
