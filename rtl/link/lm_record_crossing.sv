module lm_record_crossing
  import lm_link_pkg::*;
#(
  parameter int DESCRIPTORS = 32
) (
  // rx side
  input  logic               write_clk,
  input  logic               write_arst_n,
  input  logic               buffer_write,
  input  logic [9:0]         buffer_write_address,
  input  logic [63:0]        buffer_write_data,
  input  logic               descriptor_write,
  input  record_descriptor_t descriptor,
  output logic               descriptor_ready,
  input  logic               slot_claim,
  output logic [1:0]         fill_slot,
  output logic               slots_full,

  // mem side
  input  logic               read_clk,
  input  logic               read_arst_n,
  output logic               record_valid,
  input  logic               record_ready,
  output logic [71:0]        record_data,
  output logic               record_pending
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // descriptor fifo
  logic               write_flush;
  logic               read_flush;
  logic               head_valid;
  logic               head_take;
  record_descriptor_t head;

  lm_async_fifo #(.WIDTH($bits(record_descriptor_t)), .DEPTH(DESCRIPTORS)) descriptor_fifo (
    .write_clk    (write_clk),
    .write_arst_n (write_arst_n),
    .write_valid  (descriptor_write),
    .write_ready  (descriptor_ready),
    .write_data   (descriptor),
    .write_flush  (write_flush),
    .write_used   (),
    .read_clk     (read_clk),
    .read_arst_n  (read_arst_n),
    .read_valid   (head_valid),
    .read_ready   (head_take),
    .read_data    (head),
    .read_flush   (read_flush)
  );

  // slot counts
  // The slot counts are cleared with the fifo's pointers, by the same reset and the same flush
  // levels, so a slot claimed before a flush is never released after it.
  logic       flush_arst_n;
  logic [2:0] claimed;
  logic [2:0] released;
  logic [2:0] released_gray;
  logic [2:0] released_seen_gray;
  logic [2:0] released_seen;
  logic [2:0] held;
  logic       release_slot;

  assign flush_arst_n = write_arst_n & read_arst_n;

  always_ff @(posedge write_clk or negedge flush_arst_n)
    if (!flush_arst_n)
      claimed <= '0;
    else if (write_flush)
      claimed <= '0;
    else if (slot_claim)
      claimed <= claimed + 3'd1;

  always_ff @(posedge read_clk or negedge flush_arst_n)
    if (!flush_arst_n) begin
      released      <= '0;
      released_gray <= '0;
    end else if (read_flush) begin
      released      <= '0;
      released_gray <= '0;
    end else if (release_slot) begin
      released      <= released + 3'd1;
      released_gray <= to_gray(released + 3'd1);
    end

  lm_sync2 #(.WIDTH(3)) release_sync (
    .clk      (write_clk),
    .arst_n   (flush_arst_n),
    .async_in (released_gray),
    .sync_out (released_seen_gray)
  );

  assign released_seen = from_gray(released_seen_gray);
  assign held          = claimed - released_seen;
  assign fill_slot     = claimed[1:0];
  assign slots_full    = held == 3'(RECORD_SLOTS);

  // record buffer, written on the rx side and read on the mem side
  logic        buffer_read;
  logic [9:0]  buffer_read_address;
  logic        buffer_output;
  logic [63:0] buffer_read_data;

  lm_sram_dp #(
    .WIDTH           (64),
    .DEPTH           (256 * RECORD_SLOTS),
    .OUTPUT_REGISTER (1'b1)
  ) buffer (
    .write_clk     (write_clk),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (read_clk),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_address),
    .output_enable (buffer_output),
    .read_data     (buffer_read_data)
  );

  // emitter
  typedef enum logic [2:0] {E_IDLE, E_DECIDE, E_BADSYNC, E_SYNC, E_FETCH, E_WORDS, E_END} emit_state_t;

  emit_state_t        emit_state;
  record_descriptor_t current;
  logic [7:0]         word;
  logic               last_word;
  logic [7:0]         next_read;
  logic               out_valid;
  logic [7:0]         out_head;
  logic               out_is_word;
  logic [8:0]         out_other;
  logic               ready;
  logic               record_full;

  // The emitter's ready is formed from registers, so the writer's ready does not reach it. An
  // entry that meets a writer that is not ready moves to the spill register, and the writer is
  // given the spill register first.
  logic        spill_valid;
  logic [7:0]  spill_head;
  logic        spill_is_word;
  logic [8:0]  spill_other;
  logic [63:0] spill_word;
  logic        take;

  assign record_full = !record_ready;
  assign ready       = !out_valid || !spill_valid;
  assign take        = ready && (emit_state == E_BADSYNC || emit_state == E_SYNC ||
                                 emit_state == E_WORDS || emit_state == E_END);
  assign head_take   = emit_state == E_IDLE && head_valid && !read_flush;

  always_ff @(posedge read_clk or negedge flush_arst_n)
    if (!flush_arst_n) begin
      spill_valid   <= 1'b0;
      spill_head    <= '0;
      spill_is_word <= 1'b0;
      spill_other   <= '0;
      spill_word    <= '0;
    end else if (read_flush)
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

  // read address one word ahead; a record that was not stored gives zero words
  assign buffer_read_address = {current.slot, next_read};
  assign buffer_read         = ready && current.stored &&
                               (emit_state == E_FETCH || (emit_state == E_WORDS && !last_word));
  assign buffer_output       = emit_state == E_WORDS && ready;
  assign release_slot        = emit_state == E_WORDS && ready && last_word && current.stored;

  always_ff @(posedge read_clk or negedge flush_arst_n)
    if (!flush_arst_n) begin
      emit_state  <= E_IDLE;
      current     <= '0;
      word        <= '0;
      last_word   <= 1'b0;
      next_read   <= '0;
      out_valid   <= 1'b0;
      out_head    <= '0;
      out_is_word <= 1'b0;
      out_other   <= '0;
    end else if (read_flush) begin
      emit_state <= E_IDLE;
      out_valid  <= 1'b0;
    end else begin
      if (out_valid && !spill_valid && !record_full)
        out_valid <= 1'b0;
      if (buffer_read)
        next_read <= next_read + 8'd1;

      case (emit_state)
        // the descriptor is decoded from a register, because the fifo's block ram drives head late
        E_IDLE:
          if (head_take) begin
            next_read  <= '0;
            current    <= head;
            emit_state <= E_DECIDE;
          end

        E_DECIDE:
          if (current.words)
            emit_state <= E_FETCH;
          else if (current.closing)
            emit_state <= E_END;
          else if (current.badsync)
            emit_state <= E_BADSYNC;
          else
            emit_state <= E_SYNC;

        E_BADSYNC:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {current.epoch, ENTRY_BADSYNC, 4'd0};
            out_is_word <= 1'b0;
            out_other   <= current.lanes;
            emit_state  <= E_IDLE;
          end

        E_SYNC:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {current.epoch, ENTRY_SYNC, 2'b00, current.record_type};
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
            out_head    <= {current.epoch, ENTRY_WORD, 4'd0};
            out_is_word <= current.stored;
            out_other   <= '0;
            word        <= word + 8'd1;
            last_word   <= word == 8'(STORED_WORDS - 2);
            if (last_word)
              emit_state <= E_END;
          end

        E_END:
          if (ready) begin
            out_valid   <= 1'b1;
            out_head    <= {current.epoch, ENTRY_END, 4'd0};
            out_is_word <= 1'b0;
            out_other   <= {8'd0, current.good};
            emit_state  <= E_IDLE;
          end

        default:
          emit_state <= E_IDLE;
      endcase
    end

  assign record_valid   = out_valid || spill_valid;
  assign record_data    = spill_valid ? {spill_head, spill_is_word ? spill_word : {55'd0, spill_other}}
                                      : {out_head, out_is_word ? buffer_read_data : {55'd0, out_other}};
  assign record_pending = head_valid || emit_state != E_IDLE || out_valid || spill_valid;

`ifndef SYNTHESIS
  // slots whose words descriptor has been written, as the rx side sees them
  logic [2:0] handed;

  always_ff @(posedge write_clk or negedge flush_arst_n)
    if (!flush_arst_n)
      handed <= '0;
    else if (write_flush)
      handed <= '0;
    else if (descriptor_write && descriptor_ready && descriptor.words && descriptor.stored)
      handed <= handed + 3'd1;

  logic [1:0] write_distance;

  assign write_distance = buffer_write_address[9:8] - released_seen[1:0];

  always_ff @(posedge write_clk)
    if (!write_flush) begin
      if (buffer_write && {1'b0, write_distance} < 3'(handed - released_seen))
        $error("lm_record_crossing: slot %0d written while the mem side may read it",
               buffer_write_address[9:8]);
      if (held > 3'(RECORD_SLOTS))
        $error("lm_record_crossing: %0d slots held", held);
    end
`endif

endmodule
