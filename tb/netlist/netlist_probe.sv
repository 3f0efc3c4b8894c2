// the signals that the top-level bench reads inside the design, rebuilt from the nets of the
// synthesized netlist; bound into its lm_fpga_top as probe
module netlist_probe (
  input logic         clk,
  input logic         mem_clk,
  input logic         tone_now,
  input logic [1:0]   issue_slot,
  input logic [2:0]   slot_kind_0,
  input logic [2:0]   slot_kind_1,
  input logic [2:0]   slot_kind_2,
  input logic [2:0]   slot_kind_3,
  input logic [12:0]  slot_tag_0,
  input logic [12:0]  slot_tag_1,
  input logic [12:0]  slot_tag_2,
  input logic [12:0]  slot_tag_3,
  input logic [5:0]   tone_issue_index,
  input logic [3:0]   supervisor_state,
  input logic         sdram_a_tristate,
  input logic         sdram_b_tristate,
  input logic         usb_tristate,
  input logic [9:0]   replay_taken_gray,
  input logic         replay_first_in,
  input logic [1:0]   replay_type_in,
  input logic [11:0]  replay_index_in,
  input logic [127:0] replay_data_in
);

  // Weight tones as the slot controller issues them. Synthesis drops the weights flag of the issued
  // tone, which only the bench reads, so it is worked out again from the kind of the issuing slot:
  // the last HT-LTF record, the first data record and every later data record send weights.
  logic        tone_issue_valid;
  logic [12:0] tone_issue_tag;
  logic [2:0]  issue_kind;

  assign issue_kind = issue_slot == 2'd0 ? slot_kind_0 : issue_slot == 2'd1 ? slot_kind_1 :
                      issue_slot == 2'd2 ? slot_kind_2 : slot_kind_3;
  assign tone_issue_valid = tone_now && issue_kind inside {3'd4, 3'd5, 3'd6};
  assign tone_issue_tag = issue_slot == 2'd0 ? slot_tag_0 : issue_slot == 2'd1 ? slot_tag_1 :
                          issue_slot == 2'd2 ? slot_tag_2 : slot_tag_3;

  // Replay beats are shown to the bench one core cycle after the core takes them. The netlist
  // keeps no name for the port's valid and ready, so a take is seen as a step of the replay
  // FIFO's Gray count of words taken, and the beat is held from the cycle before.
  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    from_gray[9] = gray[9];
    for (int i = 8; i >= 0; i--) from_gray[i] = from_gray[i + 1] ^ gray[i];
  endfunction

  logic [9:0]   taken_before = '0;
  logic         replay_valid;
  logic         replay_ready;
  logic         replay_first = 1'b0;
  logic [1:0]   replay_type = '0;
  logic [11:0]  replay_index = '0;
  logic [127:0] replay_data = '0;

  always_ff @(posedge clk) begin
    taken_before <= from_gray(replay_taken_gray);
    replay_first <= replay_first_in;
    replay_type <= replay_type_in;
    replay_index <= replay_index_in;
    replay_data <= replay_data_in;
  end

  assign replay_valid = from_gray(replay_taken_gray) == taken_before + 10'd1;
  assign replay_ready = replay_valid;

  // Synthesis keeps these registers under no name, so the bench reads them as zero and does not
  // judge them in a netlist run. Forcing a reset input has no effect, so the runs that reset a
  // domain are not made.
  logic [15:0] store_full_drops = '0;
  logic [15:0] link_drops = '0;
  logic [15:0] core_reset_drops = '0;
  logic [15:0] committed_packets = '0;
  logic [15:0] replayed_packets = '0;
  logic [15:0] packet_drop_count = '0;
  logic [15:0] weight_overflow_count = '0;
  logic        mode_error = 1'b0;
  logic [15:0] step_stall_max = '0;
  logic [31:0] slot_count = '0;
  logic [31:0] frames_sent = '0;
  logic [15:0] frames_poisoned = '0;
  logic [15:0] frame_format_errors = '0;
  logic        sdram_lockstep_fault = 1'b0;

  logic sequence_restart = 1'b0;
  logic store_protocol_error = 1'b0;

  logic rst_n = 1'b1;
  logic replay_flush = 1'b0;

  logic core_reset = 1'b1;
  logic mem_reset = 1'b1;
  logic tx_reset = 1'b1;
  logic usb_reset = 1'b1;

  netlist_supervisor supervisor (.state(supervisor_state));

  // read only by the dead-lane and tx-skew runs, which are not made on the netlist
  netlist_weight_fifo weight_fifo ();
  netlist_writer writer ();

  initial
    $display("netlist: status counters, retrain counts, core reset, replay flush and domain reset inputs not in the netlist, not judged");

endmodule

module netlist_supervisor (
  input logic [3:0] state
);

  logic [15:0] retrain_count = '0;
  logic [15:0] budget_miss_count = '0;
  logic [23:0] max_retrain = '0;
  logic [23:0] startup_cycles = '0;
  logic        need_search = 1'b0;

endmodule

module netlist_weight_fifo;

  logic [8:0] read_gray_seen = '0;

endmodule

module netlist_writer;

  logic [3:0] write = '0;

endmodule
