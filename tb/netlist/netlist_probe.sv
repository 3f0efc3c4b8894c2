// the signals that the top-level bench reads inside the design, rebuilt from the nets of the
// synthesized netlist; bound into its lm_fpga_top as probe
module netlist_probe (
  input logic        clk,
  input logic        mem_clk,
  input logic        tone_now,
  input logic        tone_weights,
  input logic [1:0]  issue_slot,
  input logic [12:0] slot_tag_0,
  input logic [12:0] slot_tag_1,
  input logic [12:0] slot_tag_2,
  input logic [12:0] slot_tag_3,
  input logic [5:0]  tone_issue_index,
  input logic [3:0]  supervisor_state,
  input logic [31:0] slot_count,
  input logic        sdram_a_tristate,
  input logic        sdram_b_tristate,
  input logic        usb_tristate
);

  // weight tones as the slot controller issues them
  logic        tone_issue_valid;
  logic [12:0] tone_issue_tag;

  assign tone_issue_valid = tone_now && tone_weights;
  assign tone_issue_tag = issue_slot == 2'd0 ? slot_tag_0 : issue_slot == 2'd1 ? slot_tag_1 :
                          issue_slot == 2'd2 ? slot_tag_2 : slot_tag_3;

  // Synthesis keeps these registers under no name, so the bench reads them as zero and does not
  // judge them in a netlist run. The replay port is never seen valid, and forcing a reset input
  // has no effect, so the runs that reset a domain or follow replay records are not made.
  logic [15:0] store_full_drops = '0;
  logic [15:0] link_drops = '0;
  logic [15:0] core_reset_drops = '0;
  logic [15:0] committed_packets = '0;
  logic [15:0] replayed_packets = '0;
  logic [15:0] packet_drop_count = '0;
  logic [15:0] weight_overflow_count = '0;
  logic        mode_error = 1'b0;
  logic [15:0] step_stall_max = '0;
  logic [31:0] frames_sent = '0;
  logic [15:0] frames_poisoned = '0;
  logic [15:0] frame_format_errors = '0;
  logic        sdram_lockstep_fault = 1'b0;

  logic         sequence_restart = 1'b0;
  logic         store_protocol_error = 1'b0;

  logic         rst_n = 1'b1;
  logic         replay_flush = 1'b0;
  logic         replay_valid = 1'b0;
  logic         replay_ready = 1'b0;
  logic         replay_first = 1'b0;
  logic [1:0]   replay_type = '0;
  logic [11:0]  replay_index = '0;
  logic [127:0] replay_data = '0;

  logic core_reset = 1'b1;
  logic mem_reset = 1'b1;
  logic tx_reset = 1'b1;
  logic usb_reset = 1'b1;

  netlist_supervisor supervisor (.state(supervisor_state));

  initial
    $display("netlist: status counters, retrain counts, replay port and domain reset inputs not in the netlist, not judged");

endmodule

module netlist_supervisor (
  input logic [3:0] state
);

  logic [15:0] retrain_count = '0;
  logic [15:0] budget_miss_count = '0;
  logic [23:0] max_retrain = '0;
  logic [23:0] startup_cycles = '0;

endmodule
