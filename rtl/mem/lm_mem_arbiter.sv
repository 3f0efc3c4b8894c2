module lm_mem_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             store_ready,

  input  logic [3:0]       cmd_valid,
  output logic [3:0]       cmd_ready,
  input  logic [3:0]       cmd_write,
  input  logic [3:0][22:0] cmd_addr,
  input  logic [3:0][3:0]  cmd_bursts,

  output logic [3:0]       wr_ready,
  input  logic [3:0][63:0] wr_data,

  output logic [3:0]       rd_valid,
  output logic [63:0]      rd_data,

  output logic             burst_valid,
  input  logic             burst_ready,
  output logic             burst_write,
  output logic [19:0]      burst_addr,
  output logic [1:0]       burst_tag,

  input  logic             ctrl_wr_pull,
  input  logic [1:0]       ctrl_wr_tag,
  input  logic             ctrl_wr_pull_next,
  input  logic [1:0]       ctrl_wr_tag_next,
  output logic [63:0]      ctrl_wr_data,

  input  logic             ctrl_rd_valid,
  input  logic [1:0]       ctrl_rd_tag,
  input  logic [63:0]      ctrl_rd_data
);

  // A granted port is blocked until every port that was requesting at its grant has
  // been granted once, so a waiting port sees at most one grant to each other port.
  logic [3:0][3:0] blocked;
  logic [3:0] eligible;
  logic [3:0] pick;
  logic [1:0] granted_port;
  logic [22:0] granted_addr;

  logic slot_valid;
  logic slot_write;
  logic [19:0] slot_addr;
  logic [3:0] slot_bursts;
  logic [1:0] slot_tag;

  logic [3:0] burst_left;
  logic burst_take;

  always_comb begin
    for (int p = 0; p < 4; p++) eligible[p] = cmd_valid[p] && !(|(blocked[p] & cmd_valid));
    if (eligible[0]) pick = 4'b0001;
    else if (eligible[1]) pick = 4'b0010;
    else if (eligible[2]) pick = 4'b0100;
    else if (eligible[3]) pick = 4'b1000;
    else pick = 4'b0000;
    case (cmd_ready)
      4'b0010: granted_port = 2'd1;
      4'b0100: granted_port = 2'd2;
      4'b1000: granted_port = 2'd3;
      default: granted_port = 2'd0;
    endcase
    granted_addr = cmd_addr[granted_port];
  end

  // grant, then capture the command into the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= '0;
      blocked <= '0;
      slot_valid <= 1'b0;
    end else begin
      cmd_ready <= '0;
      if (store_ready && !slot_valid && cmd_ready == 0) cmd_ready <= pick;
      if (cmd_ready != 0) begin
        slot_valid <= 1'b1;
        for (int p = 0; p < 4; p++)
          blocked[p] <= cmd_ready[p] ? (cmd_valid & ~cmd_ready) : (blocked[p] & ~cmd_ready);
      end else if (slot_valid && (!burst_valid || (burst_take && burst_left == 0))) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready != 0) begin
      slot_write <= cmd_write[granted_port];
      slot_addr <= 20'(granted_addr >> 3);
      slot_bursts <= cmd_bursts[granted_port];
      slot_tag <= granted_port;
    end
  end

  // burst sequencer
  assign burst_take = burst_valid && burst_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) burst_valid <= 1'b0;
    else if (burst_take && burst_left == 0 && !slot_valid) burst_valid <= 1'b0;
    else if (!burst_valid && slot_valid) burst_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (burst_take && burst_left != 0) begin
      burst_addr <= burst_addr + 1'b1;
      burst_left <= burst_left - 1'b1;
    end else if ((burst_take || !burst_valid) && slot_valid) begin
      burst_write <= slot_write;
      burst_addr <= slot_addr;
      burst_tag <= slot_tag;
      burst_left <= slot_bursts - 1'b1;
    end
  end

  // write data goes straight from the port to the controllers' pin registers
  // wr_ready is formed from the controller's next pull and tag, so it is a register that shows the
  // pull of this cycle, and the writers act on it without the route back from the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) wr_ready <= '0;
    else wr_ready <= ctrl_wr_pull_next ? (4'b0001 << ctrl_wr_tag_next) : 4'b0000;
  end

  assign ctrl_wr_data = wr_data[ctrl_wr_tag];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    assert (wr_ready == (ctrl_wr_pull ? (4'b0001 << ctrl_wr_tag) : 4'b0000))
      else $error("lm_mem_arbiter: registered wr_ready differs from the controller's pull");
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rd_valid <= '0;
    else rd_valid <= ctrl_rd_valid ? (4'b0001 << ctrl_rd_tag) : 4'b0000;
  end

  always_ff @(posedge clk) rd_data <= ctrl_rd_data;

endmodule
