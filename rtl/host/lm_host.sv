module lm_host #(
  parameter int          ACCESS_TIMEOUT = 1024,
  parameter int          BLOCK_TIMEOUT = 8192,
  parameter logic [22:0] REGION_BASE = 23'h600000,
  parameter logic [15:0] RING_RECORDS_MAX = 16'd39321
) (
  // usb domain and the fifo chip's i/o registers
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] slot_count,
  input  logic [15:0] step_stall_max,
  input  logic        weight_overflow,
  input  logic [15:0] weight_overflow_count,
  input  logic [15:0] packet_drop_count,
  input  logic        mode_error,
  output logic        core_trace_reg_request,
  output logic        core_trace_reg_write,
  output logic [7:0]  core_trace_reg_address,
  output logic [31:0] core_trace_reg_write_data,
  input  logic        core_trace_reg_ack,
  input  logic [31:0] core_trace_reg_read_data,

  // mem domain
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  output logic [15:0] ring_records,
  input  logic [15:0] ring_size,
  input  logic [15:0] store_full_drops,
  input  logic [15:0] link_drops,
  input  logic [15:0] core_reset_drops,
  input  logic [15:0] committed_packets,
  input  logic [15:0] replayed_packets,
  input  logic [15:0] records_in_store,
  input  logic        store_protocol_error,
  input  logic        sequence_restart,
  input  logic        sdram_init_done,
  input  logic        sdram_lockstep_fault,
  output logic        supervisor_reg_request,
  output logic        supervisor_reg_write,
  output logic [7:0]  supervisor_reg_address,
  output logic [31:0] supervisor_reg_write_data,
  input  logic        supervisor_reg_ack,
  input  logic [31:0] supervisor_reg_read_data,
  output logic        mem_trace_reg_request,
  output logic        mem_trace_reg_write,
  output logic [7:0]  mem_trace_reg_address,
  output logic [31:0] mem_trace_reg_write_data,
  input  logic        mem_trace_reg_ack,
  input  logic [31:0] mem_trace_reg_read_data,
  output logic        readout_cmd_valid,
  input  logic        readout_cmd_ready,
  output logic        readout_cmd_write,
  output logic [22:0] readout_cmd_addr,
  output logic [3:0]  readout_cmd_bursts,
  input  logic        readout_rd_valid,
  input  logic [63:0] readout_rd_data,

  // tx domain
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [15:0] frames_sent,
  input  logic [15:0] frames_poisoned,
  input  logic [15:0] format_errors
);

  // usb fifo and command protocol
  logic       rx_valid, rx_ready, tx_valid, tx_ready, tx_end, order_error;
  logic [7:0] rx_data, tx_data;

  lm_host_usb_fifo usb_fifo (
    .clk(usb_clk), .rst_n(usb_rst_n),
    .data_in(usb_data_in), .data_out(usb_data_out), .data_oe(usb_data_oe),
    .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
    .siwu_n(usb_siwu_n),
    .rx_valid, .rx_ready, .rx_data, .tx_valid, .tx_ready, .tx_data, .tx_end, .order_error
  );

  logic [2:0]  access_start, access_idle, access_done, access_in_reset;
  logic [63:0] access_request;
  logic [1:0]  access_status [3];
  logic [31:0] access_response [3];
  logic        block_valid, block_ready, block_flush;
  logic [67:0] block_data;

  lm_host_protocol #(.BLOCK_TIMEOUT(BLOCK_TIMEOUT)) protocol (
    .clk(usb_clk), .rst_n(usb_rst_n),
    .rx_valid, .rx_ready, .rx_data, .tx_valid, .tx_ready, .tx_data, .tx_end, .order_error,
    .access_start, .access_request, .access_idle, .access_done, .access_status, .access_response,
    .access_in_reset,
    .block_valid, .block_ready, .block_data, .block_flush
  );

  // one request and acknowledge crossing per target clock; index 0 core, 1 mem, 2 tx
  logic [2:0]  target_access, target_response_valid;
  logic [63:0] target_request [3];
  logic [31:0] target_response [3];
  logic [2:0]  target_clk, target_rst_n;

  assign target_clk = {tx_clk, mem_clk, core_clk};
  assign target_rst_n = {tx_rst_n, mem_rst_n, core_rst_n};

  for (genvar d = 0; d < 3; d++) begin : crossing
    lm_req_ack #(.REQUEST_WIDTH(64), .RESPONSE_WIDTH(32), .TIMEOUT(ACCESS_TIMEOUT)) access (
      .source_clk(usb_clk), .source_arst_n(usb_rst_n),
      .source_start(access_start[d]), .source_request(access_request),
      .source_idle(access_idle[d]), .source_done(access_done[d]), .source_status(access_status[d]),
      .source_response(access_response[d]), .source_target_in_reset(access_in_reset[d]),
      .target_clk(target_clk[d]), .target_arst_n(target_rst_n[d]),
      .target_access(target_access[d]), .target_request(target_request[d]),
      .target_response_valid(target_response_valid[d]), .target_response(target_response[d])
    );
  end

  // core registers
  logic        core_request, core_write, core_ack;
  logic [7:0]  core_address;
  logic [31:0] core_write_data, core_read_data;

  lm_host_target core_target (
    .clk(core_clk), .rst_n(core_rst_n),
    .target_access(target_access[0]), .target_request(target_request[0]),
    .target_response_valid(target_response_valid[0]), .target_response(target_response[0]),
    .reg_request(core_request), .reg_write(core_write), .reg_select(), .reg_address(core_address),
    .reg_write_data(core_write_data), .reg_ack(core_ack), .reg_read_data(core_read_data),
    .block_start(), .block_tag(), .block_address(), .block_count()
  );

  lm_host_core_registers core_registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .reg_request(core_request), .reg_write(core_write), .reg_address(core_address),
    .reg_write_data(core_write_data), .reg_ack(core_ack), .reg_read_data(core_read_data),
    .slot_count, .step_stall_max, .weight_overflow, .weight_overflow_count, .packet_drop_count, .mode_error,
    .trace_request(core_trace_reg_request), .trace_ack(core_trace_reg_ack),
    .trace_read_data(core_trace_reg_read_data)
  );

  assign core_trace_reg_write = core_write;
  assign core_trace_reg_address = core_address;
  assign core_trace_reg_write_data = core_write_data;

  // mem registers, link supervisor and trace readout
  logic        mem_request, mem_write, mem_select, mem_ack;
  logic [7:0]  mem_address;
  logic [31:0] mem_write_data, mem_read_data;
  logic        block_start;
  logic [3:0]  block_tag;
  logic [20:0] block_address;
  logic [15:0] block_count;
  logic        readout_busy;
  logic [16:0] readout_words_left;

  lm_host_target mem_target (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .target_access(target_access[1]), .target_request(target_request[1]),
    .target_response_valid(target_response_valid[1]), .target_response(target_response[1]),
    .reg_request(mem_request), .reg_write(mem_write), .reg_select(mem_select), .reg_address(mem_address),
    .reg_write_data(mem_write_data), .reg_ack(mem_ack), .reg_read_data(mem_read_data),
    .block_start, .block_tag, .block_address, .block_count
  );

  lm_host_mem_registers #(.RING_RECORDS_MAX(RING_RECORDS_MAX)) mem_registers (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .reg_request(mem_request), .reg_write(mem_write), .reg_select(mem_select), .reg_address(mem_address),
    .reg_write_data(mem_write_data), .reg_ack(mem_ack), .reg_read_data(mem_read_data),
    .ring_records, .ring_size, .store_full_drops, .link_drops, .core_reset_drops, .committed_packets,
    .replayed_packets, .records_in_store, .store_protocol_error, .sequence_restart, .sdram_init_done,
    .sdram_lockstep_fault, .readout_busy, .readout_words_left,
    .supervisor_request(supervisor_reg_request), .supervisor_ack(supervisor_reg_ack),
    .supervisor_read_data(supervisor_reg_read_data),
    .trace_request(mem_trace_reg_request), .trace_ack(mem_trace_reg_ack),
    .trace_read_data(mem_trace_reg_read_data)
  );

  assign supervisor_reg_write = mem_write;
  assign supervisor_reg_address = mem_address;
  assign supervisor_reg_write_data = mem_write_data;
  assign mem_trace_reg_write = mem_write;
  assign mem_trace_reg_address = mem_address;
  assign mem_trace_reg_write_data = mem_write_data;

  logic        readout_write_valid, readout_write_flush;
  logic [67:0] readout_write_data;
  logic [9:0]  readout_used;

  lm_host_readout #(.REGION_BASE(REGION_BASE), .FIFO_DEPTH(512)) readout (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .start(block_start), .start_tag(block_tag), .start_address(block_address), .start_count(block_count),
    .busy(readout_busy), .words_left(readout_words_left),
    .cmd_valid(readout_cmd_valid), .cmd_ready(readout_cmd_ready), .cmd_write(readout_cmd_write),
    .cmd_addr(readout_cmd_addr), .cmd_bursts(readout_cmd_bursts),
    .rd_valid(readout_rd_valid), .rd_data(readout_rd_data),
    .fifo_valid(readout_write_valid), .fifo_data(readout_write_data), .fifo_used(readout_used),
    .fifo_flush(readout_write_flush)
  );

  // space is reserved before each run, so the fifo is never full when a word arrives
  logic        fifo_block_valid, fifo_block_ready, fifo_block_flush;
  logic [67:0] fifo_block_data;

  lm_async_fifo #(.WIDTH(68), .DEPTH(512)) readout_fifo (
    .write_clk(mem_clk), .write_arst_n(mem_rst_n),
    .write_valid(readout_write_valid), .write_ready(), .write_data(readout_write_data),
    .write_flush(readout_write_flush), .write_used(readout_used),
    .read_clk(usb_clk), .read_arst_n(usb_rst_n),
    .read_valid(fifo_block_valid), .read_ready(fifo_block_ready), .read_data(fifo_block_data),
    .read_flush(fifo_block_flush)
  );

  // block word buffer, two words on usb
  // The fifo's read side lies by the block ram and the protocol by the pins, so
  // the fifo is read on a registered ready and its words and flush reach the
  // protocol through registers. Words still held when the fifo flushes are
  // dropped, like the word in the fifo's output latch.
  logic        spare_valid;
  logic [67:0] spare_data;

  assign fifo_block_ready = !spare_valid;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      block_flush <= 1'b1;
      block_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      block_flush <= fifo_block_flush;
      if (fifo_block_flush) begin
        block_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (block_valid && block_ready) begin
          block_valid <= spare_valid || fifo_block_valid;
          spare_valid <= 1'b0;
        end else if (fifo_block_valid && fifo_block_ready) begin
          block_valid <= 1'b1;
          spare_valid <= block_valid;
        end
      end
    end

  always_ff @(posedge usb_clk) begin
    if (block_valid && block_ready)
      block_data <= spare_valid ? spare_data : fifo_block_data;
    else if (!block_valid)
      block_data <= fifo_block_data;
    if (!(block_valid && block_ready) && block_valid && !spare_valid)
      spare_data <= fifo_block_data;
  end

  // tx registers
  logic        tx_request, tx_write, tx_ack;
  logic [7:0]  tx_address;
  logic [31:0] tx_write_data, tx_read_data;

  lm_host_target tx_target (
    .clk(tx_clk), .rst_n(tx_rst_n),
    .target_access(target_access[2]), .target_request(target_request[2]),
    .target_response_valid(target_response_valid[2]), .target_response(target_response[2]),
    .reg_request(tx_request), .reg_write(tx_write), .reg_select(), .reg_address(tx_address),
    .reg_write_data(tx_write_data), .reg_ack(tx_ack), .reg_read_data(tx_read_data),
    .block_start(), .block_tag(), .block_address(), .block_count()
  );

  lm_host_tx_registers tx_registers (
    .clk(tx_clk), .rst_n(tx_rst_n),
    .reg_request(tx_request), .reg_write(tx_write), .reg_address(tx_address),
    .reg_write_data(tx_write_data), .reg_ack(tx_ack), .reg_read_data(tx_read_data),
    .frames_sent, .frames_poisoned, .format_errors
  );

endmodule
