module qr_scale (
  input  logic               clk,

  // num m rounded at the variable shift; shift never exceeds 17
  input  logic signed [17:0] value,
  input  logic signed [17:0] mantissa,
  input  logic [4:0]         shift,

  // sat(round_shift(num m, shift), 18) two cycles later, the same word unregistered a
  // cycle later, and sat(round_shift(num m, shift + 2), 16) unregistered a cycle later,
  // for the input register of a block RAM
  output logic signed [17:0] scaled18,
  output logic signed [17:0] scaled18_next,
  output logic signed [15:0] scaled16
);

  // round_shift(p, n) is (floor(2p / 2^n) + 1) / 2 and the s16 word is
  // (floor(2p / 2^n) + 4) / 8, so both come from t = floor(2p / 2^n). Only the
  // low 19 bits of t are formed, with a flag for t fitting in them; when it does
  // not, both words saturate to the sign of the product
  logic signed [35:0] product;
  logic [36:0]        doubled;
  logic [18:0]        twice;
  logic               fits;
  logic               fits_q;
  logic               negative;

  assign product = value * mantissa;
  assign doubled = {product, 1'b0};

  // shifter, the longest shift first so that each later stage forms fewer bits
  logic [49:0] padded;
  logic [33:0] by16;
  logic [25:0] by8;
  logic [21:0] by4;
  logic [19:0] by2;
  logic [18:0] by1;

  assign padded = 50'(doubled);
  assign by16 = shift[4] ? padded[49:16] : padded[33:0];
  assign by8 = shift[3] ? by16[33:8] : by16[25:0];
  assign by4 = shift[2] ? by8[25:4] : by8[21:0];
  assign by2 = shift[1] ? by4[21:2] : by4[19:0];
  assign by1 = shift[0] ? by2[19:1] : by2[18:0];

  // t fits in 19 bits when product bits 17 + shift to 34 all equal its sign (bit 34
  // always does, the product never reaching 2^34); the bits to compare come from a
  // table of the shift, as a comparison would take a carry chain per bit
  function automatic logic [17:0] compared(input logic [4:0] amount);
    logic [17:0] table_bits [32];
    for (int n = 0; n < 32; n++)
      for (int i = 0; i < 18; i++) table_bits[n][i] = i >= n;
    return table_bits[amount];
  endfunction

  always_comb begin
    logic [17:0] mask;
    mask = compared(shift);
    fits = 1'b1;
    for (int i = 0; i < 18; i++)
      if (mask[i] && product[17+i] != product[35]) fits = 1'b0;
  end

  always_ff @(posedge clk) begin
    twice <= by1;
    fits_q <= fits;
    negative <= product[35];
  end

  // rounding of both words; the only overflow left is the largest word plus one
  logic signed [17:0] half;
  logic signed [15:0] eighth;

  add_subtract #(.WIDTH(18)) round_half (
    .a(twice[18:1]), .b({17'd0, twice[0]}), .subtract(1'b0), .sum(half)
  );

  add_subtract #(.WIDTH(16)) round_eighth (
    .a(twice[18:3]), .b({15'd0, twice[2]}), .subtract(1'b0), .sum(eighth)
  );

  always_comb
    if (!fits_q || (!twice[18] && half[17]))
      scaled18_next = negative ? -18'sd131072 : 18'sd131071;
    else
      scaled18_next = half;

  always_ff @(posedge clk) scaled18 <= scaled18_next;

  always_comb
    if (!fits_q || (!twice[18] && eighth[15]))
      scaled16 = negative ? -16'sd32768 : 16'sd32767;
    else
      scaled16 = eighth;

endmodule
