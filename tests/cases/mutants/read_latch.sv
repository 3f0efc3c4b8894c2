module read_latch (
  input  logic clk,
  input  logic rst_n,
  input  logic read_open,
  input  logic fetch,
  input  logic read_ready,
  output logic held
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held <= 1'b0;
    end else if (!read_open) begin
      held <= 1'b0;
    end else begin
      if (fetch)
        held <= 1'b1;
      else if (read_ready)
        held <= 1'b0;
    end

endmodule
