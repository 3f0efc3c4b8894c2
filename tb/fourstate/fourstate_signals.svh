// control outputs of the platform and control lines between the units of lm_top, each sampled on
// the falling edge of its own clock once its domain's reset has ended

`define FOURSTATE_ALL_UP (dut.mem_arst_n === 1'b1 && dut.core_arst_n === 1'b1 && dut.usb_arst_n === 1'b1 \
                          && dut.tx_arst_n === 1'b1)

// mem: SDRAM pins, status leds, rx and tx clock control, store, replay write and supervisor
always @(negedge dut.mem_clk) begin
  bit up;
  up = dut.mem_arst_n === 1'b1;
  look("sdram_a_cs_n", sdram_a_cs_n, up);
  look("sdram_a_ras_n", sdram_a_ras_n, up);
  look("sdram_a_cas_n", sdram_a_cas_n, up);
  look("sdram_a_we_n", sdram_a_we_n, up);
  look("sdram_a_ba", sdram_a_ba, up);
  look("sdram_a_addr", sdram_a_addr, up);
  look("sdram_a_dq", sdram_a_dq, up);
  look("sdram_b_cs_n", sdram_b_cs_n, up);
  look("sdram_b_ras_n", sdram_b_ras_n, up);
  look("sdram_b_cas_n", sdram_b_cas_n, up);
  look("sdram_b_we_n", sdram_b_we_n, up);
  look("sdram_b_ba", sdram_b_ba, up);
  look("sdram_b_addr", sdram_b_addr, up);
  look("sdram_b_dq", sdram_b_dq, up);
  look("led", led, up);
  look("rx_eclk_stop", dut.rx_eclk_stop, up);
  look("rx_div_rst", dut.rx_div_rst, up);
  look("tx_eclk_stop", dut.tx_eclk_stop, up);
  look("tx_div_rst", dut.tx_div_rst, up);
  look("rx_arst_n", dut.\core.rx_arst_n , up);
  look("rx_enable", dut.\core.rx_enable , up);
  look("rx_track_enable", dut.\core.rx_track_enable , up);
  look("rx_full_search", dut.\core.rx_full_search , up);
  look("link_fault", dut.\core.link_fault , up);
  look("record_fifo_flush", dut.\core.record_fifo_flush , up);
  look("record_drained", dut.\core.record_drained , up);
  look("record_valid", dut.\core.record_valid , up);
  look("record_ready", dut.\core.record_ready , up);
  look("record_pending", dut.\core.record_pending , up);
  look("store_cmd_valid", dut.\core.store_cmd_valid , up);
  look("store_cmd_ready", dut.\core.store_cmd_ready , up);
  look("store_cmd_write", dut.\core.store_cmd_write , up);
  look("store_wr_ready", dut.\core.store_wr_ready , up);
  look("store_rd_valid", dut.\core.store_rd_valid , up);
  look("replay_write", dut.\core.replay_write , up);
  look("replay_write_flush", dut.\core.replay_write_flush , up);
  look("supervisor_reg_request", dut.\core.supervisor_reg_request , up);
  look("supervisor_reg_write", dut.\core.supervisor_reg_write , up);
  look("supervisor_reg_ack", dut.\core.supervisor_reg_ack , up);
  look("mem_trace_reg_request", dut.\core.mem_trace_reg_request , up);
  look("mem_trace_reg_write", dut.\core.mem_trace_reg_write , up);
  look("mem_trace_reg_ack", dut.\core.mem_trace_reg_ack , up);
end

// core: replay read side, probes, weight writes and trace registers
always @(negedge dut.core_clk) begin
  bit up;
  up = dut.core_arst_n === 1'b1;
  look("replay_valid", dut.\core.replay_valid , up);
  look("replay_ready", dut.\core.replay_ready , up);
  look("replay_flush", dut.\core.replay_flush , up);
  look("probe0_valid", dut.\core.probe0_valid , up);
  look("probe1_valid", dut.\core.probe1_valid , up);
  look("probe2_valid", dut.\core.probe2_valid , up);
  look("probe3_valid", dut.\core.probe3_valid , up);
  look("weight_valid", dut.\core.weight_valid , up);
  look("core_trace_reg_request", dut.\core.core_trace_reg_request , up);
  look("core_trace_reg_write", dut.\core.core_trace_reg_write , up);
  look("core_trace_reg_ack", dut.\core.core_trace_reg_ack , up);
end

// tx: weight words and entries, and the lvds pins
always @(negedge dut.tx_sclk) begin
  bit up;
  up = dut.tx_arst_n === 1'b1;
  look("weight_word_valid", dut.\core.weight_word_valid , up);
  look("weight_word_ready", dut.\core.weight_word_ready , up);
  look("weight_entry_valid", dut.\core.weight_entry_valid , up);
  look("weight_entry_ready", dut.\core.weight_entry_ready , up);
end

always @(tx_clk or tx_lane)
  look("tx lvds pins", {tx_clk, tx_lane}, dut.tx_arst_n === 1'b1);

// usb: strobes and the data bus
always @(negedge usb_clk) begin
  bit up;
  up = dut.usb_arst_n === 1'b1;
  look("usb_rd_n", usb_rd_n, up);
  look("usb_wr_n", usb_wr_n, up);
  look("usb_oe_n", usb_oe_n, up);
  look("usb_siwu_n", usb_siwu_n, up);
  look("usb_data", usb_data, up);
end

// rx: the record fifo writes and the input delay controls, once the supervisor releases rx
always @(negedge dut.rx_sclk) begin
  bit up;
  up = dut.\core.rx_arst_n === 1'b1;
  look("descriptor_write", dut.\core.rx_link.framer.push_q , up);
  look("descriptor_ready", dut.\core.rx_link.framer.descriptor_ready , up);
  look("rx_delay_loadn", dut.rx_delay_loadn, up);
  look("rx_delay_move", dut.rx_delay_move, up);
  look("rx_delay_direction", dut.rx_delay_direction, up);
end
