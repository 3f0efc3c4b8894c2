module lm_top (
  // clocks from the platform
  input  logic        mem_clk,
  input  logic        core_clk,
  input  logic        usb_clk,
  input  logic        rx_sclk,
  input  logic        tx_sclk,

  // asynchronous resets, asserted low, released by pll lock and the board reset
  input  logic        mem_arst_n,
  input  logic        core_arst_n,
  input  logic        usb_arst_n,
  input  logic        tx_arst_n,

  // rx phy: four bits per lane and rx_sclk cycle, bit 4l+3 received first
  input  logic [35:0] rx_nibbles,
  output logic        rx_eclk_stop,
  output logic        rx_div_rst,
  output logic [8:0]  rx_delay_loadn,
  output logic [8:0]  rx_delay_move,
  output logic [8:0]  rx_delay_direction,
  input  logic [8:0]  rx_delay_cflag,

  // tx phy: four bits per lane and tx_sclk cycle, bit 4l+3 sent first
  output logic [31:0] tx_nibbles,

  // sdram a and b, registered again in the i/o cells by the platform
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_addr,
  output logic [31:0] sdram_a_dq_out,
  output logic        sdram_a_dq_oe,
  input  logic [31:0] sdram_a_dq_in,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_addr,
  output logic [31:0] sdram_b_dq_out,
  output logic        sdram_b_dq_oe,
  input  logic [31:0] sdram_b_dq_in,

  // usb synchronous fifo, registered in the i/o cells by the platform
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [3:0]  led
);

  // domain resets
  logic mem_rst_n, core_rst_n, usb_rst_n, tx_rst_n;

  lm_reset_sync #(.GLOBAL(1'b1)) mem_reset (.clk(mem_clk), .arst_n(mem_arst_n), .rst_n(mem_rst_n));
  lm_reset_sync #(.GLOBAL(1'b1)) core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  lm_reset_sync #(.GLOBAL(1'b1)) usb_reset (.clk(usb_clk), .arst_n(usb_arst_n), .rst_n(usb_rst_n));
  lm_reset_sync #(.GLOBAL(1'b1)) tx_reset (.clk(tx_sclk), .arst_n(tx_arst_n), .rst_n(tx_rst_n));

  // core in-reset flag to mem and tx
  logic core_in_reset, core_in_reset_mem, core_in_reset_tx;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= 1'b0;

  lm_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) core_flag_mem (
    .clk(mem_clk), .arst_n(mem_rst_n), .async_in(core_in_reset), .sync_out(core_in_reset_mem)
  );
  lm_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) core_flag_tx (
    .clk(tx_sclk), .arst_n(tx_rst_n), .async_in(core_in_reset), .sync_out(core_in_reset_tx)
  );

  // link supervisor
  logic             rx_arst_n, rx_keep_arst_n, rx_full_search, rx_epoch, rx_enable, rx_track_enable;
  logic             rx_heartbeat, rx_status_toggle;
  lm_link_pkg::rx_status_t rx_status;
  logic             link_fault, record_drained, record_fifo_flush;
  logic             supervisor_reg_request, supervisor_reg_write, supervisor_reg_ack;
  logic [7:0]       supervisor_reg_address;
  logic [31:0]      supervisor_reg_write_data, supervisor_reg_read_data;

  lm_link_supervisor supervisor (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .rx_arst_n, .rx_keep_arst_n, .rx_full_search, .rx_epoch, .rx_enable, .rx_track_enable,
    .rx_eclk_stop, .rx_div_rst,
    .rx_heartbeat, .rx_status_toggle, .rx_status,
    .link_fault, .record_drained, .record_fifo_flush, .record_epoch(),
    .reg_request(supervisor_reg_request), .reg_write(supervisor_reg_write),
    .reg_address(supervisor_reg_address), .reg_write_data(supervisor_reg_write_data),
    .reg_ack(supervisor_reg_ack), .reg_read_data(supervisor_reg_read_data)
  );

  // rx link; its record fifo is flushed by the supervisor only after the writer has drained it
  logic        record_valid, record_ready, record_pending;
  logic [71:0] record_data;

  lm_rx_link rx_link (
    .rx_sclk, .rx_arst_n, .rx_keep_arst_n,
    .full_search(rx_full_search), .epoch(rx_epoch), .enable(rx_enable), .track_enable(rx_track_enable),
    .rx_nibbles, .rx_delay_loadn, .rx_delay_move, .rx_delay_direction, .rx_delay_cflag,
    .mem_clk, .record_write_arst_n(!record_fifo_flush), .record_read_arst_n(mem_rst_n && !record_fifo_flush),
    .record_valid, .record_ready, .record_data, .record_pending,
    .heartbeat(rx_heartbeat), .status_toggle(rx_status_toggle), .status(rx_status)
  );

  // packet store: record writer and replay reader
  logic [3:0]       store_cmd_valid, store_cmd_ready, store_cmd_write, store_wr_ready, store_rd_valid;
  logic [3:0][22:0] store_cmd_addr;
  logic [3:0][3:0]  store_cmd_bursts;
  logic [3:0][63:0] store_wr_data;
  logic [63:0]      store_rd_data;
  logic             replay_write;
  logic [143:0]     replay_entry;
  logic [9:0]       replay_used;
  logic             replay_write_flush;
  logic [15:0]      store_full_drops, link_drops, core_reset_drops;
  logic [15:0]      committed_packets, replayed_packets, records_in_store;
  logic [15:0]      ring_records, ring_size;
  logic             store_protocol_error, sequence_restart;

  lm_packet_store packet_store (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .record_valid, .record_ready, .record_data, .record_pending,
    .link_fault, .record_drained,
    .core_in_reset(core_in_reset_mem),
    .write_cmd_valid(store_cmd_valid[0]), .write_cmd_ready(store_cmd_ready[0]),
    .write_cmd_addr(store_cmd_addr[0]), .write_cmd_bursts(store_cmd_bursts[0]),
    .write_data_ready(store_wr_ready[0]), .write_data(store_wr_data[0]),
    .read_cmd_valid(store_cmd_valid[1]), .read_cmd_ready(store_cmd_ready[1]),
    .read_cmd_addr(store_cmd_addr[1]), .read_cmd_bursts(store_cmd_bursts[1]),
    .read_data_valid(store_rd_valid[1]), .read_data(store_rd_data),
    .replay_write, .replay_entry,
    .replay_space(replay_write_flush ? 10'd0 : 10'd512 - replay_used),
    .ring_records, .ring_size,
    .store_full_drops, .link_drops, .core_reset_drops,
    .committed_packets, .replayed_packets, .records_in_store,
    .store_protocol_error, .sequence_restart
  );

  assign store_cmd_write[0] = 1'b1;
  assign store_cmd_write[1] = 1'b0;
  assign store_wr_data[1] = '0;

  // the host readout only reads
  assign store_wr_data[3] = '0;

  // sdram pair
  logic [3:0] sdram_a_cmd, sdram_b_cmd;
  logic       sdram_init_done, sdram_lockstep_fault;

  lm_mem_store sdram (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .cmd_valid(store_cmd_valid), .cmd_ready(store_cmd_ready), .cmd_write(store_cmd_write),
    .cmd_addr(store_cmd_addr), .cmd_bursts(store_cmd_bursts),
    .wr_ready(store_wr_ready), .wr_data(store_wr_data),
    .rd_valid(store_rd_valid), .rd_data(store_rd_data),
    .init_done(sdram_init_done), .lockstep_fault(sdram_lockstep_fault),
    .sdram_a_cmd, .sdram_a_addr, .sdram_a_ba, .sdram_a_dq_out, .sdram_a_dq_oe, .sdram_a_dq_in,
    .sdram_b_cmd, .sdram_b_addr, .sdram_b_ba, .sdram_b_dq_out, .sdram_b_dq_oe, .sdram_b_dq_in
  );

  assign {sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} = sdram_a_cmd;
  assign {sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n} = sdram_b_cmd;

  // replay fifo, mem to core; a core reset flushes it from the read side
  logic         replay_valid, replay_ready;
  logic [143:0] replay_read_entry;
  logic         replay_flush;

  lm_async_fifo #(.WIDTH(144), .DEPTH(512)) replay_fifo (
    .write_clk(mem_clk), .write_arst_n(mem_rst_n),
    .write_valid(replay_write), .write_ready(), .write_data(replay_entry),
    .write_flush(replay_write_flush), .write_used(replay_used),
    .read_clk(core_clk), .read_arst_n(core_rst_n),
    .read_valid(replay_valid), .read_ready(replay_ready), .read_data(replay_read_entry), .read_flush(replay_flush)
  );

  // core
  logic                  probe0_valid, probe1_valid, probe2_valid, probe3_valid;
  logic                  probe1_kind, probe2_kind, probe3_kind;
  logic [12+6+112-1:0]   probe0_data;
  logic [12+6+576-1:0]   probe1_data;
  logic [12+6+128+576-1:0] probe2_data;
  logic [13+6+512-1:0]   probe3_data;
  logic [15:0]           probe0_sequence, probe1_sequence, probe2_sequence, probe3_sequence;
  logic [3:0]     weight_valid;
  logic [135:0]   weight_data;
  logic           weight_full;
  logic [31:0]    slot_count;
  logic [15:0]    step_stall_max, weight_overflow_count, packet_drop_count;
  logic           weight_overflow, mode_error;

  lm_core core (
    .clk(core_clk), .rst_n(core_rst_n),
    .replay_valid, .replay_ready,
    .replay_data(replay_read_entry[127:0]),
    .replay_first(replay_read_entry[142]),
    .replay_type(replay_read_entry[141:140]),
    .replay_index(replay_read_entry[139:128]),
    .replay_epoch(replay_read_entry[143]),
    .replay_flush,
    .weight_valid, .weight_data, .weight_full,
    .slot_count, .step_stall_max, .weight_overflow, .weight_overflow_count, .packet_drop_count, .mode_error,
    .tone_issue_valid(), .tone_issue_tag(), .tone_issue_index(),
    .tone_done_valid(), .tone_done_tag(), .tone_done_index(),
    .probe0_valid, .probe0_data, .probe0_sequence,
    .probe1_valid, .probe1_kind, .probe1_data, .probe1_sequence,
    .probe2_valid, .probe2_kind, .probe2_data, .probe2_sequence,
    .probe3_valid, .probe3_kind, .probe3_data, .probe3_sequence
  );

  // trace capture: probe buffers on core, spill to the trace region through store port 2
  logic        core_trace_reg_request, core_trace_reg_write, core_trace_reg_ack;
  logic [7:0]  core_trace_reg_address;
  logic [31:0] core_trace_reg_write_data, core_trace_reg_read_data;
  logic        mem_trace_reg_request, mem_trace_reg_write, mem_trace_reg_ack;
  logic [7:0]  mem_trace_reg_address;
  logic [31:0] mem_trace_reg_write_data, mem_trace_reg_read_data;

  lm_trace trace (
    .core_clk, .core_rst_n,
    .probe0_valid, .probe0_data, .probe0_sequence,
    .probe1_valid, .probe1_kind, .probe1_data, .probe1_sequence,
    .probe2_valid, .probe2_kind, .probe2_data, .probe2_sequence,
    .probe3_valid, .probe3_kind, .probe3_data, .probe3_sequence,
    .core_reg_request(core_trace_reg_request), .core_reg_write(core_trace_reg_write),
    .core_reg_address(core_trace_reg_address), .core_reg_write_data(core_trace_reg_write_data),
    .core_reg_ack(core_trace_reg_ack), .core_reg_read_data(core_trace_reg_read_data),
    .mem_clk, .mem_rst_n,
    .cmd_valid(store_cmd_valid[2]), .cmd_ready(store_cmd_ready[2]), .cmd_write(store_cmd_write[2]),
    .cmd_addr(store_cmd_addr[2]), .cmd_bursts(store_cmd_bursts[2]),
    .wr_ready(store_wr_ready[2]), .wr_data(store_wr_data[2]),
    .mem_reg_request(mem_trace_reg_request), .mem_reg_write(mem_trace_reg_write),
    .mem_reg_address(mem_trace_reg_address), .mem_reg_write_data(mem_trace_reg_write_data),
    .mem_reg_ack(mem_trace_reg_ack), .mem_reg_read_data(mem_trace_reg_read_data)
  );

  // weight fifo, core to tx, up to four entries a word
  logic         weight_word_valid, weight_word_ready;
  logic [139:0] weight_word;
  logic [8:0]   weight_used;
  logic         weight_write_flush;
  logic         weight_entry_valid, weight_entry_ready;
  logic [33:0]  weight_entry;

  lm_async_fifo #(.WIDTH(140), .DEPTH(256)) weight_fifo (
    .write_clk(core_clk), .write_arst_n(core_rst_n),
    .write_valid(weight_valid[0]), .write_ready(), .write_data({weight_valid, weight_data}),
    .write_flush(weight_write_flush), .write_used(weight_used),
    .read_clk(tx_sclk), .read_arst_n(tx_rst_n),
    .read_valid(weight_word_valid), .read_ready(weight_word_ready), .read_data(weight_word), .read_flush()
  );

  // A tx reset clears the count's flops asynchronously and not all at once, so the count is sampled
  // and used only if the fifo is still open at the next sample. Four words of headroom cover the
  // three cycles that the count takes to reach the core's decision.
  (* async_reg = "true" *) logic [8:0] weight_used_seen;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      weight_used_seen <= '0;
      weight_full      <= 1'b0;
    end else begin
      weight_used_seen <= weight_used;
      weight_full      <= !weight_write_flush && weight_used_seen >= 9'd252;
    end

  lm_weight_unpack weight_unpack (
    .clk(tx_sclk), .rst_n(tx_rst_n),
    .word_valid(weight_word_valid), .word_ready(weight_word_ready),
    .word_entries(weight_word[139:136]), .word_data(weight_word[135:0]),
    .entry_valid(weight_entry_valid), .entry_ready(weight_entry_ready), .entry_data(weight_entry)
  );

  // tx link
  logic [15:0] frames_sent, frames_poisoned, frame_format_errors;

  lm_tx_link tx_link (
    .tx_sclk, .tx_arst_n(tx_rst_n), .core_in_reset(core_in_reset_tx),
    .weight_valid(weight_entry_valid), .weight_ready(weight_entry_ready), .weight_data(weight_entry),
    .tx_nibbles,
    .frames_sent, .frames_poisoned, .format_errors(frame_format_errors)
  );

  // host bridge: register bus to every domain and trace readout through store port 3
  lm_host host (
    .usb_clk, .usb_rst_n,
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .core_clk, .core_rst_n,
    .slot_count, .step_stall_max, .weight_overflow, .weight_overflow_count, .packet_drop_count, .mode_error,
    .core_trace_reg_request, .core_trace_reg_write, .core_trace_reg_address, .core_trace_reg_write_data,
    .core_trace_reg_ack, .core_trace_reg_read_data,
    .mem_clk, .mem_rst_n,
    .ring_records, .ring_size,
    .store_full_drops, .link_drops, .core_reset_drops, .committed_packets, .replayed_packets, .records_in_store,
    .store_protocol_error, .sequence_restart, .sdram_init_done, .sdram_lockstep_fault,
    .supervisor_reg_request, .supervisor_reg_write, .supervisor_reg_address, .supervisor_reg_write_data,
    .supervisor_reg_ack, .supervisor_reg_read_data,
    .mem_trace_reg_request, .mem_trace_reg_write, .mem_trace_reg_address, .mem_trace_reg_write_data,
    .mem_trace_reg_ack, .mem_trace_reg_read_data,
    .readout_cmd_valid(store_cmd_valid[3]), .readout_cmd_ready(store_cmd_ready[3]),
    .readout_cmd_write(store_cmd_write[3]), .readout_cmd_addr(store_cmd_addr[3]),
    .readout_cmd_bursts(store_cmd_bursts[3]),
    .readout_rd_valid(store_rd_valid[3]), .readout_rd_data(store_rd_data),
    .tx_clk(tx_sclk), .tx_rst_n,
    .frames_sent, .frames_poisoned, .format_errors(frame_format_errors)
  );

  // status leds: link up, sdram ready, core running, a drop or fault seen
  logic any_drop;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      any_drop <= 1'b0;
    else if (store_full_drops != 0 || link_drops != 0 || core_reset_drops != 0 || sdram_lockstep_fault)
      any_drop <= 1'b1;

  assign led = {any_drop, slot_count[12], sdram_init_done, !link_fault};

endmodule
