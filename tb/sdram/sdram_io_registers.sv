module sdram_io_registers (
  input  logic        clk,

  // controller side
  input  logic [3:0]  ctrl_a_cmd,
  input  logic [11:0] ctrl_a_addr,
  input  logic [1:0]  ctrl_a_ba,
  input  logic [31:0] ctrl_a_dq_out,
  input  logic        ctrl_a_dq_oe,
  output logic [31:0] io_a_dq_in,
  input  logic [3:0]  ctrl_b_cmd,
  input  logic [11:0] ctrl_b_addr,
  input  logic [1:0]  ctrl_b_ba,
  input  logic [31:0] ctrl_b_dq_out,
  input  logic        ctrl_b_dq_oe,
  output logic [31:0] io_b_dq_in,

  // device pins
  output logic [3:0]  a_cmd,
  output logic [11:0] a_addr,
  output logic [1:0]  a_ba,
  output logic [31:0] a_dq_out,
  output logic        a_dq_oe,
  input  logic [31:0] a_dq_in,
  output logic [3:0]  b_cmd,
  output logic [11:0] b_addr,
  output logic [1:0]  b_ba,
  output logic [31:0] b_dq_out,
  output logic        b_dq_oe,
  input  logic [31:0] b_dq_in
);

  // unlike the fpga top's i/o cells these registers take no mem reset. They power up idle
  // and take the controller's idle outputs one clock into a reset.
  initial begin
    a_cmd = 4'b1111;
    b_cmd = 4'b1111;
    a_dq_oe = 1'b0;
    b_dq_oe = 1'b0;
  end

  always_ff @(posedge clk) begin
    a_cmd <= ctrl_a_cmd;
    a_addr <= ctrl_a_addr;
    a_ba <= ctrl_a_ba;
    a_dq_out <= ctrl_a_dq_out;
    a_dq_oe <= ctrl_a_dq_oe;
    io_a_dq_in <= a_dq_in;
    b_cmd <= ctrl_b_cmd;
    b_addr <= ctrl_b_addr;
    b_ba <= ctrl_b_ba;
    b_dq_out <= ctrl_b_dq_out;
    b_dq_oe <= ctrl_b_dq_oe;
    io_b_dq_in <= b_dq_in;
  end

endmodule
