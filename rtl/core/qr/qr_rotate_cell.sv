module qr_rotate_cell (
  input  logic               clk,

  // one-hot step of the three-cycle row window, and a row 0 in the window after this one
  input  logic [2:0]         step,
  input  logic               next_row_first,

  // c, Re s and Im s a cycle after their step, v_j for the whole window
  input  logic signed [17:0] coefficient,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,

  // R_ij' and v_j' six cycles after the window starts, held for three cycles
  output logic signed [17:0] out_r_re,
  output logic signed [17:0] out_r_im,
  output logic signed [17:0] out_v_re,
  output logic signed [17:0] out_v_im
);

  // R_ij of the row in the window
  logic signed [17:0] r_re, r_im;

  // operands by step: multipliers 0 to 3 form Re R', Im R', Re v', Im v'
  logic signed [17:0] operand [4];

  always_ff @(posedge clk) begin
    unique case (1'b1)
      step[0]: operand <= '{r_re, r_im, in_re, in_im};
      step[1]: operand <= '{in_re, in_im, r_re, r_im};
      default: operand <= '{in_im, in_re, r_im, r_re};
    endcase
  end

  logic signed [35:0] product [4];

  always_ff @(posedge clk)
    for (int m = 0; m < 4; m++) product[m] <= operand[m] * coefficient;

  // the products of steps 0, 1 and 2 reach the sums in steps 2, 0 and 1; the first
  // restarts from the rounding half
  logic [3:0] subtract;

  always_comb begin
    subtract = 4'b0000;
    if (step[0]) subtract = 4'b1100;
    if (step[1]) subtract = 4'b1010;
  end

  logic signed [35:0] sum [4];
  logic signed [35:0] total [4];

  for (genvar m = 0; m < 4; m++) begin : g_sum
    restart_add_subtract #(.WIDTH(36), .START(32768)) accumulate (
      .a(sum[m]), .restart(step[2]), .b(product[m]), .subtract(subtract[m]), .sum(total[m])
    );

    always_ff @(posedge clk) sum[m] <= total[m];
  end

  // rounded sums out, and R' back for the next row of its tone
  function automatic logic signed [17:0] saturate(input logic signed [35:0] value);
    logic signed [19:0] high;
    high = value[35:16];
    if (high > 20'sd131071) return 18'sd131071;
    if (high < -20'sd131072) return -18'sd131072;
    return high[17:0];
  endfunction

  always_ff @(posedge clk)
    if (step[2]) begin
      out_r_re <= saturate(sum[0]);
      out_r_im <= saturate(sum[1]);
      out_v_re <= saturate(sum[2]);
      out_v_im <= saturate(sum[3]);
      r_re <= next_row_first ? '0 : out_r_re;
      r_im <= next_row_first ? '0 : out_r_im;
    end

endmodule
