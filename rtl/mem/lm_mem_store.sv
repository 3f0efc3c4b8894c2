module lm_mem_store #(
  parameter int CLOCK_PS = 8000,
  parameter int CAS_LATENCY = 3,
  parameter int CAPTURE_LATENCY = CAS_LATENCY + 3,
  parameter int TURNAROUND = 1,
  parameter int T_RCD_PS = 18000,
  parameter int T_RP_PS = 18000,
  parameter int T_RAS_PS = 42000,
  parameter int T_RC_PS = 60000,
  parameter int T_RRD_PS = 12000,
  parameter int T_WR_CLOCKS = 2,
  parameter int T_RFC_PS = 70000,
  parameter int T_MRD_CLOCKS = 2,
  parameter int T_REFI_PS = 7812500,
  parameter int POWER_UP_PS = 200000000,
  parameter int INIT_REFRESHES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       cmd_valid,
  output logic [3:0]       cmd_ready,
  input  logic [3:0]       cmd_write,
  input  logic [3:0][22:0] cmd_addr,
  input  logic [3:0][3:0]  cmd_bursts,
  output logic [3:0]       wr_ready,
  input  logic [3:0][63:0] wr_data,
  output logic [3:0]       rd_valid,
  output logic [63:0]      rd_data,

  output logic             init_done,
  output logic             lockstep_fault,

  output logic [3:0]       sdram_a_cmd,
  output logic [11:0]      sdram_a_addr,
  output logic [1:0]       sdram_a_ba,
  output logic [31:0]      sdram_a_dq_out,
  output logic             sdram_a_dq_oe,
  input  logic [31:0]      sdram_a_dq_in,

  output logic [3:0]       sdram_b_cmd,
  output logic [11:0]      sdram_b_addr,
  output logic [1:0]       sdram_b_ba,
  output logic [31:0]      sdram_b_dq_out,
  output logic             sdram_b_dq_oe,
  input  logic [31:0]      sdram_b_dq_in
);

  logic burst_valid;
  logic burst_write;
  logic [19:0] burst_addr;
  logic [1:0] burst_tag;
  logic [1:0] burst_ready;

  logic [1:0] wr_pull, wr_pull_next;
  logic [1:0][1:0] wr_tag, wr_tag_next;
  logic [63:0] wr_word;

  logic [1:0] ctrl_rd_valid;
  logic [1:0][1:0] ctrl_rd_tag;
  logic [63:0] rd_word;
  logic [1:0] ctrl_init_done;

  lm_mem_arbiter arbiter (
    .clk,
    .rst_n,
    .store_ready(&ctrl_init_done),
    .cmd_valid,
    .cmd_ready,
    .cmd_write,
    .cmd_addr,
    .cmd_bursts,
    .wr_ready,
    .wr_data,
    .rd_valid,
    .rd_data,
    .burst_valid,
    .burst_ready(burst_ready[0]),
    .burst_write,
    .burst_addr,
    .burst_tag,
    .ctrl_wr_pull(wr_pull[0]),
    .ctrl_wr_tag(wr_tag[0]),
    .ctrl_wr_pull_next(wr_pull_next[0]),
    .ctrl_wr_tag_next(wr_tag_next[0]),
    .ctrl_wr_data(wr_word),
    .ctrl_rd_valid(ctrl_rd_valid[0]),
    .ctrl_rd_tag(ctrl_rd_tag[0]),
    .ctrl_rd_data(rd_word)
  );

  // device a holds bits 31:0 and device b bits 63:32 of every word
  lm_sdram_ctrl #(
    .CLOCK_PS(CLOCK_PS), .CAS_LATENCY(CAS_LATENCY), .CAPTURE_LATENCY(CAPTURE_LATENCY),
    .TURNAROUND(TURNAROUND), .T_RCD_PS(T_RCD_PS), .T_RP_PS(T_RP_PS), .T_RAS_PS(T_RAS_PS),
    .T_RC_PS(T_RC_PS), .T_RRD_PS(T_RRD_PS), .T_WR_CLOCKS(T_WR_CLOCKS), .T_RFC_PS(T_RFC_PS),
    .T_MRD_CLOCKS(T_MRD_CLOCKS), .T_REFI_PS(T_REFI_PS), .POWER_UP_PS(POWER_UP_PS),
    .INIT_REFRESHES(INIT_REFRESHES)
  ) ctrl_a (
    .clk,
    .rst_n,
    .burst_valid,
    .burst_ready(burst_ready[0]),
    .burst_write,
    .burst_addr,
    .burst_tag,
    .wr_pull(wr_pull[0]),
    .wr_tag(wr_tag[0]),
    .wr_pull_next(wr_pull_next[0]),
    .wr_tag_next(wr_tag_next[0]),
    .wr_data(wr_word[31:0]),
    .rd_valid(ctrl_rd_valid[0]),
    .rd_tag(ctrl_rd_tag[0]),
    .rd_data(rd_word[31:0]),
    .init_done(ctrl_init_done[0]),
    .sdram_cmd(sdram_a_cmd),
    .sdram_addr(sdram_a_addr),
    .sdram_ba(sdram_a_ba),
    .sdram_dq_out(sdram_a_dq_out),
    .sdram_dq_oe(sdram_a_dq_oe),
    .sdram_dq_in(sdram_a_dq_in)
  );

  lm_sdram_ctrl #(
    .CLOCK_PS(CLOCK_PS), .CAS_LATENCY(CAS_LATENCY), .CAPTURE_LATENCY(CAPTURE_LATENCY),
    .TURNAROUND(TURNAROUND), .T_RCD_PS(T_RCD_PS), .T_RP_PS(T_RP_PS), .T_RAS_PS(T_RAS_PS),
    .T_RC_PS(T_RC_PS), .T_RRD_PS(T_RRD_PS), .T_WR_CLOCKS(T_WR_CLOCKS), .T_RFC_PS(T_RFC_PS),
    .T_MRD_CLOCKS(T_MRD_CLOCKS), .T_REFI_PS(T_REFI_PS), .POWER_UP_PS(POWER_UP_PS),
    .INIT_REFRESHES(INIT_REFRESHES)
  ) ctrl_b (
    .clk,
    .rst_n,
    .burst_valid,
    .burst_ready(burst_ready[1]),
    .burst_write,
    .burst_addr,
    .burst_tag,
    .wr_pull(wr_pull[1]),
    .wr_tag(wr_tag[1]),
    .wr_pull_next(wr_pull_next[1]),
    .wr_tag_next(wr_tag_next[1]),
    .wr_data(wr_word[63:32]),
    .rd_valid(ctrl_rd_valid[1]),
    .rd_tag(ctrl_rd_tag[1]),
    .rd_data(rd_word[63:32]),
    .init_done(ctrl_init_done[1]),
    .sdram_cmd(sdram_b_cmd),
    .sdram_addr(sdram_b_addr),
    .sdram_ba(sdram_b_ba),
    .sdram_dq_out(sdram_b_dq_out),
    .sdram_dq_oe(sdram_b_dq_oe),
    .sdram_dq_in(sdram_b_dq_in)
  );

  assign init_done = &ctrl_init_done;

  // Both controllers see the same requests and must issue the same commands. The
  // arbiter follows controller a only, so any difference is latched as a fault.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lockstep_fault <= 1'b0;
    else if (burst_ready[0] != burst_ready[1] || wr_pull[0] != wr_pull[1] ||
             (wr_pull[0] && wr_tag[0] != wr_tag[1]) || ctrl_rd_valid[0] != ctrl_rd_valid[1] ||
             (ctrl_rd_valid[0] && ctrl_rd_tag[0] != ctrl_rd_tag[1]) ||
             ctrl_init_done[0] != ctrl_init_done[1] || sdram_a_cmd != sdram_b_cmd ||
             sdram_a_addr != sdram_b_addr || sdram_a_ba != sdram_b_ba ||
             sdram_a_dq_oe != sdram_b_dq_oe)
      lockstep_fault <= 1'b1;
  end

endmodule
