module tb_qr_smoke;

  import lm_fixed_pkg::*;

  import "DPI-C" function void model_boundary(input int diagonal, input int re, input int im,
                                              output int c, output int s_re, output int s_im, output int d);
  import "DPI-C" function int model_last_diagonal(input longint sum);

  localparam int CASES = 200000;
  localparam int RECIP_LATENCY = 8;
  localparam int BOUNDARY_LATENCY = 9;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  bit fault;
  int cycle = 0;

  function automatic void check(input string what, input int n, input fx_t got, input fx_t want);
    if (got != want) begin
      if (errors < 10) $display("FAIL %s case %0d: got %0d, expected %0d", what, n, got, want);
      errors++;
    end
  endfunction

  function automatic fx_t recip_reference(input fx_t value, output int exponent);
    fx_t diagonal;
    diagonal = value < 1 ? 1 : value;
    exponent = 0;
    while (((diagonal <<< exponent) >>> 16) == 0) exponent++;
    return sat((fx_t'(1) <<< 32) / (diagonal <<< exponent), 18);
  endfunction

  // boundary inputs: corners first, then magnitudes spread over every shift
  function automatic void boundary_case(input int n, output fx_t diagonal, output fx_t re, output fx_t im);
    int bits;
    fx_t span;
    case (n)
      0: begin diagonal = 131071; re = -131072; im = -131072; end
      1: begin diagonal = 0; re = 0; im = 0; end
      2: begin diagonal = 0; re = -1; im = 0; end
      3: begin diagonal = 0; re = 0; im = -1; end
      4: begin diagonal = 1; re = 0; im = 0; end
      5: begin diagonal = 131071; re = 0; im = 0; end
      6: begin diagonal = 131071; re = 131071; im = 131071; end
      7: begin diagonal = 0; re = -131072; im = 0; end
      default: begin
        bits = 1 + n % 17;
        span = fx_t'(1) <<< bits;
        diagonal = fx_t'($urandom) & (span - 1);
        re = (fx_t'($urandom) & (2 * span - 1)) - span;
        im = (fx_t'($urandom) & (2 * span - 1)) - span;
        if (n % 5 == 0) begin re = 0; im = 0; end
      end
    endcase
  endfunction

  // scaling cases: every shift from 0 to 17 against numerators at the limits and at random,
  // mantissas across the reciprocal's range
  function automatic void scale_case(input int n, output fx_t value, output fx_t mantissa, output int shift);
    shift = n % 18;
    case ((n / 18) % 3)
      0: mantissa = 65536;
      1: mantissa = 32769;
      default: mantissa = 32769 + fx_t'($urandom % 32768);
    endcase
    case ((n / 54) % 4)
      0: value = -131072;
      1: value = 131071;
      2: value = fx_t'($signed(18'($urandom))) >>> ($urandom % 18);
      default: value = fx_t'($signed(18'($urandom)));
    endcase
  endfunction

  // devices
  logic signed [17:0] boundary_diagonal, boundary_re, boundary_im;
  logic signed [17:0] boundary_c, boundary_s_re, boundary_s_im, boundary_d;
  logic signed [17:0] recip_in;
  logic [17:0]        recip_mantissa;
  logic [4:0]         recip_exponent;
  logic signed [17:0] scale_value;
  logic signed [17:0] scale_mantissa;
  logic [4:0]         scale_shift;
  logic signed [17:0] scaled18;
  logic signed [15:0] scaled16;

  qr_boundary boundary (
    .clk, .in_diagonal(boundary_diagonal), .in_re(boundary_re), .in_im(boundary_im),
    .out_c(boundary_c), .out_s_re(boundary_s_re), .out_s_im(boundary_s_im), .out_d(boundary_d)
  );

  recip #(.WIDTH(18), .STEPS_PER_STAGE(4)) divider (
    .clk, .in_value(recip_in), .out_mantissa(recip_mantissa), .out_exponent(recip_exponent)
  );

  qr_scale scale (
    .clk, .value(scale_value), .mantissa(scale_mantissa), .shift(scale_shift), .scaled18,
    .scaled18_next(), .scaled16
  );

  // rotation cell: one row window every three cycles, R from the cell's own result
  // three windows back unless the window starts a tone
  logic [2:0]         cell_step;
  logic               cell_next_first;
  logic signed [17:0] cell_coefficient, cell_re, cell_im;
  logic signed [17:0] cell_r_re, cell_r_im, cell_v_re, cell_v_im;

  qr_rotate_cell rotate (
    .clk, .step(cell_step), .next_row_first(cell_next_first), .coefficient(cell_coefficient),
    .in_re(cell_re), .in_im(cell_im), .out_r_re(cell_r_re), .out_r_im(cell_r_im),
    .out_v_re(cell_v_re), .out_v_im(cell_v_im)
  );

  // column 3 diagonal on a free-running frame
  logic               last_rst_n;
  logic [3:0]         last_phase;
  logic [14:0]        last_seed;
  logic signed [17:0] last_re, last_im;
  logic signed [17:0] last_diagonal;

  qr_last_diagonal last (
    .clk, .rst_n(last_rst_n), .phase(last_phase), .seed(last_seed), .in_re(last_re), .in_im(last_im),
    .out_diagonal(last_diagonal)
  );

  // expected values, indexed by the cycle a case went in
  fx_t boundary_in [CASES][3];
  fx_t expect_boundary [CASES][4];
  fx_t expect_mantissa [CASES];
  int  expect_exponent [CASES];
  fx_t scale_in [CASES][3];
  fx_t expect_scaled18 [CASES];
  fx_t expect_scaled16 [CASES];

  localparam int WINDOWS = CASES / 3;
  fx_t window_coefficient [WINDOWS][3];
  fx_t window_v [WINDOWS][2];
  bit  window_first [WINDOWS];
  fx_t expect_cell [WINDOWS][4];

  function automatic fx_t cell_part(input fx_t sum);
    return sat((sum + 32768) >>> 16, 18);
  endfunction

  initial begin
    fault = $test$plusargs("fault");

    for (int n = 0; n < CASES; n++) begin
      int c, s_re, s_im, d, shift;
      boundary_case(n, boundary_in[n][0], boundary_in[n][1], boundary_in[n][2]);
      model_boundary(int'(boundary_in[n][0]), int'(boundary_in[n][1]), int'(boundary_in[n][2]), c, s_re, s_im, d);
      expect_boundary[n][0] = fx_t'(c);
      expect_boundary[n][1] = fx_t'(s_re);
      expect_boundary[n][2] = fx_t'(s_im);
      expect_boundary[n][3] = fx_t'(d);
      expect_mantissa[n] = recip_reference(fx_t'($signed(18'(n * 7 - 20))), expect_exponent[n]);
      scale_case(n, scale_in[n][0], scale_in[n][1], shift);
      scale_in[n][2] = shift;
      expect_scaled18[n] = sat(round_shift(scale_in[n][0] * scale_in[n][1], shift), 18);
      expect_scaled16[n] = sat(round_shift(scale_in[n][0] * scale_in[n][1], shift + 2), 16);
    end

    // coefficients up to 2^16 + 64 in magnitude, as a rotation gives them
    for (int w = 0; w < WINDOWS; w++) begin
      fx_t r_re, r_im, c, s_re, s_im, v_re, v_im;
      for (int k = 0; k < 3; k++) window_coefficient[w][k] = fx_t'($urandom % (2 * 65600 + 1)) - 65600;
      window_v[w][0] = fx_t'($signed(18'($urandom)));
      window_v[w][1] = fx_t'($signed(18'($urandom)));
      if (w % 7 == 3) begin
        window_v[w][0] = -131072;
        window_v[w][1] = 131071;
      end
      window_first[w] = w < 3 || $urandom % 4 == 0;
      r_re = window_first[w] ? 0 : expect_cell[w-3][0];
      r_im = window_first[w] ? 0 : expect_cell[w-3][1];
      c = window_coefficient[w][0];
      s_re = window_coefficient[w][1];
      s_im = window_coefficient[w][2];
      v_re = window_v[w][0];
      v_im = window_v[w][1];
      expect_cell[w][0] = cell_part(c * r_re + s_re * v_re + s_im * v_im);
      expect_cell[w][1] = cell_part(c * r_im + s_re * v_im - s_im * v_re);
      expect_cell[w][2] = cell_part(c * v_re - s_re * r_re + s_im * r_im);
      expect_cell[w][3] = cell_part(c * v_im - s_re * r_im - s_im * r_re);
    end

    // +fault alters one reference so that the run must fail
    if (fault) expect_boundary[CASES / 2][1] = expect_boundary[CASES / 2][1] + 1;
  end

  // windows start at every third cycle; the coefficient of a step reaches the cell a cycle after it
  localparam int LAST_WINDOW = WINDOWS - 2;

  always_comb begin
    automatic int w = cycle / 3 < LAST_WINDOW ? cycle / 3 : LAST_WINDOW;
    automatic int previous = cycle == 0 ? 0 : cycle - 1;
    cell_step = 3'(1 << (cycle % 3));
    cell_re = 18'(window_v[w][0]);
    cell_im = 18'(window_v[w][1]);
    cell_next_first = cycle % 3 == 2 && window_first[w + 1];
    cell_coefficient = cycle == 0 ? '0 : 18'(window_coefficient[previous / 3 < LAST_WINDOW ? previous / 3 : LAST_WINDOW][previous % 3]);
  end

  // column 3 reference: D by the tone's start frame from the words the unit samples
  localparam int FRAMES = CASES / 12;
  longint last_sum [FRAMES + 8];
  int     last_checked = 0;

  always @(posedge clk) begin
    automatic int window = cycle / 3;
    automatic int frame = cycle / 12;
    automatic int phase = cycle % 12;

    // drive
    if (cycle < CASES) begin
      boundary_diagonal <= 18'(boundary_in[cycle][0]);
      boundary_re <= 18'(boundary_in[cycle][1]);
      boundary_im <= 18'(boundary_in[cycle][2]);
      recip_in <= 18'(cycle * 7 - 20);
      scale_value <= 18'(scale_in[cycle][0]);
      scale_mantissa <= 18'(scale_in[cycle][1]);
      scale_shift <= 5'(scale_in[cycle][2]);
    end

    last_rst_n <= cycle >= 2;
    last_phase <= 4'((cycle + 1) % 12);
    last_seed <= 15'($urandom % 16385);
    last_re <= 18'($urandom);
    last_im <= 18'($urandom);

    // compare
    if (cycle >= BOUNDARY_LATENCY + 1 && cycle - BOUNDARY_LATENCY - 1 < CASES) begin
      automatic int n = cycle - BOUNDARY_LATENCY - 1;
      check("boundary c", n, fx_t'(boundary_c), expect_boundary[n][0]);
      check("boundary Re s", n, fx_t'(boundary_s_re), expect_boundary[n][1]);
      check("boundary Im s", n, fx_t'(boundary_s_im), expect_boundary[n][2]);
      check("boundary d", n, fx_t'(boundary_d), expect_boundary[n][3]);
    end
    if (cycle >= 3 && cycle - 3 < CASES) begin
      automatic int n = cycle - 3;
      check("scaled18", n, fx_t'(scaled18), expect_scaled18[n]);
    end
    if (cycle >= 2 && cycle - 2 < CASES) begin
      automatic int n = cycle - 2;
      check("scaled16", n, fx_t'(scaled16), expect_scaled16[n]);
    end
    if (cycle >= RECIP_LATENCY + 1 && cycle - RECIP_LATENCY - 1 < CASES) begin
      automatic int n = cycle - RECIP_LATENCY - 1;
      check("recip mantissa", n, fx_t'(recip_mantissa), expect_mantissa[n]);
      check("recip exponent", n, fx_t'(recip_exponent), fx_t'(expect_exponent[n]));
    end

    // a window's results are in the cell's registers from six cycles after it starts
    if (cycle % 3 == 1 && cycle >= 7 && (cycle - 7) / 3 < LAST_WINDOW) begin
      automatic int w = (cycle - 7) / 3;
      check("cell Re R", w, fx_t'(cell_r_re), expect_cell[w][0]);
      check("cell Im R", w, fx_t'(cell_r_im), expect_cell[w][1]);
      check("cell Re v", w, fx_t'(cell_v_re), expect_cell[w][2]);
      check("cell Im v", w, fx_t'(cell_v_im), expect_cell[w][3]);
    end

    // column 3: the words the unit takes in this cycle, by the phase it sees
    if (last_rst_n && frame >= 1) begin
      automatic int p = int'(last_phase);
      if (p == 0 && frame >= 4) last_sum[frame - 4] = longint'(last_seed) * longint'(last_seed);
      if (p == 1 || p == 10 || p == 2 || p == 11) begin
        automatic fx_t part = (p == 1 || p == 10) ? fx_t'(last_re) : fx_t'(last_im);
        if (frame >= 4) last_sum[frame - 4] += part * part;
      end
      if (p == 7 || p == 8) begin
        automatic fx_t part = p == 7 ? fx_t'(last_re) : fx_t'(last_im);
        if (frame >= 5) last_sum[frame - 5] += part * part;
      end
      if (p == 4 || p == 5) begin
        automatic fx_t part = p == 4 ? fx_t'(last_re) : fx_t'(last_im);
        if (frame >= 6) last_sum[frame - 6] += part * part;
      end
      if (p == 7 && frame >= 11 && frame - 7 < FRAMES) begin
        check("last diagonal", frame - 7, fx_t'(last_diagonal), fx_t'(model_last_diagonal(last_sum[frame - 7])));
        last_checked++;
      end
    end

    cycle <= cycle + 1;
    if (cycle == CASES + BOUNDARY_LATENCY + RECIP_LATENCY + 4) begin
      if (errors == 0)
        $display("PASS qr_smoke: %0d cases each of boundary rotation, reciprocal and scaling, %0d row windows, %0d last diagonals",
                 CASES, WINDOWS, last_checked);
      else $display("FAIL qr_smoke: %0d errors", errors);
      $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
      if (errors != 0) $fatal(1);
      $finish;
    end
  end

endmodule
