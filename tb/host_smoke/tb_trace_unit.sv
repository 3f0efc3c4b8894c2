`timescale 1ns / 1ps

module tb_trace_unit #(
  parameter int REGION_WORDS = 2 ** 21
);

  logic core_clk = 1'b0, mem_clk = 1'b0;
  logic core_rst_n = 1'b0, mem_rst_n = 1'b0;
  always #10 core_clk = !core_clk;
  always #4 mem_clk = !mem_clk;

  logic         probe_valid [4];
  logic         probe_kind [4];
  logic [15:0]  probe_sequence [4];
  logic [129:0] probe0_data;
  logic [593:0] probe1_data;
  logic [721:0] probe2_data;
  logic [530:0] probe3_data;

  logic        core_reg_request = 1'b0, core_reg_write = 1'b0, core_reg_ack;
  logic [7:0]  core_reg_address = '0;
  logic [31:0] core_reg_write_data = '0, core_reg_read_data;
  logic        mem_reg_request = 1'b0, mem_reg_write = 1'b0, mem_reg_ack;
  logic [7:0]  mem_reg_address = '0;
  logic [31:0] mem_reg_write_data = '0, mem_reg_read_data;

  logic        cmd_valid, cmd_ready = 1'b0, cmd_write, wr_ready = 1'b0;
  logic [22:0] cmd_addr;
  logic [3:0]  cmd_bursts;
  logic [63:0] wr_data;

  lm_trace #(.REGION_WORDS(REGION_WORDS)) dut (
    .core_clk, .core_rst_n,
    .probe0_valid(probe_valid[0]), .probe0_data, .probe0_sequence(probe_sequence[0]),
    .probe1_valid(probe_valid[1]), .probe1_kind(probe_kind[1]), .probe1_data, .probe1_sequence(probe_sequence[1]),
    .probe2_valid(probe_valid[2]), .probe2_kind(probe_kind[2]), .probe2_data, .probe2_sequence(probe_sequence[2]),
    .probe3_valid(probe_valid[3]), .probe3_kind(probe_kind[3]), .probe3_data, .probe3_sequence(probe_sequence[3]),
    .core_reg_request, .core_reg_write, .core_reg_address, .core_reg_write_data, .core_reg_ack,
    .core_reg_read_data,
    .mem_clk, .mem_rst_n,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_bursts, .wr_ready, .wr_data,
    .mem_reg_request, .mem_reg_write, .mem_reg_address, .mem_reg_write_data, .mem_reg_ack,
    .mem_reg_read_data
  );

  int failures = 0;
  task automatic fail(input string text);
    failures++;
    if (failures < 20) $display("FAIL %s", text);
  endtask

  // store port 2
  logic [63:0] memory [logic [22:0]];
  int          grant_delay = 20;
  logic        store_stalled = 1'b0;
  logic [22:0] data_address;

  initial begin
    forever begin
      @(negedge mem_clk);
      if (cmd_valid && !store_stalled && mem_rst_n) begin
        repeat ($urandom_range(grant_delay)) @(negedge mem_clk);
        if (!cmd_valid || !mem_rst_n) continue;
        if (!cmd_write || cmd_bursts != 4'd1) fail("spill run is not one write burst");
        cmd_ready = 1'b1;
        data_address = {cmd_addr[22:3], 3'd0};
        @(negedge mem_clk);
        cmd_ready = 1'b0;
        repeat (5) @(negedge mem_clk);
        // each word is taken at the edge after it is shown
        for (int w = 0; w < 8; w++) begin
          wr_ready = 1'b1;
          memory[data_address + 23'(w)] = wr_data;
          @(negedge mem_clk);
        end
        wr_ready = 1'b0;
      end
    end
  end

  // register access
  task automatic core_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    @(negedge core_clk);
    core_reg_request = 1'b1;
    core_reg_write = write;
    core_reg_address = address;
    core_reg_write_data = data;
    @(negedge core_clk);
    core_reg_request = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 3 && !core_reg_ack; wait_cycles++)
      @(negedge core_clk);
    if (!core_reg_ack) fail("core trace register not acknowledged");
    value = core_reg_read_data;
  endtask

  task automatic mem_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge mem_clk);
    mem_reg_request = 1'b1;
    mem_reg_write = write;
    mem_reg_address = address;
    mem_reg_write_data = data;
    @(negedge mem_clk);
    mem_reg_request = 1'b0;
    if (!mem_reg_ack) fail("mem trace register not acknowledged");
    value = mem_reg_read_data;
  endtask

  // expected records per probe: header fields and payload words
  typedef struct {
    int          kind;
    int          packet;
    int          symbol;
    int          index;
    logic [63:0] words [$];
  } expected_t;
  expected_t expected [4][$];

  localparam int WORDS [4][2] = '{'{2, 2}, '{2, 9}, '{11, 2}, '{8, 1}};

  // one record on a probe for one cycle, payload words random
  task automatic offer(input int probe, input int kind, input int packet, input int symbol, input int index,
                       input logic capture);
    expected_t record;
    logic [767:0] field;
    field = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    record.kind = kind;
    record.packet = packet;
    record.symbol = symbol;
    record.index = index;
    case (probe)
      0: begin
        probe0_data = {12'(symbol), 6'(index), field[111:0]};
        record.words.push_back(field[63:0]);
        record.words.push_back({16'd0, field[111:64]});
      end
      1: begin
        if (kind == 0) field[575:128] = '0;
        probe1_data = {12'(symbol), 6'(index), field[575:0]};
        for (int w = 0; w < WORDS[1][kind]; w++) record.words.push_back(field[64*w +: 64]);
      end
      2: begin
        if (kind == 1) field[575:0] = '0;
        probe2_data = {12'(symbol), 6'(index), field[703:0]};
        for (int w = 0; w < WORDS[2][kind]; w++) record.words.push_back(field[703-64*w -: 64]);
      end
      default: begin
        if (kind == 1) field[463:0] = '0;
        probe3_data = {13'(symbol), 6'(index), field[511:0]};
        for (int w = 0; w < WORDS[3][kind]; w++) record.words.push_back(field[511-64*w -: 64]);
      end
    endcase
    probe_valid[probe] = 1'b1;
    probe_kind[probe] = 1'(kind);
    probe_sequence[probe] = 16'(packet);
    if (capture) expected[probe].push_back(record);
  endtask

  // packets of the given data symbols on all four probes at the shortest slot cadence,
  // each record judged against the probe's window
  int window_start [4], window_length [4];
  logic window_repeat = 1'b0;

  function automatic logic in_window(input int probe, input int symbol);
    return symbol >= window_start[probe] && symbol < window_start[probe] + window_length[probe];
  endfunction

  logic window_open [4];
  logic window_done [4];

  task automatic run_packets(input int first_sequence, input int packets, input int symbols);
    for (int packet = 0; packet < packets; packet++)
      for (int symbol = 1; symbol <= symbols; symbol++)
        for (int tone = 0; tone < 57; tone++) begin
          @(negedge core_clk);
          for (int p = 0; p < 4; p++) probe_valid[p] = 1'b0;
          for (int p = 0; p < 4; p++) begin
            // probe 3 counts tags, two ahead of the symbols of the other probes
            int number;
            int kind;
            logic take;
            number = p == 3 ? symbol + 2 : symbol;
            kind = ((p == 1 || p == 3) && tone == 0) || ((p == 0 || p == 2) && tone == 56) ? 1 : 0;
            if (p == 0 && tone == 56) continue;
            if (window_open[p] && number > window_start[p] + window_length[p]) begin
              window_open[p] = 1'b0;
              window_done[p] = !window_repeat;
            end
            if (!window_open[p] && !window_done[p] && in_window(p, number)) window_open[p] = 1'b1;
            take = window_open[p] && in_window(p, number);
            offer(p, kind, first_sequence + packet, number, kind ? 0 : (p == 1 || p == 3 ? tone - 1 : tone), take);
          end
          @(negedge core_clk);
          for (int p = 0; p < 4; p++) probe_valid[p] = 1'b0;
          repeat (4) @(negedge core_clk);
          // windows end at a record of another packet
          if (symbol == symbols)
            for (int p = 0; p < 4; p++)
              if (window_open[p] && tone == 56) begin
                window_open[p] = 1'b0;
                window_done[p] = !window_repeat;
              end
        end
  endtask

  // two records of one packet in consecutive cycles, the first opening the window; probe 0
  // gives only the first, because its second would find the tail register in use
  task automatic back_to_back(input int packet);
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) offer(p, 0, packet, window_start[p], 1, 1'b1);
    @(negedge core_clk);
    probe_valid[0] = 1'b0;
    for (int p = 1; p < 4; p++) offer(p, 1, packet, window_start[p], 0, 1'b1);
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) probe_valid[p] = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // the trace region from its start, walked record by record
  int region_words;

  task automatic check_region(input logic allow_gaps, input logic form_only, input int expect_cuts);
    int position;
    int cuts;
    int probe_seen [4];
    logic [63:0] header;
    expected_t record;
    int popped [4];
    position = 0;
    cuts = 0;
    for (int p = 0; p < 4; p++) popped[p] = 0;
    for (int p = 0; p < 4; p++) probe_seen[p] = 0;
    while (position < region_words) begin
      if (!memory.exists(23'h600000 + 23'(position))) begin
        fail($sformatf("trace word %0d never written", position));
        return;
      end
      header = memory[23'h600000 + 23'(position)];
      if (header == '0) begin
        position++;
        continue;
      end
      if (header[63:62] == 2'b11) begin
        cuts++;
        position++;
        continue;
      end
      if (header[63:62] != 2'b10) begin
        fail($sformatf("word %0d is no header: %h", position, header));
        return;
      end
      begin
        int probe;
        probe = int'(header[61:60]);
        if (form_only) begin
          probe_seen[probe]++;
          position += 1 + int'(header[55:52]);
          continue;
        end
        // with drops, the serial number skips the records that were lost
        if (allow_gaps)
          while (popped[probe] < int'(header[11:0]) && expected[probe].size() != 0) begin
            void'(expected[probe].pop_front());
            popped[probe]++;
          end
        if (expected[probe].size() == 0) begin
          fail($sformatf("probe %0d: record beyond those expected at word %0d", probe, position));
          return;
        end
        record = expected[probe].pop_front();
        popped[probe]++;
        if (int'(header[59]) != record.kind || int'(header[47:32]) != record.packet ||
            int'(header[31:19]) != record.symbol || int'(header[18:13]) != record.index ||
            int'(header[55:52]) != record.words.size()) begin
          fail($sformatf("probe %0d record %0d header %h, expected kind %0d packet %0d symbol %0d index %0d",
                         probe, probe_seen[probe], header, record.kind, record.packet, record.symbol,
                         record.index));
          return;
        end
        if (header[12] && !allow_gaps) fail($sformatf("probe %0d: gap flagged", probe));
        for (int w = 0; w < record.words.size(); w++)
          if (memory[23'h600000 + 23'(position + 1 + w)] !== record.words[w]) begin
            fail($sformatf("probe %0d record %0d word %0d differs", probe, probe_seen[probe], w + 1));
            return;
          end
        probe_seen[probe]++;
        position += 1 + record.words.size();
      end
    end
    for (int p = 0; p < 4; p++)
      if (expected[p].size() != 0 && !allow_gaps)
        fail($sformatf("probe %0d: %0d expected records missing", p, expected[p].size()));
    if (cuts != expect_cuts) fail($sformatf("%0d cut markers, expected %0d", cuts, expect_cuts));
    $display("region: %0d words, records per probe %0d %0d %0d %0d, %0d cut", region_words, probe_seen[0],
             probe_seen[1], probe_seen[2], probe_seen[3], cuts);
  endtask

  task automatic set_windows(input int start0, input int length0, input int start3, input int length3,
                             input logic repeat_mode);
    logic [31:0] value;
    window_repeat = repeat_mode;
    for (int p = 0; p < 4; p++) begin
      window_open[p] = 1'b0;
      window_done[p] = 1'b0;
      expected[p].delete();
      window_start[p] = p == 3 ? start3 : start0;
      window_length[p] = p == 3 ? length3 : length0;
      core_access(1'b1, 8'(8'h40 + 4 * p), 32'(window_start[p]) | 32'(window_length[p]) << 16, value);
      core_access(1'b1, 8'(8'h41 + 4 * p), {30'd0, repeat_mode, 1'b1}, value);
    end
    core_access(1'b1, 8'h50, 32'h0000000F, value);
  endtask

  task automatic drain();
    logic [31:0] group, status, pointer, last;
    int quiet;
    quiet = 0;
    last = '1;
    while (quiet < 3) begin
      repeat (500) @(posedge core_clk);
      core_access(1'b0, 8'h50, 0, group);
      mem_access(1'b0, 8'h41, 0, status);
      mem_access(1'b0, 8'h42, 0, pointer);
      quiet = group[9] && status[5:1] == '0 && pointer == last ? quiet + 1 : 0;
      last = pointer;
    end
    region_words = int'(last);
  endtask

  // until the region pointer has stood still for 2,000 mem cycles
  task automatic wait_region();
    logic [31:0] pointer, last;
    last = '1;
    forever begin
      repeat (2000) @(posedge mem_clk);
      mem_access(1'b0, 8'h42, 0, pointer);
      if (pointer == last) break;
      last = pointer;
    end
    region_words = int'(pointer);
  endtask

  task automatic restart_region();
    logic [31:0] value;
    mem_access(1'b1, 8'h40, 1, value);
    do mem_access(1'b0, 8'h40, 0, value); while (value[0]);
    memory.delete();
  endtask

  logic [31:0] value;
  int captured, dropped;

  initial begin
    for (int p = 0; p < 4; p++) begin
      probe_valid[p] = 1'b0;
      probe_kind[p] = 1'b0;
      probe_sequence[p] = '0;
    end
    probe0_data = '0;
    probe1_data = '0;
    probe2_data = '0;
    probe3_data = '0;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // a small region filled to its end: new records stop 32 words before it, nothing is written
    // past it, and the records held meanwhile follow a restart at word 0
    if (REGION_WORDS < 2 ** 21) begin
      logic [31:0] status;
      set_windows(1, 8, 1, 8, 1'b0);
      run_packets(60, 1, 8);
      for (int round = 0; round < 2; round++) begin
        wait_region();
        mem_access(1'b0, 8'h41, 0, status);
        $display("small region: %0d of %0d words written, region full %0d", region_words, REGION_WORDS,
                 status[0]);
        if (!status[0]) fail("region full not set");
        if (region_words < REGION_WORDS - 32 || region_words > REGION_WORDS - 16)
          fail($sformatf("region ends at word %0d", region_words));
        foreach (memory[address])
          if (address < 23'h600000 || address >= 23'h600000 + 23'(region_words))
            fail($sformatf("word written at %h, outside the region's %0d words", address, region_words));
        check_region(1'b1, 1'b1, 0);
        restart_region();
      end
      if (failures != 0) $fatal(1, "FAIL trace unit bench, small region, %0d failures", failures);
      $display("PASS trace unit bench, small region");
      $finish;
    end

    // one window per probe in the second packet
    set_windows(2, 2, 4, 3, 1'b0);
    run_packets(7, 1, 1);
    run_packets(8, 2, 4);
    drain();
    check_region(1'b0, 1'b0, 0);
    for (int p = 0; p < 4; p++) begin
      core_access(1'b0, 8'(8'h41 + 4 * p), 0, value);
      if (value[3:2] != 2'd3) fail($sformatf("probe %0d window not done", p));
    end

    // repeated windows over three packets
    restart_region();
    set_windows(1, 1, 4, 1, 1'b1);
    run_packets(20, 3, 3);
    drain();
    check_region(1'b0, 1'b0, 0);

    // the record right behind the one that opens a window belongs to its packet, which is not
    // the packet of the last window
    restart_region();
    set_windows(2, 1, 2, 1, 1'b0);
    back_to_back(70);
    drain();
    check_region(1'b0, 1'b0, 0);

    // a stalled store: records that find the buffer full are dropped and counted
    restart_region();
    store_stalled = 1'b1;
    set_windows(1, 6, 1, 8, 1'b0);
    run_packets(30, 1, 6);
    store_stalled = 1'b0;
    drain();
    captured = 0;
    dropped = 0;
    for (int p = 0; p < 4; p++) begin
      core_access(1'b0, 8'(8'h42 + 4 * p), 0, value);
      captured += value[15:0];
      dropped += value[31:16];
    end
    mem_access(1'b0, 8'h43, 0, value);
    $display("stalled store: %0d captured, %0d dropped, %0d records written", captured, dropped, value);
    if (dropped == 0) fail("nothing dropped with the store stalled");
    if (int'(value) != captured) fail("records written differ from records captured");
    begin
      int offered_records;
      offered_records = 0;
      for (int p = 0; p < 4; p++) offered_records += expected[p].size();
      if (offered_records != captured + dropped) fail("captured and dropped do not add up to the records offered");
    end
    check_region(1'b1, 1'b0, 0);
    for (int p = 0; p < 4; p++) expected[p].delete();

    // a core reset while records are spilled: any record cut on the mem side is marked
    restart_region();
    grant_delay = 200;
    set_windows(1, 3, 1, 5, 1'b0);
    run_packets(40, 1, 3);
    repeat (200) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    // the first access after the reset
    core_access(1'b0, 8'h40, 0, value);
    if (value != 32'h00010001) fail($sformatf("window register after reset %h", value));
    grant_delay = 20;
    drain();
    mem_access(1'b0, 8'h44, 0, value);
    $display("core reset in the spill: %0d records cut", value);
    // records still in the buffers are lost with the reset, so the region is checked for its form
    check_region(1'b1, 1'b1, int'(value));
    for (int p = 0; p < 4; p++) expected[p].delete();

    // a mem reset while records are spilled: the region starts again at word 0
    // and the core side reads the record in progress again
    restart_region();
    grant_delay = 200;
    set_windows(1, 3, 1, 5, 1'b0);
    run_packets(50, 1, 3);
    repeat (100) @(posedge mem_clk);
    mem_rst_n = 1'b0;
    repeat (3) @(posedge mem_clk);
    mem_rst_n = 1'b1;
    memory.delete();
    mem_access(1'b0, 8'h42, 0, value);
    if (value != 0) fail($sformatf("region pointer after the mem reset %0d", value));
    grant_delay = 20;
    drain();
    check_region(1'b1, 1'b1, 0);
    if (region_words == 0) fail("nothing spilled after the mem reset");
    for (int p = 0; p < 4; p++) expected[p].delete();

    if (failures != 0) $fatal(1, "FAIL trace unit bench, %0d failures", failures);
    $display("PASS trace unit bench");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL trace unit bench timed out");
  end

endmodule
