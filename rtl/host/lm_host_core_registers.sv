module lm_host_core_registers (
  input  logic        clk,
  input  logic        rst_n,

  // register bus from lm_host_target
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  // core status
  input  logic [31:0] slot_count,
  input  logic [15:0] step_stall_max,
  input  logic        weight_overflow,
  input  logic [15:0] weight_overflow_count,
  input  logic [15:0] packet_drop_count,
  input  logic        mode_error,

  // trace registers at 0x40 to 0x7f
  output logic        trace_request,
  input  logic        trace_ack,
  input  logic [31:0] trace_read_data
);

  localparam logic [31:0] IDENTITY = 32'h4C4D0001;

  logic        trace_range;
  logic        local_ack;
  logic [31:0] local_data, scratch, read_value;

  assign trace_range = reg_address[7:6] == 2'b01;
  assign trace_request = reg_request && trace_range;
  assign reg_ack = local_ack || trace_ack;
  assign reg_read_data = trace_ack ? trace_read_data : local_data;

  // lm_host_target holds the address from the cycle before reg_request, so it is decoded a cycle early
  logic [2:0] select;

  always_ff @(posedge clk)
    select <= reg_address[7:3] == '0 ? reg_address[2:0] : 3'h7;

  // status from the core is sampled into the bridge every cycle
  logic [31:0] slots;
  logic [15:0] stall_max, overflow_count, drop_count;
  logic        overflow, mode;

  always_ff @(posedge clk) begin
    slots <= slot_count;
    stall_max <= step_stall_max;
    overflow <= weight_overflow;
    overflow_count <= weight_overflow_count;
    drop_count <= packet_drop_count;
    mode <= mode_error;
  end

  always_comb
    case (select)
      3'd0: read_value = IDENTITY;
      3'd1: read_value = scratch;
      3'd2: read_value = slots;
      3'd3: read_value = {16'd0, stall_max};
      3'd4: read_value = {overflow, 15'd0, overflow_count};
      3'd5: read_value = {16'd0, drop_count};
      3'd6: read_value = {31'd0, mode};
      default: read_value = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_ack <= 1'b0;
      local_data <= '0;
      scratch <= '0;
    end else begin
      local_ack <= reg_request && !trace_range;
      if (reg_request && !trace_range) begin
        local_data <= read_value;
        if (reg_write && select == 3'd1)
          scratch <= reg_write_data;
      end
    end

endmodule
