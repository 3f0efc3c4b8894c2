module lm_reenc_mapper
  import lm_reenc_tables_pkg::*;
(
  input  logic [9:0]  tone,
  input  logic [2:0]  block,
  input  logic        bpsk,
  output logic [13:0] x_i,
  output logic [13:0] x_q
);

  // An axis holds its gray bits with b0 in bit s - 1 and stale bits above. The level
  // index of an odd level 2 idx + 1 comes from the gray bits below the sign, and a
  // marker bit above it selects the table of the modulation.
  function automatic logic [13:0] level(input logic [4:0] bits, input logic [2:0] s, input logic single);
    logic [4:0]  gray, packed_index;
    logic        sign, parity;
    logic [12:0] magnitude;
    gray = '0;
    sign = 1'b0;
    for (int n = 1; n <= 5; n++)
      if (s == 3'(n)) begin
        for (int j = 0; j < n; j++)
          gray[j] = bits[j];
        sign = bits[n-1];
      end
    packed_index = '0;
    parity = sign;
    for (int j = 4; j >= 0; j--) begin
      parity = parity ^ gray[j];
      if (32'(j) + 1 < 32'(s))
        packed_index[j] = !parity;
      else if (32'(j) + 1 == 32'(s))
        packed_index[j] = 1'b1;
    end
    if (single)
      packed_index = '0;
    magnitude = level_magnitude(packed_index);
    return sign ? {1'b0, magnitude} : -{1'b0, magnitude};
  endfunction

  assign x_i = level(tone[9:5], block, bpsk);
  assign x_q = bpsk ? 14'd0 : level(tone[4:0], block, 1'b0);

endmodule
