module lm_trace #(
  parameter logic [22:0] REGION_BASE = 23'h600000,
  parameter int          REGION_WORDS = 2 ** 21,
  parameter int          PROBE_STAGES = 2
) (
  // core side
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      probe0_valid,
  input  logic [12+6+112-1:0]       probe0_data,
  input  logic [15:0]               probe0_sequence,
  input  logic                      probe1_valid,
  input  logic                      probe1_kind,
  input  logic [12+6+576-1:0]       probe1_data,
  input  logic [15:0]               probe1_sequence,
  input  logic                      probe2_valid,
  input  logic                      probe2_kind,
  input  logic [12+6+128+576-1:0]   probe2_data,
  input  logic [15:0]               probe2_sequence,
  input  logic                      probe3_valid,
  input  logic                      probe3_kind,
  input  logic [13+6+512-1:0]       probe3_data,
  input  logic [15:0]               probe3_sequence,

  input  logic                      core_reg_request,
  input  logic                      core_reg_write,
  input  logic [7:0]                core_reg_address,
  input  logic [31:0]               core_reg_write_data,
  output logic                      core_reg_ack,
  output logic [31:0]               core_reg_read_data,

  // mem side
  input  logic                      mem_clk,
  input  logic                      mem_rst_n,

  output logic                      cmd_valid,
  input  logic                      cmd_ready,
  output logic                      cmd_write,
  output logic [22:0]               cmd_addr,
  output logic [3:0]                cmd_bursts,
  input  logic                      wr_ready,
  output logic [63:0]               wr_data,

  input  logic                      mem_reg_request,
  input  logic                      mem_reg_write,
  input  logic [7:0]                mem_reg_address,
  input  logic [31:0]               mem_reg_write_data,
  output logic                      mem_reg_ack,
  output logic [31:0]               mem_reg_read_data
);

  // probe stages
  // The probe points lie all over the core, so every probe bus passes PROBE_STAGES registers
  // with no logic between them before the boundary registers of the capture. The data moves
  // in every cycle, so each stage is a plain flip-flop that the placer can pull anywhere.
  localparam int PROBE_BITS = 16 + (12+6+112) + 17 + (12+6+576) + 17 + (12+6+128+576) + 17 + (13+6+512);

  logic                      staged0_valid, staged1_valid, staged2_valid, staged3_valid;
  logic                      staged1_kind, staged2_kind, staged3_kind;
  logic [12+6+112-1:0]       staged0_data;
  logic [12+6+576-1:0]       staged1_data;
  logic [12+6+128+576-1:0]   staged2_data;
  logic [13+6+512-1:0]       staged3_data;
  logic [15:0]               staged0_sequence, staged1_sequence, staged2_sequence, staged3_sequence;

  logic [3:0]            probe_valid, staged_valid;
  logic [PROBE_BITS-1:0] probe_bus, staged_bus;

  assign probe_valid = {probe3_valid, probe2_valid, probe1_valid, probe0_valid};
  assign probe_bus = {probe3_kind, probe3_sequence, probe3_data, probe2_kind, probe2_sequence, probe2_data,
                      probe1_kind, probe1_sequence, probe1_data, probe0_sequence, probe0_data};

  if (PROBE_STAGES == 0) begin : no_stages
    assign staged_valid = probe_valid;
    assign staged_bus = probe_bus;
  end else begin : stages
    logic [3:0]            stage_valid [PROBE_STAGES];
    logic [PROBE_BITS-1:0] stage_bus [PROBE_STAGES];

    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n)
        for (int stage = 0; stage < PROBE_STAGES; stage++) stage_valid[stage] <= '0;
      else begin
        stage_valid[0] <= probe_valid;
        for (int stage = 1; stage < PROBE_STAGES; stage++) stage_valid[stage] <= stage_valid[stage-1];
      end

    always_ff @(posedge core_clk) begin
      stage_bus[0] <= probe_bus;
      for (int stage = 1; stage < PROBE_STAGES; stage++) stage_bus[stage] <= stage_bus[stage-1];
    end

    assign staged_valid = stage_valid[PROBE_STAGES-1];
    assign staged_bus = stage_bus[PROBE_STAGES-1];
  end

  assign {staged3_valid, staged2_valid, staged1_valid, staged0_valid} = staged_valid;
  assign {staged3_kind, staged3_sequence, staged3_data, staged2_kind, staged2_sequence, staged2_data,
          staged1_kind, staged1_sequence, staged1_data, staged0_sequence, staged0_data} = staged_bus;

  logic        core_spill_valid, core_spill_ready, core_spill_flush;
  logic [63:0] core_spill_data;
  logic        mem_spill_valid, mem_spill_ready, mem_spill_flush;
  logic [63:0] mem_spill_data;

  lm_trace_capture capture (
    .clk(core_clk), .rst_n(core_rst_n),
    .probe0_valid(staged0_valid), .probe0_data(staged0_data), .probe0_sequence(staged0_sequence),
    .probe1_valid(staged1_valid), .probe1_kind(staged1_kind), .probe1_data(staged1_data),
    .probe1_sequence(staged1_sequence),
    .probe2_valid(staged2_valid), .probe2_kind(staged2_kind), .probe2_data(staged2_data),
    .probe2_sequence(staged2_sequence),
    .probe3_valid(staged3_valid), .probe3_kind(staged3_kind), .probe3_data(staged3_data),
    .probe3_sequence(staged3_sequence),
    .reg_request(core_reg_request), .reg_write(core_reg_write), .reg_address(core_reg_address),
    .reg_write_data(core_reg_write_data), .reg_ack(core_reg_ack), .reg_read_data(core_reg_read_data),
    .spill_valid(core_spill_valid), .spill_ready(core_spill_ready), .spill_data(core_spill_data),
    .spill_flush(core_spill_flush)
  );

  lm_async_fifo #(.WIDTH(64), .DEPTH(512)) spill_fifo (
    .write_clk(core_clk), .write_arst_n(core_rst_n),
    .write_valid(core_spill_valid), .write_ready(core_spill_ready), .write_data(core_spill_data),
    .write_flush(core_spill_flush), .write_used(),
    .read_clk(mem_clk), .read_arst_n(mem_rst_n),
    .read_valid(mem_spill_valid), .read_ready(mem_spill_ready), .read_data(mem_spill_data),
    .read_flush(mem_spill_flush)
  );

  lm_trace_spill #(.REGION_BASE(REGION_BASE), .REGION_WORDS(REGION_WORDS)) spill (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .spill_valid(mem_spill_valid), .spill_ready(mem_spill_ready), .spill_data(mem_spill_data),
    .spill_flush(mem_spill_flush),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_bursts, .wr_ready, .wr_data,
    .reg_request(mem_reg_request), .reg_write(mem_reg_write), .reg_address(mem_reg_address),
    .reg_write_data(mem_reg_write_data), .reg_ack(mem_reg_ack), .reg_read_data(mem_reg_read_data)
  );

endmodule
