module lm_host_usb_fifo (
  input  logic       clk,
  input  logic       rst_n,

  // fifo chip, through the input and output registers of the i/o cells
  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  output logic       data_oe,
  input  logic       rxf_n,
  input  logic       txe_n,
  output logic       rd_n,
  output logic       wr_n,
  output logic       oe_n,
  output logic       siwu_n,

  // bytes from the host
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  // bytes to the host; tx_end marks the last byte of a reply, after which the chip is told to send
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_end,

  // a byte taken by the chip after an earlier one was refused
  output logic       order_error
);

  // Every strobe reaches the chip one cycle after it leaves this logic, and
  // every chip output arrives one cycle after the chip's edge, so the outcome
  // of a strobe is seen here two cycles after it was driven. The delayed
  // copies below line each strobe up with the flags that judge it.
  logic rd_late1, rd_late2, wr_late1, wr_late2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_late1 <= 1'b1;
      rd_late2 <= 1'b1;
      wr_late1 <= 1'b1;
      wr_late2 <= 1'b1;
    end else begin
      rd_late1 <= rd_n;
      rd_late2 <= rd_late1;
      wr_late1 <= wr_n;
      wr_late2 <= wr_late1;
    end

  // receive buffer, four bytes
  logic [7:0] rx_store [4];
  logic [2:0] rx_write, rx_read;
  logic       received;
  logic [2:0] rx_used, rx_reserved;

  assign received = !rd_late2 && !rxf_n;
  assign rx_used = rx_write - rx_read;
  assign rx_reserved = rx_used + 3'(!rd_n) + 3'(!rd_late1) + 3'(!rd_late2);
  assign rx_data = rx_store[rx_read[1:0]];

  always_ff @(posedge clk)
    if (received)
      rx_store[rx_write[1:0]] <= data_in;

  // rx_valid is formed from the next pointers, so the protocol sees a register
  logic [2:0] rx_write_next, rx_read_next;
  assign rx_write_next = rx_write + 3'(received);
  assign rx_read_next = rx_read + 3'(rx_valid && rx_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_write <= '0;
      rx_read <= '0;
      rx_valid <= 1'b0;
    end else begin
      rx_write <= rx_write_next;
      rx_read <= rx_read_next;
      rx_valid <= rx_write_next != rx_read_next;
    end

  // transmit buffer, four bytes
  // Bytes from sent to filled are held until the chip's answer is seen. A
  // refused byte sends everything from it again, once the strobes that
  // followed it have been judged as well.
  logic [7:0] tx_store [4];
  logic [3:0] tx_last;
  logic [2:0] tx_fill, tx_sent, tx_launch;
  logic [1:0] discard;
  logic       accepted, refused, launch, pending_end;

  assign accepted = !wr_late2 && !txe_n && discard == '0;
  assign refused = !wr_late2 && txe_n && discard == '0;

  // tx_ready likewise comes from the next pointers
  logic [2:0] tx_fill_next, tx_sent_next;
  assign tx_fill_next = tx_fill + 3'(tx_valid && tx_ready);
  assign tx_sent_next = tx_sent + 3'(accepted);

  always_ff @(posedge clk)
    if (tx_valid && tx_ready) begin
      tx_store[tx_fill[1:0]] <= tx_data;
      tx_last[tx_fill[1:0]] <= tx_end;
    end

  // bus direction
  typedef enum logic [1:0] {BUS_IDLE, BUS_READ, BUS_WRITE, BUS_TURN} bus_state_t;
  bus_state_t bus_state;
  logic [1:0] turn_count;
  logic       reading_open;
  logic       tx_waiting, tx_settled;

  assign tx_waiting = tx_fill != tx_sent;
  assign tx_settled = wr_n && wr_late1 && wr_late2 && discard == '0;
  assign launch = bus_state == BUS_WRITE && tx_launch != tx_fill && !txe_n && discard == '0 && !refused;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      turn_count <= '0;
      reading_open <= 1'b0;
      rd_n <= 1'b1;
      oe_n <= 1'b1;
      wr_n <= 1'b1;
      data_oe <= 1'b0;
      data_out <= '0;
      siwu_n <= 1'b1;
      tx_fill <= '0;
      tx_sent <= '0;
      tx_ready <= 1'b1;
      tx_launch <= '0;
      discard <= '0;
      pending_end <= 1'b0;
      order_error <= 1'b0;
    end else begin
      siwu_n <= 1'b1;
      order_error <= 1'b0;
      tx_fill <= tx_fill_next;
      tx_sent <= tx_sent_next;
      tx_ready <= tx_fill_next - tx_sent_next != 3'd4;

      // outcome of the strobe driven two cycles ago
      if (discard != '0) begin
        discard <= discard - 1'b1;
        if (!wr_late2 && !txe_n) order_error <= 1'b1;
      end
      if (accepted && tx_last[tx_sent[1:0]]) pending_end <= 1'b1;
      if (refused) begin
        tx_launch <= tx_sent;
        discard <= 2'(!wr_late1) + 2'(!wr_n);
      end

      wr_n <= 1'b1;
      rd_n <= 1'b1;
      case (bus_state)
        BUS_IDLE:
          if (tx_waiting && !txe_n) begin
            data_oe <= 1'b1;
            bus_state <= BUS_WRITE;
          end else if (!rxf_n && rx_reserved < 3'd4) begin
            oe_n <= 1'b0;
            reading_open <= 1'b0;
            bus_state <= BUS_READ;
          end
        BUS_READ: begin
          // OE# leads RD# by one cycle
          reading_open <= 1'b1;
          if (reading_open && !rxf_n && rx_reserved < 3'd4 && !tx_waiting)
            rd_n <= 1'b0;
          else if (reading_open && (rxf_n || tx_waiting)) begin
            oe_n <= 1'b1;
            turn_count <= 2'd2;
            bus_state <= BUS_TURN;
          end
        end
        BUS_WRITE:
          if (launch) begin
            wr_n <= 1'b0;
            data_out <= tx_store[tx_launch[1:0]];
            tx_launch <= tx_launch + 1'b1;
          end else if (!tx_waiting && tx_settled) begin
            data_oe <= 1'b0;
            turn_count <= 2'd1;
            bus_state <= BUS_TURN;
          end
        default:
          if (turn_count == '0)
            bus_state <= BUS_IDLE;
          else
            turn_count <= turn_count - 1'b1;
      endcase

      // send immediate once the last byte of a reply has been taken
      if (pending_end && !tx_waiting && tx_settled && wr_n) begin
        siwu_n <= 1'b0;
        pending_end <= 1'b0;
      end
    end

endmodule
