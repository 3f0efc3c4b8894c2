// add_subtract as one ECP5 carry chain. The select drives input C of every
// bit, whose LUT forms a ^ b ^ subtract (or its inverse for an active-low
// select), and the first half slice turns the select into the carry-in, so
// the chain needs neither an inverter nor an injected carry slice.
// The carry into the first slice and out of the last are left unconnected:
// the first half ignores its carry-in, and nextpnr adds a feed-in slice for
// any connected carry-in (a constant one included) and a feed-out slice for
// any connected carry-out at the end of a chain, used or not.
(* techmap_celltype = "add_subtract" *)
module _lm_add_subtract (a, b, subtract, sum);
  parameter WIDTH = 24;
  parameter SUBTRACT_WHEN = 1'b1;
  parameter ADD_ONE = 1'b0;

  input  [WIDTH-1:0] a;
  input  [WIDTH-1:0] b;
  input              subtract;
  output [WIDTH-1:0] sum;

  localparam HALVES = WIDTH + 1;
  localparam SLICES = (HALVES + 1) / 2;

  // propagate a ^ b ^ c or its inverse, generate a; carry-in c or its inverse, or 1
  localparam [15:0] BIT_INIT = SUBTRACT_WHEN ? 16'h96AA : 16'h69AA;
  localparam [15:0] CARRY_INIT = ADD_ONE ? 16'h000F : SUBTRACT_WHEN ? 16'h000A : 16'h0005;

  wire [2*SLICES-1:0] in_a;
  wire [2*SLICES-1:0] in_b;
  wire [2*SLICES-1:0] out_s;
  wire [SLICES-2:0]   carry;

  assign in_a = {{(2*SLICES-HALVES){1'b0}}, a, subtract};
  assign in_b = {{(2*SLICES-HALVES){1'b0}}, b, 1'b0};
  assign sum = out_s[WIDTH:1];

  genvar k;
  generate for (k = 0; k < SLICES; k = k + 1) begin : slice
    if (k == 0) begin : head
      CCU2C #(
        .INIT0(CARRY_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(),
        .A0(in_a[0]), .B0(in_b[0]), .C0(subtract), .D0(1'b1),
        .A1(in_a[1]), .B1(in_b[1]), .C1(subtract), .D1(1'b1),
        .S0(out_s[0]), .S1(out_s[1]), .COUT(carry[0])
      );
    end else if (k < SLICES - 1) begin : body
      CCU2C #(
        .INIT0(BIT_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(carry[k-1]),
        .A0(in_a[2*k]), .B0(in_b[2*k]), .C0(subtract), .D0(1'b1),
        .A1(in_a[2*k+1]), .B1(in_b[2*k+1]), .C1(subtract), .D1(1'b1),
        .S0(out_s[2*k]), .S1(out_s[2*k+1]), .COUT(carry[k])
      );
    end else begin : tail
      CCU2C #(
        .INIT0(BIT_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(carry[k-1]),
        .A0(in_a[2*k]), .B0(in_b[2*k]), .C0(subtract), .D0(1'b1),
        .A1(in_a[2*k+1]), .B1(in_b[2*k+1]), .C1(subtract), .D1(1'b1),
        .S0(out_s[2*k]), .S1(out_s[2*k+1]), .COUT()
      );
    end
  end endgenerate
endmodule

// select_add_subtract as one carry chain whose LUTs also choose the a operand:
// input A is the second a, C the first and D the choice, B is b. With C and D
// low the LUT reduces to b or its inverse, which is the generate value that
// INIT[3:0] has to hold when the propagate is 0.
(* techmap_celltype = "select_add_subtract" *)
module _lm_select_add_subtract (a_first, a_second, take_second, b, sum);
  parameter WIDTH = 24;
  parameter SUBTRACT = 1'b1;

  input  [WIDTH-1:0] a_first;
  input  [WIDTH-1:0] a_second;
  input              take_second;
  input  [WIDTH-1:0] b;
  output [WIDTH-1:0] sum;

  localparam HALVES = WIDTH + 1;
  localparam SLICES = (HALVES + 1) / 2;

  function [15:0] bit_init;
    input subtract;
    integer index;
    begin
      for (index = 0; index < 16; index = index + 1)
        bit_init[index] = (index[3] ? index[0] : index[2]) ^ index[1] ^ subtract;
    end
  endfunction

  localparam [15:0] BIT_INIT = bit_init(SUBTRACT);
  localparam [15:0] CARRY_INIT = SUBTRACT ? 16'h000F : 16'h0000;

  wire [2*SLICES-1:0] in_first;
  wire [2*SLICES-1:0] in_second;
  wire [2*SLICES-1:0] in_b;
  wire [2*SLICES-1:0] out_s;
  wire [SLICES-2:0]   carry;

  assign in_first = {{(2*SLICES-HALVES){1'b0}}, a_first, 1'b0};
  assign in_second = {{(2*SLICES-HALVES){1'b0}}, a_second, 1'b0};
  assign in_b = {{(2*SLICES-HALVES){1'b0}}, b, 1'b0};
  assign sum = out_s[WIDTH:1];

  genvar k;
  generate for (k = 0; k < SLICES; k = k + 1) begin : slice
    if (k == 0) begin : head
      CCU2C #(
        .INIT0(CARRY_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(),
        .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b1),
        .A1(in_second[1]), .B1(in_b[1]), .C1(in_first[1]), .D1(take_second),
        .S0(out_s[0]), .S1(out_s[1]), .COUT(carry[0])
      );
    end else if (k < SLICES - 1) begin : body
      CCU2C #(
        .INIT0(BIT_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(carry[k-1]),
        .A0(in_second[2*k]), .B0(in_b[2*k]), .C0(in_first[2*k]), .D0(take_second),
        .A1(in_second[2*k+1]), .B1(in_b[2*k+1]), .C1(in_first[2*k+1]), .D1(take_second),
        .S0(out_s[2*k]), .S1(out_s[2*k+1]), .COUT(carry[k])
      );
    end else begin : tail
      CCU2C #(
        .INIT0(BIT_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(carry[k-1]),
        .A0(in_second[2*k]), .B0(in_b[2*k]), .C0(in_first[2*k]), .D0(take_second),
        .A1(in_second[2*k+1]), .B1(in_b[2*k+1]), .C1(in_first[2*k+1]), .D1(take_second),
        .S0(out_s[2*k]), .S1(out_s[2*k+1]), .COUT()
      );
    end
  end endgenerate
endmodule

// restart_add_subtract as one carry chain whose LUTs also replace a by the
// constant START: input A is b, B the subtract select, C is a and D the restart.
// With C and D low a is 0, so the LUT reduces to b ^ subtract, which is the
// generate value that INIT[3:0] has to hold when the propagate is 0. The first
// half forms the carry-in from the subtract select.
(* techmap_celltype = "restart_add_subtract" *)
module _lm_restart_add_subtract (a, restart, b, subtract, sum);
  parameter WIDTH = 36;
  parameter START = 0;

  input  [WIDTH-1:0] a;
  input              restart;
  input  [WIDTH-1:0] b;
  input              subtract;
  output [WIDTH-1:0] sum;

  localparam HALVES = WIDTH + 1;
  localparam SLICES = (HALVES + 1) / 2;

  function [15:0] bit_init;
    input start_bit;
    integer index;
    begin
      for (index = 0; index < 16; index = index + 1)
        bit_init[index] = (index[3] ? start_bit : index[2]) ^ index[0] ^ index[1];
    end
  endfunction

  function start_bit;
    input integer position;
    begin
      start_bit = position < 32 ? (START >> position) & 1 : 1'b0;
    end
  endfunction

  wire [2*SLICES-1:0] in_a;
  wire [2*SLICES-1:0] in_b;
  wire [2*SLICES-1:0] out_s;
  wire [SLICES-2:0]   carry;

  assign in_a = {{(2*SLICES-HALVES){1'b0}}, a, 1'b0};
  assign in_b = {{(2*SLICES-HALVES){1'b0}}, b, 1'b0};
  assign sum = out_s[WIDTH:1];

  genvar k;
  generate for (k = 0; k < SLICES; k = k + 1) begin : slice
    if (k == 0) begin : head
      CCU2C #(
        .INIT0(16'h000A), .INIT1(bit_init(start_bit(0))), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(),
        .A0(subtract), .B0(1'b0), .C0(1'b0), .D0(1'b1),
        .A1(in_b[1]), .B1(subtract), .C1(in_a[1]), .D1(restart),
        .S0(out_s[0]), .S1(out_s[1]), .COUT(carry[0])
      );
    end else if (k < SLICES - 1) begin : body
      CCU2C #(
        .INIT0(bit_init(start_bit(2*k-1))), .INIT1(bit_init(start_bit(2*k))),
        .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(carry[k-1]),
        .A0(in_b[2*k]), .B0(subtract), .C0(in_a[2*k]), .D0(restart),
        .A1(in_b[2*k+1]), .B1(subtract), .C1(in_a[2*k+1]), .D1(restart),
        .S0(out_s[2*k]), .S1(out_s[2*k+1]), .COUT(carry[k])
      );
    end else begin : tail
      CCU2C #(
        .INIT0(bit_init(start_bit(2*k-1))), .INIT1(bit_init(start_bit(2*k))),
        .INJECT1_0("NO"), .INJECT1_1("NO")
      ) chain (
        .CIN(carry[k-1]),
        .A0(in_b[2*k]), .B0(subtract), .C0(in_a[2*k]), .D0(restart),
        .A1(in_b[2*k+1]), .B1(subtract), .C1(in_a[2*k+1]), .D1(restart),
        .S0(out_s[2*k]), .S1(out_s[2*k+1]), .COUT()
      );
    end
  end endgenerate
endmodule
