module lm_trace_capture (
  input  logic                      clk,
  input  logic                      rst_n,

  // probe points of lm_core, with the sequence number of the packet each record belongs to
  input  logic                      probe0_valid,
  input  logic [12+6+112-1:0]       probe0_data,
  input  logic [15:0]               probe0_sequence,
  input  logic                      probe1_valid,
  input  logic                      probe1_kind,
  input  logic [12+6+576-1:0]       probe1_data,
  input  logic [15:0]               probe1_sequence,
  input  logic                      probe2_valid,
  input  logic                      probe2_kind,
  input  logic [12+6+128+576-1:0]   probe2_data,
  input  logic [15:0]               probe2_sequence,
  input  logic                      probe3_valid,
  input  logic                      probe3_kind,
  input  logic [13+6+512-1:0]       probe3_data,
  input  logic [15:0]               probe3_sequence,

  // register port, trace registers at 0x40 to 0x7f of the core domain
  input  logic                      reg_request,
  input  logic                      reg_write,
  input  logic [7:0]                reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      reg_ack,
  output logic [31:0]               reg_read_data,

  // spill fifo write side
  output logic                      spill_valid,
  input  logic                      spill_ready,
  output logic [63:0]               spill_data,
  input  logic                      spill_flush
);

  // boundary registers
  // The probe buses come from all over the core, so every field is registered
  // here once, which keeps the core's paths out of the buffers' write paths.
  logic        valid_q [4];
  logic        kind_q [4];
  logic [12:0] symbol_q [4];
  logic [5:0]  index_q [4];
  logic [15:0] sequence_q [4];
  logic [127:0] payload0_q;
  logic [575:0] payload1_q;
  logic [703:0] payload2_q;
  logic [511:0] payload3_q;

  function automatic logic [703:0] words_from_top(input logic [703:0] field, input int words);
    logic [703:0] reordered;
    reordered = '0;
    for (int word = 0; word < words; word++)
      reordered[64*word +: 64] = field[64*(words-1-word) +: 64];
    return reordered;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) valid_q[p] <= 1'b0;
    end else begin
      valid_q[0] <= probe0_valid;
      valid_q[1] <= probe1_valid;
      valid_q[2] <= probe2_valid;
      valid_q[3] <= probe3_valid;
    end

  // symbol and sequence entering the boundary registers, for the probes' window compares
  logic [12:0] next_symbol [4];
  logic [15:0] next_sequence [4];

  assign next_symbol = '{{1'b0, probe0_data[129:118]}, {1'b0, probe1_data[593:582]}, {1'b0, probe2_data[721:710]},
                         probe3_data[530:518]};
  assign next_sequence = '{probe0_sequence, probe1_sequence, probe2_sequence, probe3_sequence};

  always_ff @(posedge clk) begin
    symbol_q <= next_symbol;
    sequence_q <= next_sequence;

    kind_q[0] <= 1'b0;
    index_q[0] <= probe0_data[117:112];
    payload0_q <= {16'd0, probe0_data[111:0]};

    kind_q[1] <= probe1_kind;
    index_q[1] <= probe1_data[581:576];
    payload1_q <= probe1_data[575:0];

    kind_q[2] <= probe2_kind;
    index_q[2] <= probe2_data[709:704];
    payload2_q <= words_from_top(probe2_data[703:0], 11);

    kind_q[3] <= probe3_kind;
    index_q[3] <= probe3_data[517:512];
    payload3_q <= 512'(words_from_top({192'd0, probe3_data[511:0]}, 8));
  end

  // registers
  logic [12:0] window_start [4];
  logic [12:0] window_length [4];
  logic [13:0] window_end [4];
  logic [3:0]  enable, repeat_window, arm, disarm, arm_write, disarm_write;
  logic [1:0]  state [4];
  logic [15:0] window_sequence [4];
  logic [15:0] captured [4];
  logic [15:0] dropped [4];
  logic [9:0]  rows_used [4];
  logic [31:0] spilled_words;
  logic        reader_idle;

  // probes
  logic [3:0]  record_ready, read_clear, read_enable, release_record;
  logic [3:0]  read_word, release_words;
  logic [63:0] read_data [4];

  lm_trace_probe #(.PROBE(0), .PAYLOAD_WORDS(2), .WORDS_KIND0(2), .WORDS_KIND1(2), .ROW_WORDS(2), .ROWS(512)) probe0 (
    .clk, .rst_n,
    .probe_valid(valid_q[0]), .probe_kind(kind_q[0]), .probe_symbol(symbol_q[0]), .probe_index(index_q[0]),
    .probe_sequence(sequence_q[0]), .probe_payload(payload0_q),
    .next_symbol(next_symbol[0]), .next_sequence(next_sequence[0]),
    .enable(enable[0]), .repeat_window(repeat_window[0]), .window_start(window_start[0]),
    .window_end(window_end[0]), .arm(arm[0]), .disarm(disarm[0]),
    .state(state[0]), .window_sequence(window_sequence[0]), .captured(captured[0]), .dropped(dropped[0]),
    .rows_used(rows_used[0]),
    .record_ready(record_ready[0]), .read_clear(read_clear[0]), .read_enable(read_enable[0]), .read_word, .read_data(read_data[0]),
    .release_record(release_record[0]), .release_words
  );

  lm_trace_probe #(.PROBE(1), .PAYLOAD_WORDS(9), .WORDS_KIND0(2), .WORDS_KIND1(9), .ROW_WORDS(4), .ROWS(512)) probe1 (
    .clk, .rst_n,
    .probe_valid(valid_q[1]), .probe_kind(kind_q[1]), .probe_symbol(symbol_q[1]), .probe_index(index_q[1]),
    .probe_sequence(sequence_q[1]), .probe_payload(payload1_q),
    .next_symbol(next_symbol[1]), .next_sequence(next_sequence[1]),
    .enable(enable[1]), .repeat_window(repeat_window[1]), .window_start(window_start[1]),
    .window_end(window_end[1]), .arm(arm[1]), .disarm(disarm[1]),
    .state(state[1]), .window_sequence(window_sequence[1]), .captured(captured[1]), .dropped(dropped[1]),
    .rows_used(rows_used[1]),
    .record_ready(record_ready[1]), .read_clear(read_clear[1]), .read_enable(read_enable[1]), .read_word, .read_data(read_data[1]),
    .release_record(release_record[1]), .release_words
  );

  lm_trace_probe #(.PROBE(2), .PAYLOAD_WORDS(11), .WORDS_KIND0(11), .WORDS_KIND1(2), .ROW_WORDS(8), .ROWS(512)) probe2 (
    .clk, .rst_n,
    .probe_valid(valid_q[2]), .probe_kind(kind_q[2]), .probe_symbol(symbol_q[2]), .probe_index(index_q[2]),
    .probe_sequence(sequence_q[2]), .probe_payload(payload2_q),
    .next_symbol(next_symbol[2]), .next_sequence(next_sequence[2]),
    .enable(enable[2]), .repeat_window(repeat_window[2]), .window_start(window_start[2]),
    .window_end(window_end[2]), .arm(arm[2]), .disarm(disarm[2]),
    .state(state[2]), .window_sequence(window_sequence[2]), .captured(captured[2]), .dropped(dropped[2]),
    .rows_used(rows_used[2]),
    .record_ready(record_ready[2]), .read_clear(read_clear[2]), .read_enable(read_enable[2]), .read_word, .read_data(read_data[2]),
    .release_record(release_record[2]), .release_words
  );

  lm_trace_probe #(.PROBE(3), .PAYLOAD_WORDS(8), .WORDS_KIND0(8), .WORDS_KIND1(1), .ROW_WORDS(8), .ROWS(512)) probe3 (
    .clk, .rst_n,
    .probe_valid(valid_q[3]), .probe_kind(kind_q[3]), .probe_symbol(symbol_q[3]), .probe_index(index_q[3]),
    .probe_sequence(sequence_q[3]), .probe_payload(payload3_q),
    .next_symbol(next_symbol[3]), .next_sequence(next_sequence[3]),
    .enable(enable[3]), .repeat_window(repeat_window[3]), .window_start(window_start[3]),
    .window_end(window_end[3]), .arm(arm[3]), .disarm(disarm[3]),
    .state(state[3]), .window_sequence(window_sequence[3]), .captured(captured[3]), .dropped(dropped[3]),
    .rows_used(rows_used[3]),
    .record_ready(record_ready[3]), .read_clear(read_clear[3]), .read_enable(read_enable[3]), .read_word, .read_data(read_data[3]),
    .release_record(release_record[3]), .release_words
  );

  // spill reader
  // Records leave whole and one at a time, probes taken in turn. Words 0 and 1
  // are fetched before the header has been seen, since every record has both.
  // A flush of the spill fifo loses the words already pushed, so the record in
  // progress is read again from its header.
  logic [1:0] selected, last_selected;
  logic       busy, held, total_known;
  logic [3:0] fetch_word, held_word, total;
  logic       fetch, push, fetch_allowed;
  logic [1:0] next_probe;
  logic       any_ready;

  always_comb begin
    next_probe = last_selected;
    any_ready = 1'b0;
    for (int step = 3; step >= 0; step--)
      if (record_ready[2'(last_selected + 2'(step) + 2'd1)]) begin
        next_probe = 2'(last_selected + 2'(step) + 2'd1);
        any_ready = 1'b1;
      end
  end

  assign fetch_allowed = fetch_word < (total_known ? total : 4'd2);
  assign push = held && spill_ready;
  assign fetch = busy && !spill_flush && fetch_allowed && (!held || push);
  assign spill_valid = held && !spill_flush;
  // unselected buffers hold zero at their outputs, so an or picks the word
  assign spill_data = read_data[0] | read_data[1] | read_data[2] | read_data[3];
  assign read_word = fetch_word;
  assign release_words = total;
  assign reader_idle = !busy;

  always_comb begin
    read_enable = '0;
    release_record = '0;
    read_clear = '1;
    read_clear[selected] = 1'b0;
    read_enable[selected] = fetch;
    release_record[selected] = push && total_known && held_word == total - 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      selected <= '0;
      last_selected <= 2'd3;
      busy <= 1'b0;
      held <= 1'b0;
      total_known <= 1'b0;
      fetch_word <= '0;
      held_word <= '0;
      total <= '0;
      spilled_words <= '0;
    end else if (spill_flush) begin
      busy <= 1'b0;
      held <= 1'b0;
      total_known <= 1'b0;
    end else begin
      if (!busy && any_ready) begin
        selected <= next_probe;
        last_selected <= next_probe;
        busy <= 1'b1;
        fetch_word <= '0;
        total_known <= 1'b0;
      end
      if (fetch) begin
        fetch_word <= fetch_word + 1'b1;
        held_word <= fetch_word;
      end
      if (fetch)
        held <= 1'b1;
      else if (push)
        held <= 1'b0;
      if (held && held_word == '0 && !total_known) begin
        total <= read_data[selected][55:52] + 4'd1;
        total_known <= 1'b1;
      end
      if (push)
        spilled_words <= spilled_words + 1'b1;
      if (|release_record)
        busy <= 1'b0;
    end

  // register file
  // A read is answered from registers that every probe and the group fill in
  // each cycle from the held address, so the answer's enable meets only them.
  logic [31:0] read_value, probe_value [4], group_value;
  logic [1:0]  probe_field;
  logic        here, write_here, group;

  assign probe_field = reg_address[3:2];
  assign group = reg_address[4];
  assign here = reg_address[7:5] == 3'b010;
  assign write_here = reg_request && reg_write && here;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      case (reg_address[1:0])
        2'd0: probe_value[p] <= {3'd0, window_length[p], 3'd0, window_start[p]};
        2'd1: probe_value[p] <= {window_sequence[p], 2'd0, rows_used[p], state[p], repeat_window[p], enable[p]};
        2'd2: probe_value[p] <= {dropped[p], captured[p]};
        default: probe_value[p] <= '0;
      endcase
    case (reg_address[3:0])
      4'h0: group_value <= {22'd0, record_ready == '0 && reader_idle, reader_idle, state[3], state[2], state[1], state[0]};
      4'h1: group_value <= spilled_words;
      default: group_value <= '0;
    endcase
  end

  assign read_value = !here ? '0 : group ? group_value : probe_value[probe_field];

  always_comb begin
    arm_write = '0;
    disarm_write = '0;
    if (write_here && !group && reg_address[1:0] == 2'd1) begin
      arm_write[probe_field] = reg_write_data[4];
      disarm_write[probe_field] = reg_write_data[5];
    end
    if (write_here && group && reg_address[3:0] == 4'h0) begin
      arm_write = reg_write_data[3:0];
      disarm_write = reg_write_data[7:4] & ~reg_write_data[3:0];
    end
  end

  // An arm or disarm acts one cycle after its register write, so that the bridge's request does
  // not reach the probes' take and buffer addressing in the same cycle. The answer waits a cycle
  // more, so that a read right behind the write sees the new state, and the read takes the
  // address that the bridge holds for the whole access. The values answered are those of the
  // request's cycle.
  logic answer_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arm <= '0;
      disarm <= '0;
    end else begin
      arm <= arm_write;
      disarm <= disarm_write;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        window_start[p] <= 13'd1;
        window_length[p] <= 13'd1;
        window_end[p] <= 14'd2;
      end
      enable <= '0;
      repeat_window <= '0;
      answer_due <= 1'b0;
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      answer_due <= reg_request;
      reg_ack <= answer_due;
      if (answer_due)
        reg_read_data <= read_value;
      if (write_here && !group)
        case (reg_address[1:0])
          2'd0: begin
            window_start[probe_field] <= reg_write_data[12:0];
            window_length[probe_field] <= reg_write_data[28:16];
            window_end[probe_field] <= {1'b0, reg_write_data[12:0]} + {1'b0, reg_write_data[28:16]};
          end
          2'd1: begin
            enable[probe_field] <= reg_write_data[0];
            repeat_window[probe_field] <= reg_write_data[1];
          end
          default: ;
        endcase
    end

endmodule
