module lm_rx_framer
  import lm_link_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable_in,
  input  logic             epoch,

  input  logic             column_valid,
  input  lane_word_t       column [LANES],

  // record entries, mem side
  input  logic             record_clk,
  input  logic             record_write_arst_n,
  input  logic             record_read_arst_n,
  output logic             record_valid,
  input  logic             record_ready,
  output logic [71:0]      record_data,
  output logic             record_pending,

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reference_type <= RECORD_IDLE;
    else if (column_valid)
      reference_type <= sync_type(reference_code);

  // period state
  logic             in_record;
  logic [7:0]       index;
  logic [1:0]       record_type;
  logic             record_armed;
  logic             record_stored;
  logic [LANES-1:0] checks_seen;
  logic [LANES-1:0] checks_good;
  logic [47:0]      decision_words;
  logic [1:0]       decision_count;

  // buffer slots, counted by the crossing
  logic [1:0]       fill_slot;
  logic             slots_full;
  logic             slot_claim;

  // descriptors
  logic               push;
  record_descriptor_t push_value;
  logic               push_q;
  record_descriptor_t push_value_q;
  logic               descriptor_ready;

  // buffer writes
  logic        buffer_write;
  logic [9:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        pending_b;
  logic [9:0]  pending_b_address;
  logic [63:0] pending_b_data;
  logic        pending_d;
  logic [9:0]  pending_d_address;
  logic [63:0] pending_d_data;
  logic        pending_a;
  logic [9:0]  pending_a_address;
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

  // A record's slot passes to the mem side with the descriptor that ends the record. The last
  // write of a record cut short lands a cycle after the claim, still before that descriptor.
  assign slot_claim = record_type != RECORD_IDLE && record_stored && record_armed && enable &&
                      (closes_open_record || (column_step && all_checks));

  // the three sources of a descriptor are registered apart and merged a cycle later. they are at
  // least a cycle apart, because columns come every fourth cycle
  logic               close_push;
  logic               slot_push;
  logic               complete_push;
  record_descriptor_t close_value;
  record_descriptor_t slot_value;
  record_descriptor_t complete_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_push     <= 1'b0;
      slot_push      <= 1'b0;
      complete_push  <= 1'b0;
      close_value    <= '0;
      slot_value     <= '0;
      complete_value <= '0;
    end else begin
      // record cut short
      close_push                 <= closes_open_record && record_armed && enable;
      close_value                <= '0;
      close_value.words          <= record_type != RECORD_IDLE;
      close_value.stored         <= record_stored;
      close_value.closing        <= 1'b1;
      close_value.record_type    <= record_type;
      close_value.slot           <= fill_slot;
      close_value.lanes          <= ~checks_seen;

      slot_push                  <= opens && enable;
      slot_value                 <= '0;
      slot_value.badsync         <= any_fail;
      slot_value.record_type     <= reference_type;
      slot_value.lanes           <= lane_fail;

      complete_push              <= column_step && all_checks && record_armed && enable;
      complete_value             <= '0;
      complete_value.words       <= record_type != RECORD_IDLE;
      complete_value.stored      <= record_stored;
      complete_value.closing     <= 1'b1;
      complete_value.record_type <= record_type;
      complete_value.slot        <= fill_slot;
      complete_value.good        <= all_good && record_stored;
      complete_value.lanes       <= ~checks_good_next;
    end

  assign push       = close_push || slot_push || complete_push;
  assign push_value = close_push ? close_value : slot_push ? slot_value : complete_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      push_q       <= 1'b0;
      push_value_q <= '0;
    end else begin
      push_q       <= push;
      push_value_q <= push_value;
      push_value_q.epoch <= epoch;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_record        <= 1'b0;
      index            <= '0;
      record_type      <= RECORD_IDLE;
      record_armed     <= 1'b0;
      record_stored    <= 1'b0;
      checks_seen      <= '0;
      checks_good      <= '0;
      decision_words   <= '0;
      decision_count   <= '0;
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

      if (push_q && !descriptor_ready)
        overflow <= 1'b1;

      // record cut short
      if (closes_open_record) begin
        in_record     <= 1'b0;
        end_event     <= 1'b1;
        end_good      <= 1'b0;
        end_lane_fail <= ~checks_seen;
      end

      // period start
      if (opens) begin
        index            <= '0;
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
        words_here       <= reference_type != RECORD_IDLE && !slots_full;
        if (!any_fail) begin
          in_record     <= 1'b1;
          record_type   <= reference_type;
          record_armed  <= enable;
          record_stored <= 1'b1;
          if (reference_type != RECORD_IDLE && slots_full) begin
            record_stored <= 1'b0;
            overflow      <= 1'b1;
          end
        end else
          in_record <= 1'b0;
      end else if (column_step) begin
        index       <= index + 8'd1;
        checks_seen <= checks_seen_next;
        checks_good <= checks_good_next;

        samples_left   <= index < 8'(SAMPLE_WORDS - 1);
        decisions_left <= index < 8'(DECISION_WORDS - 1);

        // sample words 32 + 2p and 33 + 2p
        if (words_here && samples_left) begin
          pending_a         <= 1'b1;
          pending_a_address <= {fill_slot, 8'd32 + {index[6:0], 1'b0}};
          pending_a_data    <= {data_q[2], data_q[3], data_q[0], data_q[1]};
          pending_b         <= 1'b1;
          pending_b_address <= {fill_slot, 8'd33 + {index[6:0], 1'b0}};
          pending_b_data    <= {data_q[6], data_q[7], data_q[4], data_q[5]};
        end

        // decision words, four to a word
        if (words_here && decisions_left) begin
          decision_count <= decision_count + 2'd1;
          decision_words <= {decision_words[31:0], data_q[DECISION_LANE]};
          if (decision_count == 2'd3) begin
            pending_d         <= 1'b1;
            pending_d_address <= {fill_slot, 3'b000, index[6:2]};
            pending_d_data    <= {decision_words, data_q[DECISION_LANE]};
          end
        end

        if (all_checks) begin
          in_record     <= 1'b0;
          end_event     <= 1'b1;
          end_good      <= all_good && record_stored;
          end_lane_fail <= ~checks_good_next;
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

  // record buffer and record fifo to the mem side
  lm_record_crossing crossing (
    .write_clk            (clk),
    .write_arst_n         (record_write_arst_n),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .descriptor_write     (push_q),
    .descriptor           (push_value_q),
    .descriptor_ready     (descriptor_ready),
    .slot_claim           (slot_claim),
    .fill_slot            (fill_slot),
    .slots_full           (slots_full),
    .read_clk             (record_clk),
    .read_arst_n          (record_read_arst_n),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data),
    .record_pending       (record_pending)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (column_valid && column_q_valid)
        $error("lm_rx_framer: columns in consecutive cycles");
    end
`endif

endmodule
