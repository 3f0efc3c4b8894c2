module qr_substitute #(
  parameter int R_BASE = 44,
  parameter int RECIP_LATENCY = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         frame_ago [11],

  // R in s18.14, each word held for 12 cycles: R_ii from R_BASE - 6 + 16 i and R_33
  // from R_BASE + 47, R_ij from R_BASE + 16 i, in the order 01 02 03 12 13 23
  input  logic signed [17:0] r_diagonal [4],
  input  logic signed [17:0] r_upper_re [6],
  input  logic signed [17:0] r_upper_im [6],

  // H of the tone, one copy per stream s addressed by {slot, chain}, one cycle of read latency
  output logic [5:0]         h_address [4],
  input  logic [35:0]        h_data [4],

  // weights of stream i, s16.10 real in the upper half, addressed by {slot, chain}
  output logic               w_enable [4],
  output logic [3:0]         w_address [4],
  output logic [31:0]        w_data [4]
);

  // phase counter of its own, which spares the lane's counter the fanout of the
  // window decoding below; it runs exactly as the lane's
  logic [3:0] phase;
  logic [3:0] phase_next;

  assign phase_next = !rst_n || phase == 4'd11 ? '0 : phase + 1'b1;

  always_ff @(posedge clk) phase <= phase_next;

  // schedule, in cycles after the tone's frame start; every window takes the
  // four chains on four consecutive cycles
  localparam int RECIP_IN [4] = '{R_BASE + 1, R_BASE + 16, R_BASE + 32, R_BASE + 48};
  localparam int S = R_BASE + RECIP_LATENCY - 6;
  localparam int SCALE_F [4] = '{S + 7, S + 23, S + 38, S + 54};
  localparam int PRODUCT_F [4] = '{0, S + 12, S + 28, S + 44};
  localparam int SCALE_B [4] = '{S + 70, S + 66, S + 62, S + 58};
  localparam int PRODUCT_B [4] = '{0, S + 68, S + 64, S + 60};

  if (RECIP_LATENCY != 3 + (17 + 3) / 4)
    $error("RECIP_LATENCY must match the reciprocal pipeline");

  localparam int Z_READY [4] = '{SCALE_F[0] + 2, SCALE_F[1] + 2, SCALE_F[2] + 2, SCALE_F[3] + 2};

  // window decoding by phase through constant tables, so that no adder or
  // modulo sits in front of the memory addresses
  function automatic bit in_window(input logic [3:0] now, input int start);
    bit member [16];
    for (int p = 0; p < 16; p++) member[p] = p < 12 && (p - start % 12 + 12) % 12 < 4;
    return member[now];
  endfunction

  function automatic logic [1:0] chain(input logic [3:0] now, input int start);
    logic [1:0] offset [16];
    for (int p = 0; p < 16; p++) offset[p] = 2'((p - start % 12 + 12) % 12);
    return offset[now];
  endfunction

  // frame_ago[k] is the frame number k frames back, kept in registers
  function automatic logic [3:0] tone_frame(input logic [3:0] now, input int start);
    logic [3:0] back [16];
    for (int p = 0; p < 16; p++)
      back[p] = (p - start % 12 + 12) % 12 < 4 ? 4'((start + (p - start % 12 + 12) % 12) / 12) : '0;
    return frame_ago[back[now]];
  endfunction

  // reciprocals, one divider for the four diagonals of a tone
  logic signed [17:0] diagonal;
  logic [17:0]        recip_mantissa;
  logic [4:0]         recip_exponent;
  logic [17:0]        mantissa_hold [4];
  logic [4:0]         exponent_hold [4];

  always_comb begin
    diagonal = r_diagonal[0];
    for (int i = 1; i < 4; i++)
      if (phase == 4'(RECIP_IN[i] % 12)) diagonal = r_diagonal[i];
  end

  recip #(.WIDTH(18), .STEPS_PER_STAGE(4)) divider (
    .clk, .in_value(diagonal), .out_mantissa(recip_mantissa), .out_exponent(recip_exponent)
  );

  // the held words as they will be in the next cycle, for the scaling operand registers
  logic [3:0]  hold_load;
  logic [17:0] mantissa_next [4];
  logic [4:0]  exponent_next [4];

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++) begin
      hold_load[i] <= phase == 4'((RECIP_IN[i] + RECIP_LATENCY - 1) % 12);
      mantissa_hold[i] <= mantissa_next[i];
      exponent_hold[i] <= exponent_next[i];
    end

  always_comb
    for (int i = 0; i < 4; i++) begin
      mantissa_next[i] = hold_load[i] ? recip_mantissa : mantissa_hold[i];
      exponent_next[i] = hold_load[i] ? recip_exponent : exponent_hold[i];
    end

  // reciprocals kept for the back substitution
  logic [2:0]  recip_write_slot;
  logic [1:0]  recip_write_row;
  logic        recip_write;
  logic [4:0]  recip_read_address;
  logic [22:0] recip_kept;

  // every store address and enable is decoded a cycle ahead into a register, from the
  // window that starts a cycle earlier, so that no phase decoding sits in front of a
  // block RAM port
  always_ff @(posedge clk) begin
    recip_write <= 1'b0;
    recip_write_row <= '0;
    recip_write_slot <= '0;
    for (int i = 0; i < 4; i++)
      if (phase == 4'((RECIP_IN[i] + RECIP_LATENCY - 1) % 12)) begin
        recip_write <= 1'b1;
        recip_write_row <= 2'(i);
        recip_write_slot <= 3'(frame_ago[(RECIP_IN[i] + RECIP_LATENCY - 1) / 12]);
      end

    recip_read_address <= '0;
    for (int i = 0; i < 3; i++)
      if (in_window(phase, SCALE_B[i] - 3))
        recip_read_address <= {3'(tone_frame(phase, SCALE_B[i] - 3)), 2'(i)};
  end

  // read a cycle ahead of the back windows into the scaling operand registers
  qr_ram #(.WIDTH(23), .DEPTH(32), .READ_LATENCY(1), .BLOCK(1'b1)) recip_store (
    .clk,
    .write_enable(recip_write), .write_address({recip_write_slot, recip_write_row}),
    .write_data({recip_mantissa, recip_exponent}),
    .read_address(recip_read_address), .read_data(recip_kept)
  );

  // reads of H for the forward substitution; rows 1 to 3 share one register
  localparam int H_READ [4] = '{SCALE_F[0] - 3, PRODUCT_F[1] - 1, PRODUCT_F[2] - 1, PRODUCT_F[3] - 1};

  logic signed [17:0] h0_re;
  logic signed [18:0] h0_minus_im;
  logic signed [17:0] h_re;
  logic signed [18:0] h_minus_im;

  for (genvar s = 0; s < 4; s++) begin : g_h
    always_ff @(posedge clk) h_address[s] <= {tone_frame(phase, H_READ[s] - 1), chain(phase, H_READ[s] - 1)};
  end

  always_ff @(posedge clk) begin
    logic [35:0] row_h;
    row_h = h_data[3];
    for (int i = 1; i < 3; i++)
      if (in_window(phase, PRODUCT_F[i])) row_h = h_data[i];
    h0_re <= h_data[0][35:18];
    h0_minus_im <= -19'($signed(h_data[0][17:0]));
    h_re <= row_h[35:18];
    h_minus_im <= -19'($signed(row_h[17:0]));
  end

  // R kept for the products: row 0 at {slot, j}, row 1 and 2 at {slot, 0 for 12, 1 for 13, 2 for 23}
  localparam int R0_WRITE = R_BASE + 2;
  localparam int R1_WRITE = R_BASE + 18;
  localparam int R2_WRITE = R_BASE + 34;

  logic        r0_write;
  logic [4:0]  r0_write_address;
  logic [35:0] r0_write_data;
  logic        r1_write;
  logic [4:0]  r1_write_address;
  logic [35:0] r1_write_data;

  // the R words are held for 12 cycles, so they can be taken a cycle before their write
  always_ff @(posedge clk) begin
    r0_write <= 1'b0;
    r0_write_address <= '0;
    r0_write_data <= '0;
    for (int j = 1; j < 4; j++)
      if (phase == 4'((R0_WRITE + j - 2) % 12)) begin
        r0_write <= 1'b1;
        r0_write_address <= {3'(frame_ago[(R0_WRITE + j - 2) / 12]), 2'(j)};
        r0_write_data <= {r_upper_re[j-1], r_upper_im[j-1]};
      end

    r1_write <= 1'b0;
    r1_write_address <= '0;
    r1_write_data <= '0;
    for (int k = 0; k < 2; k++)
      if (phase == 4'((R1_WRITE + k - 1) % 12)) begin
        r1_write <= 1'b1;
        r1_write_address <= {3'(frame_ago[(R1_WRITE + k - 1) / 12]), 2'(k)};
        r1_write_data <= {r_upper_re[3+k], r_upper_im[3+k]};
      end
    if (phase == 4'((R2_WRITE - 1) % 12)) begin
      r1_write <= 1'b1;
      r1_write_address <= {3'(frame_ago[(R2_WRITE - 1) / 12]), 2'd2};
      r1_write_data <= {r_upper_re[5], r_upper_im[5]};
    end
  end

  // complex products: four units, each busy in three windows of four cycles
  //   unit 0: F1 z0 R01, F2 z0 R02, F3 z0 R03 (conjugate R)
  //   unit 1: B w3 R23, F2 z1 R12, F3 z1 R13
  //   unit 2: B w3 R13, B w2 R12, F3 z2 R23
  //   unit 3: B w3 R03, B w2 R02, B w1 R01
  logic signed [17:0] z_value [4][2];
  logic signed [17:0] wint_next [4][2];
  logic [4:0]         r_address [4];
  logic signed [17:0] operand_re [4];
  logic signed [17:0] operand_im [4];
  logic signed [35:0] product_ac [4];
  logic signed [35:0] product_bd [4];
  logic signed [35:0] product_ad [4];
  logic signed [35:0] product_bc [4];

  // z kept by {slot, chain} in block RAM and read by window: z0 for unit 0, z1 for
  // unit 1 and z2 for unit 2, two cycles ahead into the operand registers, and all
  // three a cycle earlier still for the back starting values (z0 from a copy of its
  // own, its unit's windows taking every phase)
  localparam int BACK_READ = PRODUCT_B[3] + 1 - 3;

  logic signed [35:0] z_operand [3];
  logic signed [35:0] z_back [3];

  for (genvar j = 0; j < 3; j++) begin : g_z_store
    localparam int READY = Z_READY[j];

    logic       write;
    logic [4:0] write_address;
    logic [4:0] read_address;
    logic [4:0] back_address;

    always_ff @(posedge clk) begin
      write <= in_window(phase, READY - 1);
      write_address <= {3'(tone_frame(phase, READY - 1)), chain(phase, READY - 1)};

      read_address <= '0;
      for (int i = j + 1; i < 4; i++)
        if (in_window(phase, PRODUCT_F[i] - 3))
          read_address <= {3'(tone_frame(phase, PRODUCT_F[i] - 3)), chain(phase, PRODUCT_F[i] - 3)};
      if (j != 0 && in_window(phase, BACK_READ - 1))
        read_address <= {3'(tone_frame(phase, BACK_READ - 1)), chain(phase, BACK_READ - 1)};
      back_address <= {3'(tone_frame(phase, BACK_READ - 1)), chain(phase, BACK_READ - 1)};
    end

    qr_ram #(.WIDTH(36), .DEPTH(32), .READ_LATENCY(1), .BLOCK(1'b1)) z_store (
      .clk, .write_enable(write), .write_address, .write_data({z_value[j][0], z_value[j][1]}),
      .read_address, .read_data(z_operand[j])
    );

    if (j == 0) begin : g_back_copy
      qr_ram #(.WIDTH(36), .DEPTH(32), .READ_LATENCY(3), .BLOCK(1'b1)) z_copy (
        .clk, .write_enable(write), .write_address, .write_data({z_value[j][0], z_value[j][1]}),
        .read_address(back_address), .read_data(z_back[j])
      );
    end else begin : g_back_stage
      logic signed [35:0] z_read;

      always_ff @(posedge clk) begin
        z_read <= z_operand[j];
        z_back[j] <= z_read;
      end
    end
  end

  // R is read two cycles ahead of each window into the operand register of its multipliers
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) r_address[u] <= '0;

    for (int i = 1; i < 4; i++)
      if (in_window(phase, PRODUCT_F[i] - 3))
        r_address[0] <= {3'(tone_frame(phase, PRODUCT_F[i] - 3)), 2'(i)};

    if (in_window(phase, PRODUCT_B[3] - 3))
      r_address[1] <= {3'(tone_frame(phase, PRODUCT_B[3] - 3)), 2'd2};
    if (in_window(phase, PRODUCT_F[2] - 3))
      r_address[1] <= {3'(tone_frame(phase, PRODUCT_F[2] - 3)), 2'd0};
    if (in_window(phase, PRODUCT_F[3] - 3))
      r_address[1] <= {3'(tone_frame(phase, PRODUCT_F[3] - 3)), 2'd1};

    if (in_window(phase, PRODUCT_B[3] - 3))
      r_address[2] <= {3'(tone_frame(phase, PRODUCT_B[3] - 3)), 2'd1};
    if (in_window(phase, PRODUCT_B[2] - 3))
      r_address[2] <= {3'(tone_frame(phase, PRODUCT_B[2] - 3)), 2'd0};
    if (in_window(phase, PRODUCT_F[3] - 3))
      r_address[2] <= {3'(tone_frame(phase, PRODUCT_F[3] - 3)), 2'd2};

    for (int k = 1; k < 4; k++)
      if (in_window(phase, PRODUCT_B[k] - 3))
        r_address[3] <= {3'(tone_frame(phase, PRODUCT_B[k] - 3)), 2'(k)};
  end

  // the operands are loaded a cycle ahead of their window, z as it leaves its store
  // and w' before the output register of its scaling unit. Every unit's windows tile
  // the frame, so each operand register takes one of two words
  function automatic bit tiled(input int first, input int second, input int third);
    for (int p = 0; p < 12; p++)
      if (!in_window(4'(p), first) && !in_window(4'(p), second) && !in_window(4'(p), third)) return 1'b0;
    return 1'b1;
  endfunction

  if (!tiled(PRODUCT_F[1], PRODUCT_F[2], PRODUCT_F[3]) || !tiled(PRODUCT_B[3], PRODUCT_F[2], PRODUCT_F[3])
      || !tiled(PRODUCT_B[3], PRODUCT_B[2], PRODUCT_F[3]) || !tiled(PRODUCT_B[3], PRODUCT_B[2], PRODUCT_B[1]))
    $error("the windows of every product unit must tile the frame");

  // units 1 to 3 decode their flags from phase counters of their own, because synthesis
  // merges flags decoded from one counter, and one back window flag would then drive
  // the accumulators of three units
  logic [3:0] unit_phase [1:3];
  logic       take_w3 [1:3];
  logic       take_w2 [2:3];

  for (genvar u = 1; u < 4; u++) begin : g_unit_phase
    always_ff @(posedge clk) unit_phase[u] <= !rst_n || unit_phase[u] == 4'd11 ? '0 : unit_phase[u] + 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int u = 1; u < 4; u++) take_w3[u] <= in_window(unit_phase[u], PRODUCT_B[3] - 2);
    for (int u = 2; u < 4; u++) take_w2[u] <= in_window(unit_phase[u], PRODUCT_B[2] - 2);
  end

  always_ff @(posedge clk) begin
    {operand_re[0], operand_im[0]} <= z_operand[0];

    {operand_re[1], operand_im[1]} <= take_w3[1] ? {wint_next[3][0], wint_next[3][1]} : z_operand[1];

    if (take_w3[2])
      {operand_re[2], operand_im[2]} <= {wint_next[3][0], wint_next[3][1]};
    else if (take_w2[2])
      {operand_re[2], operand_im[2]} <= {wint_next[2][0], wint_next[2][1]};
    else
      {operand_re[2], operand_im[2]} <= z_operand[2];

    if (take_w3[3])
      {operand_re[3], operand_im[3]} <= {wint_next[3][0], wint_next[3][1]};
    else if (take_w2[3])
      {operand_re[3], operand_im[3]} <= {wint_next[2][0], wint_next[2][1]};
    else
      {operand_re[3], operand_im[3]} <= {wint_next[1][0], wint_next[1][1]};
  end

  for (genvar u = 0; u < 4; u++) begin : g_product
    logic [35:0] r_read;

    if (u == 0 || u == 3) begin : g_row0
      qr_ram #(.WIDTH(36), .DEPTH(32), .READ_LATENCY(2), .BLOCK(1'b1)) r_store (
        .clk, .write_enable(r0_write), .write_address(r0_write_address),
        .write_data(r0_write_data), .read_address(r_address[u]), .read_data(r_read)
      );
    end else begin : g_rows12
      qr_ram #(.WIDTH(36), .DEPTH(32), .READ_LATENCY(2), .BLOCK(1'b1)) r_store (
        .clk, .write_enable(r1_write), .write_address(r1_write_address),
        .write_data(r1_write_data), .read_address(r_address[u]), .read_data(r_read)
      );
    end

    always_ff @(posedge clk) begin
      logic signed [17:0] c_value;
      logic signed [17:0] d_value;
      c_value = r_read[35:18];
      d_value = r_read[17:0];
      product_ac[u] <= operand_re[u] * c_value;
      product_bd[u] <= operand_im[u] * d_value;
      product_ad[u] <= operand_re[u] * d_value;
      product_bc[u] <= operand_im[u] * c_value;
    end
  end

  // each product unit accumulates into its own pair of carry chains:
  //   real part a - ac - bd forward, a - ac + bd back
  //   imaginary part a - bc + ad forward, a - bc - ad back
  // with cmul_conj(z, r) = (ac + bd, bc - ad) forward and cmul(r, w) = (ac - bd, ad + bc)
  // back, z or w = a + jb and r = c + jd. The accumulator a of unit 0 is conj(H) 2^16
  // with the rounding half of requant(t, 30, 14, 18) in its empty low bits, units 1
  // and 2 start from zero in the forward windows and their results are added to
  // unit 0's a cycle later. In the back windows a is z 2^10 with the rounding half of
  // requant(u, 26, 11, 18), or the unit's own result four cycles back
  localparam int SW = 40;

  function automatic logic signed [17:0] sat18(input logic signed [SW-1:0] value);
    if (value[SW-1:17] == {(SW-17){value[SW-1]}}) return value[17:0];
    return value[SW-1] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic signed [SW-1:0] wide(input logic signed [35:0] value);
    return SW'(value);
  endfunction

  logic                 back [4];
  logic signed [SW-1:0] sum_re [4];
  logic signed [SW-1:0] sum_im [4];

  // the first chain of each unit picks its starting value itself (first or second)
  logic signed [SW-1:0] first_start_re [4];
  logic signed [SW-1:0] first_start_im [4];
  logic signed [SW-1:0] second_start_re [4];
  logic signed [SW-1:0] second_start_im [4];
  logic                 take_second [4];

  for (genvar u = 0; u < 4; u++) begin : g_sum
    logic signed [SW-1:0] partial_re, partial_im;

    select_add_subtract #(.WIDTH(SW)) first_real (
      .a_first(first_start_re[u]), .a_second(second_start_re[u]), .take_second(take_second[u]),
      .b(wide(product_ac[u])), .sum(partial_re));
    add_subtract #(.WIDTH(SW), .SUBTRACT_WHEN(1'b0)) second_real (
      .a(partial_re), .b(wide(product_bd[u])), .subtract(back[u]), .sum(sum_re[u]));
    select_add_subtract #(.WIDTH(SW)) first_imag (
      .a_first(first_start_im[u]), .a_second(second_start_im[u]), .take_second(take_second[u]),
      .b(wide(product_bc[u])), .sum(partial_im));
    add_subtract #(.WIDTH(SW)) second_imag (
      .a(partial_im), .b(wide(product_ad[u])), .subtract(back[u]), .sum(sum_im[u]));
  end

  // back starting values, z 2^10 plus the rounding half
  logic signed [SW-1:0] back_init_re [3];
  logic signed [SW-1:0] back_init_im [3];

  for (genvar j = 0; j < 3; j++) begin : g_back_init
    logic signed [14:0] high_re, high_im;

    add_subtract #(.WIDTH(15), .ADD_ONE(1'b1)) round_real (
      .a(15'($signed(z_back[j][35:22]))), .b('0), .subtract(1'b0), .sum(high_re));
    add_subtract #(.WIDTH(15), .ADD_ONE(1'b1)) round_imag (
      .a(15'($signed(z_back[j][17:4]))), .b('0), .subtract(1'b0), .sum(high_im));

    assign back_init_re[j] = SW'($signed({high_re, z_back[j][21:18]})) <<< 10;
    assign back_init_im[j] = SW'($signed({high_im, z_back[j][3:0]})) <<< 10;
  end

  // units 2 and 3 carry their partial sums over from one back window to the next
  localparam int CARRY_OVER = PRODUCT_B[2] - PRODUCT_B[3];

  if (PRODUCT_B[1] - PRODUCT_B[2] != CARRY_OVER)
    $error("the back windows of units 2 and 3 must be evenly spaced");

  logic signed [SW-1:0] carried_re [2:3];
  logic signed [SW-1:0] carried_im [2:3];

  // unit 2 starts from zero in its forward window, so its carried sum is cleared there
  logic signed [SW-1:0] early_re, early_im;

  qr_delay #(.WIDTH(2 * SW), .DEPTH(CARRY_OVER - 1)) carry_over_2 (
    .clk, .in_data({sum_re[2], sum_im[2]}), .out_data({early_re, early_im}));

  always_ff @(posedge clk)
    if (in_window(phase, PRODUCT_B[2])) begin
      carried_re[2] <= early_re;
      carried_im[2] <= early_im;
    end else begin
      carried_re[2] <= '0;
      carried_im[2] <= '0;
    end

  qr_delay #(.WIDTH(2 * SW), .DEPTH(CARRY_OVER)) carry_over_3 (
    .clk, .in_data({sum_re[3], sum_im[3]}), .out_data({carried_re[3], carried_im[3]}));

  // starting values and signs, in the cycle the products of a window arrive, with the
  // back window flags decoded a cycle ahead
  logic back_window [1:3];
  logic back_second;

  always_ff @(posedge clk) begin
    for (int u = 1; u < 4; u++) back_window[u] <= in_window(unit_phase[u], PRODUCT_B[3]);
    back_second <= in_window(unit_phase[2], PRODUCT_B[2]);
  end

  always_comb begin

    first_start_re[0] = SW'($signed({h_re, 1'b1, 15'd0}));
    first_start_im[0] = SW'($signed({h_minus_im, 1'b1, 15'd0}));
    first_start_re[1] = '0;
    first_start_im[1] = '0;
    first_start_re[2] = carried_re[2];
    first_start_im[2] = carried_im[2];
    first_start_re[3] = carried_re[3];
    first_start_im[3] = carried_im[3];

    second_start_re[0] = '0;
    second_start_im[0] = '0;
    for (int u = 1; u < 4; u++) begin
      second_start_re[u] = back_init_re[3-u];
      second_start_im[u] = back_init_im[3-u];
    end

    take_second[0] = 1'b0;
    back[0] = 1'b0;
    for (int u = 1; u < 4; u++) take_second[u] = back_window[u];
    back[1] = back_window[1];
    back[2] = back_window[2] || back_second;
    back[3] = 1'b1;
  end

  // forward numerators: unit 0 plus units 1 and 2 a cycle later, rows 1 to 3 in turn
  logic signed [SW-1:0] first_re, first_im, other1_re, other1_im, other2_re, other2_im;
  logic signed [SW-1:0] pair_re, pair_im, forward_re, forward_im;
  logic signed [17:0]   num_row [2];

  always_ff @(posedge clk) begin
    first_re <= sum_re[0];
    first_im <= sum_im[0];
    if (in_window(phase, PRODUCT_F[2] + 1) || in_window(phase, PRODUCT_F[3] + 1)) begin
      other1_re <= sum_re[1];
      other1_im <= sum_im[1];
    end else begin
      other1_re <= '0;
      other1_im <= '0;
    end
    if (in_window(phase, PRODUCT_F[3] + 1)) begin
      other2_re <= sum_re[2];
      other2_im <= sum_im[2];
    end else begin
      other2_re <= '0;
      other2_im <= '0;
    end
  end

  add_subtract #(.WIDTH(SW)) pair_real (.a(first_re), .b(other1_re), .subtract(1'b0), .sum(pair_re));
  add_subtract #(.WIDTH(SW)) pair_imag (.a(first_im), .b(other1_im), .subtract(1'b0), .sum(pair_im));
  add_subtract #(.WIDTH(SW)) forward_real (.a(pair_re), .b(other2_re), .subtract(1'b0), .sum(forward_re));
  add_subtract #(.WIDTH(SW)) forward_imag (.a(pair_im), .b(other2_im), .subtract(1'b0), .sum(forward_im));

  always_ff @(posedge clk) begin
    num_row[0] <= sat18(forward_re >>> 16);
    num_row[1] <= sat18(forward_im >>> 16);
  end

  // numerators wait for their reciprocal; rows 2 and 3 wait equally long, row 1 a cycle more
  localparam int NUM_READY [4] = '{SCALE_F[0], PRODUCT_F[1] + 3, PRODUCT_F[2] + 3, PRODUCT_F[3] + 3};
  localparam int NUM_WAIT = SCALE_F[2] - NUM_READY[2];

  if (SCALE_F[3] - NUM_READY[3] != NUM_WAIT || SCALE_F[1] - NUM_READY[1] != NUM_WAIT + 1)
    $error("the forward rows must wait for their reciprocals as the numerator delay assumes");

  // the numerators a cycle before their window, for the scaling operand registers
  logic [35:0]        num_early;
  logic [35:0]        num_late;
  logic signed [17:0] num_f_next [4][2];

  qr_delay #(.WIDTH(36), .DEPTH(NUM_WAIT - 1)) wait_recip (
    .clk, .in_data({num_row[0], num_row[1]}), .out_data(num_early));

  always_ff @(posedge clk) num_late <= num_early;

  assign num_f_next[0][0] = h0_re;
  assign num_f_next[0][1] = sat18(SW'(h0_minus_im));
  assign num_f_next[1] = '{num_late[35:18], num_late[17:0]};
  assign num_f_next[2] = '{num_early[35:18], num_early[17:0]};
  assign num_f_next[3] = '{num_early[35:18], num_early[17:0]};

  // back numerators: rows 2, 1 and 0 from units 1, 2 and 3, row 3 from z alone, each
  // unregistered into the scaling operand registers
  logic signed [17:0] num_b_next [4][2];
  logic signed [14:0] z3_quarter_re, z3_quarter_im;
  logic signed [14:0] z3_quarter_re_q, z3_quarter_im_q;

  // (z + 16) / 32 never leaves 18 bits, so it needs no saturation
  add_subtract #(.WIDTH(15), .ADD_ONE(1'b1)) z3_real (
    .a(15'(z_value[3][0] >>> 4)), .b('0), .subtract(1'b0), .sum(z3_quarter_re));
  add_subtract #(.WIDTH(15), .ADD_ONE(1'b1)) z3_imag (
    .a(15'(z_value[3][1] >>> 4)), .b('0), .subtract(1'b0), .sum(z3_quarter_im));

  always_ff @(posedge clk) begin
    z3_quarter_re_q <= z3_quarter_re;
    z3_quarter_im_q <= z3_quarter_im;
  end

  always_comb begin
    num_b_next[3][0] = 18'(z3_quarter_re_q >>> 1);
    num_b_next[3][1] = 18'(z3_quarter_im_q >>> 1);
    for (int j = 0; j < 3; j++) begin
      num_b_next[j][0] = sat18(sum_re[3-j] >>> 15);
      num_b_next[j][1] = sat18(sum_im[3-j] >>> 15);
    end
  end

  // scaling by the reciprocal: three units
  //   unit 0: F0, F1
  //   unit 1: F2, B1, B0
  //   unit 2: F3, B3, B2
  logic signed [17:0] scale_re [3];
  logic signed [17:0] scale_im [3];
  logic signed [17:0] scale_mantissa [3];
  logic [4:0]         scale_shift [3];

  // the scaling operands are loaded into registers a cycle ahead of their window, with
  // the windows decoded a cycle before that. In the first cycle of a forward window
  // the reciprocal comes straight from the divider, the only selection left in front
  // of the multiplier
  logic [3:0]         forward_ahead;
  logic [3:0]         back_ahead;
  logic               direct [3];
  logic signed [17:0] mantissa_kept [3];
  logic [4:0]         shift_kept [3];

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++) begin
      forward_ahead[i] <= in_window(phase, SCALE_F[i] - 2);
      back_ahead[i] <= in_window(phase, SCALE_B[i] - 2);
    end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) direct[k] <= 1'b0;
    for (int i = 0; i < 4; i++)
      if (phase == 4'((SCALE_F[i] - 1) % 12) && SCALE_F[i] == RECIP_IN[i] + RECIP_LATENCY)
        direct[i < 2 ? 0 : i == 2 ? 1 : 2] <= 1'b1;
  end

  // forward: z = round_shift(num m, 16 - e); back: w' and W from round_shift(num m, 17 - e)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      if (forward_ahead[i]) begin
        automatic int k = i < 2 ? 0 : i == 2 ? 1 : 2;
        scale_re[k] <= num_f_next[i][0];
        scale_im[k] <= num_f_next[i][1];
        mantissa_kept[k] <= mantissa_next[i];
        shift_kept[k] <= 5'd16 - exponent_next[i];
      end

    if (back_ahead[3]) begin
      scale_re[2] <= num_b_next[3][0];
      scale_im[2] <= num_b_next[3][1];
      mantissa_kept[2] <= mantissa_next[3];
      shift_kept[2] <= 5'd17 - exponent_next[3];
    end
    for (int i = 0; i < 3; i++)
      if (back_ahead[i]) begin
        automatic int k = i == 2 ? 2 : 1;
        scale_re[k] <= num_b_next[i][0];
        scale_im[k] <= num_b_next[i][1];
        mantissa_kept[k] <= recip_kept[22:5];
        shift_kept[k] <= 5'd17 - recip_kept[4:0];
      end
  end

  always_comb
    for (int k = 0; k < 3; k++) begin
      scale_mantissa[k] = direct[k] ? recip_mantissa : mantissa_kept[k];
      scale_shift[k] = direct[k] ? 5'd16 - recip_exponent : shift_kept[k];
    end

  logic signed [17:0] scaled18_re [3];
  logic signed [17:0] scaled18_im [3];
  logic signed [15:0] scaled16_re [3];
  logic signed [15:0] scaled16_im [3];
  logic signed [17:0] next18_re [3];
  logic signed [17:0] next18_im [3];

  for (genvar k = 0; k < 3; k++) begin : g_scale
    qr_scale real_part (
      .clk, .value(scale_re[k]), .mantissa(scale_mantissa[k]), .shift(scale_shift[k]),
      .scaled18(scaled18_re[k]), .scaled18_next(next18_re[k]), .scaled16(scaled16_re[k])
    );

    qr_scale imag_part (
      .clk, .value(scale_im[k]), .mantissa(scale_mantissa[k]), .shift(scale_shift[k]),
      .scaled18(scaled18_im[k]), .scaled18_next(next18_im[k]), .scaled16(scaled16_im[k])
    );
  end

  // results
  assign z_value[0] = '{scaled18_re[0], scaled18_im[0]};
  assign z_value[1] = '{scaled18_re[0], scaled18_im[0]};
  assign z_value[2] = '{scaled18_re[1], scaled18_im[1]};
  assign z_value[3] = '{scaled18_re[2], scaled18_im[2]};

  assign wint_next[0] = '{next18_re[1], next18_im[1]};
  assign wint_next[1] = '{next18_re[1], next18_im[1]};
  assign wint_next[2] = '{next18_re[2], next18_im[2]};
  assign wint_next[3] = '{next18_re[2], next18_im[2]};

  // the weights go to their stores a cycle before the s18 words are registered
  for (genvar i = 0; i < 4; i++) begin : g_weights
    localparam int UNIT = i < 2 ? 1 : 2;
    localparam int READY = SCALE_B[i] + 1;

    always_ff @(posedge clk) begin
      w_enable[i] <= in_window(phase, READY - 1);
      w_address[i] <= {2'(tone_frame(phase, READY - 1)), chain(phase, READY - 1)};
    end

    assign w_data[i] = {scaled16_re[UNIT], scaled16_im[UNIT]};
  end

endmodule
