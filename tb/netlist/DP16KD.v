module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // The uses that synthesis and lm_sram_dp make of the block: port A writes 36 bits with four byte
  // enables on ADA3..ADA0 or 18 bits with two on ADA1..ADA0, port B reads 36, 18, 9 or 4 bits,
  // through the output register when REGMODE_B is OUTREG, and a ROM reads 18 or 9 bits on port A
  // without its output register. The array is 1,024 slots of 18 bits as INITVAL lays them out, a
  // 36-bit word is two slots with DIA and DOA in the lower one, and a 4-bit word skips the ninth
  // bit of each byte. Any other use stops the simulation.
  reg [17:0] slots [0:1023];
  reg [17:0] low = 18'd0;
  reg [17:0] high = 18'd0;
  reg [17:0] low_out = 18'd0;
  reg [17:0] high_out = 18'd0;

  task load(input [7:0] row, input [319:0] value);
    integer i;
    for (i = 0; i < 16; i = i + 1) slots[16 * row + i] = value[20 * i +: 18];
  endtask

  initial begin
    load(8'h00, INITVAL_00);
    load(8'h01, INITVAL_01);
    load(8'h02, INITVAL_02);
    load(8'h03, INITVAL_03);
    load(8'h04, INITVAL_04);
    load(8'h05, INITVAL_05);
    load(8'h06, INITVAL_06);
    load(8'h07, INITVAL_07);
    load(8'h08, INITVAL_08);
    load(8'h09, INITVAL_09);
    load(8'h0A, INITVAL_0A);
    load(8'h0B, INITVAL_0B);
    load(8'h0C, INITVAL_0C);
    load(8'h0D, INITVAL_0D);
    load(8'h0E, INITVAL_0E);
    load(8'h0F, INITVAL_0F);
    load(8'h10, INITVAL_10);
    load(8'h11, INITVAL_11);
    load(8'h12, INITVAL_12);
    load(8'h13, INITVAL_13);
    load(8'h14, INITVAL_14);
    load(8'h15, INITVAL_15);
    load(8'h16, INITVAL_16);
    load(8'h17, INITVAL_17);
    load(8'h18, INITVAL_18);
    load(8'h19, INITVAL_19);
    load(8'h1A, INITVAL_1A);
    load(8'h1B, INITVAL_1B);
    load(8'h1C, INITVAL_1C);
    load(8'h1D, INITVAL_1D);
    load(8'h1E, INITVAL_1E);
    load(8'h1F, INITVAL_1F);
    load(8'h20, INITVAL_20);
    load(8'h21, INITVAL_21);
    load(8'h22, INITVAL_22);
    load(8'h23, INITVAL_23);
    load(8'h24, INITVAL_24);
    load(8'h25, INITVAL_25);
    load(8'h26, INITVAL_26);
    load(8'h27, INITVAL_27);
    load(8'h28, INITVAL_28);
    load(8'h29, INITVAL_29);
    load(8'h2A, INITVAL_2A);
    load(8'h2B, INITVAL_2B);
    load(8'h2C, INITVAL_2C);
    load(8'h2D, INITVAL_2D);
    load(8'h2E, INITVAL_2E);
    load(8'h2F, INITVAL_2F);
    load(8'h30, INITVAL_30);
    load(8'h31, INITVAL_31);
    load(8'h32, INITVAL_32);
    load(8'h33, INITVAL_33);
    load(8'h34, INITVAL_34);
    load(8'h35, INITVAL_35);
    load(8'h36, INITVAL_36);
    load(8'h37, INITVAL_37);
    load(8'h38, INITVAL_38);
    load(8'h39, INITVAL_39);
    load(8'h3A, INITVAL_3A);
    load(8'h3B, INITVAL_3B);
    load(8'h3C, INITVAL_3C);
    load(8'h3D, INITVAL_3D);
    load(8'h3E, INITVAL_3E);
    load(8'h3F, INITVAL_3F);
    if ((REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") || REGMODE_A != "NOREG"
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
        || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
        || (DATA_WIDTH_B != 36 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 4)) begin
      $fatal(1, "DP16KD: configuration not modelled");
    end
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // write port
  wire [9:0] write_slot = DATA_WIDTH_A == 36 ? {ada[13:5], 1'b0} : ada[13:4];

  always @(posedge CLKA)
    if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000) begin
      if (DATA_WIDTH_A != 36 && DATA_WIDTH_A != 18) begin
        $fatal(1, "DP16KD: a write of %0d bits on port A is not modelled", DATA_WIDTH_A);
      end
      if (ada[0]) slots[write_slot][8:0] <= dia[8:0];
      if (ada[1]) slots[write_slot][17:9] <= dia[17:9];
      if (DATA_WIDTH_A == 36 && ada[2]) slots[write_slot + 10'd1][8:0] <= dib[8:0];
      if (DATA_WIDTH_A == 36 && ada[3]) slots[write_slot + 10'd1][17:9] <= dib[17:9];
    end

  // port A read, for a ROM
  reg [17:0] port_a = 18'd0;

  generate
    if (RESETMODE == "ASYNC") begin : g_async_a
      always @(posedge CLKA or posedge RSTA)
        if (RSTA) port_a <= 18'd0;
        else if (CEA && !WEA && DATA_WIDTH_A != 36) read_a;
    end else begin : g_sync_a
      always @(posedge CLKA)
        if (RSTA) port_a <= 18'd0;
        else if (CEA && !WEA && DATA_WIDTH_A != 36) read_a;
    end
  endgenerate

  task read_a;
    if ({CSA2, CSA1, CSA0} != 3'b000) begin
      $fatal(1, "DP16KD: a chip select on port A is not modelled");
    end
    case (DATA_WIDTH_A)
      18: port_a <= slots[ada[13:4]];
      9: port_a <= {9'd0, ada[3] ? slots[ada[13:4]][17:9] : slots[ada[13:4]][8:0]};
      default: $fatal(1, "DP16KD: a read of %0d bits on port A is not modelled", DATA_WIDTH_A);
    endcase
  endtask

  // read port
  wire [17:0] nibbles = slots[adb[13:4]];
  reg  [3:0]  nibble;

  always @(*)
    case (adb[3:2])
      2'd0: nibble = nibbles[3:0];
      2'd1: nibble = nibbles[7:4];
      2'd2: nibble = nibbles[12:9];
      default: nibble = nibbles[16:13];
    endcase

  generate
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge CLKB or posedge RSTB)
        if (RSTB) begin
          low <= 18'd0;
          high <= 18'd0;
          low_out <= 18'd0;
          high_out <= 18'd0;
        end else begin
          if (OCEB) begin
            low_out <= low;
            high_out <= high;
          end
          if (CEB) read;
        end
    end else begin : g_sync
      always @(posedge CLKB)
        if (RSTB) begin
          low <= 18'd0;
          high <= 18'd0;
          low_out <= 18'd0;
          high_out <= 18'd0;
        end else begin
          if (OCEB) begin
            low_out <= low;
            high_out <= high;
          end
          if (CEB) read;
        end
    end
  endgenerate

  task read;
    if (WEB || {CSB2, CSB1, CSB0} != 3'b000) begin
      $fatal(1, "DP16KD: a write or chip select on port B is not modelled");
    end
    case (DATA_WIDTH_B)
      36: begin
        low <= slots[{adb[13:5], 1'b0}];
        high <= slots[{adb[13:5], 1'b1}];
      end
      18: high <= slots[adb[13:4]];
      9: high <= {9'd0, adb[3] ? slots[adb[13:4]][17:9] : slots[adb[13:4]][8:0]};
      default: high <= {14'd0, nibble};
    endcase
  endtask

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    DATA_WIDTH_B != 36 ? port_a : REGMODE_B == "OUTREG" ? low_out : low;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    REGMODE_B == "OUTREG" ? high_out : high;

endmodule
