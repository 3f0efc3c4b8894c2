module lm_sdram_ctrl #(
  parameter int CLOCK_PS = 8000,
  parameter int CAS_LATENCY = 3,
  parameter int CAPTURE_LATENCY = CAS_LATENCY + 3,
  parameter int TURNAROUND = 1,
  parameter int T_RCD_PS = 18000,
  parameter int T_RP_PS = 18000,
  parameter int T_RAS_PS = 42000,
  parameter int T_RC_PS = 60000,
  parameter int T_RRD_PS = 12000,
  parameter int T_WR_CLOCKS = 2,
  parameter int T_RFC_PS = 70000,
  parameter int T_MRD_CLOCKS = 2,
  parameter int T_REFI_PS = 7812500,
  parameter int POWER_UP_PS = 200000000,
  parameter int INIT_REFRESHES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic        burst_write,
  input  logic [19:0] burst_addr,
  input  logic [1:0]  burst_tag,

  output logic        wr_pull,
  output logic [1:0]  wr_tag,
  output logic        wr_pull_next,
  output logic [1:0]  wr_tag_next,
  input  logic [31:0] wr_data,

  output logic        rd_valid,
  output logic [1:0]  rd_tag,
  output logic [31:0] rd_data,

  output logic        init_done,

  output logic [3:0]  sdram_cmd,
  output logic [11:0] sdram_addr,
  output logic [1:0]  sdram_ba,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  function automatic int clocks(input int ps);
    return (ps + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // derived cycle counts
  localparam int BURST = 8;
  localparam int T_RCD = clocks(T_RCD_PS);
  localparam int T_RP = clocks(T_RP_PS);
  localparam int T_RAS = clocks(T_RAS_PS);
  localparam int T_RC = clocks(T_RC_PS);
  localparam int T_RRD = clocks(T_RRD_PS);
  localparam int T_RFC = clocks(T_RFC_PS);
  localparam int POWER_UP = clocks(POWER_UP_PS);

  localparam int WRITE_CYCLE = larger(T_RC, larger(T_RCD + BURST - 1 + T_WR_CLOCKS + T_RP,
                                                   T_RAS + T_RP));
  localparam int READ_CYCLE = larger(T_RC, larger(T_RCD + BURST + T_RP, T_RAS + T_RP));
  localparam int BANK_CYCLE = larger(WRITE_CYCLE, READ_CYCLE);
  localparam int ACT_GAP = larger(BURST, T_RRD);
  localparam int TURN_GAP = larger(ACT_GAP, CAS_LATENCY + BURST + TURNAROUND);

  // The refresh timer restarts at every REF. Activates stop when it expires and the
  // REF waits at most one bank cycle for the last burst's auto precharge, so the
  // interval is cut by that much to keep every gap within tREFI.
  localparam int REFRESH_INTERVAL = T_REFI_PS / CLOCK_PS - BANK_CYCLE - 1;

  localparam int HOLD = larger(T_RFC, larger(T_RP, T_MRD_CLOCKS));
  localparam int HOLD_BITS = $clog2(HOLD + 1);
  localparam int BANK_BITS = $clog2(BANK_CYCLE + 1);
  localparam int GAP_BITS = $clog2(TURN_GAP + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL + 1);
  localparam int POWER_BITS = $clog2(POWER_UP + 1);
  localparam int READ_LINE = CAPTURE_LATENCY + 1;

  localparam logic [11:0] MODE_WORD = {2'b00, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b011};

  // cs_n ras_n cas_n we_n
  localparam logic [3:0] CMD_INHIBIT = 4'b1111;
  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  if (ACT_GAP <= T_RCD) begin : g_rcd_check
    $error("tRCD must be shorter than a burst");
  end

  if (REFRESH_INTERVAL <= 0) begin : g_refresh_check
    $error("refresh interval too short");
  end

  typedef enum logic [2:0] {
    S_POWER,
    S_PRECHARGE,
    S_REFRESH,
    S_MODE,
    S_RUN
  } state_t;

  state_t state;
  logic [POWER_BITS-1:0] power_timer;
  logic [3:0] init_refresh_count;

  logic [HOLD_BITS-1:0] hold_timer;
  logic hold_clear;

  logic [REFRESH_BITS-1:0] refresh_timer;
  logic refresh_due;

  logic [3:0][BANK_BITS-1:0] bank_timer;
  logic [3:0] bank_idle;

  logic [GAP_BITS-1:0] since_act;
  logic gap_ok;
  logic turn_ok;
  logic last_read;

  logic [T_RCD-1:0] col_line;
  logic col_write;
  logic [1:0] col_bank;
  logic [5:0] col_high;
  logic [1:0] col_tag;
  logic col_fire;

  logic [3:0] stage_cmd;
  logic [11:0] stage_addr;
  logic [1:0] stage_ba;

  logic [3:0] pull_left;
  logic [READ_LINE-1:0] read_line;
  logic [READ_LINE-1:0][1:0] read_line_tag;
  logic [3:0] read_left;
  logic [31:0] dq_in_q;

  // scheduling decisions
  logic [1:0] request_bank;
  logic running;
  logic act_issue;
  logic ref_issue;
  logic init_precharge;
  logic init_refresh;
  logic init_mode;

  assign request_bank = burst_addr[1:0];
  assign running = (state == S_RUN);
  assign col_fire = col_line[T_RCD-1];

  assign burst_ready = running && hold_clear && !refresh_due && bank_idle[request_bank] &&
                       gap_ok && (!burst_write || !last_read || turn_ok);
  assign act_issue = burst_valid && burst_ready;
  assign ref_issue = running && refresh_due && hold_clear && (&bank_idle);

  assign init_precharge = (state == S_PRECHARGE) && hold_clear;
  assign init_refresh = (state == S_REFRESH) && hold_clear;
  assign init_mode = (state == S_MODE) && hold_clear;

  // init sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_POWER;
      power_timer <= POWER_BITS'(POWER_UP - 1);
      init_refresh_count <= '0;
      init_done <= 1'b0;
    end else begin
      case (state)
        S_POWER: begin
          if (power_timer == 0) state <= S_PRECHARGE;
          else power_timer <= power_timer - 1'b1;
        end
        S_PRECHARGE: if (init_precharge) state <= S_REFRESH;
        S_REFRESH: begin
          if (init_refresh) begin
            init_refresh_count <= init_refresh_count + 1'b1;
            if (init_refresh_count == 4'(INIT_REFRESHES - 1)) state <= S_MODE;
          end
        end
        S_MODE: if (init_mode) state <= S_RUN;
        default: ;
      endcase
      init_done <= running;
    end
  end

  // command hold after PRE, REF and MRS
  always_ff @(posedge clk or negedge rst_n) begin
    logic [HOLD_BITS-1:0] hold_next;
    if (!rst_n) begin
      hold_timer <= '0;
      hold_clear <= 1'b1;
    end else begin
      if (init_precharge) hold_next = HOLD_BITS'(T_RP - 1);
      else if (init_refresh || ref_issue) hold_next = HOLD_BITS'(T_RFC - 1);
      else if (init_mode) hold_next = HOLD_BITS'(T_MRD_CLOCKS - 1);
      else if (hold_timer != 0) hold_next = hold_timer - 1'b1;
      else hold_next = '0;
      hold_timer <= hold_next;
      hold_clear <= (hold_next == 0);
    end
  end

  // refresh interval
  always_ff @(posedge clk or negedge rst_n) begin
    logic [REFRESH_BITS-1:0] refresh_next;
    if (!rst_n) begin
      refresh_timer <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      refresh_due <= 1'b0;
    end else begin
      if (init_refresh || ref_issue) refresh_next = REFRESH_BITS'(REFRESH_INTERVAL - 1);
      else if (refresh_timer != 0) refresh_next = refresh_timer - 1'b1;
      else refresh_next = '0;
      refresh_timer <= refresh_next;
      refresh_due <= (refresh_next == 0);
    end
  end

  // bank recovery, from activate to the end of the auto precharge
  always_ff @(posedge clk or negedge rst_n) begin
    logic [BANK_BITS-1:0] bank_next;
    if (!rst_n) begin
      bank_timer <= '0;
      bank_idle <= '1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (act_issue && request_bank == 2'(b))
          bank_next = burst_write ? BANK_BITS'(WRITE_CYCLE - 1) : BANK_BITS'(READ_CYCLE - 1);
        else if (bank_timer[b] != 0) bank_next = bank_timer[b] - 1'b1;
        else bank_next = '0;
        bank_timer[b] <= bank_next;
        bank_idle[b] <= (bank_next == 0);
      end
    end
  end

  // activate spacing and read to write turnaround
  always_ff @(posedge clk or negedge rst_n) begin
    logic [GAP_BITS-1:0] since_next;
    if (!rst_n) begin
      since_act <= GAP_BITS'(TURN_GAP);
      gap_ok <= 1'b1;
      turn_ok <= 1'b1;
      last_read <= 1'b0;
    end else begin
      if (act_issue) since_next = GAP_BITS'(1);
      else if (since_act != GAP_BITS'(TURN_GAP)) since_next = since_act + 1'b1;
      else since_next = since_act;
      since_act <= since_next;
      gap_ok <= (since_next >= GAP_BITS'(ACT_GAP));
      turn_ok <= (since_next >= GAP_BITS'(TURN_GAP));
      if (act_issue) last_read <= !burst_write;
    end
  end

  // column command follows its activate after tRCD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) col_line <= '0;
    else col_line <= T_RCD'({col_line, act_issue});
  end

  always_ff @(posedge clk) begin
    if (act_issue) begin
      col_write <= burst_write;
      col_bank <= request_bank;
      col_high <= burst_addr[7:2];
      col_tag <= burst_tag;
    end
  end

  // command stage, then the pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_cmd <= CMD_INHIBIT;
      stage_addr <= '0;
      stage_ba <= '0;
      sdram_cmd <= CMD_INHIBIT;
      sdram_addr <= '0;
      sdram_ba <= '0;
    end else begin
      stage_cmd <= (state == S_POWER) ? CMD_INHIBIT : CMD_NOP;
      stage_addr <= '0;
      stage_ba <= '0;
      if (init_precharge) begin
        stage_cmd <= CMD_PRECHARGE;
        stage_addr <= 12'h400;
      end else if (init_refresh || ref_issue) begin
        stage_cmd <= CMD_REFRESH;
      end else if (init_mode) begin
        stage_cmd <= CMD_MODE;
        stage_addr <= MODE_WORD;
      end else if (col_fire) begin
        // a10 set for auto precharge
        stage_cmd <= col_write ? CMD_WRITE : CMD_READ;
        stage_addr <= {2'b01, 1'b0, col_high, 3'b000};
        stage_ba <= col_bank;
      end else if (act_issue) begin
        stage_cmd <= CMD_ACTIVE;
        stage_addr <= burst_addr[19:8];
        stage_ba <= request_bank;
      end
      sdram_cmd <= stage_cmd;
      sdram_addr <= stage_addr;
      sdram_ba <= stage_ba;
    end
  end

  // write data, pulled one cycle ahead of the pin register
  assign wr_pull_next = (col_fire && col_write) || (pull_left > 1);
  assign wr_tag_next = col_fire && col_write ? col_tag : wr_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_left <= '0;
      wr_pull <= 1'b0;
      sdram_dq_oe <= 1'b0;
    end else begin
      if (col_fire && col_write) pull_left <= 4'(BURST);
      else if (pull_left != 0) pull_left <= pull_left - 1'b1;
      wr_pull <= wr_pull_next;
      sdram_dq_oe <= wr_pull;
    end
  end

  always_ff @(posedge clk) begin
    wr_tag <= wr_tag_next;
    if (wr_pull) sdram_dq_out <= wr_data;
  end

  // read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
      read_left <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_line <= {read_line[READ_LINE-2:0], col_fire && !col_write};
      if (read_line[READ_LINE-1]) read_left <= 4'(BURST);
      else if (read_left != 0) read_left <= read_left - 1'b1;
      rd_valid <= read_line[READ_LINE-1] || (read_left > 1);
    end
  end

  always_ff @(posedge clk) begin
    dq_in_q <= sdram_dq_in;
    read_line_tag <= {read_line_tag[READ_LINE-2:0], col_tag};
    if (read_line[READ_LINE-1]) rd_tag <= read_line_tag[READ_LINE-1];
  end

  assign rd_data = dq_in_q;

endmodule
