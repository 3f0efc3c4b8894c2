module lm_reenc
  import lm_reenc_tables_pkg::*;
#(
  parameter bit ENABLE_1024 = 1'b0
) (
  input  logic           clk,
  input  logic           rst_n,

  // slot start: mode index, packet start, symbol being re-encoded (1 to 4,095) and its buffer half
  input  logic           slot_start,
  input  logic [5:0]     slot_mode,
  input  logic           slot_packet_start,
  input  logic [11:0]    slot_symbol,
  input  logic           slot_half,
  output logic           slot_ready,
  output logic           slot_mode_error,

  // decision beats 0 to 15 of the slot's record, at most one a cycle
  input  logic           beat_valid,
  input  logic [127:0]   beat_data,

  // x read, processing index 0 to 55, three cycles from read_enable to read_x
  // stream s in bits 28s+27 to 28s, s14.12 I in the upper and Q in the lower 14 bits
  input  logic           read_enable,
  input  logic           read_half,
  input  logic [5:0]     read_index,
  output logic [4*28-1:0] read_x,
  output logic           read_ready,

  // half state: data tones complete, and the tone pipeline's last read of a half
  output logic [1:0]     half_complete,
  input  logic           release_valid,
  input  logic           release_half,
  output logic [1:0]     half_held
);

  // slot
  mode_t mode, slot;
  logic  accepted, start, busy, beats_open, fetch_done, drain_done, fetch_finished, drain_finished;
  logic  half;

  logic  unused_flags;

  assign mode = mode_lookup(slot_mode);
  assign unused_flags = slot.enabled ^ slot.wide;
  assign accepted = mode.enabled || (ENABLE_1024 && mode.wide);
  assign start = slot_start && accepted;
  assign slot_ready = !busy && !beats_open;

  always_ff @(posedge clk)
    if (slot_start) begin
      slot <= mode;
      half <= slot_half;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      fetch_finished <= 1'b0;
      drain_finished <= 1'b0;
      slot_mode_error <= 1'b0;
    end else begin
      slot_mode_error <= slot_start && !accepted;
      if (start) begin
        busy <= 1'b1;
        fetch_finished <= 1'b0;
        drain_finished <= 1'b0;
      end else begin
        if (fetch_done)
          fetch_finished <= 1'b1;
        if (drain_done)
          drain_finished <= 1'b1;
        if ((fetch_done || fetch_finished) && (drain_done || drain_finished))
          busy <= 1'b0;
      end
    end

  // half state
  // A half is held from its slot start until the tone pipeline releases it. Its x words,
  // its mode and its pilot signs are written only while it is not held.
  logic [1:0][2:0]  half_streams, half_block;
  logic [1:0]       half_single;
  logic [1:0][15:0] half_negative;
  logic [15:0]      negative;

  lm_reenc_pilots pilots (
    .streams(accepted ? mode.streams : 3'd0),
    .symbol(slot_symbol),
    .negative
  );

  always_ff @(posedge clk)
    if (slot_start) begin
      half_streams[slot_half] <= accepted ? mode.streams : 3'd0;
      half_block[slot_half] <= mode.block;
      half_single[slot_half] <= mode.bits == 4'd1;
      half_negative[slot_half] <= negative;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_held <= '0;
      half_complete <= '0;
    end else begin
      if (release_valid)
        half_held[release_half] <= 1'b0;
      if (slot_start) begin
        half_held[slot_half] <= 1'b1;
        half_complete[slot_half] <= !accepted;
      end
      if (drain_done)
        half_complete[half] <= 1'b1;
    end

  // decision beats, bit d of the symbol at bit d of the buffered beat
  logic [4:0]   beats_written, beat;
  logic [127:0] beat_bits;

  assign beat = slot_start ? 5'd0 : beats_written;

  always_comb
    for (int d = 0; d < 128; d++)
      beat_bits[d] = d < 64 ? beat_data[63 - d] : beat_data[191 - d];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beats_written <= '0;
      beats_open <= 1'b0;
    end else if (slot_start || (beat_valid && beats_written != 5'd16)) begin
      beats_written <= beat + 5'(beat_valid);
      beats_open <= beat + 5'(beat_valid) != 5'd16;
    end

  // symbol buffer: one 32-bit memory per stream, x words of both halves and the beats
  // Word {0, half, group, w} of stream s holds tones 4c + group for c = 3w to 3w + 2 in
  // interleaver order. Word {1, 00, b} holds bits 32s to 32s + 31 of beat b. A tone
  // pipeline read and a beat write win their ports; the engine takes the other cycles.
  logic [3:0]         memory_write, memory_read;
  logic [3:0][6:0]    memory_write_address, memory_read_address;
  logic [3:0][31:0]   memory_write_data, memory_read_data;

  logic               fetch_read, fetch_read_allowed;
  logic [3:0]         fetch_beat;
  logic               drain_request, drain_grant;
  logic [1:0]         drain_group;
  logic [2:0]         drain_word;
  logic [3:0][29:0]   drain_data;
  logic [3:0][6:0]    tone_address;

  // pilot reads come from the half registers and leave the memories to the engine
  logic tone_read;

  assign tone_read = read_enable && read_index >= 6'd4;
  assign fetch_read_allowed = !tone_read;
  assign drain_grant = !beat_valid;

  for (genvar s = 0; s < 4; s++) begin : stream_memory
    assign memory_write[s] = beat_valid || drain_request;
    assign memory_write_address[s] = beat_valid ? {3'b100, beat[3:0]} : {1'b0, half, drain_group, drain_word};
    assign memory_write_data[s] = beat_valid ? beat_bits[32*s +: 32] : {2'b00, drain_data[s]};
    assign memory_read[s] = tone_read || fetch_read;
    assign memory_read_address[s] = tone_read ? tone_address[s] : {3'b100, fetch_beat};

    lm_sram_dp #(.WIDTH(32), .DEPTH(128)) memory (
      .write_clk(clk),
      .write_enable(memory_write[s]),
      .write_address(memory_write_address[s]),
      .write_data(memory_write_data[s]),
      .read_clk(clk),
      .read_enable(memory_read[s]),
      .read_address(memory_read_address[s]),
      .read_data(memory_read_data[s])
    );
  end

  // encoder, puncturing, stream parser and interleaver
  logic              advance, chunk_valid, chunk_phase;
  logic [45:0]       chunk_window;
  logic [3:0]        chunk_count, chunk_column, chunk_row;
  logic [1:0]        chunk_group;

  lm_reenc_fetch fetch (
    .clk,
    .rst_n,
    .start,
    .packet_start(slot_packet_start),
    .elements(slot.elements),
    .advance0(slot.advance0),
    .advance1(slot.advance1),
    .alternate(slot.alternate),
    .total(slot.total),
    .data_bits(slot.data_bits),
    .bits(slot.bits),
    .beats_written,
    .read_allowed(fetch_read_allowed),
    .read_enable(fetch_read),
    .read_beat(fetch_beat),
    .read_data(memory_read_data),
    .advance,
    .chunk_valid,
    .chunk_window,
    .chunk_phase,
    .chunk_count,
    .chunk_column,
    .chunk_row,
    .chunk_group,
    .done(fetch_done)
  );

  logic [79:0]      coded;
  logic [51:0]      punctured;
  logic [12:0][3:0] elements, parsed;
  logic             parsed_valid;

  lm_reenc_bcc bcc (.window(chunk_window), .coded);

  lm_reenc_puncture puncture (
    .coded,
    .rate(slot.rate),
    .phase(chunk_phase),
    .punctured
  );

  lm_reenc_stream_parser stream_parser (
    .punctured,
    .streams(slot.streams),
    .block(slot.block),
    .elements
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      parsed_valid <= 1'b0;
    else if (start)
      parsed_valid <= 1'b0;
    else if (advance)
      parsed_valid <= chunk_valid;

  always_ff @(posedge clk)
    if (advance)
      parsed <= elements;

  lm_reenc_interleaver interleaver (
    .clk,
    .rst_n,
    .start,
    .block(slot.block),
    .bits(slot.bits),
    .plan_column(chunk_column),
    .plan_row(chunk_row),
    .plan_group(chunk_group),
    .plan_count(chunk_count),
    .in_valid(parsed_valid),
    .in_elements(parsed),
    .advance,
    .write_request(drain_request),
    .write_grant(drain_grant),
    .write_group(drain_group),
    .write_word(drain_word),
    .write_data(drain_data),
    .done(drain_done)
  );

  // x read
  // Stream s reads tone t of the symbol from interleaver tone (t + 11 J(s)) mod 52, which
  // undoes the frequency rotation.
  localparam int ROTATION [4] = '{0, 22, 11, 33};

  function automatic logic [1:0] place_in_word(input logic [3:0] column);
    case (column)
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] third(input logic [3:0] column);
    if (column >= 4'd12) return 3'd4;
    if (column >= 4'd9) return 3'd3;
    if (column >= 4'd6) return 3'd2;
    if (column >= 4'd3) return 3'd1;
    return 3'd0;
  endfunction

  logic [3:0][1:0] tone_slot;

  always_comb
    for (int s = 0; s < 4; s++) begin
      logic [6:0] tone;
      logic [3:0] column;
      tone = 7'(read_index) - 7'd4 + 7'(ROTATION[s]);
      if (tone >= 7'd52)
        tone = tone - 7'd52;
      column = tone[5:2];
      tone_address[s] = {1'b0, read_half, tone[1:0], third(column)};
      tone_slot[s] = place_in_word(column);
    end

  logic            read_valid_1, read_pilot_1, read_complete_1, read_held_1, read_single_1;
  logic [1:0]      read_pilot_index_1;
  logic [2:0]      read_streams_1, read_block_1;
  logic [15:0]     read_negative_1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_valid_1 <= 1'b0;
    else
      read_valid_1 <= read_enable;

  logic [3:0][1:0] read_slot_1;

  always_ff @(posedge clk)
    if (read_enable) begin
      read_pilot_1 <= read_index < 6'd4;
      read_pilot_index_1 <= read_index[1:0];
      read_complete_1 <= half_complete[read_half] && half_held[read_half];
      read_held_1 <= half_held[read_half];
      read_streams_1 <= half_streams[read_half];
      read_block_1 <= half_block[read_half];
      read_single_1 <= half_single[read_half];
      read_negative_1 <= half_negative[read_half];
      read_slot_1 <= tone_slot;
    end

  // the block ram output goes to a register after the tone select, and the mapper works a
  // cycle later from that register
  logic            read_valid_2, read_pilot_2, read_ready_2, read_single_2;
  logic [1:0]      read_pilot_index_2;
  logic [2:0]      read_streams_2, read_block_2;
  logic [15:0]     read_negative_2;
  logic [3:0][9:0] read_tone_2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_valid_2 <= 1'b0;
    else
      read_valid_2 <= read_valid_1;

  always_ff @(posedge clk)
    if (read_valid_1) begin
      read_pilot_2 <= read_pilot_1;
      read_pilot_index_2 <= read_pilot_index_1;
      read_ready_2 <= read_pilot_1 ? read_held_1 : read_complete_1;
      read_streams_2 <= read_streams_1;
      read_block_2 <= read_block_1;
      read_single_2 <= read_single_1;
      read_negative_2 <= read_negative_1;
      for (int s = 0; s < 4; s++)
        case (read_slot_1[s])
          2'd0: read_tone_2[s] <= memory_read_data[s][9:0];
          2'd1: read_tone_2[s] <= memory_read_data[s][19:10];
          default: read_tone_2[s] <= memory_read_data[s][29:20];
        endcase
    end

  logic [3:0][27:0] x;

  for (genvar s = 0; s < 4; s++) begin : stream_map
    logic [13:0] data_i, data_q;

    lm_reenc_mapper mapper (
      .tone(read_tone_2[s]),
      .block(read_block_2),
      .bpsk(read_single_2),
      .x_i(data_i),
      .x_q(data_q)
    );

    always_comb
      if (3'(s) >= read_streams_2)
        x[s] = '0;
      else if (read_pilot_2)
        x[s] = {read_negative_2[4*read_pilot_index_2 + 2'(s)] ? -14'sd4096 : 14'sd4096, 14'd0};
      else
        x[s] = {data_i, data_q};
  end

  always_ff @(posedge clk)
    if (read_valid_2) begin
      read_x <= x;
      read_ready <= read_ready_2;
    end

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (slot_start) begin
        assert (!half_held[slot_half] || (release_valid && release_half == slot_half))
          else $error("lm_reenc: half %0d written before its last read", slot_half);
        assert (!busy)
          else $error("lm_reenc: slot started while the last one is still being encoded");
      end
      if (beat_valid)
        assert (beats_written != 5'd16 || slot_start)
          else $error("lm_reenc: more than 16 decision beats in a slot");
      if (read_enable)
        assert (read_index < 6'd56)
          else $error("lm_reenc: processing index %0d out of range", read_index);
      if (release_valid)
        assert (half_held[release_half])
          else $error("lm_reenc: half %0d released while not held", release_half);
    end
`endif

endmodule
