module tb_store_top (
  input  logic         clk,
  input  logic         rst_n,

  // store ports 0 and 1 served by the sdram pair, or by the bench's memory model
  input  logic         use_sdram,
  input  logic         hold_write_grant,
  input  logic         plant_drained_early,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [71:0]  record_data,

  input  logic         link_fault,
  output logic         record_drained,

  input  logic         core_in_reset,

  output logic         replay_write,
  output logic [143:0] replay_entry,
  input  logic [9:0]   replay_space,

  input  logic [15:0]  ring_records,
  output logic [15:0]  ring_size,

  output logic [15:0]  store_full_drops,
  output logic [15:0]  link_drops,
  output logic [15:0]  core_reset_drops,
  output logic [15:0]  committed_packets,
  output logic [15:0]  replayed_packets,
  output logic [15:0]  records_in_store,
  output logic         store_protocol_error,
  output logic         sequence_restart,

  // store side of ports 0 and 1, as the packet store drives and sees them
  output logic         write_cmd_valid,
  output logic         write_cmd_ready,
  output logic [22:0]  write_cmd_addr,
  output logic [3:0]   write_cmd_bursts,
  output logic         write_data_ready,
  output logic [63:0]  write_data,
  output logic         read_cmd_valid,
  output logic         read_cmd_ready,
  output logic [22:0]  read_cmd_addr,
  output logic [3:0]   read_cmd_bursts,
  output logic         read_data_valid,
  output logic [63:0]  read_data,

  // memory model responses
  input  logic         model_write_cmd_ready,
  input  logic         model_write_data_ready,
  input  logic         model_read_cmd_ready,
  input  logic         model_read_data_valid,
  input  logic [63:0]  model_read_data,

  output logic         init_done,
  output logic         lockstep_fault,

  // sdram pins after the i/o registers
  output logic [3:0]   a_cmd,
  output logic [11:0]  a_addr,
  output logic [1:0]   a_ba,
  output logic [31:0]  a_dq_out,
  output logic         a_dq_oe,
  input  logic [31:0]  a_dq_in,
  output logic [3:0]   b_cmd,
  output logic [11:0]  b_addr,
  output logic [1:0]   b_ba,
  output logic [31:0]  b_dq_out,
  output logic         b_dq_oe,
  input  logic [31:0]  b_dq_in
);

  // planted fault for the bench's own check: the drain reported as soon as the link fails
  logic store_drained;

  assign record_drained = store_drained || (plant_drained_early && link_fault);

  lm_packet_store dut (
    .clk, .rst_n,
    .record_valid, .record_ready, .record_data, .record_pending(1'b0),
    .link_fault, .record_drained(store_drained),
    .core_in_reset,
    .write_cmd_valid, .write_cmd_ready, .write_cmd_addr, .write_cmd_bursts,
    .write_data_ready, .write_data,
    .read_cmd_valid, .read_cmd_ready, .read_cmd_addr, .read_cmd_bursts,
    .read_data_valid, .read_data,
    .replay_write, .replay_entry, .replay_space,
    .ring_records, .ring_size,
    .store_full_drops, .link_drops, .core_reset_drops,
    .committed_packets, .replayed_packets, .records_in_store,
    .store_protocol_error, .sequence_restart
  );

  // sdram store, ports 2 and 3 idle
  logic [3:0]       cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid;
  logic [3:0][22:0] cmd_addr;
  logic [3:0][3:0]  cmd_bursts;
  logic [3:0][63:0] wr_data;
  logic [63:0]      rd_data;

  // a held grant hides the writer's request from the arbiter, so a grant already made still completes
  assign cmd_valid = {2'b00, use_sdram && read_cmd_valid, use_sdram && write_cmd_valid && !hold_write_grant};
  assign cmd_write = 4'b0001;
  assign cmd_addr = {23'd0, 23'd0, read_cmd_addr, write_cmd_addr};
  assign cmd_bursts = {4'd0, 4'd0, read_cmd_bursts, write_cmd_bursts};
  assign wr_data = {64'd0, 64'd0, 64'd0, write_data};

  logic [3:0]  ctrl_a_cmd, ctrl_b_cmd;
  logic [11:0] ctrl_a_addr, ctrl_b_addr;
  logic [1:0]  ctrl_a_ba, ctrl_b_ba;
  logic [31:0] ctrl_a_dq_out, ctrl_b_dq_out, io_a_dq_in, io_b_dq_in;
  logic        ctrl_a_dq_oe, ctrl_b_dq_oe;

  lm_mem_store sdram (
    .clk, .rst_n,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_bursts,
    .wr_ready, .wr_data, .rd_valid, .rd_data,
    .init_done, .lockstep_fault,
    .sdram_a_cmd(ctrl_a_cmd), .sdram_a_addr(ctrl_a_addr), .sdram_a_ba(ctrl_a_ba),
    .sdram_a_dq_out(ctrl_a_dq_out), .sdram_a_dq_oe(ctrl_a_dq_oe), .sdram_a_dq_in(io_a_dq_in),
    .sdram_b_cmd(ctrl_b_cmd), .sdram_b_addr(ctrl_b_addr), .sdram_b_ba(ctrl_b_ba),
    .sdram_b_dq_out(ctrl_b_dq_out), .sdram_b_dq_oe(ctrl_b_dq_oe), .sdram_b_dq_in(io_b_dq_in)
  );

  assign write_cmd_ready = use_sdram ? cmd_ready[0] : model_write_cmd_ready;
  assign write_data_ready = use_sdram ? wr_ready[0] : model_write_data_ready;
  assign read_cmd_ready = use_sdram ? cmd_ready[1] : model_read_cmd_ready;
  assign read_data_valid = use_sdram ? rd_valid[1] : model_read_data_valid;
  assign read_data = use_sdram ? rd_data : model_read_data;

  // i/o cell registers of the fpga top
  sdram_io_registers io_registers (.*);

endmodule
