module lm_host_mem_registers #(
  parameter logic [15:0] RING_RECORDS_MAX = 16'd39321
) (
  input  logic        clk,
  input  logic        rst_n,

  // register bus from lm_host_target; reg_select takes the access to the link supervisor
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic        reg_select,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  // packet store and sdram status; ring_size is the size the store has in use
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
  input  logic        readout_busy,
  input  logic [16:0] readout_words_left,

  // link supervisor register port
  output logic        supervisor_request,
  input  logic        supervisor_ack,
  input  logic [31:0] supervisor_read_data,

  // trace registers at 0x40 to 0x7f
  output logic        trace_request,
  input  logic        trace_ack,
  input  logic [31:0] trace_read_data
);

  localparam logic [31:0] IDENTITY = 32'h4C4D0002;

  logic        trace_range, local_access;
  logic        local_ack;
  logic [31:0] local_data, scratch, read_value;

  assign trace_range = reg_address[7:6] == 2'b01;
  assign supervisor_request = reg_request && reg_select;
  assign trace_request = reg_request && !reg_select && trace_range;
  assign local_access = reg_request && !reg_select && !trace_range;
  assign reg_ack = local_ack || trace_ack || supervisor_ack;
  assign reg_read_data = supervisor_ack ? supervisor_read_data : trace_ack ? trace_read_data : local_data;

  // lm_host_target holds the address from the cycle before reg_request, so it is decoded a cycle early
  logic [3:0] select;

  always_ff @(posedge clk)
    select <= reg_address[7:4] == '0 ? reg_address[3:0] : 4'hF;

  // status from the store and the readout is sampled into the bridge every cycle
  logic [15:0] size, full_drops, fault_drops, reset_drops, committed, replayed, records;
  logic [3:0]  flags;
  logic        busy;
  logic [16:0] words_left;

  always_ff @(posedge clk) begin
    size <= ring_size;
    full_drops <= store_full_drops;
    fault_drops <= link_drops;
    reset_drops <= core_reset_drops;
    committed <= committed_packets;
    replayed <= replayed_packets;
    records <= records_in_store;
    flags <= {sequence_restart, store_protocol_error, sdram_lockstep_fault, sdram_init_done};
    busy <= readout_busy;
    words_left <= readout_words_left;
  end

  always_comb
    case (select)
      4'h0: read_value = IDENTITY;
      4'h1: read_value = scratch;
      4'h2: read_value = {16'd0, size};
      4'h3: read_value = {16'd0, full_drops};
      4'h4: read_value = {16'd0, fault_drops};
      4'h5: read_value = {16'd0, reset_drops};
      4'h6: read_value = {16'd0, committed};
      4'h7: read_value = {16'd0, replayed};
      4'h8: read_value = {16'd0, records};
      4'h9: read_value = {28'd0, flags};
      4'hA: read_value = {busy, 14'd0, words_left};
      default: read_value = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_ack <= 1'b0;
      local_data <= '0;
      scratch <= '0;
      ring_records <= RING_RECORDS_MAX;
    end else begin
      local_ack <= local_access;
      if (local_access) begin
        local_data <= read_value;
        if (reg_write && select == 4'h1)
          scratch <= reg_write_data;
        if (reg_write && select == 4'h2)
          ring_records <= reg_write_data > 32'(RING_RECORDS_MAX) ? RING_RECORDS_MAX : reg_write_data[15:0];
      end
    end

endmodule
