`timescale 1ps / 1ps

module lm_sram_dp_tb;

  localparam int WIDTH = 36;
  localparam int DEPTH = 1024;

  logic write_clk = 1'b0, read_clk = 1'b0;
  always #4000 write_clk = !write_clk;
  always #6100 read_clk = !read_clk;

  logic             write_enable = 1'b0, read_enable = 1'b0;
  logic [9:0]       write_address = '0, read_address = '0;
  logic [WIDTH-1:0] write_data = '0, read_data, registered_data;
  logic             output_enable = 1'b0;

  lm_sram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address, .read_data
  );

  lm_sram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(1'b1)) registered (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address, .output_enable, .read_data(registered_data)
  );

  // The writer fills one half of the array while the reader checks the
  // other, and the halves swap after a quiet gap, so no read meets a write
  // to the same word.
  logic [WIDTH-1:0] model [DEPTH];
  bit               known [DEPTH];
  bit               write_half = 1'b0, writing = 1'b1;
  int               checks = 0;

  always @(posedge write_clk) begin
    if (write_enable) begin
      model[write_address] = write_data;
      known[write_address] = 1'b1;
    end
    write_enable <= writing && $urandom_range(1);
    write_address <= {write_half, 9'($urandom)};
    write_data <= {4'($urandom), $urandom};
  end

  logic             expect_valid = 1'b0;
  logic [WIDTH-1:0] expected, held;
  bit               was_enabled = 1'b1;

  always @(posedge read_clk) begin
    if (expect_valid) begin
      if (read_data !== expected)
        $fatal(1, "read %h, expected %h", read_data, expected);
      checks++;
    end else if (!was_enabled && read_data !== held)
      $fatal(1, "read data changed while read_enable was low");
    held = read_data;
    was_enabled = read_enable;

    expect_valid <= read_enable && known[read_address];
    expected <= model[read_address];
    if (!read_enable)
      expect_valid <= 1'b0;
    read_enable <= writing && $urandom_range(3) != 0;
    read_address <= {!write_half, 9'($urandom)};
  end

  // with the output register a read reaches read_data at the next cycle with output_enable
  logic             latch_valid = 1'b0, output_valid = 1'b0;
  logic [WIDTH-1:0] latch_expected, output_expected, output_held;
  bit               output_was_enabled = 1'b1;
  int               registered_checks = 0;

  always @(posedge read_clk) begin
    if (output_valid) begin
      if (registered_data !== output_expected)
        $fatal(1, "registered read %h, expected %h", registered_data, output_expected);
      registered_checks++;
    end else if (!output_was_enabled && registered_data !== output_held)
      $fatal(1, "registered read data changed while output_enable was low");
    output_held = registered_data;
    output_was_enabled = output_enable;

    if (output_enable) begin
      output_valid <= latch_valid;
      output_expected <= latch_expected;
    end
    if (read_enable) begin
      latch_valid <= known[read_address];
      latch_expected <= model[read_address];
    end
    output_enable <= $urandom_range(3) != 0;
  end

  initial begin
    repeat (40) begin
      writing = 1'b1;
      #10000000;
      writing = 1'b0;
      #100000;
      write_half = !write_half;
    end
    if (checks < 20000 || registered_checks < 20000)
      $fatal(1, "only %0d and %0d reads checked", checks, registered_checks);
    $display("PASS lm_sram_dp: %0d reads checked, %0d through the output register", checks,
             registered_checks);
    $finish;
  end

endmodule
