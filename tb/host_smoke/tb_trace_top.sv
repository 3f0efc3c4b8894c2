module tb_trace_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_clk,
  input  logic         mem_rst_n,

  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [127:0] replay_data,
  input  logic         replay_first,
  input  logic [1:0]   replay_type,
  input  logic [11:0]  replay_index,
  input  logic         replay_epoch,
  output logic [31:0]  slot_count,

  input  logic         core_reg_request,
  input  logic         core_reg_write,
  input  logic [7:0]   core_reg_address,
  input  logic [31:0]  core_reg_write_data,
  output logic         core_reg_ack,
  output logic [31:0]  core_reg_read_data,
  input  logic         mem_reg_request,
  input  logic         mem_reg_write,
  input  logic [7:0]   mem_reg_address,
  input  logic [31:0]  mem_reg_write_data,
  output logic         mem_reg_ack,
  output logic [31:0]  mem_reg_read_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [22:0]  cmd_addr,
  output logic [3:0]   cmd_bursts,
  input  logic         wr_ready,
  output logic [63:0]  wr_data
);

  logic                probe0_valid, probe1_valid, probe2_valid, probe3_valid;
  logic                probe1_kind, probe2_kind, probe3_kind;
  logic [129:0]        probe0_data;
  logic [593:0]        probe1_data;
  logic [721:0]        probe2_data;
  logic [530:0]        probe3_data;
  logic [15:0]         probe0_sequence, probe1_sequence, probe2_sequence, probe3_sequence;

  lm_core core (
    .clk(core_clk), .rst_n(core_rst_n),
    .replay_valid, .replay_ready, .replay_data, .replay_first, .replay_type, .replay_index, .replay_epoch,
    .replay_flush(1'b0),
    .weight_valid(), .weight_data(), .weight_full(1'b0),
    .slot_count, .step_stall_max(), .weight_overflow(), .weight_overflow_count(), .packet_drop_count(),
    .mode_error(),
    .tone_issue_valid(), .tone_issue_tag(), .tone_issue_index(),
    .tone_done_valid(), .tone_done_tag(), .tone_done_index(),
    .probe0_valid, .probe0_data, .probe0_sequence, .probe1_valid, .probe1_kind, .probe1_data, .probe1_sequence,
    .probe2_valid, .probe2_kind, .probe2_data, .probe2_sequence, .probe3_valid, .probe3_kind, .probe3_data,
    .probe3_sequence
  );

  lm_trace trace (
    .core_clk, .core_rst_n,
    .probe0_valid, .probe0_data, .probe0_sequence,
    .probe1_valid, .probe1_kind, .probe1_data, .probe1_sequence,
    .probe2_valid, .probe2_kind, .probe2_data, .probe2_sequence,
    .probe3_valid, .probe3_kind, .probe3_data, .probe3_sequence,
    .core_reg_request, .core_reg_write, .core_reg_address, .core_reg_write_data, .core_reg_ack,
    .core_reg_read_data,
    .mem_clk, .mem_rst_n,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_bursts, .wr_ready, .wr_data,
    .mem_reg_request, .mem_reg_write, .mem_reg_address, .mem_reg_write_data, .mem_reg_ack,
    .mem_reg_read_data
  );

endmodule
