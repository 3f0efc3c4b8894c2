module lm_async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter int SYNC_STAGES = 2
) (
  input  logic             write_clk,
  input  logic             write_arst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_flush,
  output logic [$clog2(DEPTH):0] write_used,

  input  logic             read_clk,
  input  logic             read_arst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_flush
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  if (DEPTH != 2 ** ADDRESS_WIDTH || DEPTH < 4) begin : bad_depth
    $error("lm_async_fifo DEPTH must be a power of two of at least 4");
  end

  function automatic logic [ADDRESS_WIDTH:0] to_gray(input logic [ADDRESS_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_WIDTH:0] from_gray(input logic [ADDRESS_WIDTH:0] value);
    logic [ADDRESS_WIDTH:0] binary;
    binary[ADDRESS_WIDTH] = value[ADDRESS_WIDTH];
    for (int bit_index = ADDRESS_WIDTH - 1; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ value[bit_index];
    return binary;
  endfunction

  // flush on either reset
  // A reset on either side clears both halves at once. The read half is
  // released first and the write half only after it has seen the reader open,
  // so no word can be written that the reader would miss or read twice. The
  // release of flush_arst_n is asynchronous to one of the clocks, but every
  // flop it clears then has its reset value at its D input.
  logic flush_arst_n;
  assign flush_arst_n = write_arst_n & read_arst_n;

  logic read_open;
  lm_reset_sync #(.STAGES(SYNC_STAGES)) read_release (
    .clk(read_clk), .arst_n(flush_arst_n), .rst_n(read_open)
  );

  logic read_open_seen;
  lm_sync2 #(.WIDTH(1)) read_open_sync (
    .clk(write_clk), .arst_n(flush_arst_n), .async_in(read_open), .sync_out(read_open_seen)
  );

  logic write_open;
  always_ff @(posedge write_clk or negedge flush_arst_n)
    if (!flush_arst_n)
      write_open <= 1'b0;
    else
      write_open <= read_open_seen;

  assign write_flush = !write_open;
  assign read_flush = !read_open;

  // write half
  logic [ADDRESS_WIDTH:0] write_binary, write_gray;
  logic [ADDRESS_WIDTH:0] read_gray, taken_gray, read_gray_seen;
  logic                   write_full, push;

  lm_sync2 #(.WIDTH(ADDRESS_WIDTH + 1)) read_pointer_sync (
    .clk(write_clk), .arst_n(flush_arst_n), .async_in(taken_gray), .sync_out(read_gray_seen)
  );

  assign write_full = write_gray == {~read_gray_seen[ADDRESS_WIDTH -: 2],
                                     read_gray_seen[ADDRESS_WIDTH-2:0]};
  assign write_ready = write_open && !write_full;

  // the reader's pointer is seen late, so the count errs high, which is the safe side
  assign write_used = write_binary - from_gray(read_gray_seen);
  assign push = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge flush_arst_n)
    if (!flush_arst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_open) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end

  // storage
  logic fetch;
  logic [ADDRESS_WIDTH:0] read_binary;

  lm_sram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) array (
    .write_clk(write_clk),
    .write_enable(push),
    .write_address(write_binary[ADDRESS_WIDTH-1:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(fetch),
    .read_address(read_binary[ADDRESS_WIDTH-1:0]),
    .read_data(read_data)
  );

  // read half
  // The block ram output latch is the only output stage. read_gray counts words
  // fetched into it, and taken_gray, which the write side sees, words taken out.
  logic [ADDRESS_WIDTH:0] write_gray_seen;
  logic                   read_empty, held;

  lm_sync2 #(.WIDTH(ADDRESS_WIDTH + 1)) write_pointer_sync (
    .clk(read_clk), .arst_n(flush_arst_n), .async_in(write_gray), .sync_out(write_gray_seen)
  );

  assign read_empty = read_gray == write_gray_seen;
  assign fetch = read_open && !read_empty && (!held || read_ready);
  assign read_valid = read_open && held;

  always_ff @(posedge read_clk or negedge flush_arst_n)
    if (!flush_arst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      held <= 1'b0;
    end else if (!read_open) begin
      read_binary <= '0;
      read_gray <= '0;
      held <= 1'b0;
    end else begin
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
      end
      if (fetch)
        held <= 1'b1;
      else if (read_ready)
        held <= 1'b0;
    end

  // A word waiting in the latch still counts as used on the write side, so
  // write_used and the fullness cover every word the reader has not taken.
  logic [ADDRESS_WIDTH:0] taken_binary;

  always_ff @(posedge read_clk or negedge flush_arst_n)
    if (!flush_arst_n) begin
      taken_binary <= '0;
      taken_gray <= '0;
    end else if (!read_open) begin
      taken_binary <= '0;
      taken_gray <= '0;
    end else if (read_valid && read_ready) begin
      taken_binary <= taken_binary + 1'b1;
      taken_gray <= to_gray(taken_binary + 1'b1);
    end

endmodule
