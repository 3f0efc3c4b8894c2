module lm_qr_lane #(
  parameter int    SIGMA_WIDTH = 18,
  parameter string TABLE_FILE = "rtl/core/qr/qr_rotation_table.hex"
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // tone in: element 4r+s is chain r, stream s, s18.14 real in the upper half
  input  logic                   in_valid,
  input  logic [5:0]             in_index,
  input  logic [16*36-1:0]       in_h,
  input  logic [SIGMA_WIDTH-1:0] in_sigma,

  // weights out: element 4s+r is stream s, chain r, s16.10 real in the upper half
  output logic                   out_valid,
  output logic [5:0]             out_index,
  output logic [16*32-1:0]       out_w
);

  // schedule: a tone starts at phase 0 of the frame after it is taken, and the
  // boundary rotation of row r, column i starts at ENTRY + 9 r + 16 i
  localparam int FRAME = 12;
  localparam int R_BASE = 44;
  localparam int RECIP_LATENCY = 8;
  localparam int RELEASE = 123;

  // frame counters; frame_ago[k] is the frame number k frames back
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic [3:0] frame;
  logic [3:0] frame_ago [11];
  logic [7:0] cycle;

  assign frame = frame_ago[0];
  assign phase_next = !rst_n || phase == 4'(FRAME - 1) ? '0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      for (int k = 0; k < 11; k++) frame_ago[k] <= 4'(-k);
      cycle <= '0;
    end else begin
      phase <= phase_next;
      if (phase == 4'(FRAME - 1)) begin
        frame_ago[0] <= frame_ago[0] + 1'b1;
        for (int k = 1; k < 11; k++) frame_ago[k] <= frame_ago[k-1];
      end
      cycle <= cycle + 1'b1;
    end
  end

  // a tone starts at the next frame: row 0 goes to H at once, rows 1 to 3 follow
  // through one, two and three registers that hold zero unless a tone was taken,
  // so with tones at least four cycles apart only one of them is ever non-zero
  logic         take;
  logic [3:0]   take_slot;
  logic [143:0] row_wait [3][3];
  logic [3:0]   h_slot;
  logic [2:0]   h_rows;

  assign take = in_valid && rst_n;
  assign take_slot = frame + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_rows <= '0;
    end else if (take) begin
      h_slot <= take_slot;
      h_rows <= 3'd3;
    end else if (h_rows != 0) begin
      h_rows <= h_rows - 1'b1;
    end

    for (int r = 1; r < 4; r++) begin
      row_wait[r-1][0] <= take ? in_h[r*144 +: 144] : '0;
      for (int k = 1; k < r; k++) row_wait[r-1][k] <= rst_n ? row_wait[r-1][k-1] : '0;
    end
  end

  logic         h_write;
  logic [5:0]   h_write_address;
  logic [143:0] h_write_row;

  always_comb begin
    h_write = take || h_rows != 0;
    h_write_address = take ? {take_slot, 2'd0} : {h_slot, 2'(3'd4 - h_rows)};
    h_write_row = take ? in_h[4*36-1:0] : row_wait[0][0] | row_wait[1][1] | row_wait[2][2];
  end

  // H for the array: column 0 for the boundary in the cycle before its rotation
  // starts, columns 1 to 3 for the internal cells with the address held through
  // the three cycles of the row window
  logic [5:0]  boundary_address;
  logic [5:0]  cell_address;
  logic [35:0] row_data [4];
  logic [5:0]  forward_address [4];
  logic [35:0] forward_data [4];

  // decoded a cycle ahead into a register, which keeps the frame counters off the block RAM port
  always_ff @(posedge clk) begin
    boundary_address <= '0;
    for (int row = 0; row < 4; row++)
      if (phase == 4'((9 * row) % FRAME))
        boundary_address <= {frame_ago[(9 * row) / FRAME], 2'(row)};
  end

  always_ff @(posedge clk)
    for (int row = 0; row < 4; row++)
      if (phase == 4'((9 + 9 * row) % FRAME))
        cell_address <= {frame_ago[(9 + 9 * row) / FRAME], 2'(row)};

  for (genvar s = 0; s < 4; s++) begin : g_h_store
    logic [35:0] write_data;
    assign write_data = h_write_row[36 * s +: 36];

    qr_ram #(.WIDTH(36), .DEPTH(64), .READ_LATENCY(1), .BLOCK(1'b1)) row_copy (
      .clk, .write_enable(h_write), .write_address(h_write_address), .write_data,
      .read_address(s == 0 ? boundary_address : cell_address), .read_data(row_data[s])
    );

    qr_ram #(.WIDTH(36), .DEPTH(64), .READ_LATENCY(1), .BLOCK(1'b1)) forward_copy (
      .clk, .write_enable(h_write), .write_address(h_write_address), .write_data,
      .read_address(forward_address[s]), .read_data(forward_data[s])
    );
  end

  // sigma_d = round_shift(sigma, 2) by frame: seed[k] belongs to the tone that started
  // k frames back, and a tone taken in the last cycle of a frame enters the next one directly
  logic [14:0] seed_taken;
  logic [14:0] seed_pending;
  logic [14:0] seed_frame [5];

  assign seed_taken = 15'((17'(in_sigma[15:0]) + 17'd2) >> 2);

  always_ff @(posedge clk) begin
    if (take) seed_pending <= seed_taken;
    if (phase == 4'(FRAME - 1)) begin
      seed_frame[0] <= take ? seed_taken : seed_pending;
      for (int k = 1; k < 5; k++) seed_frame[k] <= seed_frame[k-1];
    end
  end

  // column and row of the boundary rotation that starts at each phase
  localparam int COLUMN_AT [12] = '{1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2, 0};
  localparam int ROW_AT [12] = '{2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1};

  // column coefficients, cells and the delay lines between columns
  logic [2:0]         step [3];
  logic               next_row_first [3];
  logic signed [17:0] coefficient [3];
  logic signed [17:0] r_re [3][4], r_im [3][4];
  logic signed [17:0] v_re [3][4], v_im [3][4];
  logic signed [17:0] cell_re [3][4], cell_im [3][4];

  logic signed [17:0] rotation_c, rotation_s_re, rotation_s_im, rotation_d;

  for (genvar i = 0; i < 3; i++) begin : g_column
    // row windows of column i start at phases 2 + i modulo 3. Each column steps a one-hot
    // ring of its own, set by the reset to the step of phase 0, because a step decoded
    // from the phase counter reached every accumulator of the array through a modulo
    localparam logic [2:0] STEP_AT_RESET = 3'(1 << ((4 - i) % 3));

    always_ff @(posedge clk) begin
      step[i] <= !rst_n ? STEP_AT_RESET : {step[i][1:0], step[i][2]};
      next_row_first[i] <= phase_next == 4'((10 + 4 * i) % FRAME);
    end

    // c, Re s and Im s on the column's bus in the three steps, one register before the cells
    logic signed [17:0] s_re_hold, s_im_hold;

    always_ff @(posedge clk) begin
      if (step[i][0]) begin
        s_re_hold <= rotation_s_re;
        s_im_hold <= rotation_s_im;
      end
      coefficient[i] <= step[i][0] ? rotation_c : step[i][1] ? s_re_hold : s_im_hold;
    end

    for (genvar j = i + 1; j < 4; j++) begin : g_cell
      if (i == 0) begin : g_from_h
        assign cell_re[i][j] = row_data[j][35:18];
        assign cell_im[i][j] = row_data[j][17:0];
      end

      qr_rotate_cell rotate (
        .clk, .step(step[i]), .next_row_first(next_row_first[i]), .coefficient(coefficient[i]),
        .in_re(cell_re[i][j]), .in_im(cell_im[i][j]),
        .out_r_re(r_re[i][j]), .out_r_im(r_im[i][j]), .out_v_re(v_re[i][j]), .out_v_im(v_im[i][j])
      );

      // v_j for column i + 1 after the boundary of that column, four words shifted
      // every three cycles
      if (j > i + 1) begin : g_delay
        logic signed [17:0] line_re [4], line_im [4];

        always_ff @(posedge clk)
          if (step[i][0]) begin
            line_re[0] <= v_re[i][j];
            line_im[0] <= v_im[i][j];
            for (int k = 1; k < 4; k++) begin
              line_re[k] <= line_re[k-1];
              line_im[k] <= line_im[k-1];
            end
          end

        assign cell_re[i+1][j] = line_re[3];
        assign cell_im[i+1][j] = line_im[3];
      end
    end
  end

  // boundary pipeline of columns 0 to 2; row 0 of a column starts from sigma_d
  logic signed [17:0] boundary_diagonal, boundary_re, boundary_im;
  logic [14:0]        seed;

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      if (phase_next == 4'((2 + 16 * i) % FRAME)) seed <= seed_frame[(2 + 16 * i) / FRAME];

  always_comb begin
    boundary_diagonal = ROW_AT[phase] == 0 ? 18'(seed) : rotation_d;
    unique case (COLUMN_AT[phase])
      0: {boundary_re, boundary_im} = row_data[0];
      1: {boundary_re, boundary_im} = {v_re[0][1], v_im[0][1]};
      default: {boundary_re, boundary_im} = {v_re[1][2], v_im[1][2]};
    endcase
  end

  qr_boundary #(.TABLE_FILE(TABLE_FILE)) boundary (
    .clk, .in_diagonal(boundary_diagonal), .in_re(boundary_re), .in_im(boundary_im),
    .out_c(rotation_c), .out_s_re(rotation_s_re), .out_s_im(rotation_s_im), .out_d(rotation_d)
  );

  // column 3
  logic signed [17:0] last_diagonal;

  qr_last_diagonal last (
    .clk, .rst_n, .phase, .seed(seed_frame[4]), .in_re(v_re[2][3]), .in_im(v_im[2][3]),
    .out_diagonal(last_diagonal)
  );

  // R for the substitutions, each word held for one frame from the cycle it is final
  logic signed [17:0] r_diagonal [4];
  logic signed [17:0] r_upper_re [6];
  logic signed [17:0] r_upper_im [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (phase == 4'((38 + 16 * i) % FRAME)) r_diagonal[i] <= rotation_d;
      for (int j = i + 1; j < 4; j++)
        if (phase == 4'((R_BASE + 16 * i) % FRAME)) begin
          r_upper_re[i == 0 ? j - 1 : i + j] <= r_re[i][j];
          r_upper_im[i == 0 ? j - 1 : i + j] <= r_im[i][j];
        end
    end
    if (phase == 4'(91 % FRAME)) r_diagonal[3] <= last_diagonal;
  end

  // substitutions
  logic        w_enable [4];
  logic [3:0]  w_address [4];
  logic [31:0] w_data [4];

  qr_substitute #(.R_BASE(R_BASE), .RECIP_LATENCY(RECIP_LATENCY)) substitute (
    .clk, .rst_n, .frame_ago, .r_diagonal, .r_upper_re, .r_upper_im,
    .h_address(forward_address), .h_data(forward_data), .w_enable, .w_address, .w_data
  );

  // weights wait in four stores, one per stream, until their release
  logic [3:0]  release_address;
  logic [31:0] w_read [4];

  for (genvar s = 0; s < 4; s++) begin : g_w_store
    qr_ram #(.WIDTH(32), .DEPTH(16), .READ_LATENCY(1), .BLOCK(1'b1)) w_store (
      .clk, .write_enable(w_enable[s]), .write_address(w_address[s]), .write_data(w_data[s]),
      .read_address(release_address), .read_data(w_read[s])
    );
  end

  // release queue: a tone taken at phase p leaves RELEASE cycles after its start,
  // 12 - p cycles after it was taken
  logic [15:0] queue_word [16];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [15:0] head;
  logic [7:0]  until_release;
  logic        head_due;

  logic [15:0] queue_entry;

  assign queue_entry = {cycle + 8'(FRAME + RELEASE) - 8'(phase), take_slot[1:0], in_index};

  always_ff @(posedge clk)
    if (take) queue_word[queue_write] <= queue_entry;

  // the head is taken from a register; for one cycle after a pop it still shows
  // the tone just released, whose release time has passed and so is never due.
  // A tone taken into the slot under the head goes to the head directly, because
  // the slot still holds an old entry whose stale release time can look due.
  // The weight stores are read a cycle ahead of each column
  always_ff @(posedge clk) head <= take && queue_write == queue_read ? queue_entry : queue_word[queue_read];
  assign until_release = head[15:8] - cycle;
  assign head_due = queue_count != 0 && until_release >= 8'd1 && until_release <= 8'd4;
  assign release_address = {head[7:6], 2'(3'd5 - until_release[2:0])};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_due && until_release == 8'd1;
      if (take) queue_write <= queue_write + 1'b1;
      if (head_due && until_release == 8'd1) queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 5'(take) - 5'(head_due && until_release == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      if (head_due && until_release == 8'(4 - c))
        for (int s = 0; s < 4; s++) out_w[32 * (4 * s + c) +: 32] <= w_read[s];
    if (head_due && until_release == 8'd1) out_index <= head[5:0];
  end

endmodule
