module lm_tx_link
  import lm_link_pkg::*;
#(
  parameter int PREFILL_TONES = 8
) (
  input  logic                  tx_sclk,
  input  logic                  tx_arst_n,
  input  logic                  core_in_reset,

  input  logic                  weight_valid,
  output logic                  weight_ready,
  input  logic [33:0]           weight_data,

  output logic [4*TX_LANES-1:0] tx_nibbles,

  output logic [15:0]           frames_sent,
  output logic [15:0]           frames_poisoned,
  output logic [15:0]           format_errors
);

  logic rst_n;
  logic core_in_reset_sync;

  lm_reset_sync #(.GLOBAL(1'b1)) domain_reset (
    .clk    (tx_sclk),
    .arst_n (tx_arst_n),
    .rst_n  (rst_n)
  );

  // core reset flag, set while this domain is in reset
  lm_sync2 #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk      (tx_sclk),
    .arst_n   (rst_n),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_sync)
  );

  logic [1:0]             phase;
  logic [16*TX_LANES-1:0] lane_words;

  lm_tx_framer #(
    .PREFILL_TONES (PREFILL_TONES)
  ) framer (
    .clk             (tx_sclk),
    .rst_n           (rst_n),
    .core_in_reset   (core_in_reset_sync),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready),
    .weight_data     (weight_data),
    .phase           (phase),
    .lane_words      (lane_words),
    .frames_sent     (frames_sent),
    .frames_poisoned (frames_poisoned),
    .format_errors   (format_errors)
  );

  lm_tx_serializer serializer (
    .clk        (tx_sclk),
    .rst_n      (rst_n),
    .lane_words (lane_words),
    .phase      (phase),
    .tx_nibbles (tx_nibbles)
  );

endmodule
