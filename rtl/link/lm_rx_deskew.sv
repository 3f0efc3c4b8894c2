module lm_rx_deskew
  import lm_link_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] lane_locked,
  input  logic [LANES-1:0] lane_valid,
  input  lane_word_t       lane_word [LANES],

  output logic             aligned,
  output logic             fault,
  output logic             column_valid,
  output lane_word_t       column [LANES]
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  typedef enum logic [1:0] {WAIT, ALIGN, RUN} state_t;

  state_t                 state;
  lane_word_t             read_word [LANES];
  logic [LANES-1:0]       read_first;
  logic [POINTER_WIDTH:0] write_pointer [LANES];
  logic [POINTER_WIDTH:0] read_pointer [LANES];
  logic [LANES-1:0]       full;
  logic [LANES-1:0]       pop;
  logic                   flush;

  always_comb
    for (int l = 0; l < LANES; l++)
      full[l] = write_pointer[l] == {~read_pointer[l][POINTER_WIDTH], read_pointer[l][POINTER_WIDTH-1:0]};

  // heads and flags are registered, so a decision is taken only in a cycle that follows no pop
  logic [LANES-1:0] head_empty;
  logic [LANES-1:0] head_first;
  lane_word_t       head [LANES];
  logic             settled;

  // the column-wide flags are registered beside the heads
  logic [LANES-1:0] empty_now;
  logic             heads_full;
  logic             heads_any_first;
  logic             heads_all_first;
  logic             heads_to_drop;
  logic             skew_overflow;

  always_comb
    for (int l = 0; l < LANES; l++)
      empty_now[l] = write_pointer[l] == read_pointer[l];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_empty      <= '1;
      head_first      <= '0;
      heads_full      <= 1'b0;
      heads_any_first <= 1'b0;
      heads_all_first <= 1'b0;
      heads_to_drop   <= 1'b0;
      skew_overflow   <= 1'b0;
      for (int l = 0; l < LANES; l++)
        head[l] <= '0;
    end else begin
      head_empty      <= empty_now;
      head_first      <= read_first;
      heads_full      <= empty_now == '0;
      heads_any_first <= read_first != '0;
      heads_all_first <= read_first == '1;
      heads_to_drop   <= (~empty_now & ~read_first) != '0;
      skew_overflow   <= (full & lane_valid) != '0;
      for (int l = 0; l < LANES; l++)
        head[l] <= read_word[l];
    end

  logic column_ready;
  logic column_mismatch;

  assign column_ready    = settled && heads_full;
  assign column_mismatch = heads_any_first && !heads_all_first;

  logic column_pop;
  logic any_pop;

  assign column_pop = state == RUN && column_ready && !column_mismatch;
  assign any_pop    = (settled && state == ALIGN && heads_to_drop) || column_pop;

  always_comb begin
    pop = '0;
    if (flush)
      pop = '0;
    else if (settled && state == ALIGN)
      pop = ~head_empty & ~head_first;
    else if (column_pop)
      pop = '1;
  end

  // flush, a cycle after its cause
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flush <= 1'b1;
    else
      flush <= state == WAIT || skew_overflow || (state == RUN && column_ready && column_mismatch);

  // per-lane buffers
  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    lane_word_t storage [DEPTH];
    lane_word_t read_one;

    always_ff @(posedge clk)
      if (lane_valid[l] && !full[l])
        storage[write_pointer[l][POINTER_WIDTH-1:0]] <= lane_word[l];

    assign read_one      = storage[read_pointer[l][POINTER_WIDTH-1:0]];
    assign read_word[l]  = read_one;
    assign read_first[l] = read_one.first;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settled <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        write_pointer[l] <= '0;
        read_pointer[l]  <= '0;
      end
    end else begin
      settled <= !any_pop && !flush;
      for (int l = 0; l < LANES; l++) begin
        if (flush) begin
          write_pointer[l] <= '0;
          read_pointer[l]  <= '0;
        end else begin
          if (lane_valid[l] && !full[l])
            write_pointer[l] <= write_pointer[l] + 1'b1;
          if (pop[l])
            read_pointer[l] <= read_pointer[l] + 1'b1;
        end
      end
    end

  logic all_locked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= WAIT;
      fault      <= 1'b0;
      all_locked <= 1'b0;
    end else begin
      fault      <= 1'b0;
      all_locked <= lane_locked == '1;
      if (!all_locked)
        state <= WAIT;
      else
        case (state)
          WAIT:
            state <= ALIGN;
          ALIGN:
            if (skew_overflow)
              fault <= 1'b1;
            else if (settled && heads_all_first && heads_full)
              state <= RUN;
          RUN:
            if (skew_overflow || (column_ready && column_mismatch)) begin
              fault <= 1'b1;
              state <= ALIGN;
            end
          default:
            state <= WAIT;
        endcase
    end

  assign aligned = state == RUN;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_valid <= 1'b0;
      for (int l = 0; l < LANES; l++)
        column[l] <= '0;
    end else begin
      column_valid <= state == RUN && column_ready && !column_mismatch && !skew_overflow;
      if (state == RUN && column_ready)
        for (int l = 0; l < LANES; l++)
          column[l] <= head[l];
    end

endmodule
