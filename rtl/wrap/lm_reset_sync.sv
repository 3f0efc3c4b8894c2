module lm_reset_sync #(
  parameter int STAGES = 2,
  parameter bit GLOBAL = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], 1'b1};

  // A domain-wide reset leaves through a clock buffer, active high, so that every flop takes it
  // on its reset input without a fabric tree or an inverter behind the buffer.
  if (GLOBAL) begin : g_global
    logic reset;

    lm_global_buffer reset_tree (.signal_in(!chain[STAGES-1]), .signal_out(reset));

    assign rst_n = !reset;
  end else begin : g_local
    assign rst_n = chain[STAGES-1];
  end

endmodule

module lm_global_buffer (
  input  logic signal_in,
  output logic signal_out
);

  assign signal_out = signal_in;

endmodule
