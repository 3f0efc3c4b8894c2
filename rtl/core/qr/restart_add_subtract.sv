module restart_add_subtract #(
  parameter int WIDTH = 36,
  parameter int START = 0
) (
  input  logic [WIDTH-1:0] a,
  input  logic             restart,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum
);

  // a is replaced by START when restart is high; START is at most 32 bits
  logic [WIDTH-1:0] base;

  assign base = restart ? WIDTH'(unsigned'(START)) : a;
  assign sum = subtract ? base - b : base + b;

endmodule
