module lm_sram_dp #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_clk,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic                     output_enable = 1'b1,
  output logic [WIDTH-1:0]         read_data
);

  if (OUTPUT_REGISTER && DEPTH > 1024) begin : bad_depth
    $error("lm_sram_dp OUTPUT_REGISTER is built for DEPTH up to 1024");
  end

`ifdef SYNTHESIS
  localparam bit PLACE_CELLS = OUTPUT_REGISTER;

  if (PLACE_CELLS) begin : g_cells
    // Yosys infers no block ram output register, so the cells are placed here. Each one is a
    // 1024 x 18 true dual-port DP16KD with port A writing and port B reading through its output
    // register (REGMODE_B OUTREG, enabled by OCEB).
    localparam int TILES = (WIDTH + 17) / 18;

    logic [18*TILES-1:0] data_in, data_out;
    logic [9:0]          write_word, read_word;

    assign data_in    = (18*TILES)'(write_data);
    assign write_word = 10'(write_address);
    assign read_word  = 10'(read_address);
    assign read_data  = data_out[WIDTH-1:0];

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
      ) block (
        .CLKA (write_clk), .CEA (write_enable), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (write_word[9]), .ADA12 (write_word[8]), .ADA11 (write_word[7]), .ADA10 (write_word[6]),
        .ADA9 (write_word[5]), .ADA8 (write_word[4]), .ADA7 (write_word[3]), .ADA6 (write_word[2]),
        .ADA5 (write_word[1]), .ADA4 (write_word[0]), .ADA3 (1'b0), .ADA2 (1'b0),
        .ADA1 (1'b1), .ADA0 (1'b1),
        .DIA17 (data_in[18*t+17]), .DIA16 (data_in[18*t+16]), .DIA15 (data_in[18*t+15]),
        .DIA14 (data_in[18*t+14]), .DIA13 (data_in[18*t+13]), .DIA12 (data_in[18*t+12]),
        .DIA11 (data_in[18*t+11]), .DIA10 (data_in[18*t+10]), .DIA9 (data_in[18*t+9]),
        .DIA8 (data_in[18*t+8]), .DIA7 (data_in[18*t+7]), .DIA6 (data_in[18*t+6]),
        .DIA5 (data_in[18*t+5]), .DIA4 (data_in[18*t+4]), .DIA3 (data_in[18*t+3]),
        .DIA2 (data_in[18*t+2]), .DIA1 (data_in[18*t+1]), .DIA0 (data_in[18*t]),
        .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (), .DOA9 (),
        .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (), .DOA1 (), .DOA0 (),

        .CLKB (read_clk), .CEB (read_enable), .OCEB (output_enable), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (read_word[9]), .ADB12 (read_word[8]), .ADB11 (read_word[7]), .ADB10 (read_word[6]),
        .ADB9 (read_word[5]), .ADB8 (read_word[4]), .ADB7 (read_word[3]), .ADB6 (read_word[2]),
        .ADB5 (read_word[1]), .ADB4 (read_word[0]), .ADB3 (1'b0), .ADB2 (1'b0),
        .ADB1 (1'b0), .ADB0 (1'b0),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
        .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
        .DOB17 (data_out[18*t+17]), .DOB16 (data_out[18*t+16]), .DOB15 (data_out[18*t+15]),
        .DOB14 (data_out[18*t+14]), .DOB13 (data_out[18*t+13]), .DOB12 (data_out[18*t+12]),
        .DOB11 (data_out[18*t+11]), .DOB10 (data_out[18*t+10]), .DOB9 (data_out[18*t+9]),
        .DOB8 (data_out[18*t+8]), .DOB7 (data_out[18*t+7]), .DOB6 (data_out[18*t+6]),
        .DOB5 (data_out[18*t+5]), .DOB4 (data_out[18*t+4]), .DOB3 (data_out[18*t+3]),
        .DOB2 (data_out[18*t+2]), .DOB1 (data_out[18*t+1]), .DOB0 (data_out[18*t])
      );
    end
  end
`else
  localparam bit PLACE_CELLS = 1'b0;
`endif

  if (!PLACE_CELLS) begin : g_inferred
    // a read of the address written in the same cycle is undefined, so synthesis adds no bypass
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge write_clk)
      if (write_enable)
        storage[write_address] <= write_data;

    // read_data holds while its enable is low, like the block ram's output latch and register
    if (OUTPUT_REGISTER) begin : g_output_register
      logic [WIDTH-1:0] latch;

      always_ff @(posedge read_clk)
        if (read_enable)
          latch <= storage[read_address];

      always_ff @(posedge read_clk)
        if (output_enable)
          read_data <= latch;
    end else begin : g_latch
      logic unused_output_enable;

      assign unused_output_enable = output_enable;

      always_ff @(posedge read_clk)
        if (read_enable)
          read_data <= storage[read_address];
    end
  end

endmodule

`ifdef SYNTHESIS
// ports of the ECP5 block ram for read_slang; synth_ecp5 supplies the cell
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC", parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000", parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
