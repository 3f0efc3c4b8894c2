// Two register pairs on clk and on a copy of clk delayed through eight LUTs. With PLANTED
// undefined every flop runs on clk and the design has no hold violation.
module hold_skew (
  input  wire clk,
  input  wire d,
  output wire q_early,
  output wire q_late
);
  wire [8:0] tap;
  assign tap[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1]));
    end
  endgenerate

`ifdef PLANTED
  wire clk_late = tap[8];
`else
  wire clk_late = clk;
`endif

  reg launch_early, capture_late, launch_late, capture_early;

  always @(posedge clk) launch_early <= d;
  always @(posedge clk_late) capture_late <= launch_early;

  always @(posedge clk_late) launch_late <= d;
  always @(posedge clk) capture_early <= launch_late;

  assign q_late = capture_late;
  assign q_early = capture_early;
endmodule
