module lm_crossing_case #(
  parameter bit RAW_CROSSING = 1'b0
) (
  input  logic        fast_clk,
  input  logic        slow_clk,
  input  logic        fast_arst_n,
  input  logic        slow_arst_n,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [15:0] write_data,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [15:0] read_data,

  input  logic        access_start,
  input  logic [15:0] access_request,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [15:0] access_response,

  input  logic        mode,
  output logic        mode_seen,
  output logic [7:0]  count_seen
);

  // domain resets, the slow one also asserted by the fast one
  logic fast_rst_n, slow_rst_n;

  lm_reset_sync fast_reset (.clk(fast_clk), .arst_n(fast_arst_n), .rst_n(fast_rst_n));
  lm_reset_sync slow_reset (.clk(slow_clk), .arst_n(slow_arst_n & fast_rst_n), .rst_n(slow_rst_n));

  // data, fast to slow
  lm_async_fifo #(.WIDTH(16), .DEPTH(512)) data_fifo (
    .write_clk(fast_clk), .write_arst_n(fast_rst_n),
    .write_valid, .write_ready, .write_data, .write_flush(), .write_used(),
    .read_clk(slow_clk), .read_arst_n(slow_rst_n),
    .read_valid, .read_ready, .read_data, .read_flush()
  );

  // register access, fast to slow
  logic        target_access;
  logic [15:0] target_request;
  logic        target_response_valid;
  logic [15:0] target_register;

  lm_req_ack #(.REQUEST_WIDTH(16), .RESPONSE_WIDTH(16), .TIMEOUT(64)) access (
    .source_clk(fast_clk), .source_arst_n(fast_rst_n),
    .source_start(access_start), .source_request(access_request),
    .source_idle(), .source_done(access_done), .source_status(access_status),
    .source_response(access_response), .source_target_in_reset(),
    .target_clk(slow_clk), .target_arst_n(slow_rst_n),
    .target_access, .target_request,
    .target_response_valid, .target_response(target_register)
  );

  always_ff @(posedge slow_clk or negedge slow_rst_n)
    if (!slow_rst_n) begin
      target_register <= '0;
      target_response_valid <= 1'b0;
    end else begin
      target_response_valid <= target_access;
      if (target_access)
        target_register <= target_register ^ target_request;
    end

  // level, slow to fast
  logic [1:0] mode_held;
  logic       mode_level;

  always_ff @(posedge slow_clk or negedge slow_rst_n)
    if (!slow_rst_n)
      mode_held <= '0;
    else
      mode_held <= {mode_held[0], mode};

  // the planted case puts a gate in front of the synchronizer
  assign mode_level = RAW_CROSSING ? mode_held[0] ^ mode_held[1] : mode_held[0];

  lm_sync2 mode_sync (.clk(fast_clk), .arst_n(fast_rst_n), .async_in(mode_level), .sync_out(mode_seen));

  // a counter read straight from the other domain, built only for the planted case
  logic [7:0] count;

  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n)
      count <= '0;
    else
      count <= count + 1'b1;

  if (RAW_CROSSING) begin : g_raw
    always_ff @(posedge slow_clk)
      count_seen <= count;
  end else begin : g_counted
    always_ff @(posedge fast_clk)
      count_seen <= count;
  end

endmodule
