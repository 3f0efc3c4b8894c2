module lm_trace_spill #(
  parameter logic [22:0] REGION_BASE = 23'h600000,
  parameter int          REGION_WORDS = 2 ** 21,
  parameter int          IDLE_CYCLES = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  // spill fifo read side
  input  logic        spill_valid,
  output logic        spill_ready,
  input  logic [63:0] spill_data,
  input  logic        spill_flush,

  // sdram store port 2, one burst a run
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [22:0] cmd_addr,
  output logic [3:0]  cmd_bursts,
  input  logic        wr_ready,
  output logic [63:0] wr_data,

  // register port, trace registers at 0x40 to 0x7f of the mem domain
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_read_data
);

  localparam int POINTER_WIDTH = $clog2(REGION_WORDS) + 1;
  localparam logic [63:0] CUT_MARKER = {2'b11, 62'd0};

  if (REGION_WORDS != 2 ** (POINTER_WIDTH - 1) || (int'(REGION_BASE) % REGION_WORDS) != 0) begin : bad_region
    $error("lm_trace_spill: the region must be a power of two of words, aligned to its size");
  end

  // word registers ahead of the stage
  // The fifo's block ram output takes most of the mem period, so it drives
  // flip-flops only. Two words are held, so the fifo is read whenever one is
  // free and not on the stage's decision. A flush empties them with the fifo.
  logic [63:0] held_first, held_second;
  logic        held_write, held_read, held_full, word_valid, pop;
  logic [1:0]  held_count, held_count_next;

  assign pop = spill_valid && !held_full;
  assign spill_ready = !held_full;

  always_ff @(posedge clk) begin
    if (pop && !held_write) held_first <= spill_data;
    if (pop && held_write) held_second <= spill_data;
  end

  // burst stage
  // Eight words shift in at the top and leave at the bottom, and every stage
  // but the top takes only its neighbour, so the data path needs no multiplexer.
  // A word is chosen and counted in one cycle and shifted in the next, so
  // that neither the enable of the 512 stage flip-flops nor the select of the
  // top word depends on the decision's logic. A taken word is still in its
  // word register then, because that register is written again one cycle
  // later at the earliest. The last word is in place before the request can
  // be granted.
  logic [63:0] stage [8];
  logic [3:0]  stage_count;
  logic        stage_empty, enter, entering, shift;
  logic        entry_taken, entry_marker, entry_second;

  typedef enum logic [1:0] {SPILL_FILL, SPILL_REQUEST, SPILL_DRAIN} spill_state_t;
  spill_state_t spill_state;
  logic filling, draining;

  // record tracking
  logic [3:0] remaining, remaining_next;
  logic       in_record, in_record_next, cut_fill, marker_due, cutting;
  logic       restart_due, region_full, hold_new, idle_done;
  logic [$clog2(IDLE_CYCLES+1)-1:0] idle_timer;
  logic [POINTER_WIDTH-1:0] pointer;

  // New records stop 32 words before the end of the region. hold_new follows
  // the pointer two cycles late, to keep the compare off the stage's decision,
  // so one record can still start in the burst that reaches the limit. At
  // most 12 words long, it ends within the region.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      region_full <= 1'b0;
      hold_new <= 1'b0;
    end else begin
      region_full <= pointer >= POINTER_WIDTH'(REGION_WORDS - 32);
      hold_new <= restart_due || region_full;
    end

  // one word a cycle in fill, in this order: zeros of a cut record, its
  // marker, the rest of a record, padding before a restart or at the region's
  // end, a new record, padding after the idle time
  logic take_word, pad_word, put_marker;

  assign put_marker = marker_due && !cut_fill;
  assign take_word = filling && !cutting && word_valid && (in_record || !hold_new);
  assign pad_word = !in_record && !stage_empty && (hold_new || (!word_valid && idle_done));
  assign enter = filling && (cutting || take_word || pad_word);
  assign shift = entering || (draining && wr_ready);

  always_ff @(posedge clk) begin
    entry_taken <= take_word;
    entry_marker <= put_marker;
    entry_second <= held_read;
    if (shift) begin
      for (int i = 0; i < 7; i++) stage[i] <= stage[i+1];
      stage[7] <= entry_taken ? (entry_second ? held_second : held_first) : entry_marker ? CUT_MARKER : 64'd0;
    end
  end

  assign wr_data = stage[0];
  assign cmd_write = 1'b1;
  assign cmd_bursts = 4'd1;
  assign cmd_addr = REGION_BASE | 23'(pointer[POINTER_WIDTH-2:0]);
  assign cmd_valid = spill_state == SPILL_REQUEST;

  // record boundaries from the headers, and the zeros that complete a cut record
  logic       word_header;
  logic [3:0] word_length;

  assign word_header = held_read ? held_second[63:62] == 2'b10 : held_first[63:62] == 2'b10;
  assign word_length = held_read ? held_second[55:52] : held_first[55:52];

  always_comb begin
    remaining_next = remaining;
    in_record_next = in_record;
    if (take_word && !in_record) begin
      remaining_next = word_header ? word_length : 4'd0;
      in_record_next = word_header && word_length != '0;
    end else if (take_word || (filling && cut_fill)) begin
      remaining_next = remaining - 1'b1;
      in_record_next = remaining != 4'd1;
    end
  end

  assign held_count_next = spill_flush ? 2'd0 : held_count + 2'(pop) - 2'(take_word);

  // counters
  logic [31:0] records_written;
  logic [15:0] cut_records;
  logic        restart_request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_count <= '0;
      held_full <= 1'b0;
      word_valid <= 1'b0;
      held_write <= 1'b0;
      held_read <= 1'b0;
    end else begin
      held_count <= held_count_next;
      held_full <= held_count_next == 2'd2;
      word_valid <= held_count_next != '0;
      if (spill_flush) begin
        held_write <= 1'b0;
        held_read <= 1'b0;
      end else begin
        if (pop) held_write <= !held_write;
        if (take_word) held_read <= !held_read;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spill_state <= SPILL_FILL;
      filling <= 1'b1;
      draining <= 1'b0;
      entering <= 1'b0;
      stage_count <= '0;
      stage_empty <= 1'b1;
      remaining <= '0;
      in_record <= 1'b0;
      cut_fill <= 1'b0;
      marker_due <= 1'b0;
      cutting <= 1'b0;
      restart_due <= 1'b0;
      idle_timer <= '0;
      idle_done <= 1'b0;
      pointer <= '0;
      records_written <= '0;
      cut_records <= '0;
    end else begin
      entering <= enter;
      case (spill_state)
        SPILL_FILL:
          if (enter) begin
            stage_count <= stage_count + 1'b1;
            stage_empty <= 1'b0;
            if (stage_count == 4'd7) begin
              spill_state <= SPILL_REQUEST;
              filling <= 1'b0;
            end
          end
        SPILL_REQUEST:
          if (cmd_ready) begin
            spill_state <= SPILL_DRAIN;
            draining <= 1'b1;
          end
        default:
          if (wr_ready) begin
            stage_count <= stage_count - 1'b1;
            if (stage_count == 4'd1) begin
              spill_state <= SPILL_FILL;
              filling <= 1'b1;
              draining <= 1'b0;
              stage_empty <= 1'b1;
              pointer <= pointer + POINTER_WIDTH'(8);
            end
          end
      endcase

      // a restart takes effect between bursts at a record boundary, once new records are held
      if (restart_request)
        restart_due <= 1'b1;
      if (restart_due && hold_new && filling && stage_empty && !in_record && !cutting) begin
        restart_due <= restart_request;
        pointer <= '0;
        records_written <= '0;
        cut_records <= '0;
      end

      remaining <= remaining_next;
      in_record <= in_record_next;
      if (take_word && !in_record)
        records_written <= records_written + 1'b1;

      // A flush in the middle of a record: zeros to its length, then a cut
      // marker. A word taken in the first cycle of the flush still counts, and
      // the cut is decided in the next, which the flush always lasts into.
      if (spill_flush && in_record && !cut_fill && !take_word) begin
        cut_fill <= 1'b1;
        cutting <= 1'b1;
      end
      if (filling && cut_fill && remaining == 4'd1) begin
        cut_fill <= 1'b0;
        marker_due <= 1'b1;
      end
      if (filling && put_marker) begin
        marker_due <= 1'b0;
        cutting <= 1'b0;
        if (cut_records != '1) cut_records <= cut_records + 1'b1;
      end

      if (!filling || word_valid || stage_empty) begin
        idle_timer <= '0;
        idle_done <= 1'b0;
      end else if (!idle_done) begin
        idle_timer <= idle_timer + 1'b1;
        idle_done <= idle_timer == ($bits(idle_timer))'(IDLE_CYCLES - 1);
      end
    end

  // register file
  logic [31:0] read_value;
  logic        write_here;

  assign write_here = reg_request && reg_write && reg_address[7:6] == 2'b01;
  assign restart_request = write_here && reg_address[5:0] == 6'h00 && reg_write_data[0];

  always_comb begin
    read_value = '0;
    case (reg_address[5:0])
      6'h00: read_value = {31'd0, restart_due};
      6'h01: read_value = {24'd0, spill_state == SPILL_FILL ? 2'd0 : spill_state == SPILL_REQUEST ? 2'd1 : 2'd2,
                           stage_count, in_record || cut_fill || marker_due, region_full};
      6'h02: read_value = 32'(pointer);
      6'h03: read_value = records_written;
      6'h04: read_value = {16'd0, cut_records};
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_request;
      if (reg_request)
        reg_read_data <= read_value;
    end

endmodule
