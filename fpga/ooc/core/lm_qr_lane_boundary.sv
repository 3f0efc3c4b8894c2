module lm_qr_lane #(
  parameter int SIGMA_WIDTH = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [5:0]             in_index,
  input  logic [16*36-1:0]       in_h,
  input  logic [SIGMA_WIDTH-1:0] in_sigma,
  output logic                   out_valid,
  output logic [5:0]             out_index,
  output logic [16*32-1:0]       out_w
);

  // stands in for the weight lane in the lane-less timing run: a register on every
  // port, and every input bit folded into an output register so that none is trimmed
  logic                   valid_q;
  logic [5:0]             index_q;
  logic [16*36-1:0]       h_q;
  logic [SIGMA_WIDTH-1:0] sigma_q;

  always_ff @(posedge clk) begin
    valid_q <= in_valid && rst_n;
    index_q <= in_index;
    h_q <= in_h;
    sigma_q <= in_sigma;

    out_valid <= valid_q && rst_n;
    out_index <= index_q;
    out_w <= h_q[511:0] ^ {h_q[575:512] ^ 64'(sigma_q), 448'd0};
  end

endmodule
