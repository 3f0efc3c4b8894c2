package lm_qr_reference_pkg;

  import lm_fixed_pkg::*;

  localparam int ARRAY_WIDTH = 18;
  localparam int COEF_FRAC = 16;
  localparam int FRACTION_LOW = 13;
  localparam int FRACTION_BITS = 11;
  localparam int SLOPE_DROP = 6;
  localparam int PRODUCT_SHIFT = 14;

  typedef struct packed {
    fx_t c;
    cplx s;
    fx_t d;
  } rotation;

  typedef struct packed {
    cplx r;
    cplx v;
  } cell_pair;

  // weight engine primitives

  function automatic fx_t isqrt(input fx_t value);
    fx_t root;
    fx_t remainder;
    fx_t trial;
    root = 0;
    remainder = 0;
    if (value <= 0) return 0;
    for (int pair = 31; pair >= 0; pair--) begin
      remainder = (remainder <<< 2) | ((value >>> (2 * pair)) & 3);
      trial = (root <<< 2) | 1;
      root = root <<< 1;
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root = root | 1;
      end
    end
    return root;
  endfunction

  function automatic fx_t round_sqrt(input fx_t value);
    return (isqrt(4 * value) + 1) >>> 1;
  endfunction

  function automatic int leading_shift(input fx_t value, input int msb);
    int shift;
    shift = 0;
    while (shift <= msb && (value <<< shift) < (fx_t'(1) <<< msb)) shift++;
    return shift;
  endfunction

  function automatic fx_t ones(input fx_t value);
    return value < 0 ? ~value : value;
  endfunction

  // rotation tables

  function automatic fx_t qr_rsqrt_base(input fx_t n);
    fx_t entry;
    entry = (isqrt((fx_t'(1) <<< 44) / n) + 1) >>> 1;
    return entry > 131071 ? 131071 : entry;
  endfunction

  function automatic fx_t rsqrt_step(input fx_t n);
    return (isqrt((fx_t'(1) <<< 62) / n) + 1) >>> 1;
  endfunction

  function automatic fx_t qr_rsqrt_slope(input fx_t n);
    return rsqrt_step(n) - rsqrt_step(n + 1);
  endfunction

  function automatic fx_t qr_sqrt_base(input fx_t n);
    return round_sqrt(n <<< 24);
  endfunction

  function automatic fx_t qr_sqrt_slope(input fx_t n);
    return round_sqrt((n + 1) <<< 42) - round_sqrt(n <<< 42);
  endfunction

  // boundary cell

  function automatic rotation boundary(input fx_t diagonal, input cplx v);
    rotation result;
    int shift;
    fx_t r_norm, a, b, x, n, f, y, root;

    if (v.re == 0 && v.im == 0) begin
      result.c = fx_t'(1) <<< COEF_FRAC;
      result.s = make_cplx(0, 0);
      result.d = diagonal;
      return result;
    end

    shift = leading_shift(ones(diagonal) | ones(v.re) | ones(v.im), 16);
    r_norm = diagonal <<< shift;
    a = v.re <<< shift;
    b = v.im <<< shift;

    x = r_norm * r_norm + a * a + b * b;
    n = x >>> 24;
    f = (x >>> FRACTION_LOW) & ((fx_t'(1) <<< FRACTION_BITS) - 1);
    y = qr_rsqrt_base(n) - round_shift((qr_rsqrt_slope(n) >>> SLOPE_DROP) * f, PRODUCT_SHIFT);
    root = qr_sqrt_base(n) + round_shift((qr_sqrt_slope(n) >>> SLOPE_DROP) * f, PRODUCT_SHIFT);

    result.c = round_shift(r_norm * y, 17);
    result.s = make_cplx(round_shift(a * y, 17), round_shift(b * y, 17));
    result.d = sat(round_shift(root, shift), ARRAY_WIDTH);
    return result;
  endfunction

  // internal cell

  function automatic fx_t cell_word(input fx_t sum);
    return sat(round_shift(sum, COEF_FRAC), ARRAY_WIDTH);
  endfunction

  function automatic cell_pair internal(input rotation rot, input cplx r, input cplx v);
    cell_pair result;
    result.r.re = cell_word(rot.c * r.re + rot.s.re * v.re + rot.s.im * v.im);
    result.r.im = cell_word(rot.c * r.im + rot.s.re * v.im - rot.s.im * v.re);
    result.v.re = cell_word(rot.c * v.re - rot.s.re * r.re + rot.s.im * r.im);
    result.v.im = cell_word(rot.c * v.im - rot.s.re * r.im - rot.s.im * r.re);
    return result;
  endfunction

  function automatic fx_t recip(input fx_t value, input int frac_in, input int frac_out,
                                input int width);
    return sat((fx_t'(1) <<< (frac_in + frac_out)) / value, width);
  endfunction

  // one tone

  function automatic void weights(input cplx h [4][4], input fx_t sigma, output cplx r [4][4],
                                  output int exponent [4], output fx_t mantissa [4],
                                  output cplx z [4][4], output cplx w [4][4]);
    cplx v [4];
    cplx w_internal [4][4];
    rotation rot;
    cell_pair pair;
    fx_t sigma_d, column_sum, diagonal;
    cplx t, num, product;

    // givens update
    sigma_d = round_shift(sigma, 2);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) r[i][j] = make_cplx(i == j ? sigma_d : 0, 0);
    column_sum = sigma_d * sigma_d;

    for (int row = 0; row < 4; row++) begin
      for (int s = 0; s < 4; s++) v[s] = h[row][s];
      for (int i = 0; i < 3; i++) begin
        rot = boundary(r[i][i].re, v[i]);
        r[i][i].re = rot.d;
        for (int j = i + 1; j < 4; j++) begin
          pair = internal(rot, r[i][j], v[j]);
          r[i][j] = pair.r;
          v[j] = pair.v;
        end
      end
      column_sum = column_sum + cmag2(v[3]);
    end
    r[3][3].re = sat(round_sqrt(column_sum), ARRAY_WIDTH);

    // reciprocals
    for (int i = 0; i < 4; i++) begin
      diagonal = r[i][i].re < 1 ? 1 : r[i][i].re;
      exponent[i] = leading_shift(diagonal, 16);
      mantissa[i] = recip(diagonal <<< exponent[i], 16, 16, 18);
    end

    // forward substitution
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 4; c++) begin
        t = make_cplx(h[c][i].re <<< 16, -(h[c][i].im <<< 16));
        for (int j = 0; j < i; j++) t = csub(t, cmul_conj(z[j][c], r[j][i]));
        num = crequant(t, 30, 14, 18);
        z[i][c] = crequant(cscale(num, mantissa[i]), 32 - exponent[i], 16, 18);
      end

    // back substitution
    for (int i = 3; i >= 0; i--)
      for (int c = 0; c < 4; c++) begin
        t = make_cplx(z[i][c].re <<< 10, z[i][c].im <<< 10);
        for (int j = i + 1; j < 4; j++) t = csub(t, cmul(r[i][j], w_internal[j][c]));
        num = crequant(t, 26, 11, 18);
        product = cscale(num, mantissa[i]);
        w_internal[i][c] = crequant(product, 29 - exponent[i], 12, 18);
        w[i][c] = crequant(product, 29 - exponent[i], 10, 16);
      end
  endfunction

endpackage

module lm_qr_lane #(
  parameter int SIGMA_WIDTH = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [5:0]             in_index,
  input  logic [16*36-1:0]       in_h,
  input  logic [SIGMA_WIDTH-1:0] in_sigma,

  output logic                   out_valid,
  output logic [5:0]             out_index,
  output logic [16*32-1:0]       out_w
);

  import lm_fixed_pkg::*;
  import lm_qr_reference_pkg::*;

  localparam longint unsigned FRAME = 12;
  localparam longint unsigned OUT_CYCLE = 123;

  typedef struct packed {
    longint unsigned  leave;
    logic [5:0]       index;
    logic [16*32-1:0] w;
  } pending_tone;

  function automatic logic [16*32-1:0] lane_weights(input logic [16*36-1:0] h_bits,
                                                    input logic [15:0] sigma);
    cplx h [4][4];
    cplx r [4][4];
    int exponent [4];
    fx_t mantissa [4];
    cplx z [4][4];
    cplx w [4][4];
    logic [16*32-1:0] result;

    for (int row = 0; row < 4; row++)
      for (int s = 0; s < 4; s++)
        h[row][s] = make_cplx(fx_t'($signed(h_bits[36*(4*row + s) + 18 +: 18])),
                              fx_t'($signed(h_bits[36*(4*row + s) +: 18])));

    weights(h, fx_t'({48'd0, sigma}), r, exponent, mantissa, z, w);

    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 4; c++)
        result[32*(4*s + c) +: 32] = {w[s][c].re[15:0], w[s][c].im[15:0]};
    return result;
  endfunction

  // frame phase 0 is the first cycle with rst_n high
  longint unsigned phase;
  longint unsigned cycle;
  longint unsigned last_taken;
  logic taken_any;
  pending_tone pending [$];

  // a tone's weights are formed when it is taken and held until cycle 123 of its schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 0;
      cycle <= 0;
      taken_any <= 1'b0;
      pending.delete();
      out_valid <= 1'b0;
    end else begin
      phase <= phase == FRAME - 1 ? 0 : phase + 1;
      cycle <= cycle + 1;

      if (in_valid) begin
        if (taken_any && cycle - last_taken < FRAME)
          $error("tone taken %0d cycles after the previous one", cycle - last_taken);
        taken_any <= 1'b1;
        last_taken <= cycle;
        pending.push_back('{leave: cycle + FRAME - phase + OUT_CYCLE, index: in_index,
                            w: lane_weights(in_h, in_sigma[15:0])});
      end

      out_valid <= 1'b0;
      if (pending.size() != 0 && pending[0].leave == cycle + 1) begin
        out_valid <= 1'b1;
        out_index <= pending[0].index;
        out_w <= pending[0].w;
        void'(pending.pop_front());
      end
    end
  end

endmodule
