`timescale 1ps/1ps

module tb_link_xcheck;
  import lm_link_pkg::*;

  logic mem_clk = 1'b0;
  logic rx_sclk = 1'b0;
  logic tx_sclk = 1'b0;
  logic mem_rst_n = 1'b0;
  logic tx_arst_n = 1'b0;

  always #4000 mem_clk = !mem_clk;
  always #3333 rx_sclk = !rx_sclk;
  always #3300 tx_sclk = !tx_sclk;

  logic rx_arst_n, rx_keep_arst_n, rx_full_search, rx_epoch, rx_enable, rx_track_enable;
  logic rx_eclk_stop, rx_div_rst, heartbeat, status_toggle;
  rx_status_t status;
  logic link_fault, record_fifo_flush, record_epoch, reg_ack;
  logic [31:0] reg_read_data;
  logic [8:0] loadn, move, direction;
  logic record_valid, record_pending;
  logic [71:0] record_data;
  logic weight_ready;
  logic [31:0] tx_nibbles;
  logic [15:0] frames_sent, frames_poisoned, format_errors;

  lm_link_supervisor supervisor (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .rx_arst_n(rx_arst_n), .rx_keep_arst_n(rx_keep_arst_n), .rx_full_search(rx_full_search),
    .rx_epoch(rx_epoch), .rx_enable(rx_enable), .rx_track_enable(rx_track_enable),
    .rx_eclk_stop(rx_eclk_stop), .rx_div_rst(rx_div_rst),
    .rx_heartbeat(heartbeat), .rx_status_toggle(status_toggle), .rx_status(status),
    .link_fault(link_fault), .record_drained(1'b0), .record_fifo_flush(record_fifo_flush),
    .record_epoch(record_epoch),
    .reg_request(1'b0), .reg_write(1'b0), .reg_address(8'd0), .reg_write_data(32'd0),
    .reg_ack(reg_ack), .reg_read_data(reg_read_data)
  );

  lm_rx_link rx (
    .rx_sclk(rx_sclk), .rx_arst_n(rx_arst_n), .rx_keep_arst_n(rx_keep_arst_n),
    .full_search(rx_full_search), .epoch(rx_epoch), .enable(rx_enable), .track_enable(rx_track_enable),
    .rx_nibbles(36'h5a5a5a5a5), .rx_delay_loadn(loadn), .rx_delay_move(move),
    .rx_delay_direction(direction), .rx_delay_cflag(9'd0),
    .mem_clk(mem_clk), .record_write_arst_n(!record_fifo_flush),
    .record_read_arst_n(mem_rst_n && !record_fifo_flush), .record_valid(record_valid),
    .record_ready(1'b1), .record_data(record_data), .record_pending(record_pending),
    .heartbeat(heartbeat), .status_toggle(status_toggle), .status(status)
  );

  lm_tx_link tx (
    .tx_sclk(tx_sclk), .tx_arst_n(tx_arst_n), .core_in_reset(1'b0),
    .weight_valid(1'b0), .weight_ready(weight_ready), .weight_data(34'd0),
    .tx_nibbles(tx_nibbles),
    .frames_sent(frames_sent), .frames_poisoned(frames_poisoned), .format_errors(format_errors)
  );

  int unknown = 0;

  task automatic look(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("unknown %s = %h at %0t", name, value, $time);
    end
  endtask

  initial begin
    repeat (5) @(posedge mem_clk);
    mem_rst_n = 1'b1;
    tx_arst_n = 1'b1;
    repeat (4000) @(posedge mem_clk);
    look("rx_arst_n", rx_arst_n);
    look("rx_keep_arst_n", rx_keep_arst_n);
    look("rx_eclk_stop", rx_eclk_stop);
    look("rx_div_rst", rx_div_rst);
    look("rx_enable", rx_enable);
    look("link_fault", link_fault);
    look("record_fifo_flush", record_fifo_flush);
    look("record_epoch", record_epoch);
    look("reg_ack", reg_ack);
    look("loadn", loadn);
    look("move", move);
    look("direction", direction);
    look("record_valid", record_valid);
    look("record_pending", record_pending);
    look("heartbeat", heartbeat);
    look("status_toggle", status_toggle);
    look("status", status);
    look("weight_ready", weight_ready);
    look("tx_nibbles", tx_nibbles);
    look("frames_sent", frames_sent);
    if (unknown == 0)
      $display("tb_link_xcheck: 1 passed, 0 failed");
    else
      $display("tb_link_xcheck: 0 passed, 1 failed (%0d unknown outputs)", unknown);
    $finish;
  end

endmodule
