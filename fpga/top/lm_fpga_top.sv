module lm_fpga_top (
  input  logic        ref_clk,
  input  logic        board_reset_n,

  input  logic        rx_clk_p,
  input  logic [8:0]  rx_lane_p,

  output logic        tx_clk_p,
  output logic [7:0]  tx_lane_p,

  output logic        sdram_a_clk,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_addr,
  inout  wire  [31:0] sdram_a_dq,

  output logic        sdram_b_clk,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_addr,
  inout  wire  [31:0] sdram_b_dq,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [3:0]  led
);

  // pll 1: 25 MHz in, vco 750 MHz, mem 125 MHz on CLKOP, core 50 MHz on CLKOS
  logic mem_clk, core_clk, pll1_locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(15),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0)
  ) pll1 (
    .CLKI(ref_clk), .CLKFB(mem_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mem_clk), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(pll1_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // pll 2: 25 MHz in, vco 600 MHz, tx edge clock 300 MHz at 0 and 90 degrees
  // CLKOS_FPHASE 4 is half a vco period, 0.83 ns, which is 90 degrees at 300 MHz.
  logic tx_pll_clk, tx_pll_clk90, pll2_locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* FREQUENCY_PIN_CLKOS = "300" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(4)
  ) pll2 (
    .CLKI(ref_clk), .CLKFB(tx_pll_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_clk), .CLKOS(tx_pll_clk90), .CLKOS2(), .CLKOS3(),
    .LOCK(pll2_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // The i/o cells and clock cells are kept even where the core leaves them
  // unused, so that every pin and clock of the plan is placed and checked.

  // resets
  // Each domain's reset is asserted by the board reset or a lost lock and
  // released on its own clock. usb has no pll, so only the board reset
  // holds it.
  logic board_arst_n, pll1_arst_n;
  assign board_arst_n = board_reset_n;
  assign pll1_arst_n = board_reset_n & pll1_locked;

  logic mem_arst_n, core_arst_n, usb_arst_n, tx_arst_n;
  lm_reset_sync #(.GLOBAL(1'b1)) mem_reset (.clk(mem_clk), .arst_n(pll1_arst_n), .rst_n(mem_arst_n));
  lm_reset_sync core_reset (.clk(core_clk), .arst_n(pll1_arst_n), .rst_n(core_arst_n));
  lm_reset_sync usb_reset (.clk(usb_clk), .arst_n(board_arst_n), .rst_n(usb_arst_n));

  // tx clock start, run on mem so that it never waits for a stopped clock
  logic tx_eclk_stop, tx_div_rst, tx_running;
  lm_tx_clock_start tx_start (
    .clk(mem_clk), .arst_n(mem_arst_n), .pll_locked(pll2_locked),
    .eclk_stop(tx_eclk_stop), .divider_reset(tx_div_rst), .running(tx_running)
  );

  // right side edge clocks and divider
  logic tx_eclk, tx_eclk90, tx_sclk;
  (* keep *) ECLKSYNCB tx_eclk_sync (.ECLKI(tx_pll_clk), .STOP(tx_eclk_stop), .ECLKO(tx_eclk));
  (* keep *) ECLKSYNCB tx_eclk90_sync (.ECLKI(tx_pll_clk90), .STOP(tx_eclk_stop), .ECLKO(tx_eclk90));
  (* keep *) CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(tx_div_rst), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  lm_reset_sync tx_reset (.clk(tx_sclk), .arst_n(board_arst_n & tx_running), .rst_n(tx_arst_n));

  // left side edge clock and divider, stopped and reset by the link supervisor
  logic rx_eclk, rx_sclk, rx_eclk_stop, rx_div_rst;
  (* keep *) ECLKSYNCB rx_eclk_sync (.ECLKI(rx_clk_p), .STOP(rx_eclk_stop), .ECLKO(rx_eclk));
  (* keep *) CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(rx_div_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  // rx lanes: DELAYF then 1:4 gearing, first bit on the wire in bit 4l+3
  logic [35:0] rx_nibbles;
  logic [8:0]  rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_cflag;

  for (genvar lane = 0; lane < 9; lane++) begin : rx_lane
    logic delayed;
    (* keep *) DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_lane_p[lane]), .LOADN(rx_delay_loadn[lane]), .MOVE(rx_delay_move[lane]),
      .DIRECTION(rx_delay_direction[lane]), .Z(delayed), .CFLAG(rx_delay_cflag[lane])
    );
    (* keep *) IDDRX2F gearing (
      .D(delayed), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_div_rst), .ALIGNWD(1'b0),
      .Q0(rx_nibbles[4*lane+3]), .Q1(rx_nibbles[4*lane+2]), .Q2(rx_nibbles[4*lane+1]), .Q3(rx_nibbles[4*lane])
    );
  end

  // tx lanes: 4:1 gearing, bit 4l+3 sent first
  logic [31:0] tx_nibbles;

  for (genvar lane = 0; lane < 8; lane++) begin : tx_lane
    (* keep *) ODDRX2F gearing (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_div_rst),
      .D0(tx_nibbles[4*lane+3]), .D1(tx_nibbles[4*lane+2]), .D2(tx_nibbles[4*lane+1]), .D3(tx_nibbles[4*lane]),
      .Q(tx_lane_p[lane])
    );
  end

  // forwarded tx clock, the 90 degree copy sending 1010
  // The data inputs are constant, so the 90 degree offset between tx_sclk
  // and tx_eclk90 inside this cell carries no timing.
  (* keep *) ODDRX2F tx_clock_gearing (
    .SCLK(tx_sclk), .ECLK(tx_eclk90), .RST(tx_div_rst),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(tx_clk_p)
  );

  // sdram a and b
  logic        sdram_a_cs_n_core, sdram_a_ras_n_core, sdram_a_cas_n_core, sdram_a_we_n_core;
  logic [1:0]  sdram_a_ba_core;
  logic [11:0] sdram_a_addr_core;
  logic [31:0] sdram_a_dq_out, sdram_a_dq_in;
  logic        sdram_a_dq_oe;
  logic        sdram_b_cs_n_core, sdram_b_ras_n_core, sdram_b_cas_n_core, sdram_b_we_n_core;
  logic [1:0]  sdram_b_ba_core;
  logic [11:0] sdram_b_addr_core;
  logic [31:0] sdram_b_dq_out, sdram_b_dq_in;
  logic        sdram_b_dq_oe;

  logic mem_rst;
  assign mem_rst = !mem_arst_n;

  lm_sdram_pins sdram_a_pins (
    .clk(mem_clk), .rst(mem_rst),
    .cs_n(sdram_a_cs_n_core), .ras_n(sdram_a_ras_n_core), .cas_n(sdram_a_cas_n_core), .we_n(sdram_a_we_n_core),
    .ba(sdram_a_ba_core), .addr(sdram_a_addr_core),
    .dq_out(sdram_a_dq_out), .dq_oe(sdram_a_dq_oe), .dq_in(sdram_a_dq_in),
    .pad_clk(sdram_a_clk), .pad_cs_n(sdram_a_cs_n), .pad_ras_n(sdram_a_ras_n), .pad_cas_n(sdram_a_cas_n),
    .pad_we_n(sdram_a_we_n), .pad_ba(sdram_a_ba), .pad_addr(sdram_a_addr), .pad_dq(sdram_a_dq)
  );

  lm_sdram_pins sdram_b_pins (
    .clk(mem_clk), .rst(mem_rst),
    .cs_n(sdram_b_cs_n_core), .ras_n(sdram_b_ras_n_core), .cas_n(sdram_b_cas_n_core), .we_n(sdram_b_we_n_core),
    .ba(sdram_b_ba_core), .addr(sdram_b_addr_core),
    .dq_out(sdram_b_dq_out), .dq_oe(sdram_b_dq_oe), .dq_in(sdram_b_dq_in),
    .pad_clk(sdram_b_clk), .pad_cs_n(sdram_b_cs_n), .pad_ras_n(sdram_b_ras_n), .pad_cas_n(sdram_b_cas_n),
    .pad_we_n(sdram_b_we_n), .pad_ba(sdram_b_ba), .pad_addr(sdram_b_addr), .pad_dq(sdram_b_dq)
  );

  // usb fifo
  logic [7:0] usb_data_in, usb_data_out;
  logic       usb_data_oe, usb_rxf_n_core, usb_txe_n_core;
  logic       usb_rd_n_core, usb_wr_n_core, usb_oe_n_core, usb_siwu_n_core;

  lm_usb_pins usb_pins (
    .clk(usb_clk), .rst(!usb_arst_n),
    .data_out(usb_data_out), .data_oe(usb_data_oe), .data_in(usb_data_in),
    .rxf_n(usb_rxf_n_core), .txe_n(usb_txe_n_core),
    .rd_n(usb_rd_n_core), .wr_n(usb_wr_n_core), .oe_n(usb_oe_n_core), .siwu_n(usb_siwu_n_core),
    .pad_data(usb_data), .pad_rxf_n(usb_rxf_n), .pad_txe_n(usb_txe_n),
    .pad_rd_n(usb_rd_n), .pad_wr_n(usb_wr_n), .pad_oe_n(usb_oe_n), .pad_siwu_n(usb_siwu_n)
  );

  // core
  lm_top core (
    .mem_clk, .core_clk, .usb_clk, .rx_sclk, .tx_sclk,
    .mem_arst_n, .core_arst_n, .usb_arst_n, .tx_arst_n,
    .rx_nibbles, .rx_eclk_stop, .rx_div_rst,
    .rx_delay_loadn, .rx_delay_move, .rx_delay_direction, .rx_delay_cflag,
    .tx_nibbles,
    .sdram_a_cs_n(sdram_a_cs_n_core), .sdram_a_ras_n(sdram_a_ras_n_core), .sdram_a_cas_n(sdram_a_cas_n_core),
    .sdram_a_we_n(sdram_a_we_n_core), .sdram_a_ba(sdram_a_ba_core), .sdram_a_addr(sdram_a_addr_core),
    .sdram_a_dq_out, .sdram_a_dq_oe, .sdram_a_dq_in,
    .sdram_b_cs_n(sdram_b_cs_n_core), .sdram_b_ras_n(sdram_b_ras_n_core), .sdram_b_cas_n(sdram_b_cas_n_core),
    .sdram_b_we_n(sdram_b_we_n_core), .sdram_b_ba(sdram_b_ba_core), .sdram_b_addr(sdram_b_addr_core),
    .sdram_b_dq_out, .sdram_b_dq_oe, .sdram_b_dq_in,
    .usb_data_in, .usb_data_out, .usb_data_oe,
    .usb_rxf_n(usb_rxf_n_core), .usb_txe_n(usb_txe_n_core),
    .usb_rd_n(usb_rd_n_core), .usb_wr_n(usb_wr_n_core), .usb_oe_n(usb_oe_n_core), .usb_siwu_n(usb_siwu_n_core),
    .led
  );

endmodule
