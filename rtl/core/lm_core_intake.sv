module lm_core_intake #(
  parameter int BEATS = 80
) (
  input  logic          clk,
  input  logic          rst_n,

  // replay fifo read side
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,
  input  logic          in_first,
  input  logic [1:0]    in_type,
  input  logic [11:0]   in_index,
  input  logic          in_epoch,
  input  logic          in_flush,

  // slot controller
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_first,
  output logic [1:0]    out_type,
  output logic [11:0]   out_index,
  output logic          out_epoch
);

  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam int WIDTH = 128 + 1 + 2 + 12 + 1;

  // Beats are taken up to two ahead of the slot controller, except beat 0 of a header. For
  // that word the output register holds a copy of the fifo's head, and the word is taken
  // after the slot controller has consumed the copy, so that a core reset finds the packet
  // whole in the fifo.
  logic [WIDTH-1:0] in_word, out_word, skid_word;
  logic             out_taken;
  logic             skid_valid;
  logic             take_pending;
  logic [18:0]      pending_beats;
  logic [18:0]      beats_left;

  assign in_word = {in_epoch, in_type, in_index, in_first, in_data};
  assign {out_epoch, out_type, out_index, out_first, out_data} = out_word;

  logic take, discard, fill, pop, peek_pop, out_free;

  assign take = in_valid && in_ready;
  assign discard = take && take_pending;
  assign fill = take && !take_pending;
  assign pop = out_valid && out_ready;
  assign peek_pop = pop && !out_taken;
  assign out_free = !out_valid || pop || !out_taken;

  // beats that follow a consumed copy: the rest of the packet after a header, the rest of
  // the record after any other beat 0, none after a stray beat
  logic [18:0] copy_beats;

  always_comb begin
    logic [18:0] records;
    records = 19'(out_data[27:16]) + 19'd5;
    if (!out_first) copy_beats = '0;
    else if (out_type == TYPE_HEADER) copy_beats = 19'(records * 19'(BEATS)) - 19'd1;
    else copy_beats = 19'(BEATS - 1);
  end

  // next state
  logic        out_valid_next, out_taken_next, out_load, skid_valid_next, take_pending_next;
  logic [18:0] beats_left_next;

  always_comb begin
    out_load = 1'b0;
    out_valid_next = out_valid;
    out_taken_next = out_taken;
    skid_valid_next = skid_valid;

    if (out_free) begin
      out_load = 1'b1;
      if (skid_valid) begin
        out_valid_next = 1'b1;
        out_taken_next = 1'b1;
        skid_valid_next = 1'b0;
      end else if (fill) begin
        out_valid_next = 1'b1;
        out_taken_next = 1'b1;
      end else begin
        // copy of the head, valid only while the head stays where it is
        out_valid_next = in_valid && !take && !peek_pop && !take_pending && beats_left == '0;
        out_taken_next = 1'b0;
      end
    end else if (fill) begin
      skid_valid_next = 1'b1;
    end

    // a head that leaves without a take was flushed by a mem reset, and nothing is taken for it
    take_pending_next = take_pending ? in_valid && !discard : peek_pop && in_valid;

    beats_left_next = beats_left;
    if (discard) beats_left_next = pending_beats;
    else if (fill) beats_left_next = beats_left - 19'd1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_taken <= 1'b0;
      skid_valid <= 1'b0;
      take_pending <= 1'b0;
      pending_beats <= '0;
      beats_left <= '0;
      in_ready <= 1'b0;
    end else if (in_flush) begin
      // A mem reset flushes the fifo, and the beats held here go with it, as if they had
      // never left it.
      out_valid <= 1'b0;
      out_taken <= 1'b0;
      skid_valid <= 1'b0;
      take_pending <= 1'b0;
      pending_beats <= '0;
      beats_left <= '0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      out_taken <= out_taken_next;
      skid_valid <= skid_valid_next;
      take_pending <= take_pending_next;
      if (peek_pop) pending_beats <= copy_beats;
      beats_left <= beats_left_next;
      in_ready <= take_pending_next || (beats_left_next != '0 && !skid_valid_next);
    end

  always_ff @(posedge clk) begin
    if (out_load) out_word <= skid_valid ? skid_word : in_word;
    if (fill && !out_free) skid_word <= in_word;
  end

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(fill && skid_valid))
        else $error("lm_core_intake: beat taken with the skid register full");
      assert (!(take_pending && out_valid && !out_taken))
        else $error("lm_core_intake: head shown again before it was taken");
      assert (!(fill && beats_left == '0))
        else $error("lm_core_intake: beat taken beyond its packet");
    end
`endif

endmodule
