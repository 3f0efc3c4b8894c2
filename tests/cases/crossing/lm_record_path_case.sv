module lm_record_path_case
  import lm_link_pkg::*;
(
  input  logic             rx_sclk,
  input  logic             rx_rst_n,
  input  logic             mem_clk,
  input  logic             mem_arst_n,
  input  logic             flush,

  input  logic             enable_in,
  input  logic             epoch,
  input  logic             column_valid,
  input  lane_word_t       column [LANES],

  output logic             record_valid,
  input  logic             record_ready,
  output logic [71:0]      record_data,
  output logic             record_pending,

  output logic             sync_event,
  output logic             sync_good,
  output logic [1:0]       sync_record_type,
  output logic [LANES-1:0] sync_lane_fail,
  output logic             end_event,
  output logic             end_good,
  output logic [LANES-1:0] end_lane_fail,
  output logic             armed,
  output logic             overflow
);

  // record resets from mem flops, as lm_top forms them from the supervisor's flush
  logic mem_rst_n;
  logic record_fifo_flush;

  lm_reset_sync mem_reset (.clk(mem_clk), .arst_n(mem_arst_n), .rst_n(mem_rst_n));

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      record_fifo_flush <= 1'b1;
    else
      record_fifo_flush <= flush;

  lm_rx_framer framer (
    .clk                 (rx_sclk),
    .rst_n               (rx_rst_n),
    .enable_in,
    .epoch,
    .column_valid,
    .column,
    .record_clk          (mem_clk),
    .record_write_arst_n (!record_fifo_flush),
    .record_read_arst_n  (mem_rst_n && !record_fifo_flush),
    .record_valid,
    .record_ready,
    .record_data,
    .record_pending,
    .sync_event,
    .sync_good,
    .sync_record_type,
    .sync_lane_fail,
    .end_event,
    .end_good,
    .end_lane_fail,
    .armed,
    .overflow
  );

endmodule
