`timescale 1ps / 1ps

module tb_fourstate;

  // board clocks: 25 MHz reference, 60 MHz usb, forwarded rx clock of 300 MHz
  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic board_reset_n = 1'b1;

  always #20000 ref_clk = !ref_clk;
  always #8333 usb_clk = !usb_clk;
  always #1667 rx_clk = !rx_clk;

  // rx lanes: a 600 Mb/s pseudo-random stream on each lane, the clock edges in mid-bit
  logic [8:0]  rx_lane = '0;
  logic [22:0] lfsr = 23'h1;

  initial begin
    #833;
    forever begin
      lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
      rx_lane = {rx_lane[7:0], lfsr[0]};
      #1667;
    end
  end

  wire        tx_clk;
  wire [7:0]  tx_lane;
  wire        sdram_a_clk, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [11:0] sdram_a_addr;
  wire        sdram_b_clk, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [11:0] sdram_b_addr;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [3:0]  led;

  // The SDRAM data pins are pulled low, so that a bus that nobody drives reads as zero and an
  // unknown value on them comes from the fpga.
  tri0 [31:0] sdram_a_dq;
  tri0 [31:0] sdram_b_dq;
  tri0 [7:0]  usb_data;

  logic usb_rxf_n = 1'b1;
  logic usb_txe_n = 1'b0;

  lm_fpga_top dut (
    .ref_clk(ref_clk), .board_reset_n(board_reset_n),
    .rx_clk_p(rx_clk), .rx_lane_p(rx_lane), .tx_clk_p(tx_clk), .tx_lane_p(tx_lane),
    .sdram_a_clk(sdram_a_clk), .sdram_a_cs_n(sdram_a_cs_n), .sdram_a_ras_n(sdram_a_ras_n),
    .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n), .sdram_a_ba(sdram_a_ba),
    .sdram_a_addr(sdram_a_addr), .sdram_a_dq(sdram_a_dq),
    .sdram_b_clk(sdram_b_clk), .sdram_b_cs_n(sdram_b_cs_n), .sdram_b_ras_n(sdram_b_ras_n),
    .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n), .sdram_b_ba(sdram_b_ba),
    .sdram_b_addr(sdram_b_addr), .sdram_b_dq(sdram_b_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .led(led)
  );

  // usb fifo chip: register reads of every domain, an echo and a scratch write, over and over;
  // the chip answers 1 ns after its edge and always has room for the fpga's bytes
  localparam int COMMAND_BYTES = 27;
  logic [7:0] commands [COMMAND_BYTES] = '{
    8'h52, 8'h00, 8'h00,  8'h52, 8'h01, 8'h00,  8'h52, 8'h02, 8'h00,  8'h52, 8'h04, 8'h00,
    8'h52, 8'h03, 8'h04,  8'h45,  8'h57, 8'h01, 8'h01, 8'h12, 8'h34, 8'h56, 8'h78,
    8'h52, 8'h01, 8'h01,  8'h45
  };
  int         next_byte = 0;
  int         bytes_taken = 0;
  int         bytes_given = 0;
  logic       chip_drives = 1'b0;
  logic [7:0] chip_byte = '0;
  bit         host_on = 1'b0;

  assign usb_data = chip_drives ? chip_byte : 8'bz;

  always @(posedge usb_clk) begin
    logic take, give;
    take = !usb_rd_n && !usb_rxf_n;
    give = !usb_wr_n && !usb_txe_n;
    #1000;
    if (take) begin
      next_byte = (next_byte + 1) % COMMAND_BYTES;
      bytes_taken++;
    end
    if (give) bytes_given++;
    usb_rxf_n = !host_on;
    chip_drives = !usb_oe_n;
    chip_byte = commands[next_byte];
  end

  // checks from the end of each domain's reset
  `include "fourstate_signals.svh"

  int unknown = 0;
  int samples = 0;

  task automatic look(input string name, input logic [143:0] value, input bit domain_up);
    if (domain_up) begin
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (unknown <= 20)
          $display("ERROR unknown %s = %h at %0.3f us", name, value, $realtime / 1.0e6);
      end
    end
  endtask

  real run_us;

  initial begin
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 250.0;

    // the board reset falls after time zero, so that every asynchronous reset sees its edge
    #1 board_reset_n = 1'b0;
    #300000 board_reset_n = 1'b1;
    wait (`FOURSTATE_ALL_UP);
    $display("%0.3f us: every domain out of reset", $realtime / 1.0e6);
    #2000000 host_on = 1'b1;
    #(run_us * 1.0e6);
    $display("%0d samples, %0d unknown, %0d usb bytes to the fpga, %0d back, leds %b", samples, unknown,
             bytes_taken, bytes_given, led);
    if (bytes_given == 0)
      $display("ERROR the fpga sent no usb byte");
    if (unknown == 0 && bytes_given > 0)
      $display("PASS fourstate: no unknown control output over %0.1f us", run_us);
    else
      $display("FAIL fourstate");
    $finish;
  end

endmodule
