module stage #(parameter WIDTH = 32) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);
  reg [WIDTH-1:0] step [0:7];
  integer i;

  always @(posedge clk) begin
    step[0] <= d;
    for (i = 1; i < 8; i = i + 1)
      step[i] <= step[i-1] + {step[i-1][WIDTH-2:0], step[i-1][WIDTH-1]} ^ (step[i-1] >> 3);
    q <= step[7];
  end
endmodule

module pipelines (
  input  wire        clk,
  input  wire [31:0] din,
  output wire [31:0] dout
);
  wire [31:0] ab, bc, cd;

  stage a (.clk(clk), .d(din), .q(ab));
  stage b (.clk(clk), .d(ab), .q(bc));
  stage c (.clk(clk), .d(bc), .q(cd));
  stage d (.clk(clk), .d(cd), .q(dout));
endmodule
