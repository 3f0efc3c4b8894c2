module lm_pilot_correct #(
  parameter string TABLE_FILE = "rtl/core/pilot/lm_pilot_table.hex",
  localparam int   LATENCY = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // loop values of one chain for the slots of one half, chains 0 to 3 in turn
  input  logic         bank_write,
  input  logic         bank_half,
  input  logic [23:0]  bank_theta,
  input  logic [23:0]  bank_sigma,

  input  logic         tone_valid,
  input  logic         tone_half,
  input  logic [5:0]   tone_index,
  input  logic [127:0] tone_y,

  output logic         corrected_valid,
  output logic         corrected_half,
  output logic [5:0]   corrected_index,
  output logic [127:0] corrected_y
);

  localparam int Y_LAG = 4;

  function automatic logic signed [5:0] subcarrier_of(input logic [5:0] index);
    int subcarrier;
    if (index < 6'd4) return index[1] ? (index[0] ? 6'sd21 : 6'sd7) : (index[0] ? -6'sd7 : -6'sd21);
    subcarrier = int'(index) - 4 - 28;
    if (subcarrier >= -21) subcarrier++;
    if (subcarrier >= -7) subcarrier++;
    if (subcarrier >= 0) subcarrier++;
    if (subcarrier >= 7) subcarrier++;
    if (subcarrier >= 21) subcarrier++;
    return 6'(subcarrier);
  endfunction

  // the map is a table at elaboration, because the chain of compares and increments
  // in the function builds one long carry path from the tone index
  function automatic logic [63:0][5:0] subcarrier_table();
    logic [63:0][5:0] entries;
    for (int n = 0; n < 64; n++) entries[n] = subcarrier_of(6'(n));
    return entries;
  endfunction

  localparam logic [63:0][5:0] SUBCARRIER = subcarrier_table();

  // loop values per half in a ring of chains, turned by one chain on every write and
  // on every read, so that the head is always the chain wanted next
  logic [23:0] theta [2][4];
  logic [23:0] sigma [2][4];
  logic [1:0]  turn;

  logic                    tone_half_held;
  logic signed [5:0]       subcarrier;
  logic [127:0]            y_held;
  logic [Y_LAG:1][31:0]    y_pipe;
  logic [3:0]              chain_pipe;
  logic                    reading;
  logic [1:0]              chain;

  assign reading = chain_pipe[3:0] != '0;

  always_comb
    for (int h = 0; h < 2; h++)
      turn[h] = (bank_write && bank_half == 1'(h)) || (reading && tone_half_held == 1'(h));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int h = 0; h < 2; h++)
        for (int r = 0; r < 4; r++) begin
          theta[h][r] <= '0;
          sigma[h][r] <= '0;
        end
    end else begin
      for (int h = 0; h < 2; h++)
        if (turn[h]) begin
          for (int r = 0; r < 3; r++) begin
            theta[h][r] <= theta[h][r+1];
            sigma[h][r] <= sigma[h][r+1];
          end
          theta[h][3] <= bank_write && bank_half == 1'(h) ? bank_theta : theta[h][0];
          sigma[h][3] <= bank_write && bank_half == 1'(h) ? bank_sigma : sigma[h][0];
        end
    end

  // one chain a cycle
  always_ff @(posedge clk)
    if (tone_valid) begin
      tone_half_held <= tone_half;
      subcarrier <= SUBCARRIER[tone_index];
      y_held <= tone_y;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) chain_pipe <= '0;
    else chain_pipe <= {chain_pipe[2:0], tone_valid};

  always_comb begin
    chain = '0;
    for (int r = 0; r < 4; r++)
      if (chain_pipe[r]) chain = 2'(r);
  end

  // y of the chain, four cycles behind
  always_ff @(posedge clk) begin
    y_pipe[1] <= y_held[32*chain +: 32];
    for (int s = 2; s <= Y_LAG; s++) y_pipe[s] <= y_pipe[s-1];
  end

  // tone offset t sigma
  logic signed [29:0] offset;
  logic [23:0]        theta_held;

  always_ff @(posedge clk) begin
    offset <= subcarrier * $signed(sigma[tone_half_held][0]);
    theta_held <= theta[tone_half_held][0];
  end

  logic [31:0] derotated;

  lm_pilot_derotate #(.TABLE_FILE(TABLE_FILE)) derotator (
    .clk            (clk),
    .theta          (theta_held),
    .offset         (offset),
    .offset_negative(1'b0),
    .y              (y_pipe[Y_LAG]),
    .corrected      (derotated)
  );

  // collect chains 0 to 2, chain 3 leaves straight from the derotator
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] half_pipe;
  logic [5:0]         index_pipe [LATENCY];
  logic [95:0]        collected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[LATENCY-2:0], tone_valid};

  always_ff @(posedge clk) begin
    half_pipe <= {half_pipe[LATENCY-2:0], tone_half};
    index_pipe[0] <= tone_index;
    for (int s = 1; s < LATENCY; s++) index_pipe[s] <= index_pipe[s-1];
  end

  always_ff @(posedge clk)
    for (int r = 0; r < 3; r++)
      if (valid_pipe[LATENCY-4+r]) collected[32*r +: 32] <= derotated;

  assign corrected_valid = valid_pipe[LATENCY-1];
  assign corrected_half = half_pipe[LATENCY-1];
  assign corrected_index = index_pipe[LATENCY-1];
  assign corrected_y = {derotated, collected};

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(tone_valid && chain_pipe[2:0] != '0))
        else $error("lm_pilot_correct: tone offered less than four cycles after the last");
      assert (!(bank_write && reading && bank_half == tone_half_held))
        else $error("lm_pilot_correct: loop values written while a tone of the same half reads them");
    end
`endif

endmodule
