module qr_last_diagonal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         phase,

  // sigma_d of the tone four frames back, v_3 as cell (2, 3) gives it
  input  logic [14:0]        seed,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,

  // R_33 of the tone that started seven frames back, valid at phase 7
  output logic signed [17:0] out_diagonal
);

  // squares: sigma_d at phase 0, then Re and Im of v_3 row by row
  logic signed [17:0] operand;
  logic signed [35:0] square;

  always_ff @(posedge clk) begin
    unique case (phase)
      4'd0:                      operand <= 18'(seed);
      4'd1, 4'd10, 4'd7, 4'd4:   operand <= in_re;
      default:                   operand <= in_im;
    endcase
    square <= operand * operand;
  end

  // D of three tones, by frame modulo 3; a tone's sum starts at phase 2 of its fifth
  // frame, gains rows 0 to 3 in its fifth to seventh frames and is complete at phase 8
  logic [1:0]  third;
  logic [1:0]  target;
  logic        collect;
  logic [37:0] sum [3];
  logic [37:0] added;

  always_ff @(posedge clk)
    if (!rst_n) third <= '0;
    else if (phase == 4'd11) third <= third == 2'd2 ? 2'd0 : third + 1'b1;

  always_comb begin
    collect = 1'b1;
    unique case (phase)
      4'd2, 4'd3, 4'd4:         target = third == 2'd0 ? 2'd2 : third - 1'b1;
      4'd0, 4'd1, 4'd9, 4'd10:  target = third == 2'd2 ? 2'd0 : third + 1'b1;
      4'd6, 4'd7:               target = third;
      default: begin
        target = third;
        collect = 1'b0;
      end
    endcase
  end

  assign added = (phase == 4'd2 ? 38'd0 : sum[target]) + 38'(unsigned'(square));

  always_ff @(posedge clk)
    if (collect) sum[target] <= added;

  // round_sqrt(D) = (isqrt(4 D) + 1) >> 1, two root bits a cycle from phase 9 to 6
  logic [39:0] radicand;
  logic [22:0] remainder;
  logic [19:0] root;

  always_ff @(posedge clk) begin
    if (phase == 4'd8) begin
      radicand <= {sum[third], 2'b00};
      remainder <= '0;
      root <= '0;
    end else begin
      logic [22:0] rest;
      logic [19:0] bits;
      logic [39:0] pairs;
      rest = remainder;
      bits = root;
      pairs = radicand;
      for (int k = 0; k < 2; k++) begin
        logic [22:0] trial;
        rest = {rest[20:0], pairs[39:38]};
        pairs = pairs << 2;
        trial = {1'b0, bits, 2'b01};
        if (rest >= trial) begin
          rest = rest - trial;
          bits = {bits[18:0], 1'b1};
        end else begin
          bits = {bits[18:0], 1'b0};
        end
      end
      remainder <= rest;
      root <= bits;
      radicand <= pairs;
    end
  end

  logic [20:0] rounded;

  assign rounded = (21'(root) + 21'd1) >> 1;
  assign out_diagonal = rounded > 21'd131071 ? 18'sd131071 : 18'(rounded);

endmodule
