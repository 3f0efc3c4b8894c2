module qr_boundary #(
  parameter string TABLE_FILE = "rtl/core/qr/qr_rotation_table.hex"
) (
  input  logic               clk,

  // R_ii and v_i of one rotation, taken in the cycle they are presented
  input  logic signed [17:0] in_diagonal,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,

  // c and s in s18.16 and the new diagonal, nine cycles later
  output logic signed [17:0] out_c,
  output logic signed [17:0] out_s_re,
  output logic signed [17:0] out_s_im,
  output logic signed [17:0] out_d
);

  // b0: common shift that brings the largest part to bit 16
  function automatic logic [16:0] ones(input logic signed [17:0] value);
    return value[17] ? ~value[16:0] : value[16:0];
  endfunction

  logic [16:0] any_part;
  logic [4:0]  shift;

  always_comb begin
    any_part = ones(in_diagonal) | ones(in_re) | ones(in_im);
    shift = 5'd17;
    for (int k = 0; k <= 16; k++)
      if (any_part[k]) shift = 5'(16 - k);
  end

  logic signed [17:0] diagonal_b1, re_b1, im_b1;
  logic [4:0]         shift_b [1:7];
  logic               identity_b [1:8];
  logic signed [17:0] keep_diagonal [1:8];

  always_ff @(posedge clk) begin
    diagonal_b1 <= in_diagonal;
    re_b1 <= in_re;
    im_b1 <= in_im;
    shift_b[1] <= shift;
    identity_b[1] <= in_re == '0 && in_im == '0;
    keep_diagonal[1] <= in_diagonal;
    for (int k = 2; k <= 7; k++) shift_b[k] <= shift_b[k-1];
    for (int k = 2; k <= 8; k++) begin
      identity_b[k] <= identity_b[k-1];
      keep_diagonal[k] <= keep_diagonal[k-1];
    end
  end

  // b1: normalized parts into the square multipliers
  logic signed [17:0] part_b [2:7][3];

  always_ff @(posedge clk) begin
    part_b[2][0] <= diagonal_b1 <<< shift_b[1];
    part_b[2][1] <= re_b1 <<< shift_b[1];
    part_b[2][2] <= im_b1 <<< shift_b[1];
    for (int k = 3; k <= 7; k++) part_b[k] <= part_b[k-1];
  end

  // b2: squares
  logic signed [35:0] square [3];

  always_ff @(posedge clk)
    for (int p = 0; p < 3; p++) square[p] <= part_b[2][p] * part_b[2][p];

  // b3: sum of squares, table address into the ROM
  logic [35:0] sum_of_squares;
  logic [10:0] fraction_b4;
  logic [55:0] table_word;

  assign sum_of_squares = square[0] + square[1] + square[2];

  always_ff @(posedge clk) fraction_b4 <= sum_of_squares[23:13];

  lm_rom #(.WIDTH(56), .DEPTH(4096), .INIT_FILE(TABLE_FILE)) rotation_table (
    .clk, .read_enable(1'b1), .address(sum_of_squares[35:24]), .data(table_word)
  );

  // b4: bases and slopes into the interpolation products
  logic [16:0] rsqrt_base_b5, rsqrt_base_b6;
  logic [10:0] rsqrt_slope_b5;
  logic [17:0] sqrt_base_b5, sqrt_base_b6;
  logic [9:0]  sqrt_slope_b5;
  logic [10:0] fraction_b5;

  always_ff @(posedge clk) begin
    {rsqrt_base_b5, rsqrt_slope_b5, sqrt_base_b5, sqrt_slope_b5} <= table_word;
    fraction_b5 <= fraction_b4;
    rsqrt_base_b6 <= rsqrt_base_b5;
    sqrt_base_b6 <= sqrt_base_b5;
  end

  // b5: interpolation products in LUTs, written as sums of partial products so
  // that synthesis does not put them on multipliers
  function automatic logic [21:0] lut_product(input logic [10:0] a, input logic [10:0] b);
    logic [21:0] sum;
    sum = '0;
    for (int k = 0; k < 11; k++)
      sum = sum + (b[k] ? 22'(a) << k : 22'd0);
    return sum;
  endfunction

  logic [21:0] rsqrt_step, sqrt_step;

  always_ff @(posedge clk) begin
    rsqrt_step <= lut_product(rsqrt_slope_b5, fraction_b5);
    sqrt_step <= lut_product({1'b0, sqrt_slope_b5}, fraction_b5);
  end

  // b6: y = 2^33 / sqrt(x) into the coefficient multipliers, root = sqrt(x)
  logic signed [17:0] y_b7;
  logic [17:0]        root_b7;

  always_ff @(posedge clk) begin
    y_b7 <= 18'(rsqrt_base_b6) - 18'((23'(rsqrt_step) + 23'd8192) >> 14);
    root_b7 <= sqrt_base_b6 + 18'((23'(sqrt_step) + 23'd8192) >> 14);
  end

  // b7: coefficient products, root shifted back by k with one bit for the rounding
  logic signed [35:0] coefficient_product [3];
  logic [18:0]        root_half_b8;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) coefficient_product[p] <= part_b[7][p] * y_b7;
    root_half_b8 <= {root_b7, 1'b0} >> shift_b[7];
  end

  // b8: rounding, and the identity rotation for v = 0
  function automatic logic signed [17:0] rounded_coefficient(input logic signed [35:0] product);
    logic signed [19:0] rounded;
    rounded = 20'(product[35:16] + 20'sd1) >>> 1;
    return rounded[17:0];
  endfunction

  logic [18:0] d_rounded;

  assign d_rounded = (root_half_b8 + 19'd1) >> 1;

  always_ff @(posedge clk) begin
    if (identity_b[8]) begin
      out_c <= 18'sd65536;
      out_s_re <= '0;
      out_s_im <= '0;
      out_d <= keep_diagonal[8];
    end else begin
      out_c <= rounded_coefficient(coefficient_product[0]);
      out_s_re <= rounded_coefficient(coefficient_product[1]);
      out_s_im <= rounded_coefficient(coefficient_product[2]);
      out_d <= d_rounded > 19'd131071 ? 18'sd131071 : 18'(d_rounded);
    end
  end

endmodule
