module lm_host_readout #(
  parameter logic [22:0] REGION_BASE = 23'h600000,
  parameter int          FIFO_DEPTH = 512
) (
  input  logic        clk,
  input  logic        rst_n,

  // block from the host: first word in the trace region and word count less one
  input  logic        start,
  input  logic [3:0]  start_tag,
  input  logic [20:0] start_address,
  input  logic [15:0] start_count,
  output logic        busy,
  output logic [16:0] words_left,

  // sdram store port 3, read runs that never cross a 64-word boundary
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [22:0] cmd_addr,
  output logic [3:0]  cmd_bursts,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  // readout fifo write side, each word with the tag of its block
  output logic        fifo_valid,
  output logic [67:0] fifo_data,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_used,
  input  logic        fifo_flush
);

  localparam int USED_WIDTH = $clog2(FIFO_DEPTH) + 1;

  typedef enum logic [1:0] {READOUT_IDLE, READOUT_REQUEST, READOUT_RECEIVE} readout_state_t;
  readout_state_t readout_state;

  logic [17:0] fetch_burst;
  logic [13:0] bursts_left;
  logic [2:0]  skip;
  logic        skip_done, pending;
  logic [3:0]  tag;
  logic [3:0]  run_bursts;
  logic [6:0]  run_words_left;
  logic        aborted;

  // a new block waits for the run in flight, whose words are dropped
  logic        queued;
  logic [3:0]  queued_tag;
  logic [20:0] queued_address;
  logic [15:0] queued_count;

  // The run ends at the next 64-word boundary, so it stays inside the region.
  // Its length, the fifo count and the room for the run are registered, and a
  // run is asked for only after three cycles in idle, when all three have
  // caught up with the last run. The count is taken a cycle late to keep the
  // gray decode of the fifo off the compare; the last word of a run, written a
  // cycle after it arrives, reaches it in time, and words read out since only
  // make it err high.
  logic [3:0] to_boundary;
  logic [1:0] settle;
  logic       begin_block;
  logic       room;
  logic [USED_WIDTH-1:0] used;
  assign to_boundary = 4'd8 - {1'b0, fetch_burst[2:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run_bursts <= '0;
      used <= '0;
      room <= 1'b0;
      settle <= '0;
    end else begin
      run_bursts <= {4'd0, bursts_left} < 18'(to_boundary) ? bursts_left[3:0] : to_boundary;
      used <= fifo_used;
      room <= {1'b0, used} + (USED_WIDTH+1)'({run_bursts, 3'd0}) <= (USED_WIDTH+1)'(FIFO_DEPTH);
      settle <= readout_state != READOUT_IDLE || begin_block ? 2'd0 : settle == 2'd3 ? settle : settle + 1'b1;
    end

  assign cmd_valid = readout_state == READOUT_REQUEST;
  assign cmd_write = 1'b0;
  assign cmd_bursts = run_bursts;
  assign cmd_addr = REGION_BASE | {2'b00, fetch_burst, 3'd0};
  assign busy = readout_state != READOUT_IDLE || queued;

  // store read data in and fifo words out pass registers, since the store's
  // port and the fifo's block ram lie apart
  logic        rd_valid_q;
  logic [63:0] rd_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rd_valid_q <= 1'b0;
    else
      rd_valid_q <= rd_valid;

  always_ff @(posedge clk)
    rd_data_q <= rd_data;

  // skip_done and pending follow skip == 0 and words_left != 0, to keep the
  // wide compare off the fifo's write enable
  logic deliver;
  assign deliver = readout_state == READOUT_RECEIVE && rd_valid_q && !aborted && skip_done && pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fifo_valid <= 1'b0;
    else
      fifo_valid <= deliver && !fifo_flush;

  always_ff @(posedge clk)
    fifo_data <= {tag, rd_data_q};

  // a block begins in idle, from a start in the same cycle or from the queue
  logic [20:0] begin_address;
  logic [15:0] begin_count;
  logic [17:0] span;

  assign begin_block = readout_state == READOUT_IDLE && (start || queued) && !fifo_flush;
  assign begin_address = start ? start_address : queued_address;
  assign begin_count = start ? start_count : queued_count;
  assign span = {15'd0, begin_address[2:0]} + {2'd0, begin_count} + 18'd8;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      readout_state <= READOUT_IDLE;
      fetch_burst <= '0;
      bursts_left <= '0;
      skip <= '0;
      skip_done <= 1'b1;
      tag <= '0;
      words_left <= '0;
      pending <= 1'b0;
      run_words_left <= '0;
      aborted <= 1'b0;
      queued <= 1'b0;
      queued_tag <= '0;
      queued_address <= '0;
      queued_count <= '0;
    end else
      case (readout_state)
        READOUT_IDLE:
          if (fifo_flush) begin
            bursts_left <= '0;
            words_left <= '0;
            pending <= 1'b0;
            queued <= 1'b0;
          end else if (begin_block) begin
            queued <= 1'b0;
            tag <= start ? start_tag : queued_tag;
            fetch_burst <= begin_address[20:3];
            skip <= begin_address[2:0];
            skip_done <= begin_address[2:0] == '0;
            words_left <= {1'b0, begin_count} + 17'd1;
            pending <= 1'b1;
            bursts_left <= 14'(span >> 3);
          end else if (bursts_left != '0 && room && settle == 2'd3)
            readout_state <= READOUT_REQUEST;

        READOUT_REQUEST: begin
          if (cmd_ready) begin
            run_words_left <= {run_bursts, 3'd0};
            readout_state <= READOUT_RECEIVE;
          end
          if (start) begin
            queued <= 1'b1;
            queued_tag <= start_tag;
            queued_address <= start_address;
            queued_count <= start_count;
          end
          if (start || fifo_flush) aborted <= 1'b1;
          if (fifo_flush) queued <= 1'b0;
        end

        default: begin
          if (rd_valid_q) begin
            run_words_left <= run_words_left - 1'b1;
            if (!skip_done) begin
              skip <= skip - 1'b1;
              skip_done <= skip == 3'd1;
            end else if (deliver) begin
              words_left <= words_left - 1'b1;
              pending <= words_left != 17'd1;
            end
            if (run_words_left == 7'd1) begin
              fetch_burst <= fetch_burst + 18'(run_bursts);
              bursts_left <= aborted || start || fifo_flush ? 14'd0 : bursts_left - 14'(run_bursts);
              if (aborted || start || fifo_flush) begin
                words_left <= '0;
                pending <= 1'b0;
              end
              aborted <= 1'b0;
              readout_state <= READOUT_IDLE;
            end
          end
          if (start) begin
            queued <= 1'b1;
            queued_tag <= start_tag;
            queued_address <= start_address;
            queued_count <= start_count;
          end
          if ((start || fifo_flush) && !(rd_valid_q && run_words_left == 7'd1)) aborted <= 1'b1;
          if (fifo_flush) queued <= 1'b0;
        end
      endcase

endmodule
