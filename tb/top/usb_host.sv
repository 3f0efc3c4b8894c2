`timescale 1ps / 1ps

module usb_host (
  input  logic       clk,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n,
  input  logic       fpga_drives,
  input  logic       in_reset
);

  import "DPI-C" function void tb_fail(input string text);

  localparam int ACCESS_TIMEOUT = 1024;
  localparam int REPLY_BOUND = 2 * ACCESS_TIMEOUT + 200;

  // planted faults of the bench: the next register reply judged against a bound of 10 cycles, and
  // the chip holding the bus for six cycles after OE# rises, once
  bit plant_bound = 1'b0;
  bit plant_hold = 1'b0;
  int hold_cycles = 0;
  localparam int CHIP_BUFFER = 64;

  // fifo chip: bytes from the host wait in to_device, bytes for the host in the chip buffer
  byte unsigned to_device [$];
  byte unsigned chip_buffer [$];
  longint       chip_buffer_cycle [$];
  byte unsigned to_host [$];
  longint       to_host_cycle [$];

  longint cycle = 0;
  longint last_byte_taken = -1;
  int     refusals = 0;
  int     status_count [4] = '{0, 0, 0, 0};
  int     bytes_in = 0, bytes_out = 0;
  bit     full = 1'b0;
  bit     host_pause = 1'b0;
  logic   drive = 1'b0;
  logic [7:0] bus_value = '0;

  assign data = drive ? bus_value : 'z;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  // The chip answers 1 ns after its edge, as the Host chapter's timing assumes.
  always @(posedge clk) begin
    logic take, give, rd_seen, wr_seen, oe_seen;
    byte unsigned written;
    cycle++;
    rd_seen = rd_n;
    wr_seen = wr_n;
    oe_seen = oe_n;
    written = data;
    take = !rd_seen && !rxf_n;
    give = !wr_seen && !txe_n;
    if (!wr_seen && !fpga_drives)
      tb_fail("usb: WR# low with the bus not driven by the fpga");
    if (!wr_seen && txe_n)
      refusals++;
    #1000;
    if (take) begin
      void'(to_device.pop_front());
      last_byte_taken = cycle;
      bytes_in++;
    end
    if (give) begin
      chip_buffer.push_back(written);
      chip_buffer_cycle.push_back(cycle);
      bytes_out++;
    end

    // the host empties the chip buffer three bytes in four, and now and then pauses
    host_pause = cycle % 3000 >= 2900;
    if (!host_pause && cycle % 4 != 3 && chip_buffer.size() != 0) begin
      to_host.push_back(chip_buffer.pop_front());
      to_host_cycle.push_back(chip_buffer_cycle.pop_front());
    end

    // TXE# rises at a full buffer and falls at half, so it stays high for many cycles
    if (chip_buffer.size() >= CHIP_BUFFER) full = 1'b1;
    if (chip_buffer.size() <= CHIP_BUFFER / 2) full = 1'b0;
    txe_n = full;
    rxf_n = to_device.size() == 0;
    if (plant_hold && drive && oe_seen) begin
      hold_cycles = 6;
      plant_hold = 1'b0;
    end
    drive = !oe_seen || hold_cycles > 0;
    if (hold_cycles > 0) hold_cycles--;
    bus_value = to_device.size() != 0 ? to_device[0] : 8'h00;
  end

  // bus contention, judged in the middle of the cycle; each kind is reported once per episode
  bit contention = 1'b0, rd_alone = 1'b0, active_in_reset = 1'b0;

  always @(negedge clk) begin
    if (drive && fpga_drives && !contention)
      tb_fail("usb: the fpga drives the bus while the chip's OE# is low");
    contention = drive && fpga_drives;
    if (!rd_n && oe_n && !rd_alone)
      tb_fail("usb: RD# low without OE#");
    rd_alone = !rd_n && oe_n;
    if (in_reset && (!rd_n || !wr_n || !oe_n || !siwu_n || fpga_drives) && !active_in_reset)
      tb_fail("usb: a strobe or the bus driven while the usb domain is in reset");
    active_in_reset = in_reset && (active_in_reset || !rd_n || !wr_n || !oe_n || !siwu_n || fpga_drives);
  end

  // host side of the byte protocol
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input int count, input logic [55:0] bytes);
    for (int i = count - 1; i >= 0; i--) to_device.push_back(bytes[8*i +: 8]);
  endtask

  // the reply must begin with the opcode and arrive within the bound; the last byte's cycle is returned
  task automatic receive(input int length, input int bound, output byte unsigned bytes [$], output longint done);
    longint start;
    start = cycle;
    bytes = {};
    done = -1;
    while (to_host.size() < length && cycle - start < longint'(bound) + 4 * length + 400)
      @(posedge clk);
    for (int i = 0; i < length && to_host.size() != 0; i++) begin
      bytes.push_back(to_host.pop_front());
      done = to_host_cycle.pop_front();
    end
  endtask

  // the usb registers count replies by status from the usb reset on
  function automatic void usb_reset_seen();
    status_count = '{0, 0, 0, 0};
  endfunction

  task automatic flush_replies();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = to_host.size() != 0 || chip_buffer.size() != 0 ? 0 : quiet + 1;
      to_host.delete();
      to_host_cycle.delete();
    end
  endtask

  task automatic command_done(input string what, input byte unsigned opcode, input byte unsigned bytes [$],
                              input int length, input longint sent, input longint done, input int bound);
    if (bytes.size() != length) begin
      tb_fail($sformatf("usb: %s: reply of %0d bytes, %0d expected", what, bytes.size(), length));
      return;
    end
    if (bytes[0] != opcode)
      tb_fail($sformatf("usb: %s: reply opens with 0x%02x", what, bytes[0]));
    if (bytes[length - 1] < 4)
      status_count[bytes[length - 1]]++;
    else
      tb_fail($sformatf("usb: %s: status byte 0x%02x", what, bytes[length - 1]));
    if (plant_bound && bound > 10) begin
      bound = 10;
      plant_bound = 1'b0;
    end
    if (sent >= 0 && done - sent > bound)
      tb_fail($sformatf("usb: %s: reply complete %0d cycles after the command, more than %0d", what,
                        done - sent, bound));
  endtask

  // the command's last byte must leave the chip before the bound is counted
  task automatic wait_sent(output longint sent);
    longint start;
    start = cycle;
    while (to_device.size() != 0 && cycle - start < 100000)
      @(posedge clk);
    sent = to_device.size() == 0 ? last_byte_taken : -1;
    if (sent < 0)
      tb_fail("usb: the fpga never took the command");
  endtask

  task automatic read_register(input int domain, input int address, output logic [31:0] value,
                               output int status);
    byte unsigned bytes [$];
    longint sent, done;
    send(3, {8'h52, 8'(domain), 8'(address)});
    wait_sent(sent);
    receive(6, REPLY_BOUND, bytes, done);
    command_done($sformatf("read %0d:0x%02x", domain, address), 8'h52, bytes, 6, sent, done, REPLY_BOUND);
    value = bytes.size() == 6 ? {bytes[1], bytes[2], bytes[3], bytes[4]} : 'x;
    status = bytes.size() == 6 ? int'(bytes[5]) : -1;
  endtask

  task automatic write_register(input int domain, input int address, input logic [31:0] value,
                                output int status);
    byte unsigned bytes [$];
    longint sent, done;
    send(7, {8'h57, 8'(domain), 8'(address), value});
    wait_sent(sent);
    receive(2, REPLY_BOUND, bytes, done);
    command_done($sformatf("write %0d:0x%02x", domain, address), 8'h57, bytes, 2, sent, done, REPLY_BOUND);
    status = bytes.size() == 2 ? int'(bytes[1]) : -1;
  endtask

  task automatic echo(output int status);
    byte unsigned bytes [$];
    longint sent, done;
    send(1, 56'h45);
    wait_sent(sent);
    receive(2, REPLY_BOUND, bytes, done);
    command_done("echo", 8'h45, bytes, 2, sent, done, REPLY_BOUND);
    status = bytes.size() == 2 ? int'(bytes[1]) : -1;
  endtask

  // a register command that must end with status 0
  task automatic read_ok(input int domain, input int address, output logic [31:0] value);
    int status;
    read_register(domain, address, value, status);
    if (status != 0)
      tb_fail($sformatf("usb: read %0d:0x%02x ended with status %0d", domain, address, status));
  endtask

  task automatic write_ok(input int domain, input int address, input logic [31:0] value);
    int status;
    write_register(domain, address, value, status);
    if (status != 0)
      tb_fail($sformatf("usb: write %0d:0x%02x ended with status %0d", domain, address, status));
  endtask

  // block read of count words from word start of the trace region, most significant byte first
  task automatic block_read(input int start, input int count, output byte unsigned bytes [$], output int status);
    byte unsigned reply [$];
    longint sent, done;
    send(6, {8'h42, 24'(start), 16'(count)});
    wait_sent(sent);
    receive(8 * count + 2, 8192 * (count + 2), reply, done);
    command_done($sformatf("block read of %0d words at %0d", count, start), 8'h42, reply, 8 * count + 2, -1,
                 done, 0);
    bytes = {};
    status = -1;
    if (reply.size() == 8 * count + 2) begin
      for (int i = 1; i <= 8 * count; i++) bytes.push_back(reply[i]);
      status = int'(reply[8 * count + 1]);
    end
  endtask

endmodule
