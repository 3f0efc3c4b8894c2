module lm_host_tx_registers (
  input  logic        clk,
  input  logic        rst_n,

  // register bus from lm_host_target
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  // tx link status
  input  logic [15:0] frames_sent,
  input  logic [15:0] frames_poisoned,
  input  logic [15:0] format_errors
);

  localparam logic [31:0] IDENTITY = 32'h4C4D0004;

  // lm_host_target holds the address from the cycle before reg_request, so it is decoded a cycle early
  logic [2:0]  select;
  logic [31:0] scratch, read_value;

  always_ff @(posedge clk)
    select <= reg_address[7:3] == '0 ? reg_address[2:0] : 3'h7;

  // status from the tx framer is sampled into the bridge every cycle
  logic [15:0] sent, poisoned, errors;

  always_ff @(posedge clk) begin
    sent <= frames_sent;
    poisoned <= frames_poisoned;
    errors <= format_errors;
  end

  always_comb
    case (select)
      3'd0: read_value = IDENTITY;
      3'd1: read_value = scratch;
      3'd2: read_value = {16'd0, sent};
      3'd3: read_value = {16'd0, poisoned};
      3'd4: read_value = {16'd0, errors};
      default: read_value = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
      scratch <= '0;
    end else begin
      reg_ack <= reg_request;
      if (reg_request) begin
        reg_read_data <= read_value;
        if (reg_write && select == 3'd1)
          scratch <= reg_write_data;
      end
    end

endmodule
