`timescale 1ps / 1ps

module tb_readout;

  logic usb_clk = 1'b0, core_clk = 1'b0, mem_clk = 1'b0, tx_clk = 1'b0;
  always #8333 usb_clk = !usb_clk;
  always #10000 core_clk = !core_clk;
  always #4000 mem_clk = !mem_clk;
  always #3333 tx_clk = !tx_clk;
  logic usb_rst_n = 1'b0, core_rst_n = 1'b0, mem_rst_n = 1'b0, tx_rst_n = 1'b0;

  int failures = 0;
  task automatic fail(input string text);
    failures++;
    if (failures < 20) $display("FAIL %0t ns: %s", $time / 1000, text);
  endtask

  // probes
  logic         probe_valid [4];
  logic         probe_kind [4];
  logic [129:0] probe0_data = '0;
  logic [593:0] probe1_data = '0;
  logic [721:0] probe2_data = '0;
  logic [530:0] probe3_data = '0;

  // register ports between the units
  logic        core_trace_request, core_trace_write, core_trace_ack;
  logic [7:0]  core_trace_address;
  logic [31:0] core_trace_write_data, core_trace_read_data;
  logic        mem_trace_request, mem_trace_write, mem_trace_ack;
  logic [7:0]  mem_trace_address;
  logic [31:0] mem_trace_write_data, mem_trace_read_data;

  // store ports 2 and 3 on one memory
  logic        spill_cmd_valid, spill_cmd_ready = 1'b0, spill_cmd_write, spill_wr_ready = 1'b0;
  logic [22:0] spill_cmd_addr;
  logic [3:0]  spill_cmd_bursts;
  logic [63:0] spill_wr_data;
  logic        readout_cmd_valid, readout_cmd_ready = 1'b0, readout_cmd_write, readout_rd_valid = 1'b0;
  logic [22:0] readout_cmd_addr;
  logic [3:0]  readout_cmd_bursts;
  logic [63:0] readout_rd_data = '0;
  logic [63:0] memory [logic [22:0]];

  lm_trace trace (
    .core_clk, .core_rst_n,
    .probe0_valid(probe_valid[0]), .probe0_data, .probe0_sequence(16'd5),
    .probe1_valid(probe_valid[1]), .probe1_kind(probe_kind[1]), .probe1_data, .probe1_sequence(16'd5),
    .probe2_valid(probe_valid[2]), .probe2_kind(probe_kind[2]), .probe2_data, .probe2_sequence(16'd5),
    .probe3_valid(probe_valid[3]), .probe3_kind(probe_kind[3]), .probe3_data, .probe3_sequence(16'd5),
    .core_reg_request(core_trace_request), .core_reg_write(core_trace_write),
    .core_reg_address(core_trace_address), .core_reg_write_data(core_trace_write_data),
    .core_reg_ack(core_trace_ack), .core_reg_read_data(core_trace_read_data),
    .mem_clk, .mem_rst_n,
    .cmd_valid(spill_cmd_valid), .cmd_ready(spill_cmd_ready), .cmd_write(spill_cmd_write),
    .cmd_addr(spill_cmd_addr), .cmd_bursts(spill_cmd_bursts), .wr_ready(spill_wr_ready), .wr_data(spill_wr_data),
    .mem_reg_request(mem_trace_request), .mem_reg_write(mem_trace_write), .mem_reg_address(mem_trace_address),
    .mem_reg_write_data(mem_trace_write_data), .mem_reg_ack(mem_trace_ack), .mem_reg_read_data(mem_trace_read_data)
  );

  logic [7:0] usb_data_in, usb_data_out;
  logic       usb_data_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [15:0] ring_records;

  lm_host host (
    .usb_clk, .usb_rst_n, .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .core_clk, .core_rst_n,
    .slot_count('0), .step_stall_max('0), .weight_overflow(1'b0), .weight_overflow_count('0),
    .packet_drop_count('0), .mode_error(1'b0),
    .core_trace_reg_request(core_trace_request), .core_trace_reg_write(core_trace_write),
    .core_trace_reg_address(core_trace_address), .core_trace_reg_write_data(core_trace_write_data),
    .core_trace_reg_ack(core_trace_ack), .core_trace_reg_read_data(core_trace_read_data),
    .mem_clk, .mem_rst_n, .ring_records, .ring_size(ring_records),
    .store_full_drops('0), .link_drops('0), .core_reset_drops('0), .committed_packets('0),
    .replayed_packets('0), .records_in_store('0), .sdram_init_done(1'b1), .sdram_lockstep_fault(1'b0),
    .store_protocol_error(1'b0), .sequence_restart(1'b0),
    .supervisor_reg_request(), .supervisor_reg_write(), .supervisor_reg_address(), .supervisor_reg_write_data(),
    .supervisor_reg_ack(1'b0), .supervisor_reg_read_data('0),
    .mem_trace_reg_request(mem_trace_request), .mem_trace_reg_write(mem_trace_write),
    .mem_trace_reg_address(mem_trace_address), .mem_trace_reg_write_data(mem_trace_write_data),
    .mem_trace_reg_ack(mem_trace_ack), .mem_trace_reg_read_data(mem_trace_read_data),
    .readout_cmd_valid, .readout_cmd_ready, .readout_cmd_write, .readout_cmd_addr, .readout_cmd_bursts,
    .readout_rd_valid, .readout_rd_data,
    .tx_clk, .tx_rst_n, .frames_sent('0), .frames_poisoned('0), .format_errors('0)
  );

  // one run at a time over both ports, in the order granted
  initial begin
    forever begin
      @(negedge mem_clk);
      if (spill_cmd_valid) begin
        logic [22:0] address;
        address = {spill_cmd_addr[22:3], 3'd0};
        spill_cmd_ready = 1'b1;
        @(negedge mem_clk);
        spill_cmd_ready = 1'b0;
        repeat (5) @(negedge mem_clk);
        for (int w = 0; w < 8; w++) begin
          spill_wr_ready = 1'b1;
          memory[address + 23'(w)] = spill_wr_data;
          @(negedge mem_clk);
        end
        spill_wr_ready = 1'b0;
      end else if (readout_cmd_valid) begin
        logic [22:0] address;
        int bursts;
        address = {readout_cmd_addr[22:3], 3'd0};
        bursts = int'(readout_cmd_bursts);
        readout_cmd_ready = 1'b1;
        @(negedge mem_clk);
        readout_cmd_ready = 1'b0;
        repeat (8) @(negedge mem_clk);
        for (int w = 0; w < 8 * bursts; w++) begin
          readout_rd_valid = 1'b1;
          readout_rd_data = memory.exists(address + 23'(w)) ? memory[address + 23'(w)] : 64'hBAD0BAD0BAD0BAD0;
          @(negedge mem_clk);
        end
        readout_rd_valid = 1'b0;
      end
    end
  end

  // i/o registers and fifo chip
  logic [7:0] pad_data_from_chip, pad_data_from_fpga;
  logic       pad_fpga_drives, pad_rd_n, pad_wr_n, pad_oe_n, pad_rxf_n, pad_txe_n = 1'b0;
  byte unsigned to_device [$];
  byte unsigned to_host [$];

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      pad_rd_n <= 1'b1;
      pad_wr_n <= 1'b1;
      pad_oe_n <= 1'b1;
      pad_fpga_drives <= 1'b0;
      pad_data_from_fpga <= '0;
      usb_rxf_n <= 1'b1;
      usb_txe_n <= 1'b1;
      usb_data_in <= '0;
    end else begin
      pad_rd_n <= usb_rd_n;
      pad_wr_n <= usb_wr_n;
      pad_oe_n <= usb_oe_n;
      pad_fpga_drives <= usb_data_oe;
      pad_data_from_fpga <= usb_data_out;
      usb_rxf_n <= pad_rxf_n;
      usb_txe_n <= pad_txe_n;
      usb_data_in <= pad_data_from_chip;
    end

  assign pad_rxf_n = to_device.size() == 0;
  assign pad_data_from_chip = to_device.size() != 0 ? to_device[0] : 8'h00;

  always @(posedge usb_clk) begin
    logic take_byte, give_byte;
    byte unsigned written;
    take_byte = usb_rst_n && !pad_rd_n && !pad_rxf_n;
    give_byte = usb_rst_n && !pad_wr_n && !pad_txe_n;
    written = pad_data_from_fpga;
    #1000;
    if (take_byte) void'(to_device.pop_front());
    if (give_byte) to_host.push_back(written);
  end

  task automatic reply(input int length, output byte unsigned bytes [$]);
    int waited;
    waited = 0;
    while (to_host.size() < length && waited < 100000) begin
      @(posedge usb_clk);
      waited++;
    end
    bytes = {};
    for (int i = 0; i < length && to_host.size() != 0; i++) bytes.push_back(to_host.pop_front());
    if (bytes.size() != length) fail($sformatf("reply of %0d bytes has %0d", length, bytes.size()));
  endtask

  task automatic write_register(input int domain, input int address, input logic [31:0] value);
    byte unsigned bytes [$];
    to_device.push_back(8'h57);
    to_device.push_back(8'(domain));
    to_device.push_back(8'(address));
    for (int b = 3; b >= 0; b--) to_device.push_back(value[8*b +: 8]);
    reply(2, bytes);
    if (bytes.size() == 2 && bytes[1] != 0) fail($sformatf("write %0d:%02x status %0d", domain, address, bytes[1]));
  endtask

  task automatic read_register(input int domain, input int address, output logic [31:0] value);
    byte unsigned bytes [$];
    to_device.push_back(8'h52);
    to_device.push_back(8'(domain));
    to_device.push_back(8'(address));
    reply(6, bytes);
    value = bytes.size() == 6 ? {bytes[1], bytes[2], bytes[3], bytes[4]} : '0;
    if (bytes.size() == 6 && bytes[5] != 0) fail($sformatf("read %0d:%02x status %0d", domain, address, bytes[5]));
  endtask

  // probe records with random payloads; the header fields the reader needs are counted here
  int offered [4];
  task automatic offer_slot(input int symbol);
    for (int tone = 0; tone < 57; tone++) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        probe_valid[p] = p != 0 || tone != 56;
        probe_kind[p] = tone == 56;
      end
      probe0_data = {12'(symbol), 6'(tone), 112'({4{$urandom}})};
      probe1_data = {12'(symbol), 6'(tone), tone == 56 ? {18{$urandom}} : {448'd0, {4{$urandom}}}};
      probe2_data = {12'(symbol), 6'(tone), {4{$urandom}}, tone == 56 ? 576'd0 : {18{$urandom}}};
      probe3_data = {13'(symbol + 2), 6'(tone), tone == 56 ? {$urandom, 16'hABCD, 464'd0} : {16{$urandom}}};
      if (probe3_data[517:512] == 6'd56) probe3_data[517:512] = 6'd0;
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) probe_valid[p] = 1'b0;
      repeat (4) @(negedge core_clk);
    end
  endtask

  // registers of the Register map by domain; rx is left out, its supervisor is not in this bench
  int domains [4] = '{0, 1, 2, 4};

  function automatic bit listed(input int domain, input int address);
    case (domain)
      0: return address <= 8'h07;
      1: return address <= 8'h06 || (address >= 8'h40 && address <= 8'h4F && address[1:0] != 2'd3) ||
                address == 8'h50 || address == 8'h51;
      2: return address <= 8'h0A || (address >= 8'h40 && address <= 8'h44);
      default: return address <= 8'h04;
    endcase
  endfunction

  task automatic expect_held(input int domain, input int address, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    read_register(domain, address, value);
    if (value != expected)
      fail($sformatf("%s reads %08x after the unlisted writes, expected %08x", name, value, expected));
  endtask

  // the writable registers hold a value of their own while every unlisted address is written
  // with ones and then read
  task automatic unlisted_addresses();
    logic [31:0] value;
    int unlisted;
    write_register(0, 8'h02, 32'h5A000000);
    write_register(1, 8'h01, 32'h5A000001);
    write_register(1, 8'h44, 32'h00070005);
    write_register(1, 8'h45, 32'h00000002);
    write_register(2, 8'h01, 32'h5A000002);
    write_register(2, 8'h02, 32'd24);
    write_register(4, 8'h01, 32'h5A000004);
    unlisted = 0;
    foreach (domains[d])
      for (int address = 0; address < 256; address++)
        if (!listed(domains[d], address)) begin
          write_register(domains[d], address, '1);
          unlisted++;
        end
    foreach (domains[d])
      for (int address = 0; address < 256; address++)
        if (!listed(domains[d], address)) begin
          read_register(domains[d], address, value);
          if (value != 0) fail($sformatf("unlisted register %0d:%02x reads %08x", domains[d], address, value));
        end
    expect_held(0, 8'h02, 32'h5A000000, "usb scratch");
    expect_held(1, 8'h01, 32'h5A000001, "core scratch");
    expect_held(1, 8'h44, 32'h00070005, "probe 1 window");
    expect_held(1, 8'h45, 32'h00000002, "probe 1 control");
    expect_held(1, 8'h50, 32'h00000300, "probe states");
    expect_held(2, 8'h01, 32'h5A000002, "mem scratch");
    expect_held(2, 8'h02, 32'd24, "ring size");
    expect_held(4, 8'h01, 32'h5A000004, "tx scratch");
    $display("unlisted addresses written and read: %0d", unlisted);
  endtask

  logic [31:0] value, words;
  byte unsigned bytes [$];
  logic [63:0] received [$];
  int handle;
  string path;

  initial begin
    for (int p = 0; p < 4; p++) begin
      probe_valid[p] = 1'b0;
      probe_kind[p] = 1'b0;
    end
    repeat (5) @(posedge usb_clk);
    {usb_rst_n, core_rst_n, mem_rst_n, tx_rst_n} = '1;
    repeat (20) @(posedge usb_clk);

    // unlisted addresses of every domain but rx read as zero and ignore writes
    unlisted_addresses();

    // windows on symbols 2 and 3 of every probe, tags 4 and 5 of probe 3, armed together
    for (int p = 0; p < 4; p++) begin
      write_register(1, 8'h40 + 4 * p, p == 3 ? 32'h00020004 : 32'h00020002);
      write_register(1, 8'h41 + 4 * p, 32'h1);
    end
    write_register(1, 8'h50, 32'hF);
    for (int symbol = 1; symbol <= 4; symbol++) offer_slot(symbol);

    // wait for the buffers to empty and the last burst to be padded out
    do begin
      repeat (2000) @(posedge usb_clk);
      read_register(1, 8'h50, value);
    end while (!value[9]);
    repeat (4000) @(posedge usb_clk);
    read_register(2, 8'h42, words);
    $display("trace region: %0d words", words);
    if (words == 0) fail("nothing spilled");

    // the whole region through the FIFO chip, in blocks of 100 words
    for (int start = 0; start < int'(words); start += 100) begin
      int count;
      count = int'(words) - start < 100 ? int'(words) - start : 100;
      to_device.push_back(8'h42);
      to_device.push_back(8'(start >> 16));
      to_device.push_back(8'(start >> 8));
      to_device.push_back(8'(start));
      to_device.push_back(8'(count >> 8));
      to_device.push_back(8'(count));
      reply(2 + 8 * count, bytes);
      if (bytes.size() != 2 + 8 * count || bytes[1 + 8 * count] != 0) begin
        fail("block read failed");
        break;
      end
      for (int w = 0; w < count; w++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) word = {word[55:0], bytes[1 + 8 * w + b]};
        received.push_back(word);
        if (word !== memory[23'h600000 + 23'(start + w)]) fail($sformatf("word %0d differs from the store", start + w));
      end
    end

    // the raw words go to the reader as the host would save them
    if (!$value$plusargs("trace=%s", path)) path = "trace.bin";
    handle = $fopen(path, "wb");
    foreach (received[w])
      for (int b = 7; b >= 0; b--) $fwrite(handle, "%c", received[w][8*b +: 8]);
    $fclose(handle);

    if (failures != 0) $fatal(1, "FAIL readout bench, %0d failures", failures);
    $display("PASS readout bench, %0d words read through the FIFO chip", received.size());
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "FAIL readout bench timed out");
  end

endmodule
