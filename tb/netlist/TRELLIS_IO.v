// the installed model resolves a floating T with a comparison against z, which Verilator's
// tristate support rejects on a top-level pin; T is always driven in the netlist
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
