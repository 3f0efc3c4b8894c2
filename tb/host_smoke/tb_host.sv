`timescale 1ps / 1ps

module tb_host;

  localparam int ACCESS_TIMEOUT = 256;
  localparam int BLOCK_TIMEOUT = 1024;

  // clocks, each able to stop
  logic usb_clk = 1'b0, core_clk = 1'b0, mem_clk = 1'b0, tx_clk = 1'b0;
  logic core_running = 1'b1, mem_running = 1'b1, tx_running = 1'b1;
  always #8333 usb_clk = !usb_clk;
  always #10000 if (core_running) core_clk = !core_clk;
  always #4000 if (mem_running) mem_clk = !mem_clk;
  always #3333 if (tx_running) tx_clk = !tx_clk;

  logic usb_rst_n = 1'b0, core_rst_n = 1'b0, mem_rst_n = 1'b0, tx_rst_n = 1'b0;

  // fabric side of the usb pins
  logic [7:0] usb_data_in, usb_data_out;
  logic       usb_data_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // register stubs answer one cycle after a request with a value made from the address
  logic        core_trace_request, core_trace_write, core_trace_ack;
  logic [7:0]  core_trace_address;
  logic [31:0] core_trace_write_data, core_trace_read_data;
  logic        supervisor_request, supervisor_write, supervisor_ack;
  logic [7:0]  supervisor_address;
  logic [31:0] supervisor_write_data, supervisor_read_data;
  logic        mem_trace_request, mem_trace_write, mem_trace_ack;
  logic [7:0]  mem_trace_address;
  logic [31:0] mem_trace_write_data, mem_trace_read_data;
  logic [31:0] core_trace_value = '0, supervisor_value = '0, mem_trace_value = '0;
  int          core_trace_writes = 0, supervisor_writes = 0;

  always_ff @(posedge core_clk) begin
    core_trace_ack <= core_trace_request;
    core_trace_read_data <= {8'hC7, 8'h00, core_trace_address, 8'h00} ^ core_trace_value;
    if (core_trace_request && core_trace_write) begin
      core_trace_value <= core_trace_write_data;
      core_trace_writes <= core_trace_writes + 1;
    end
  end

  always_ff @(posedge mem_clk) begin
    supervisor_ack <= supervisor_request;
    supervisor_read_data <= {8'h5F, 8'h00, supervisor_address, 8'h00} ^ supervisor_value;
    if (supervisor_request && supervisor_write) begin
      supervisor_value <= supervisor_write_data;
      supervisor_writes <= supervisor_writes + 1;
    end
    mem_trace_ack <= mem_trace_request;
    mem_trace_read_data <= {8'h3E, 8'h00, mem_trace_address, 8'h00} ^ mem_trace_value;
    if (mem_trace_request && mem_trace_write) mem_trace_value <= mem_trace_write_data;
  end

  // store port 3: words are a function of their address; read data cannot wait
  logic        readout_cmd_valid, readout_cmd_ready = 1'b0, readout_cmd_write, readout_rd_valid = 1'b0;
  logic [22:0] readout_cmd_addr;
  logic [3:0]  readout_cmd_bursts;
  logic [63:0] readout_rd_data = '0;

  function automatic logic [63:0] trace_word(input logic [22:0] address);
    return {9'h1A5, address, 9'h0C3, ~address};
  endfunction

  int failures = 0;
  task automatic fail(input string text);
    failures++;
    if (failures < 30) $display("FAIL %0t ns: %s", $time / 1000, text);
  endtask

  initial begin
    forever begin
      @(negedge mem_clk);
      if (readout_cmd_valid && mem_rst_n) begin
        logic [22:0] address;
        int bursts;
        repeat ($urandom_range(40)) @(negedge mem_clk);
        if (!readout_cmd_valid || !mem_rst_n) continue;
        if (readout_cmd_write) fail("readout asks for a write");
        if (readout_cmd_addr < 23'h600000) fail("readout outside the trace region");
        bursts = int'(readout_cmd_bursts);
        if (bursts < 1 || bursts > 10) fail("readout run length out of range");
        address = {readout_cmd_addr[22:3], 3'd0};
        readout_cmd_ready = 1'b1;
        @(negedge mem_clk);
        readout_cmd_ready = 1'b0;
        repeat (8) @(negedge mem_clk);
        for (int w = 0; w < 8 * bursts; w++) begin
          if (!mem_rst_n) break;
          readout_rd_valid = 1'b1;
          readout_rd_data = trace_word(address + 23'(w));
          @(negedge mem_clk);
        end
        readout_rd_valid = 1'b0;
      end
    end
  end

  logic [15:0] ring_records;

  lm_host #(.ACCESS_TIMEOUT(ACCESS_TIMEOUT), .BLOCK_TIMEOUT(BLOCK_TIMEOUT)) dut (
    .usb_clk, .usb_rst_n, .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .core_clk, .core_rst_n,
    .slot_count(32'h00C0FFEE), .step_stall_max(16'd5), .weight_overflow(1'b0), .weight_overflow_count(16'd0),
    .packet_drop_count(16'd0), .mode_error(1'b0),
    .core_trace_reg_request(core_trace_request), .core_trace_reg_write(core_trace_write),
    .core_trace_reg_address(core_trace_address), .core_trace_reg_write_data(core_trace_write_data),
    .core_trace_reg_ack(core_trace_ack), .core_trace_reg_read_data(core_trace_read_data),
    .mem_clk, .mem_rst_n, .ring_records, .ring_size(ring_records),
    .store_full_drops(16'd1), .link_drops(16'd2), .core_reset_drops(16'd3), .committed_packets(16'd4),
    .replayed_packets(16'd5), .records_in_store(16'd6), .sdram_init_done(1'b1), .sdram_lockstep_fault(1'b0),
    .store_protocol_error(1'b0), .sequence_restart(1'b0),
    .supervisor_reg_request(supervisor_request), .supervisor_reg_write(supervisor_write),
    .supervisor_reg_address(supervisor_address), .supervisor_reg_write_data(supervisor_write_data),
    .supervisor_reg_ack(supervisor_ack), .supervisor_reg_read_data(supervisor_read_data),
    .mem_trace_reg_request(mem_trace_request), .mem_trace_reg_write(mem_trace_write),
    .mem_trace_reg_address(mem_trace_address), .mem_trace_reg_write_data(mem_trace_write_data),
    .mem_trace_reg_ack(mem_trace_ack), .mem_trace_reg_read_data(mem_trace_read_data),
    .readout_cmd_valid, .readout_cmd_ready, .readout_cmd_write, .readout_cmd_addr, .readout_cmd_bursts,
    .readout_rd_valid, .readout_rd_data,
    .tx_clk, .tx_rst_n, .frames_sent(16'd70), .frames_poisoned(16'd71), .format_errors(16'd72)
  );

  // i/o registers of the platform, one usb cycle each way, strobes high in reset
  logic [7:0] pad_data_from_chip, pad_data_from_fpga;
  logic       pad_fpga_drives, pad_rd_n, pad_wr_n, pad_oe_n, pad_siwu_n, pad_rxf_n, pad_txe_n;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      pad_rd_n <= 1'b1;
      pad_wr_n <= 1'b1;
      pad_oe_n <= 1'b1;
      pad_siwu_n <= 1'b1;
      pad_fpga_drives <= 1'b0;
      pad_data_from_fpga <= '0;
      usb_rxf_n <= 1'b1;
      usb_txe_n <= 1'b1;
      usb_data_in <= '0;
    end else begin
      pad_rd_n <= usb_rd_n;
      pad_wr_n <= usb_wr_n;
      pad_oe_n <= usb_oe_n;
      pad_siwu_n <= usb_siwu_n;
      pad_fpga_drives <= usb_data_oe;
      pad_data_from_fpga <= usb_data_out;
      usb_rxf_n <= pad_rxf_n;
      usb_txe_n <= pad_txe_n;
      usb_data_in <= pad_data_from_chip;
    end

  // fifo chip: bytes from the host in to_device, bytes for the host in to_host
  byte unsigned to_device [$];
  byte unsigned to_host [$];
  int           to_host_room = 64;
  int           txe_hold = 0;
  logic         host_reading = 1'b1;
  int           siwu_pulses = 0;
  logic         chip_drives;

  assign pad_rxf_n = to_device.size() == 0;
  assign chip_drives = !pad_oe_n;
  assign pad_data_from_chip = to_device.size() != 0 ? to_device[0] : 8'hXX;

  initial pad_txe_n = 1'b0;

  // the chip samples its inputs at the edge and changes its outputs 1 ns later
  logic oe_before = 1'b1;
  always @(posedge usb_clk) begin
    logic take_byte, give_byte;
    byte unsigned written;
    if (usb_rst_n && chip_drives && pad_fpga_drives) fail("both sides drive the data bus");
    if (usb_rst_n && !pad_rd_n && (pad_oe_n || oe_before)) fail("RD# low without OE# a cycle ahead");
    oe_before <= pad_oe_n;
    take_byte = usb_rst_n && !pad_rd_n && !pad_rxf_n;
    give_byte = usb_rst_n && !pad_wr_n && !pad_txe_n;
    if (give_byte && !pad_fpga_drives) fail("WR# low with the bus undriven");
    written = pad_data_from_fpga;
    if (!pad_siwu_n) siwu_pulses++;
    #1000;
    if (take_byte) void'(to_device.pop_front());
    if (give_byte) to_host.push_back(written);
    // TXE# goes high when the buffer is full and stays high for at least four cycles
    if (txe_hold > 0) txe_hold--;
    if (!pad_txe_n && to_host.size() >= to_host_room) begin
      pad_txe_n = 1'b1;
      txe_hold = 4 + $urandom_range(20);
    end else if (pad_txe_n && txe_hold == 0 && to_host.size() < to_host_room)
      pad_txe_n = 1'b0;
  end

  // host side
  byte unsigned received [$];
  always @(negedge usb_clk)
    if (host_reading && to_host.size() != 0 && $urandom_range(3) != 0)
      received.push_back(to_host.pop_front());

  task automatic send(input byte unsigned bytes [$]);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
  endtask

  // waits for a reply of the given length and checks that it came within the bound
  task automatic reply(input int length, input int bound, output byte unsigned bytes [$]);
    int waited;
    waited = 0;
    while (received.size() < length && waited < bound) begin
      @(posedge usb_clk);
      waited++;
    end
    if (received.size() < length) fail($sformatf("reply of %0d bytes not complete after %0d cycles", length, bound));
    bytes = {};
    for (int i = 0; i < length && received.size() != 0; i++) bytes.push_back(received.pop_front());
  endtask

  localparam int REGISTER_BOUND = 2 * ACCESS_TIMEOUT + 200;

  task automatic read_register(input int domain, input int address, output logic [31:0] value,
                               output int status);
    byte unsigned bytes [$];
    send('{8'h52, 8'(domain), 8'(address)});
    reply(6, REGISTER_BOUND, bytes);
    if (bytes.size() != 6 || bytes[0] != 8'h52) begin
      fail($sformatf("bad read reply to domain %0d address %02x: %p", domain, address, bytes));
      status = -1;
      value = '0;
      return;
    end
    value = {bytes[1], bytes[2], bytes[3], bytes[4]};
    status = int'(bytes[5]);
  endtask

  task automatic write_register(input int domain, input int address, input logic [31:0] value,
                                output int status);
    byte unsigned bytes [$];
    send('{8'h57, 8'(domain), 8'(address), value[31:24], value[23:16], value[15:8], value[7:0]});
    reply(2, REGISTER_BOUND, bytes);
    if (bytes.size() != 2 || bytes[0] != 8'h57) begin
      fail($sformatf("bad write reply to domain %0d address %02x", domain, address));
      status = -1;
      return;
    end
    status = int'(bytes[1]);
  endtask

  task automatic expect_read(input int domain, input int address, input logic [31:0] value, input int status);
    logic [31:0] got;
    int got_status;
    read_register(domain, address, got, got_status);
    if (got_status != status || (status == 0 && got !== value))
      fail($sformatf("read %0d:%02x gave %08x status %0d, expected %08x status %0d", domain, address, got,
                     got_status, value, status));
  endtask

  task automatic expect_write(input int domain, input int address, input logic [31:0] value, input int status);
    int got_status;
    write_register(domain, address, value, got_status);
    if (got_status != status)
      fail($sformatf("write %0d:%02x gave status %0d, expected %0d", domain, address, got_status, status));
  endtask

  // block read of count words from word offset start, returns the final status
  task automatic block_read(input int start, input int count, input logic check_data, output int status);
    byte unsigned bytes [$];
    int length;
    length = 1 + 8 * count + 1;
    send('{8'h42, 8'(start >> 16), 8'(start >> 8), 8'(start), 8'(count >> 8), 8'(count)});
    reply(length, 64 * count + 4 * BLOCK_TIMEOUT + 400, bytes);
    if (bytes.size() != length || bytes[0] != 8'h42) begin
      fail($sformatf("bad block reply, %0d of %0d bytes", bytes.size(), length));
      status = -1;
      return;
    end
    status = int'(bytes[length - 1]);
    if (check_data && status == 0)
      for (int w = 0; w < count; w++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) word = {word[55:0], bytes[1 + 8 * w + b]};
        if (word !== trace_word(23'h600000 + 23'(start + w))) begin
          fail($sformatf("block word %0d is %016x", w, word));
          break;
        end
      end
  endtask

  int status;
  logic [31:0] value;
  byte unsigned bytes [$];
  int writes_before;
  logic [31:0] scratch_before;

  initial begin
    repeat (5) @(posedge usb_clk);
    usb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    repeat (20) @(posedge usb_clk);

    // identification, scratch and status in every domain
    send('{8'h45});
    reply(2, 100, bytes);
    if (bytes.size() != 2 || bytes[0] != 8'h45 || bytes[1] != 8'h00) fail("echo");
    expect_read(0, 8'h00, 32'h4C4D4842, 0);
    expect_read(0, 8'h01, 32'h00010000, 0);
    expect_read(1, 8'h00, 32'h4C4D0001, 0);
    expect_read(2, 8'h00, 32'h4C4D0002, 0);
    expect_read(4, 8'h00, 32'h4C4D0004, 0);
    expect_read(3, 8'h05, 32'h5F000500, 0);
    for (int d = 0; d <= 4; d++)
      if (d != 3) begin
        expect_write(d, d == 0 ? 8'h02 : 8'h01, 32'hA5000000 | 32'(d), 0);
        expect_read(d, d == 0 ? 8'h02 : 8'h01, 32'hA5000000 | 32'(d), 0);
      end
    expect_read(1, 8'h02, 32'h00C0FFEE, 0);
    expect_read(2, 8'h08, 32'd6, 0);
    expect_read(4, 8'h04, 32'd72, 0);
    expect_write(2, 8'h02, 32'd50000, 0);
    expect_read(2, 8'h02, 32'd39321, 0);
    if (ring_records != 16'd39321) fail("ring size not clamped");
    expect_write(2, 8'h02, 32'h00010005, 0);
    expect_read(2, 8'h02, 32'd39321, 0);
    expect_write(2, 8'h02, 32'd100000, 0);
    expect_read(2, 8'h02, 32'd39321, 0);
    expect_write(2, 8'h02, 32'd24, 0);
    if (ring_records != 16'd24) fail("ring size not written");
    expect_write(1, 8'h45, 32'h12345678, 0);
    expect_read(1, 8'h45, 32'hC7004500 ^ 32'h12345678, 0);
    expect_write(2, 8'h41, 32'h0000BEEF, 0);
    expect_read(2, 8'h41, 32'h3E004100 ^ 32'h0000BEEF, 0);
    expect_write(3, 8'h01, 32'h00000004, 0);
    if (supervisor_writes != 1) fail("supervisor write not seen once");

    // bad command and bad domain
    send('{8'h99});
    reply(2, 100, bytes);
    if (bytes.size() != 2 || bytes[0] != 8'h99 || bytes[1] != 8'h03) fail("unknown opcode not refused");
    expect_read(9, 8'h00, 32'h0, 3);

    // trace readout, unaligned and across runs, with the host slow to take bytes
    block_read(5, 37, 1'b1, status);
    if (status != 0) fail($sformatf("block read status %0d", status));
    to_host_room = 8;
    block_read(1000, 300, 1'b1, status);
    if (status != 0) fail($sformatf("block read with a full chip buffer, status %0d", status));
    to_host_room = 64;
    block_read(23'h1FFFF0, 16, 1'b1, status);
    if (status != 0) fail("block read at the end of the region");

    // core in reset: the error status within the bound, and the write is not carried out
    core_rst_n = 1'b0;
    repeat (4) @(posedge usb_clk);
    writes_before = core_trace_writes;
    expect_read(1, 8'h01, 32'h0, 1);
    expect_write(1, 8'h45, 32'hDEAD0001, 1);
    expect_read(0, 8'h03, 32'h00000002, 0);
    if (core_trace_writes != writes_before) fail("a write reached a core in reset");
    // the access goes out in the first usb cycle after the core reset ends
    send('{8'h57, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h77});
    while (to_device.size() > 1) @(posedge usb_clk);
    core_rst_n = 1'b1;
    reply(2, REGISTER_BOUND, bytes);
    if (bytes.size() != 2 || bytes[1] > 8'h01) fail("write at the end of a core reset");
    $display("write at the end of the core reset: status %0d", bytes.size() == 2 ? int'(bytes[1]) : -1);
    repeat (20) @(posedge core_clk);
    read_register(1, 8'h01, value, status);
    if (status != 0) fail("core read after its reset");
    if (bytes.size() == 2 && bytes[1] == 8'h00 && value != 32'h77) fail("write reported done but not carried out");
    if (bytes.size() == 2 && bytes[1] == 8'h01 && value != 32'h0) fail("write reported in reset but carried out");
    scratch_before = value;

    // core clock stopped: the time-out status, then the domain comes back
    core_running = 1'b0;
    expect_read(1, 8'h00, 32'h0, 2);
    expect_write(1, 8'h01, 32'h00000055, 2);
    expect_read(2, 8'h00, 32'h4C4D0002, 0);
    core_running = 1'b1;
    repeat (ACCESS_TIMEOUT + 10) @(posedge usb_clk);
    expect_read(1, 8'h00, 32'h4C4D0001, 0);
    read_register(1, 8'h01, value, status);
    $display("core scratch after the stopped clock: %08x", value);
    // a write that timed out may still be carried out once the clock returns, and only once
    if (value != scratch_before && value != 32'h55) fail("core scratch holds neither value");

    // tx in reset and back
    tx_rst_n = 1'b0;
    expect_read(4, 8'h02, 32'h0, 1);
    tx_rst_n = 1'b1;
    repeat (10) @(posedge usb_clk);
    expect_read(4, 8'h02, 32'd70, 0);

    // mem reset in the middle of a block read: the reply keeps its length and reports it
    fork
      block_read(0, 2000, 1'b0, status);
      begin
        repeat (600) @(posedge usb_clk);
        mem_rst_n = 1'b0;
        repeat (30) @(posedge usb_clk);
        mem_rst_n = 1'b1;
      end
    join
    $display("block read across a mem reset: status %0d", status);
    if (status != 1 && status != 2) fail("block read across a mem reset reported no error");
    expect_read(2, 8'h02, 32'd39321, 0);
    block_read(64, 40, 1'b1, status);
    if (status != 0) fail("block read after the mem reset");

    // mem clock stopped in a block read: time-out, zero filled
    fork
      block_read(128, 500, 1'b0, status);
      begin
        repeat (300) @(posedge usb_clk);
        mem_running = 1'b0;
      end
    join
    if (status != 2) fail($sformatf("block read with the mem clock stopped, status %0d", status));
    expect_read(2, 8'h00, 32'h0, 2);
    mem_running = 1'b1;
    repeat (ACCESS_TIMEOUT + 10) @(posedge usb_clk);
    block_read(7, 20, 1'b1, status);
    if (status != 0) fail("block read after the mem clock returns");

    // usb reset alone in the middle of a reply, then the bridge answers again
    send('{8'h42, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00});
    repeat (200) @(posedge usb_clk);
    usb_rst_n = 1'b0;
    repeat (5) @(posedge usb_clk);
    usb_rst_n = 1'b1;
    to_device.delete();
    repeat (3 * BLOCK_TIMEOUT) @(posedge usb_clk);
    received.delete();
    to_host.delete();
    send('{8'h45});
    reply(2, 200, bytes);
    if (bytes.size() != 2 || bytes[0] != 8'h45) fail("no echo after the usb reset");
    expect_read(1, 8'h00, 32'h4C4D0001, 0);
    block_read(3, 50, 1'b1, status);
    if (status != 0) fail("block read after the usb reset");

    expect_read(0, 8'h07, 32'h0, 0);
    $display("send-immediate pulses: %0d", siwu_pulses);
    if (siwu_pulses == 0) fail("no send-immediate pulse");
    if (failures != 0) $fatal(1, "FAIL host bench, %0d failures", failures);
    $display("PASS host bench");
    $finish;
  end

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_host.vcd");
      $dumpvars(3, tb_host);
    end
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL host bench timed out");
  end

endmodule
