module tb_qr_exhaustive;

  import lm_fixed_pkg::*;

  localparam int RECIP_LATENCY = 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic signed [17:0] recip_in;
  logic [17:0]        recip_mantissa;
  logic [4:0]         recip_exponent;

  recip #(.WIDTH(18), .STEPS_PER_STAGE(4)) divider (
    .clk, .in_value(recip_in), .out_mantissa(recip_mantissa), .out_exponent(recip_exponent)
  );

  function automatic fx_t recip_reference(input fx_t value, output int exponent);
    fx_t diagonal;
    diagonal = value < 1 ? 1 : value;
    exponent = 0;
    while (((diagonal <<< exponent) >>> 16) == 0) exponent++;
    return sat((fx_t'(1) <<< 32) / (diagonal <<< exponent), 18);
  endfunction

  // every reciprocal input, one per cycle
  longint cycle = 0;
  longint errors = 0;
  bit     fault;

  initial fault = $test$plusargs("fault");

  always @(posedge clk) begin
    recip_in <= 18'(cycle);

    if (cycle >= RECIP_LATENCY + 1 && cycle - RECIP_LATENCY - 1 < (1 << 18)) begin
      automatic fx_t value = fx_t'($signed(18'(cycle - RECIP_LATENCY - 1)));
      automatic int exponent;
      automatic fx_t want = recip_reference(value, exponent);
      if (fault && value == 12345) want++;
      if (fx_t'(recip_mantissa) != want || int'(recip_exponent) != exponent) begin
        if (errors < 10) $display("FAIL recip %0d: got %0d %0d, expected %0d %0d", value,
                                  recip_mantissa, recip_exponent, want, exponent);
        errors++;
      end
    end

    cycle <= cycle + 1;
    if (cycle == (1 << 18) + RECIP_LATENCY + 4) begin
      if (errors == 0) $display("PASS qr_exhaustive: all 2^18 reciprocal inputs");
      else $display("FAIL qr_exhaustive: %0d errors", errors);
      $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
      if (errors != 0) $fatal(1);
      $finish;
    end
  end

endmodule
