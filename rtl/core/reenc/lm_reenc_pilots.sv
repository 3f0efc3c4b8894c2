module lm_reenc_pilots
  import lm_reenc_tables_pkg::*;
(
  input  logic [2:0]  streams,
  input  logic [11:0] symbol,
  output logic [15:0] negative
);

  // pattern bit j set where Psi(n_ss, stream, j) is -1
  function automatic logic [3:0] pattern(input logic [2:0] n_ss, input logic [1:0] stream);
    case ({n_ss, stream})
      {3'd1, 2'd0}: return 4'b1000;
      {3'd2, 2'd0}: return 4'b1100;
      {3'd2, 2'd1}: return 4'b0110;
      {3'd3, 2'd0}: return 4'b1100;
      {3'd3, 2'd1}: return 4'b1010;
      {3'd3, 2'd2}: return 4'b1001;
      {3'd4, 2'd0}: return 4'b1000;
      {3'd4, 2'd1}: return 4'b0100;
      {3'd4, 2'd2}: return 4'b0010;
      {3'd4, 2'd3}: return 4'b0001;
      default: return 4'b0000;
    endcase
  endfunction

  // polarity index (n - 1 + 3) mod 127, folded once because 128 is 1 modulo 127
  logic [12:0] shifted;
  logic [7:0]  folded;
  logic [6:0]  index;
  logic        flip;

  assign shifted = 13'(symbol) + 13'd2;
  assign folded = 8'(shifted[12:7]) + 8'(shifted[6:0]);
  assign index = folded >= 8'd127 ? 7'(folded - 8'd127) : folded[6:0];
  assign flip = POLARITY[index];

  always_comb
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 4; i++) begin
        logic [3:0] bits;
        logic [1:0] place;
        bits = pattern(streams, 2'(i));
        place = symbol[1:0] - 2'd1 + 2'(m);
        negative[4*m+i] = 32'(i) < 32'(streams) && (bits[place] ^ flip);
      end

endmodule
