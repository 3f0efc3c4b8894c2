module lm_host_target (
  input  logic        clk,
  input  logic        rst_n,

  // target half of an lm_req_ack
  input  logic        target_access,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] target_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        target_response_valid,
  output logic [31:0] target_response,

  // register bus of the domain; every request is answered by one reg_ack
  output logic        reg_request,
  output logic        reg_write,
  output logic        reg_select,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ack,
  input  logic [31:0] reg_read_data,

  // trace block read, answered at once
  output logic        block_start,
  output logic [3:0]  block_tag,
  output logic [20:0] block_address,
  output logic [15:0] block_count
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  logic waiting;

  // lm_req_ack holds the request fields for the whole access, from the cycle
  // before reg_request, so the register files decode the address a cycle early
  assign reg_write = target_request[63:62] == KIND_WRITE;
  assign reg_select = target_request[61];
  assign reg_address = target_request[39:32];
  assign reg_write_data = target_request[31:0];
  assign block_tag = target_request[59:56];
  assign block_address = target_request[52:32];
  assign block_count = target_request[15:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_request <= 1'b0;
      block_start <= 1'b0;
      waiting <= 1'b0;
      target_response_valid <= 1'b0;
      target_response <= '0;
    end else begin
      reg_request <= 1'b0;
      block_start <= 1'b0;
      target_response_valid <= 1'b0;
      if (target_access) begin
        // a block start is answered at once, and its answer carries no data
        if (target_request[63:62] == KIND_BLOCK) begin
          block_start <= 1'b1;
          target_response_valid <= 1'b1;
        end else begin
          reg_request <= 1'b1;
          waiting <= 1'b1;
        end
      end
      if (waiting && reg_ack) begin
        waiting <= 1'b0;
        target_response <= reg_read_data;
        target_response_valid <= 1'b1;
      end
    end

`ifndef SYNTHESIS
  logic [63:0] request_before;

  always_ff @(posedge clk)
    request_before <= target_request;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!reg_request || target_request == request_before)
        else $error("lm_host_target: request fields changed in the cycle before reg_request");
    end
`endif

endmodule
