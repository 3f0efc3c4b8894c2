module lm_rx_framer
  import lm_link_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable_in,
  input  logic             epoch,

  input  logic             column_valid,
  input  lane_word_t       column [LANES],

  // record fifo write port
  output logic             record_write,
  output logic [71:0]      record_data,
  input  logic             record_full,

  // period results
  output logic             sync_event,
  output logic             sync_good,
  output logic [1:0]       sync_record_type,
  output logic [LANES-1:0] sync_lane_fail,
  output logic             end_event,
  output logic             end_good,
  output logic [LANES-1:0] end_lane_fail,
  output logic             armed,
  output logic             overflow
);

  // a descriptor gives the SYNC or BADSYNC of a sync slot, or a record's WORD entries, its END or
  // both
  typedef struct packed {
    logic             words;
    logic             closing;
    logic             badsync;
    logic [1:0]       record_type;
    logic             half;
    logic             good;
    logic [LANES-1:0] lanes;
  } descriptor_t;

  // registered enable
  logic enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      enable <= 1'b0;
    else
      enable <= enable_in;

  // column as plain vectors
  logic [LANES-1:0] in_first;
  logic [LANES-1:0] in_sync_ok;
  logic [LANES-1:0] in_check;
  logic [LANES-1:0] in_check_good;
  logic [15:0]      in_data [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_unpack
    lane_word_t one;
    assign one              = column[l];
    assign in_first[l]      = one.first;
    assign in_sync_ok[l]    = one.sync_ok;
    assign in_check[l]      = one.check;
    assign in_check_good[l] = one.check_good;
    assign in_data[l]       = one.data;
  end

  // column stage
  logic             column_q_valid;
  logic             first_q;
  logic [15:0]      data_q [LANES];
  logic [LANES-1:0] lane_fail;
  logic [2:0]       fail_group;
  logic [3:0]       reference_code;
  logic [LANES-1:0] column_checks;
  logic [LANES-1:0] column_check_good;

  // sync verdict against the decision lane
  logic [LANES-1:0] fails;

  assign reference_code = in_data[DECISION_LANE][3:0];

  always_comb
    for (int l = 0; l < LANES; l++)
      fails[l] = !in_sync_ok[l] || (in_sync_ok[DECISION_LANE] && in_data[l][3:0] != reference_code);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_q_valid    <= 1'b0;
      first_q           <= 1'b0;
      lane_fail         <= '0;
      fail_group        <= '0;
      column_checks     <= '0;
      column_check_good <= '0;
      for (int l = 0; l < LANES; l++)
        data_q[l] <= '0;
    end else begin
      column_q_valid <= column_valid;
      if (column_valid) begin
        first_q           <= in_first[0];
        column_checks     <= in_check;
        column_check_good <= in_check_good;
        lane_fail         <= fails;
        fail_group        <= {fails[8:6] != '0, fails[5:3] != '0, fails[2:0] != '0};
        for (int l = 0; l < LANES; l++)
          data_q[l] <= in_data[l];
      end
    end

  logic [1:0] reference_type;
  logic       fill_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reference_type <= RECORD_IDLE;
    else if (column_valid)
      reference_type <= sync_type(reference_code);

  // period state
  logic             in_record;
  logic [7:0]       index;
  logic [1:0]       record_type;
  logic             fill_half;
  logic             record_armed;
  logic             record_stored;
  logic [LANES-1:0] checks_seen;
  logic [LANES-1:0] checks_good;
  logic [47:0]      decision_words;
  logic [1:0]       decision_count;
  logic [1:0]       half_busy;
  logic             release_half;
  logic             release_which;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fill_busy <= 1'b0;
    else
      fill_busy <= half_busy[fill_half];

  // descriptor queue, two periods deep
  localparam int QUEUE_DEPTH = 6;

  descriptor_t queue [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        words_sent;
  logic        accept;
  logic        push;
  descriptor_t push_value;
  logic        push_q;
  descriptor_t push_value_q;
  logic        pop;

  // buffer writes
  logic        buffer_write;
  logic [8:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        pending_b;
  logic [8:0]  pending_b_address;
  logic [63:0] pending_b_data;
  logic        pending_d;
  logic [8:0]  pending_d_address;
  logic [63:0] pending_d_data;
  logic        pending_a;
  logic [8:0]  pending_a_address;
  logic [63:0] pending_a_data;
  logic [1:0]  write_step;
  logic        words_here;
  logic        samples_left;
  logic        decisions_left;

  logic        closes_open_record;
  logic        opens;
  logic        any_fail;
  logic        all_checks;
  logic [LANES-1:0] checks_seen_next;
  logic [LANES-1:0] checks_good_next;

  assign opens              = column_q_valid && first_q;
  assign any_fail           = fail_group != '0;
  assign closes_open_record = column_valid && in_first[0] && in_record;

  logic             all_good;

  always_comb begin
    checks_seen_next = checks_seen | column_checks;
    checks_good_next = (checks_good & ~column_checks) | (column_check_good & column_checks);
  end

  // The record's verdicts, and whether the column continues an open record, are formed as the
  // column is registered. The period state they read only changes a cycle after a column, and
  // columns are at least two cycles apart.
  logic column_step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      all_checks  <= 1'b0;
      all_good    <= 1'b0;
      column_step <= 1'b0;
    end else begin
      column_step <= column_valid && !in_first[0] && in_record;
      if (column_valid) begin
        all_checks <= (checks_seen | in_check) == '1;
        all_good   <= ((checks_good & ~in_check) | (in_check_good & in_check)) == '1;
      end
    end

  // A SYNC is queued as soon as its sync slot is judged and a record's words from the column of word
  // WORDS_FROM on, before its check words, so that a packet's last END and the SYNC that commits it
  // reach the record FIFO early in the next period. Stored word 31, the last to be filled, is written
  // five cycles after the column of decision word 128 and read 36 cycles after the column of word
  // WORDS_FROM, so 15 cycles later.
  localparam int WORDS_FROM = 124;

  logic words_due;

  assign words_due = column_step && index == 8'(WORDS_FROM - 1) && !all_checks && record_type != RECORD_IDLE;

  // the four sources of a descriptor are registered apart and merged a cycle later. they are at
  // least a cycle apart, because columns come every fourth cycle
  logic        close_push;
  logic        slot_push;
  logic        words_push;
  logic        complete_push;
  descriptor_t close_value;
  descriptor_t slot_value;
  descriptor_t words_value;
  descriptor_t complete_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_push     <= 1'b0;
      slot_push      <= 1'b0;
      words_push     <= 1'b0;
      complete_push  <= 1'b0;
      close_value    <= '0;
      slot_value     <= '0;
      words_value    <= '0;
      complete_value <= '0;
    end else begin
      // record cut short
      close_push                 <= closes_open_record && record_armed && enable;
      close_value.words          <= !words_sent && record_type != RECORD_IDLE;
      close_value.closing        <= 1'b1;
      close_value.badsync        <= 1'b0;
      close_value.record_type    <= record_type;
      close_value.half           <= fill_half;
      close_value.good           <= 1'b0;
      close_value.lanes          <= ~checks_seen;

      slot_push                  <= opens && enable;
      slot_value                 <= '0;
      slot_value.badsync         <= any_fail;
      slot_value.record_type     <= reference_type;
      slot_value.lanes           <= lane_fail;

      words_push                 <= words_due && record_armed && enable;
      words_value                <= '0;
      words_value.words          <= 1'b1;
      words_value.record_type    <= record_type;
      words_value.half           <= fill_half;

      complete_push              <= column_step && all_checks &&
                                    record_armed && enable;
      complete_value.words       <= !words_sent && record_type != RECORD_IDLE;
      complete_value.closing     <= 1'b1;
      complete_value.badsync     <= 1'b0;
      complete_value.record_type <= record_type;
      complete_value.half        <= fill_half;
      complete_value.good        <= all_good && record_stored;
      complete_value.lanes       <= ~checks_good_next;
    end

  assign push       = close_push || slot_push || words_push || complete_push;
  assign push_value = close_push ? close_value : slot_push ? slot_value :
                      words_push ? words_value : complete_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_record        <= 1'b0;
      index            <= '0;
      words_sent       <= 1'b0;
      record_type      <= RECORD_IDLE;
      fill_half        <= 1'b0;
      record_armed     <= 1'b0;
      record_stored    <= 1'b0;
      checks_seen      <= '0;
      checks_good      <= '0;
      decision_words   <= '0;
      decision_count   <= '0;
      half_busy        <= '0;
      sync_event       <= 1'b0;
      sync_good        <= 1'b0;
      sync_record_type <= RECORD_IDLE;
      sync_lane_fail   <= '0;
      end_event        <= 1'b0;
      end_good         <= 1'b0;
      end_lane_fail    <= '0;
      armed            <= 1'b0;
      overflow         <= 1'b0;
      buffer_write     <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_data    <= '0;
      pending_b        <= 1'b0;
      pending_b_address <= '0;
      pending_b_data   <= '0;
      pending_d        <= 1'b0;
      pending_d_address <= '0;
      pending_d_data   <= '0;
      pending_a        <= 1'b0;
      pending_a_address <= '0;
      pending_a_data   <= '0;
      write_step       <= '0;
      words_here       <= 1'b0;
      samples_left     <= 1'b0;
      decisions_left   <= 1'b0;
    end else begin
      sync_event   <= 1'b0;
      end_event    <= 1'b0;
      overflow     <= 1'b0;
      buffer_write <= 1'b0;

      if (push_q && !accept)
        overflow <= 1'b1;

      if (release_half)
        half_busy[release_which] <= 1'b0;
      if (accept && push_value_q.words)
        half_busy[push_value_q.half] <= 1'b1;
      if (!enable)
        half_busy <= '0;

      // record cut short
      if (closes_open_record) begin
        in_record     <= 1'b0;
        end_event     <= 1'b1;
        end_good      <= 1'b0;
        end_lane_fail <= ~checks_seen;
        if (record_type != RECORD_IDLE && record_stored)
          fill_half <= !fill_half;
      end

      // period start
      if (opens) begin
        index            <= '0;
        words_sent       <= 1'b0;
        sync_event       <= 1'b1;
        sync_good        <= !any_fail;
        sync_record_type <= reference_type;
        sync_lane_fail   <= lane_fail;
        armed            <= enable;
        checks_seen      <= '0;
        checks_good      <= '0;
        decision_count   <= '0;
        samples_left     <= 1'b1;
        decisions_left   <= 1'b1;
        words_here       <= reference_type != RECORD_IDLE && !fill_busy;
        if (!any_fail) begin
          in_record     <= 1'b1;
          record_type   <= reference_type;
          record_armed  <= enable;
          record_stored <= 1'b1;
          if (reference_type != RECORD_IDLE && fill_busy) begin
            record_stored <= 1'b0;
            overflow      <= 1'b1;
          end
        end else
          in_record <= 1'b0;
      end else if (column_step) begin
        index       <= index + 8'd1;
        if (words_due)
          words_sent <= 1'b1;
        checks_seen <= checks_seen_next;
        checks_good <= checks_good_next;

        samples_left   <= index < 8'(SAMPLE_WORDS - 1);
        decisions_left <= index < 8'(DECISION_WORDS - 1);

        // sample words 32 + 2p and 33 + 2p
        if (words_here && samples_left) begin
          pending_a         <= 1'b1;
          pending_a_address <= {fill_half, 8'd32 + {index[6:0], 1'b0}};
          pending_a_data    <= {data_q[2], data_q[3], data_q[0], data_q[1]};
          pending_b         <= 1'b1;
          pending_b_address <= {fill_half, 8'd33 + {index[6:0], 1'b0}};
          pending_b_data    <= {data_q[6], data_q[7], data_q[4], data_q[5]};
        end

        // decision words, four to a word
        if (words_here && decisions_left) begin
          decision_count <= decision_count + 2'd1;
          decision_words <= {decision_words[31:0], data_q[DECISION_LANE]};
          if (decision_count == 2'd3) begin
            pending_d         <= 1'b1;
            pending_d_address <= {fill_half, 3'b000, index[6:2]};
            pending_d_data    <= {decision_words, data_q[DECISION_LANE]};
          end
        end

        if (all_checks) begin
          in_record     <= 1'b0;
          end_event     <= 1'b1;
          end_good      <= all_good && record_stored;
          end_lane_fail <= ~checks_good_next;
          if (record_type != RECORD_IDLE && record_stored)
            fill_half <= !fill_half;
        end
      end

      // a column's three writes
      if (column_step)
        write_step <= 2'd1;
      else if (write_step != 2'd0)
        write_step <= write_step == 2'd3 ? 2'd0 : write_step + 2'd1;

      case (write_step)
        2'd1: begin
          buffer_write         <= pending_a;
          buffer_write_address <= pending_a_address;
          buffer_write_data    <= pending_a_data;
          pending_a            <= 1'b0;
        end
        2'd2: begin
          buffer_write         <= pending_b;
          buffer_write_address <= pending_b_address;
          buffer_write_data    <= pending_b_data;
          pending_b            <= 1'b0;
        end
        2'd3: begin
          buffer_write         <= pending_d;
          buffer_write_address <= pending_d_address;
          buffer_write_data    <= pending_d_data;
          pending_d            <= 1'b0;
        end
        default: ;
      endcase
    end

  // descriptor queue
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      push_q       <= 1'b0;
      push_value_q <= '0;
    end else begin
      push_q       <= push;
      push_value_q <= push_value;
    end

  assign accept = push_q && queue_count != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        queue[i] <= '0;
    end else if (!enable) begin
      queue_count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (accept && (pop ? 3'(i + 1) == queue_count : 3'(i) == queue_count))
          queue[i] <= push_value_q;
        else if (pop && i < QUEUE_DEPTH - 1)
          queue[i] <= queue[i + 1];
      queue_count <= queue_count + 3'(accept) - 3'(pop);
    end

  // record buffer, two halves
  logic        buffer_read;
  logic [8:0]  buffer_read_address;
  logic [63:0] buffer_read_data;

  logic        buffer_output;

  // the block ram's output register holds the word in the entry register
  lm_sram_dp #(
    .WIDTH           (64),
    .DEPTH           (512),
    .OUTPUT_REGISTER (1'b1)
  ) buffer (
    .write_clk     (clk),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (clk),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_address),
    .output_enable (buffer_output),
    .read_data     (buffer_read_data)
  );

  // emitter
  typedef enum logic [2:0] {E_IDLE, E_BADSYNC, E_SYNC, E_FETCH, E_WORDS, E_END} emit_state_t;

  emit_state_t emit_state;
  descriptor_t current;
  logic [7:0]  word;
  logic        last_word;
  logic [7:0]  next_read;
  logic        out_valid;
  logic [7:0]  out_head;
  logic        out_is_word;
  logic [8:0]  out_other;
  logic        ready;

  // The emitter's ready is formed from registers, so the fifo's full flag does not reach it. An
  // entry that meets a full fifo in the entry register moves to the spill register, and the fifo
  // takes the spill register first.
  logic        spill_valid;
  logic [7:0]  spill_head;
  logic        spill_is_word;
  logic [8:0]  spill_other;
  logic [63:0] spill_word;
  logic        write_now;
  logic        take;

  assign ready     = !out_valid || !spill_valid;
  assign take      = enable && ready && (emit_state == E_BADSYNC || emit_state == E_SYNC ||
                                           emit_state == E_WORDS || emit_state == E_END);
  assign write_now = (out_valid || spill_valid) && !record_full;
  assign pop       = emit_state == E_IDLE && queue_count != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spill_valid   <= 1'b0;
      spill_head    <= '0;
      spill_is_word <= 1'b0;
      spill_other   <= '0;
      spill_word    <= '0;
    end else if (!enable)
      spill_valid <= 1'b0;
    else if (spill_valid) begin
      if (!record_full)
        spill_valid <= 1'b0;
    end else if (out_valid && record_full && take) begin
      spill_valid   <= 1'b1;
      spill_head    <= out_head;
      spill_is_word <= out_is_word;
      spill_other   <= out_other;
      spill_word    <= buffer_read_data;
    end

  descriptor_t head;
  assign head = queue[0];

  // read address one word ahead
  assign buffer_read_address = {current.half, next_read};
  assign buffer_read         = ready && (emit_state == E_FETCH || (emit_state == E_WORDS && !last_word));
  assign buffer_output       = emit_state == E_WORDS && ready;
  assign release_half        = emit_state == E_WORDS && ready && last_word;
  assign release_which       = current.half;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emit_state <= E_IDLE;
      current    <= '0;
      word       <= '0;
      next_read   <= '0;
      out_valid   <= 1'b0;
      out_head    <= '0;
      out_is_word <= 1'b0;
      out_other   <= '0;
    end else if (!enable) begin
      emit_state <= E_IDLE;
      out_valid  <= 1'b0;
    end else begin
      if (out_valid && !spill_valid && !record_full)
        out_valid <= 1'b0;
      if (buffer_read)
        next_read <= next_read + 8'd1;

      case (emit_state)
        E_IDLE:
          if (pop) begin
            next_read  <= '0;
            current    <= head;
            if (head.words)
              emit_state <= E_FETCH;
            else if (head.closing)
              emit_state <= E_END;
            else if (head.badsync)
              emit_state <= E_BADSYNC;
            else
              emit_state <= E_SYNC;
          end

        E_BADSYNC:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {epoch, ENTRY_BADSYNC, 4'd0};
            out_is_word <= 1'b0;
            out_other   <= current.lanes;
            emit_state  <= E_IDLE;
          end

        E_SYNC:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {epoch, ENTRY_SYNC, 2'b00, current.record_type};
            out_is_word <= 1'b0;
            out_other   <= '0;
            emit_state  <= E_IDLE;
          end

        // first word into the buffer's read latch
        E_FETCH:
          if (ready) begin
            word       <= '0;
            last_word  <= 1'b0;
            emit_state <= E_WORDS;
          end

        E_WORDS:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {epoch, ENTRY_WORD, 4'd0};
            out_is_word <= 1'b1;
            word        <= word + 8'd1;
            last_word   <= word == 8'(STORED_WORDS - 2);
            if (last_word && current.closing)
              emit_state <= E_END;
            else if (last_word)
              emit_state <= E_IDLE;
          end

        E_END:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {epoch, ENTRY_END, 4'd0};
            out_is_word <= 1'b0;
            out_other   <= {8'd0, current.good};
            emit_state  <= E_IDLE;
          end

        default:
          emit_state <= E_IDLE;
      endcase
    end

  assign record_write = write_now;
  assign record_data  = spill_valid ? {spill_head, spill_is_word ? spill_word : {55'd0, spill_other}}
                                    : {out_head, out_is_word ? buffer_read_data : {55'd0, out_other}};

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (record_write && record_full)
        $error("lm_rx_framer: record fifo written while full");
      if (column_valid && column_q_valid)
        $error("lm_rx_framer: columns in consecutive cycles");
    end
`endif

endmodule
