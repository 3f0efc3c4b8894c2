module lm_pilot_angle #(
  parameter int  TAG_WIDTH = 4,
  localparam int WIDTH = 37,
  localparam int LATENCY = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic [23:0]             angle
);

  import lm_fixed_pkg::*;

  localparam int NORM_MSB = 20;
  localparam int CORDIC_WIDTH = 24;
  localparam int ITERATIONS = 16;
  localparam int PER_STAGE = 3;
  localparam int STAGES = (ITERATIONS - 1) / PER_STAGE;
  localparam int SHIFT_WIDTH = $clog2(WIDTH + 1);

  // round(2^24 atan(2^-i) / (2 pi))
  localparam logic [23:0] ATAN_TURN [ITERATIONS] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669, 24'd83416, 24'd41718, 24'd20860,
    24'd10430, 24'd5215, 24'd2608, 24'd1304, 24'd652, 24'd326, 24'd163, 24'd81
  };

  // valid and tag alongside the pipeline
  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < LATENCY; s++) tag_pipe[s] <= tag_pipe[s-1];
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

  // larger magnitude: the or of both magnitudes has the same bit length
  logic signed [WIDTH-1:0] held_re;
  logic signed [WIDTH-1:0] held_im;
  logic [WIDTH-1:0]        magnitude;

  always_ff @(posedge clk) begin
    held_re <= in_re;
    held_im <= in_im;
    magnitude <= (in_re < 0 ? -in_re : in_re) | (in_im < 0 ? -in_im : in_im);
  end

  // bit length, zero for a zero word
  logic signed [WIDTH-1:0] length_re;
  logic signed [WIDTH-1:0] length_im;
  logic [SHIFT_WIDTH-1:0]  bit_length;

  always_ff @(posedge clk) begin
    length_re <= held_re;
    length_im <= held_im;
    bit_length <= '0;
    for (int b = 0; b < WIDTH; b++)
      if (magnitude[b]) bit_length <= SHIFT_WIDTH'(b + 1);
  end

  // normalization: shift by bit_length - 1 - NORM_MSB with one guard bit kept, so that
  // adding one and dropping the guard rounds half up; a left shift leaves the guard zero
  localparam int SPREAD = NORM_MSB + 1;

  logic signed [CORDIC_WIDTH-1:0] guarded_re;
  logic signed [CORDIC_WIDTH-1:0] guarded_im;
  logic                           zero_word;

  always_ff @(posedge clk) begin
    logic signed [WIDTH+SPREAD-1:0] spread_re;
    logic signed [WIDTH+SPREAD-1:0] spread_im;
    spread_re = {length_re, SPREAD'(0)};
    spread_im = {length_im, SPREAD'(0)};
    guarded_re <= CORDIC_WIDTH'(spread_re >>> (bit_length - 1'b1));
    guarded_im <= CORDIC_WIDTH'(spread_im >>> (bit_length - 1'b1));
    zero_word <= bit_length == '0;
  end

  // angle steps of a direction group
  function automatic logic [23:0] turn_sum(input int first, input int count, input logic [3:0] dirs);
    logic [23:0] sum;
    sum = '0;
    for (int j = 0; j < count; j++)
      sum = dirs[j] ? sum + ATAN_TURN[first+j] : sum - ATAN_TURN[first+j];
    return sum;
  endfunction

  // rounding and quadrant pre-rotation
  logic signed [CORDIC_WIDTH-1:0] stage_x [STAGES+1];
  logic signed [CORDIC_WIDTH-1:0] stage_y [STAGES+1];
  logic [PER_STAGE-1:0]           stage_dirs [STAGES+1];
  logic [23:0]                    stage_angle [STAGES+1];
  logic                           stage_zero [STAGES+1];

  always_ff @(posedge clk) begin
    cordic_pair scaled;
    logic [1:0] quadrant;
    scaled = '{x: fx_t'(guarded_re) + 1, y: fx_t'(guarded_im) + 1};
    scaled = '{x: scaled.x >>> 1, y: scaled.y >>> 1};
    quadrant = cordic_quadrant(scaled);
    scaled = cordic_prerotate(scaled, quadrant);
    stage_x[0] <= scaled.x[CORDIC_WIDTH-1:0];
    stage_y[0] <= scaled.y[CORDIC_WIDTH-1:0];
    stage_dirs[0] <= '0;
    stage_angle[0] <= quadrant == 2'd1 ? 24'h400000 : quadrant == 2'd2 ? 24'hc00000 : 24'h000000;
    stage_zero[0] <= zero_word;
  end

  // micro-rotations 0 to 14; the angle trails the rotations by one stage
  for (genvar q = 0; q < STAGES; q++) begin : g_stage
    logic signed [CORDIC_WIDTH-1:0] x [PER_STAGE+1];
    logic signed [CORDIC_WIDTH-1:0] y [PER_STAGE+1];
    logic [PER_STAGE-1:0]           cw;
    logic [23:0]                    group_turn [2**PER_STAGE];

    assign x[0] = stage_x[q];
    assign y[0] = stage_y[q];

    for (genvar j = 0; j < PER_STAGE; j++) begin : g_iteration
      localparam int I = q * PER_STAGE + j;

      assign cw[j] = !y[j][CORDIC_WIDTH-1];

      add_subtract #(.WIDTH(CORDIC_WIDTH)) x_step (
        .a(x[j]), .b(CORDIC_WIDTH'(y[j] >>> I)), .subtract(!cw[j]), .sum(x[j+1])
      );
      add_subtract #(.WIDTH(CORDIC_WIDTH)) y_step (
        .a(y[j]), .b(CORDIC_WIDTH'(x[j] >>> I)), .subtract(cw[j]), .sum(y[j+1])
      );

`ifndef SYNTHESIS
      // checked at the clock edge, because an immediate check in always_comb can run before the
      // adder chain has settled
      always_ff @(posedge clk) begin
        cordic_pair expected;
        expected = cordic_step('{x: fx_t'(x[j]), y: fx_t'(y[j])}, I, cw[j], CORDIC_WIDTH);
        assert (x[j+1] == CORDIC_WIDTH'(expected.x) && y[j+1] == CORDIC_WIDTH'(expected.y))
          else $error("lm_pilot_angle: micro-rotation %0d differs from cordic_step", I);
      end
`endif
    end

    for (genvar v = 0; v < 2**PER_STAGE; v++) begin : g_table
      assign group_turn[v] = q == 0 ? 24'd0 : turn_sum((q - 1) * PER_STAGE, PER_STAGE, 4'(v));
    end

    always_ff @(posedge clk) begin
      stage_x[q+1] <= x[PER_STAGE];
      stage_y[q+1] <= y[PER_STAGE];
      stage_dirs[q+1] <= cw;
      stage_angle[q+1] <= stage_angle[q] + group_turn[stage_dirs[q]];
      stage_zero[q+1] <= stage_zero[q];
    end
  end

  // last direction and final angle
  logic [23:0] last_turn [2**(PER_STAGE+1)];

  for (genvar v = 0; v < 2**(PER_STAGE+1); v++) begin : g_last_table
    assign last_turn[v] = turn_sum((STAGES - 1) * PER_STAGE, PER_STAGE + 1, 4'(v));
  end

  always_ff @(posedge clk)
    angle <= stage_zero[STAGES] ? 24'd0
           : stage_angle[STAGES] + last_turn[{!stage_y[STAGES][CORDIC_WIDTH-1], stage_dirs[STAGES]}];

  if (LATENCY != STAGES + 5 || STAGES * PER_STAGE + 1 != ITERATIONS) begin : g_pipeline_check
    $error("lm_pilot_angle: LATENCY or PER_STAGE does not match the pipeline");
  end

endmodule
