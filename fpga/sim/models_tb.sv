`timescale 1ps / 1ps

module models_tb;

  int checks = 0;

  task automatic expect_near(input string what, input real value, input real wanted, input real tolerance);
    if (value < wanted - tolerance || value > wanted + tolerance) begin
      $display("FAIL %s: %0.1f ps, expected %0.1f", what, value, wanted);
      $fatal(1);
    end
    checks++;
  endtask

  task automatic expect_bit(input string what, input logic value, input logic wanted);
    if (value !== wanted) begin
      $display("FAIL %s: %b, expected %b", what, value, wanted);
      $fatal(1);
    end
    checks++;
  endtask

  // reference clock, 25 MHz
  logic ref_clk = 1'b0;
  bit   ref_on = 1'b1;
  always #20000 if (ref_on) ref_clk = !ref_clk;

  // pll 1 and pll 2 as the platform sets them
  logic mem_clk, core_clk, lock1, tx_clk, tx_clk90, lock2;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(15), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0)) pll1 (
    .CLKI(ref_clk), .CLKFB(mem_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mem_clk), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock1), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4)) pll2 (
    .CLKI(ref_clk), .CLKFB(tx_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(tx_clk90), .CLKOS2(), .CLKOS3(), .LOCK(lock2), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge clock gate and divider
  logic eclk_stop = 1'b1, div_rst = 1'b1, alignwd = 1'b0, eclk, sclk;
  ECLKSYNCB eclk_sync (.ECLKI(tx_clk), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(alignwd), .CDIVX(sclk));

  // 4:1 and 1:4 gearing in a loop through a delay line
  logic [3:0] send = 4'h0, received;
  logic       wire_bit, delayed_bit, cflag;
  logic       loadn = 1'b1, move = 1'b0, direction = 1'b0;

  ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(div_rst), .D0(send[3]), .D1(send[2]), .D2(send[1]), .D3(send[0]), .Q(wire_bit));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) delay (.A(wire_bit), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed_bit), .CFLAG(cflag));
  IDDRX2F deserializer (.D(delayed_bit), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
                        .Q0(received[3]), .Q1(received[2]), .Q2(received[1]), .Q3(received[0]));

  // zero-hold delay, forwarded sdram clock and i/o registers
  logic probe = 1'b0, probe_delayed, sdram_clk, pad_value, register_reset = 1'b1;
  logic out_enable = 1'b0, pad_in, captured_d, captured_b, driven;
  wire  pad;
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) zero_hold (.A(probe), .Z(probe_delayed));
  ODDRX1F sdram_clock (.SCLK(mem_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));
  OFS1P3BX tristate (.SCLK(mem_clk), .SP(1'b1), .PD(register_reset), .D(!out_enable), .Q(pad_value));
  OFS1P3DX drive (.SCLK(mem_clk), .SP(1'b1), .CD(register_reset), .D(1'b1), .Q(driven));
  BB pad_buffer (.I(driven), .T(pad_value), .O(pad_in), .B(pad));
  IFS1P3DX capture_d (.SCLK(mem_clk), .SP(1'b1), .CD(register_reset), .D(pad_in), .Q(captured_d));
  IFS1P3BX capture_b (.SCLK(mem_clk), .SP(1'b1), .PD(register_reset), .D(pad_in), .Q(captured_b));

  // global buffer
  logic buffer_in = 1'b0, buffer_enable = 1'b1, buffer_out;
  DCCA global_buffer (.CLKI(buffer_in), .CE(buffer_enable), .CLKO(buffer_out));

  // measurements
  real last_ref, last_mem, mem_period, last_core, core_period, last_tx, tx_period, tx90_after;
  always @(posedge ref_clk) last_ref = $realtime;
  always @(posedge mem_clk) begin if (last_mem > 0) mem_period = $realtime - last_mem; last_mem = $realtime; end
  always @(posedge core_clk) begin if (last_core > 0) core_period = $realtime - last_core; last_core = $realtime; end
  always @(posedge tx_clk) begin if (last_tx > 0) tx_period = $realtime - last_tx; last_tx = $realtime; end
  always @(posedge tx_clk90) tx90_after = $realtime - last_tx;
  initial begin last_mem = 0; last_core = 0; last_tx = 0; end

  // shortest high pulse of the edge clock, to show that STOP never cuts one
  real eclk_rise, shortest_high;
  initial begin shortest_high = 1.0e9; eclk_rise = -1.0; end
  always @(posedge eclk) if (eclk === 1'b1) eclk_rise = $realtime;
  always @(negedge eclk)
    if (eclk_rise >= 0.0 && $realtime - eclk_rise < shortest_high) shortest_high = $realtime - eclk_rise;

  // wire bit order: the serializer puts send[3] on the wire first
  logic [3:0] on_wire;
  int         wire_bits = 0;
  always @(posedge eclk or negedge eclk) begin
    on_wire = {on_wire[2:0], wire_bit};
    wire_bits++;
  end

  initial begin
    real t0, stopped_at;
    int  delay_count;

    // lock and frequencies
    wait (lock1 && lock2);
    expect_near("lock time after the reference settles", $realtime, 2000000.0 + 5 * 40000.0, 40000.0);
    repeat (4) @(posedge core_clk);
    expect_near("mem period (125 MHz)", mem_period, 8000.0, 2.0);
    expect_near("core period (50 MHz)", core_period, 20000.0, 2.0);
    expect_near("tx period (300 MHz)", tx_period, 3333.3, 2.0);
    expect_near("tx 90 degree copy", tx90_after, 833.3, 2.0);
    @(posedge ref_clk);
    #1;
    expect_near("mem aligned to the reference", $realtime - 1 - last_mem, 0.0, 2.0);

    // edge clock held, divider released while stopped, then started
    repeat (4) @(posedge tx_clk);
    expect_bit("edge clock held low by STOP", eclk, 1'b0);
    div_rst = 1'b0;
    repeat (4) @(posedge tx_clk);
    expect_bit("divider quiet while the edge clock is stopped", sclk, 1'b0);
    @(posedge tx_clk);
    #800 eclk_stop = 1'b0;
    @(posedge sclk);
    t0 = $realtime;
    @(posedge sclk);
    expect_near("sclk period (150 MHz)", $realtime - t0, 6666.7, 2.0);

    // gearing loop: the bit stream comes back unbroken at a fixed offset
    begin
      bit sent [$], got [$];
      int offset = -1;
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(posedge sclk);
        #1;
        for (int i = 3; i >= 0; i--) begin
          sent.push_back(send[i]);
          got.push_back(received[i]);
        end
        send = 4'($urandom);
      end
      for (int shift = 0; shift < 32 && offset < 0; shift++) begin
        bit same;
        same = 1;
        for (int i = 64; i < 256; i++) if (got[i] !== sent[i - shift]) same = 0;
        if (same) offset = shift;
      end
      if (offset < 0) begin
        $display("FAIL gearing loop: the received bits match the sent bits at no offset");
        $fatal(1);
      end
      $display("gearing loop: 192 bits back in order, %0d bits behind", offset);
      checks++;
    end

    // wire order against the word
    send = 4'b1000;
    repeat (3) @(posedge sclk);
    send = 4'b0000;
    begin
      bit seen;
      seen = 0;
      repeat (24) begin
        @(posedge eclk or negedge eclk);
        #1;
        if (on_wire === 4'b1000 && wire_bit === 1'b0) seen = 1;
      end
      expect_bit("bit 3 of the word is first on the wire", seen, 1'b1);
    end

    // ALIGNWD slips the divided clock by one edge-clock period
    @(posedge sclk);
    t0 = $realtime;
    @(negedge eclk);
    alignwd = 1'b1;
    @(negedge eclk);
    alignwd = 1'b0;
    @(posedge sclk);
    expect_near("ALIGNWD slip, one edge-clock period", $realtime - t0, 6666.7 + 3333.3, 3.0);

    // STOP changed in the middle of a high phase leaves no runt pulse
    @(posedge tx_clk);
    #900 eclk_stop = 1'b1;
    #20000;
    @(posedge tx_clk);
    #700 eclk_stop = 1'b0;
    #20000;
    expect_near("shortest edge clock high phase", shortest_high, 1666.7, 2.0);

    // delay line: load, step, saturate, flag
    probe = 1'b0;
    expect_bit("CFLAG clear at the load value", cflag, 1'b0);
    loadn = 1'b0;
    #1000 loadn = 1'b1;
    delay_count = 8;
    repeat (130) begin
      #500 move = 1'b1;
      #500 move = 1'b0;
    end
    #500;
    expect_bit("CFLAG at the top end", cflag, 1'b1);
    direction = 1'b1;
    #1;
    expect_bit("CFLAG follows DIRECTION", cflag, 1'b0);
    repeat (27) begin
      #500 move = 1'b1;
      #500 move = 1'b0;
    end
    force serializer.Q = 1'b0;
    #10000;
    force serializer.Q = 1'b1;
    t0 = $realtime;
    @(posedge delayed_bit);
    expect_near("delay at 100 taps", $realtime - t0, 100 * 25.0, 1.0);
    loadn = 1'b0;
    #1000 loadn = 1'b1;
    force serializer.Q = 1'b0;
    #10000;
    force serializer.Q = 1'b1;
    t0 = $realtime;
    @(posedge delayed_bit);
    expect_near("delay after LOADN", $realtime - t0, 8 * 25.0, 1.0);
    release serializer.Q;

    // zero-hold delay
    probe = 1'b1;
    t0 = $realtime;
    @(posedge probe_delayed);
    expect_near("zero-hold delay", $realtime - t0, 2500.0, 1.0);

    // forwarded sdram clock is the inverse of mem
    @(posedge mem_clk);
    #100;
    expect_bit("sdram clock low after the rising mem edge", sdram_clk, 1'b0);
    @(negedge mem_clk);
    #100;
    expect_bit("sdram clock high after the falling mem edge", sdram_clk, 1'b1);

    // i/o registers
    expect_bit("output enable off in reset", pad_value, 1'b1);
    expect_bit("pad floats in reset", pad === 1'bz, 1'b1);
    expect_bit("set register in reset", captured_b, 1'b1);
    @(negedge mem_clk) register_reset = 1'b0;
    out_enable = 1'b1;
    repeat (3) @(posedge mem_clk);
    #1;
    expect_bit("pad driven", pad, 1'b1);
    expect_bit("input register", captured_d, 1'b1);

    // global buffer passes its input while enabled
    buffer_in = 1'b1;
    #1;
    expect_bit("global buffer follows its input", buffer_out, 1'b1);
    buffer_enable = 1'b0;
    #1;
    expect_bit("global buffer held low when disabled", buffer_out, 1'b0);

    // lock lost when the reference stops
    stopped_at = $realtime;
    ref_on = 1'b0;
    wait (!lock1);
    expect_near("lock lost after the reference stops", $realtime - stopped_at, 80000.0, 40000.0);

    $display("PASS models: %0d checks", checks);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL models: time-out");
    $fatal(1);
  end

endmodule
