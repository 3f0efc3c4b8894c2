module store_smoke_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_clk,
  input  logic         core_arst_n,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [71:0]  record_data,
  input  logic         link_fault,
  output logic         record_drained,
  input  logic [15:0]  ring_records,
  output logic [15:0]  ring_size,
  input  logic         hold_write_grant,

  // core side of the replay fifo
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [143:0] replay_read_entry,

  output logic [15:0]  store_full_drops,
  output logic [15:0]  link_drops,
  output logic [15:0]  core_reset_drops,
  output logic [15:0]  committed_packets,
  output logic [15:0]  replayed_packets,
  output logic [15:0]  records_in_store,

  // port activity for the bench's counts
  output logic         write_accept,
  output logic         read_accept,
  output logic         replay_write_seen,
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

  // core reset level to mem, as in the top
  logic core_rst_n, core_in_reset, core_in_reset_mem;

  lm_reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= 1'b0;

  lm_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) core_flag_mem (
    .clk, .arst_n(rst_n), .async_in(core_in_reset), .sync_out(core_in_reset_mem)
  );

  // packet store on ports 0 and 1
  logic [3:0]       cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid;
  logic             write_cmd_valid;
  logic [3:0][22:0] cmd_addr;
  logic [3:0][3:0]  cmd_bursts;
  logic [3:0][63:0] wr_data;
  logic [63:0]      rd_data;
  logic             replay_write, replay_write_flush;
  logic [143:0]     replay_entry;
  logic [9:0]       replay_used;

  lm_packet_store dut (
    .clk, .rst_n,
    .record_valid, .record_ready, .record_data, .record_pending(1'b0),
    .link_fault, .record_drained,
    .core_in_reset(core_in_reset_mem),
    .write_cmd_valid, .write_cmd_ready(cmd_ready[0]),
    .write_cmd_addr(cmd_addr[0]), .write_cmd_bursts(cmd_bursts[0]),
    .write_data_ready(wr_ready[0]), .write_data(wr_data[0]),
    .read_cmd_valid(cmd_valid[1]), .read_cmd_ready(cmd_ready[1]),
    .read_cmd_addr(cmd_addr[1]), .read_cmd_bursts(cmd_bursts[1]),
    .read_data_valid(rd_valid[1]), .read_data(rd_data),
    .replay_write, .replay_entry,
    .replay_space(replay_write_flush ? 10'd0 : 10'd512 - replay_used),
    .ring_records, .ring_size,
    .store_full_drops, .link_drops, .core_reset_drops,
    .committed_packets, .replayed_packets, .records_in_store,
    .store_protocol_error(), .sequence_restart()
  );

  // a held grant hides the writer's request from the arbiter
  assign cmd_valid[0] = write_cmd_valid && !hold_write_grant;
  assign cmd_write = 4'b0001;
  assign cmd_valid[3:2] = '0;
  assign cmd_addr[3:2] = '0;
  assign cmd_bursts[3:2] = '0;
  assign wr_data[3:1] = '0;

  assign write_accept = cmd_ready[0];
  assign read_accept = cmd_ready[1];
  assign replay_write_seen = replay_write;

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

  // replay fifo, mem to core, flushed by a core reset
  lm_async_fifo #(.WIDTH(144), .DEPTH(512)) replay_fifo (
    .write_clk(clk), .write_arst_n(rst_n),
    .write_valid(replay_write), .write_ready(), .write_data(replay_entry),
    .write_flush(replay_write_flush), .write_used(replay_used),
    .read_clk(core_clk), .read_arst_n(core_rst_n),
    .read_valid(replay_valid), .read_ready(replay_ready), .read_data(replay_read_entry), .read_flush()
  );

  // i/o cell registers of the fpga top
  sdram_io_registers io_registers (.*);

endmodule
