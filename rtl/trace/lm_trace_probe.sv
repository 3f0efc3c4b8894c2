module lm_trace_probe #(
  parameter int PROBE = 0,
  parameter int PAYLOAD_WORDS = 2,
  parameter int WORDS_KIND0 = 2,
  parameter int WORDS_KIND1 = 2,
  parameter int ROW_WORDS = 2,
  parameter int ROWS = 512,
  localparam int ROW_ADDRESS_WIDTH = $clog2(ROWS),
  localparam int WORD_ADDRESS_WIDTH = $clog2(ROWS * ROW_WORDS)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // record from the probe point, registered at the trace boundary
  input  logic                         probe_valid,
  input  logic                         probe_kind,
  input  logic [12:0]                  probe_symbol,
  input  logic [5:0]                   probe_index,
  input  logic [15:0]                  probe_sequence,
  input  logic [64*PAYLOAD_WORDS-1:0]  probe_payload,

  // symbol and sequence of the record entering the boundary register
  input  logic [12:0]                  next_symbol,
  input  logic [15:0]                  next_sequence,

  // window
  input  logic                         enable,
  input  logic                         repeat_window,
  input  logic [12:0]                  window_start,
  input  logic [13:0]                  window_end,
  input  logic                         arm,
  input  logic                         disarm,
  output logic [1:0]                   state,
  output logic [15:0]                  window_sequence,
  output logic [15:0]                  captured,
  output logic [15:0]                  dropped,
  output logic [ROW_ADDRESS_WIDTH:0]   rows_used,

  // spill side: the oldest complete record, read word by word, then released
  output logic                         record_ready,
  input  logic                         read_clear,
  input  logic                         read_enable,
  input  logic [3:0]                   read_word,
  output logic [63:0]                  read_data,
  input  logic                         release_record,
  input  logic [3:0]                   release_words
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_OPEN = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  localparam int ROW_SHIFT = $clog2(ROW_WORDS);
  localparam int ROWS_KIND0 = (1 + WORDS_KIND0 + ROW_WORDS - 1) / ROW_WORDS;
  localparam int ROWS_KIND1 = (1 + WORDS_KIND1 + ROW_WORDS - 1) / ROW_WORDS;
  localparam int TAIL_WORDS = PAYLOAD_WORDS - (ROW_WORDS - 1);
  localparam int TAIL_ROWS = (TAIL_WORDS + ROW_WORDS - 1) / ROW_WORDS;

  if (TAIL_ROWS < 1 || ROW_WORDS < 2 || ROW_WORDS != 2 ** ROW_SHIFT || 1 + PAYLOAD_WORDS > 15) begin : bad_layout
    $error("lm_trace_probe: a record must span two rows or more, of a power of two words, and fit 15 words");
  end

  // window
  // The compares are made a cycle ahead on the record entering the boundary
  // register, so the take decision starts at registers. A record that opens
  // a window loads window_sequence in its own cycle, so the next record is
  // compared with that record's sequence instead.
  logic        in_range, beyond, same_packet, offered, capture;
  logic        same_window, same_last, window_load, window_loaded;

  logic before_end;
  assign before_end = {1'b0, next_symbol} < window_end;

  always_ff @(posedge clk) begin
    in_range <= next_symbol >= window_start && before_end;
    beyond <= !before_end && {1'b0, next_symbol} != window_end;
    same_window <= next_sequence == window_sequence;
    same_last <= next_sequence == probe_sequence;
  end

  assign same_packet = window_loaded ? same_last : same_window;

  // a host action in the same cycle as a record wins, and that record is not counted
  assign offered = probe_valid && enable && !arm && !disarm;

  always_comb begin
    capture = 1'b0;
    if (offered)
      case (state)
        STATE_ARMED: capture = in_range;
        STATE_OPEN: capture = in_range && ((same_packet && !beyond) || repeat_window);
        default: ;
      endcase
  end

  // buffer pointers, one spare bit each for full and empty
  logic [ROW_ADDRESS_WIDTH:0] allocate_row, free_row, committed_row;
  logic [ROW_ADDRESS_WIDTH:0] tail_row, tail_base;
  logic [3:0]                 rows_needed, release_rows;
  logic                       room, needs_tail, take, tail_write;
  logic [$clog2(TAIL_ROWS+1)-1:0] tail_left, tail_index;
  logic [64*TAIL_WORDS-1:0]   tail;

  assign rows_needed = probe_kind ? 4'(ROWS_KIND1) : 4'(ROWS_KIND0);
  assign needs_tail = rows_needed > 4'd1;
  assign rows_used = allocate_row - free_row;
  assign room = {1'b0, rows_used} + (ROW_ADDRESS_WIDTH+2)'(rows_needed) <= (ROW_ADDRESS_WIDTH+2)'(ROWS);
  assign take = capture && room && !(needs_tail && tail_left != '0);

  // the rest of a record goes in cycles without a new record
  assign tail_write = !take && tail_left != '0;

  assign committed_row = tail_left != '0 ? tail_base : allocate_row;
  assign record_ready = committed_row != free_row;
  assign release_rows = 4'(({1'b0, release_words} + 5'(ROW_WORDS - 1)) >> ROW_SHIFT);

  // header word; a new window in repeat mode restarts the serial number
  logic [11:0] serial, record_serial;
  logic        gap, record_gap, reopen;
  logic [3:0]  word_count;
  logic [63:0] header;

  assign reopen = state == STATE_OPEN && (!same_packet || beyond);
  assign record_serial = reopen ? '0 : serial;
  assign record_gap = gap && !reopen;
  assign word_count = probe_kind ? 4'(WORDS_KIND1) : 4'(WORDS_KIND0);
  assign header = {2'b10, 2'(PROBE), probe_kind, 3'd0, word_count, 4'd0, probe_sequence,
                   probe_symbol, probe_index, record_gap, record_serial};

  // storage
  logic                          write_enable;
  logic [ROW_ADDRESS_WIDTH-1:0]  write_row;
  logic [64*ROW_WORDS-1:0]       write_data, first_row;
  logic [WORD_ADDRESS_WIDTH-1:0] read_address;

  assign first_row = {probe_payload[64*(ROW_WORDS-1)-1:0], header};
  assign write_enable = take || tail_write;
  assign write_row = take ? allocate_row[ROW_ADDRESS_WIDTH-1:0] : tail_row[ROW_ADDRESS_WIDTH-1:0];

  // a word position that no tail row uses takes the first row's word in every row
  for (genvar position = 0; position < ROW_WORDS; position++) begin : row_word
    localparam int TAIL_USES = (TAIL_WORDS - position + ROW_WORDS - 1) / ROW_WORDS;
    if (TAIL_USES == 0) begin : first_only
      assign write_data[64*position +: 64] = first_row[64*position +: 64];
    end else begin : with_tail
      logic [63:0] tail_word;
      always_comb begin
        tail_word = tail[64*position +: 64];
        for (int row = 1; row < TAIL_USES; row++)
          if (32'(tail_index) == row) tail_word = tail[64*(row*ROW_WORDS+position) +: 64];
      end
      assign write_data[64*position +: 64] = take ? first_row[64*position +: 64] : tail_word;
    end
  end
  assign read_address = {free_row[ROW_ADDRESS_WIDTH-1:0], ROW_SHIFT'(0)} + WORD_ADDRESS_WIDTH'(read_word);

  lm_trace_ram #(.ROW_WORDS(ROW_WORDS), .ROWS(ROWS)) buffer (
    .clk,
    .write_enable,
    .write_row,
    .write_data,
    .read_clear,
    .read_enable,
    .read_address,
    .read_data
  );

  always_ff @(posedge clk)
    if (take && needs_tail)
      tail <= probe_payload[64*PAYLOAD_WORDS-1:64*(ROW_WORDS-1)];

  // window state
  assign window_load = offered && in_range && (state == STATE_ARMED || (reopen && repeat_window));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= STATE_IDLE;
      window_sequence <= '0;
      window_loaded <= 1'b0;
      serial <= '0;
      gap <= 1'b0;
    end else begin
      window_loaded <= window_load;
      if (arm) begin
        state <= STATE_ARMED;
        serial <= '0;
        gap <= 1'b0;
      end else if (disarm) begin
        state <= STATE_IDLE;
      end else if (offered) begin
        case (state)
          STATE_ARMED:
            if (in_range) state <= STATE_OPEN;
          STATE_OPEN:
            if (reopen) state <= !repeat_window ? STATE_DONE : in_range ? STATE_OPEN : STATE_ARMED;
          default: ;
        endcase
        if (window_load) window_sequence <= probe_sequence;
        if (reopen) begin
          serial <= '0;
          gap <= 1'b0;
        end
        if (capture) begin
          serial <= record_serial + 1'b1;
          gap <= !take;
        end
      end
    end

  // counters, a cycle after the decision; an arm clears them and drops a count still due
  logic counted, missed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counted <= 1'b0;
      missed <= 1'b0;
      captured <= '0;
      dropped <= '0;
    end else begin
      counted <= capture && take;
      missed <= capture && !take;
      if (arm) begin
        captured <= '0;
        dropped <= '0;
      end else begin
        if (counted && captured != '1) captured <= captured + 1'b1;
        if (missed) begin
          if (dropped != '1) dropped <= dropped + 1'b1;
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      allocate_row <= '0;
      free_row <= '0;
      tail_row <= '0;
      tail_base <= '0;
      tail_left <= '0;
      tail_index <= '0;
    end else begin
      if (take) begin
        allocate_row <= allocate_row + (ROW_ADDRESS_WIDTH+1)'(rows_needed);
        if (needs_tail) begin
          tail_base <= allocate_row;
          tail_row <= allocate_row + 1'b1;
          tail_left <= ($bits(tail_left))'(rows_needed - 4'd1);
          tail_index <= '0;
        end
      end else if (tail_write) begin
        tail_row <= tail_row + 1'b1;
        tail_left <= tail_left - 1'b1;
        tail_index <= tail_index + 1'b1;
      end
      if (release_record)
        free_row <= free_row + (ROW_ADDRESS_WIDTH+1)'(release_rows);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(release_record && !record_ready))
        else $error("lm_trace_probe %0d: release without a complete record", PROBE);
    end
`endif

endmodule
