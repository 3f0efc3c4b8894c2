module lm_weight_writer
  import lm_link_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // weight lane outputs with the slot each tone belongs to
  input  logic [1:0]          in_valid,
  input  logic [1:0][5:0]     in_index,
  input  logic [1:0][511:0]   in_w,
  input  logic [1:0][1:0]     in_slot,
  input  logic [1:0][12:0]    in_tag,
  input  logic [1:0][15:0]    in_sequence,
  input  logic [1:0]          in_drop,

  // weight fifo write side
  output logic [3:0]          weight_valid,
  output logic [4*34-1:0]     weight_data,
  input  logic                weight_full,

  // a tone whose last element has gone to the fifo
  output logic                retire_valid,
  output logic [1:0]          retire_slot,
  output logic                done_valid,
  output logic [12:0]         done_tag,
  output logic [5:0]          done_index,

  output logic                probe_valid,
  output logic [12:0]         probe_tag,
  output logic [5:0]          probe_index,
  output logic [15:0]         probe_sequence,
  output logic [511:0]        probe_w,

  output logic                overflow,
  output logic [15:0]         overflow_count
);

  // one tone held per lane; the lanes alternate in processing order
  logic [1:0]          held;
  logic [5:0]          held_index [2];
  logic [511:0]        held_w [2];
  logic [1:0]          held_slot [2];
  logic [12:0]         held_tag [2];
  logic [15:0]         held_sequence [2];
  logic [1:0]          held_drop;

  logic                lane;
  logic                writing;
  logic                started;
  logic [1:0]          group;
  logic                start_entry;
  logic                element_write;
  logic                tone_end;

  assign start_entry = !writing && held[lane] && held_index[lane] == 6'd0 && !started;
  assign element_write = writing || (held[lane] && !start_entry);
  assign tone_end = element_write && group == 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held <= '0;
      held_drop <= '0;
    end else
      for (int l = 0; l < 2; l++)
        if (in_valid[l]) begin
          held[l] <= 1'b1;
          held_drop[l] <= in_drop[l];
        end else if (tone_end && lane == 1'(l)) begin
          held[l] <= 1'b0;
        end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (in_valid[l]) begin
        held_index[l] <= in_index[l];
        held_w[l] <= in_w[l];
        held_slot[l] <= in_slot[l];
        held_tag[l] <= in_tag[l];
        held_sequence[l] <= in_sequence[l];
      end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane <= 1'b0;
      writing <= 1'b0;
      started <= 1'b0;
      group <= '0;
    end else begin
      if (start_entry) started <= 1'b1;
      if (element_write) begin
        group <= group + 2'd1;
        writing <= !tone_end;
      end
      if (tone_end) begin
        lane <= !lane;
        if (held_index[lane] == 6'(TX_TONES - 1)) started <= 1'b0;
      end
    end

  // fifo writes, dropped and counted when the fifo is full, never held
  logic [3:0]      write;
  logic [4*34-1:0] data;

  always_comb begin
    write = '0;
    data = '0;
    if (start_entry) begin
      write = 4'b0001;
      data[33:0] = {WEIGHT_START, 16'(held_tag[lane]), held_sequence[lane]};
    end else if (element_write) begin
      write = 4'b1111;
      for (int e = 0; e < 4; e++)
        data[34*e +: 34] = {WEIGHT_ELEMENT, held_w[lane][32*(4*int'(group) + e) +: 32]};
    end
    if (held_drop[lane]) write = '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      weight_valid <= '0;
      overflow <= 1'b0;
      overflow_count <= '0;
    end else begin
      weight_valid <= write;
      if (write != '0 && weight_full) begin
        weight_valid <= '0;
        overflow <= 1'b1;
        if (overflow_count != '1) overflow_count <= overflow_count + 16'd1;
      end
    end

  always_ff @(posedge clk)
    weight_data <= data;

  // tone events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      retire_valid <= 1'b0;
      done_valid <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      retire_valid <= tone_end;
      done_valid <= tone_end && !held_drop[lane];
      probe_valid <= element_write && !writing && !held_drop[lane];
    end

  always_ff @(posedge clk) begin
    if (tone_end) begin
      retire_slot <= held_slot[lane];
      done_tag <= held_tag[lane];
      done_index <= held_index[lane];
    end
    if (element_write && !writing) begin
      probe_tag <= held_tag[lane];
      probe_index <= held_index[lane];
      probe_sequence <= held_sequence[lane];
      probe_w <= held_w[lane];
    end
  end

`ifndef SYNTHESIS
  // checks
  logic [5:0] expected_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      expected_index <= '0;
    else if (tone_end)
      expected_index <= held_index[lane] == 6'(TX_TONES - 1) ? 6'd0 : held_index[lane] + 6'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (element_write && !writing)
        assert (held_index[lane] == expected_index)
          else $error("lm_weight_writer: tone %0d written where tone %0d was due", held_index[lane],
                      expected_index);
      for (int l = 0; l < 2; l++)
        if (in_valid[l])
          assert (!held[l] || (tone_end && lane == 1'(l)))
            else $error("lm_weight_writer: lane %0d gave tone %0d before its last tone was written", l,
                        in_index[l]);
    end
`endif

endmodule
