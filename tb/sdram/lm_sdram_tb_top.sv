module lm_sdram_tb_top #(
  parameter int CAPTURE_LATENCY = 6,
  parameter int T_RCD_PS = 18000,
  parameter int T_RP_PS = 18000,
  parameter int T_RAS_PS = 42000,
  parameter int T_RC_PS = 60000,
  parameter int T_RRD_PS = 12000,
  parameter int T_WR_CLOCKS = 2,
  parameter int T_RFC_PS = 70000,
  parameter int T_REFI_PS = 7812500,
  parameter int TURNAROUND = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        p0_cmd_valid,
  output logic        p0_cmd_ready,
  input  logic        p0_cmd_write,
  input  logic [22:0] p0_cmd_addr,
  input  logic [3:0]  p0_cmd_bursts,
  output logic        p0_wr_ready,
  input  logic [63:0] p0_wr_data,
  output logic        p0_rd_valid,

  input  logic        p1_cmd_valid,
  output logic        p1_cmd_ready,
  input  logic        p1_cmd_write,
  input  logic [22:0] p1_cmd_addr,
  input  logic [3:0]  p1_cmd_bursts,
  output logic        p1_wr_ready,
  input  logic [63:0] p1_wr_data,
  output logic        p1_rd_valid,

  input  logic        p2_cmd_valid,
  output logic        p2_cmd_ready,
  input  logic        p2_cmd_write,
  input  logic [22:0] p2_cmd_addr,
  input  logic [3:0]  p2_cmd_bursts,
  output logic        p2_wr_ready,
  input  logic [63:0] p2_wr_data,
  output logic        p2_rd_valid,

  input  logic        p3_cmd_valid,
  output logic        p3_cmd_ready,
  input  logic        p3_cmd_write,
  input  logic [22:0] p3_cmd_addr,
  input  logic [3:0]  p3_cmd_bursts,
  output logic        p3_wr_ready,
  input  logic [63:0] p3_wr_data,
  output logic        p3_rd_valid,

  output logic [63:0] rd_data,
  output logic        init_done,
  output logic        lockstep_fault,

  // pins after the i/o registers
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

  logic [3:0] cmd_ready;
  logic [3:0] wr_ready;
  logic [3:0] rd_valid;

  logic [3:0] ctrl_a_cmd;
  logic [11:0] ctrl_a_addr;
  logic [1:0] ctrl_a_ba;
  logic [31:0] ctrl_a_dq_out;
  logic ctrl_a_dq_oe;
  logic [31:0] io_a_dq_in;
  logic [3:0] ctrl_b_cmd;
  logic [11:0] ctrl_b_addr;
  logic [1:0] ctrl_b_ba;
  logic [31:0] ctrl_b_dq_out;
  logic ctrl_b_dq_oe;
  logic [31:0] io_b_dq_in;

  lm_mem_store #(
    .CAPTURE_LATENCY(CAPTURE_LATENCY),
    .TURNAROUND(TURNAROUND),
    .T_RCD_PS(T_RCD_PS),
    .T_RP_PS(T_RP_PS),
    .T_RAS_PS(T_RAS_PS),
    .T_RC_PS(T_RC_PS),
    .T_RRD_PS(T_RRD_PS),
    .T_WR_CLOCKS(T_WR_CLOCKS),
    .T_RFC_PS(T_RFC_PS),
    .T_REFI_PS(T_REFI_PS)
  ) store (
    .clk,
    .rst_n,
    .cmd_valid({p3_cmd_valid, p2_cmd_valid, p1_cmd_valid, p0_cmd_valid}),
    .cmd_ready,
    .cmd_write({p3_cmd_write, p2_cmd_write, p1_cmd_write, p0_cmd_write}),
    .cmd_addr({p3_cmd_addr, p2_cmd_addr, p1_cmd_addr, p0_cmd_addr}),
    .cmd_bursts({p3_cmd_bursts, p2_cmd_bursts, p1_cmd_bursts, p0_cmd_bursts}),
    .wr_ready,
    .wr_data({p3_wr_data, p2_wr_data, p1_wr_data, p0_wr_data}),
    .rd_valid,
    .rd_data,
    .init_done,
    .lockstep_fault,
    .sdram_a_cmd(ctrl_a_cmd),
    .sdram_a_addr(ctrl_a_addr),
    .sdram_a_ba(ctrl_a_ba),
    .sdram_a_dq_out(ctrl_a_dq_out),
    .sdram_a_dq_oe(ctrl_a_dq_oe),
    .sdram_a_dq_in(io_a_dq_in),
    .sdram_b_cmd(ctrl_b_cmd),
    .sdram_b_addr(ctrl_b_addr),
    .sdram_b_ba(ctrl_b_ba),
    .sdram_b_dq_out(ctrl_b_dq_out),
    .sdram_b_dq_oe(ctrl_b_dq_oe),
    .sdram_b_dq_in(io_b_dq_in)
  );

  assign {p3_cmd_ready, p2_cmd_ready, p1_cmd_ready, p0_cmd_ready} = cmd_ready;
  assign {p3_wr_ready, p2_wr_ready, p1_wr_ready, p0_wr_ready} = wr_ready;
  assign {p3_rd_valid, p2_rd_valid, p1_rd_valid, p0_rd_valid} = rd_valid;

  // i/o cell registers of the fpga top
  sdram_io_registers io_registers (.*);

endmodule
