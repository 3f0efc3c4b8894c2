module lm_host_protocol #(
  parameter int BLOCK_TIMEOUT = 8192
) (
  input  logic        clk,
  input  logic        rst_n,

  // bytes from and to the host
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_end,
  input  logic        order_error,

  // register access to the core, mem and tx domains, source halves of lm_req_ack
  output logic [2:0]  access_start,
  output logic [63:0] access_request,
  input  logic [2:0]  access_idle,
  input  logic [2:0]  access_done,
  input  logic [1:0]  access_status [3],
  input  logic [31:0] access_response [3],
  input  logic [2:0]  access_in_reset,

  // trace block words from mem, each with the tag of its block
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [67:0] block_data,
  input  logic        block_flush
);

  localparam logic [7:0] OP_READ = 8'h52;
  localparam logic [7:0] OP_WRITE = 8'h57;
  localparam logic [7:0] OP_BLOCK = 8'h42;
  localparam logic [7:0] OP_ECHO = 8'h45;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  localparam int CORE = 0;
  localparam int MEM = 1;
  localparam int TX = 2;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  typedef enum logic [3:0] {
    S_OPCODE, S_ARGS, S_ISSUE, S_START, S_WAIT,
    S_REPLY_OP, S_REPLY_DATA, S_BLOCK_WORD, S_REPLY_STATUS
  } state_t;
  state_t state;

  logic [7:0]  opcode;
  logic [47:0] arguments;
  logic [2:0]  arguments_left;
  logic [1:0]  status;
  logic [1:0]  source;
  logic [31:0] reply_word;
  logic [3:0]  bytes_left;
  logic [16:0] words_left;
  logic [3:0]  tag;
  logic [$clog2(BLOCK_TIMEOUT+1)-1:0] timer;

  // usb domain registers
  localparam logic [31:0] IDENTITY = 32'h4C4D4842;
  localparam logic [31:0] VERSION = 32'h00010000;
  logic [31:0] scratch;
  logic [15:0] timeout_count, in_reset_count, bad_count, order_count;
  logic [31:0] local_value;

  logic [7:0]  domain, address;
  logic [31:0] write_data;
  assign domain = opcode == OP_WRITE ? arguments[47:40] : arguments[15:8];
  assign address = opcode == OP_WRITE ? arguments[39:32] : arguments[7:0];
  assign write_data = arguments[31:0];

  always_comb
    case (address)
      8'h00: local_value = IDENTITY;
      8'h01: local_value = VERSION;
      8'h02: local_value = scratch;
      8'h03: local_value = {27'd0, access_in_reset[TX], access_in_reset[MEM], access_in_reset[MEM],
                            access_in_reset[CORE], 1'b0};
      8'h04: local_value = {16'd0, timeout_count};
      8'h05: local_value = {16'd0, in_reset_count};
      8'h06: local_value = {16'd0, bad_count};
      8'h07: local_value = {16'd0, order_count};
      default: local_value = '0;
    endcase

  // block words: stale tags are dropped at any time, the block's own word when its bytes start
  // The word is copied into block_word as it is taken, so that the chip's tx_ready, which
  // comes from the pins, never reaches the word buffer by the readout fifo.
  logic block_own, block_sending, block_take;
  logic [63:0] block_word;
  logic [7:0] block_byte, reply_byte;
  assign block_own = block_valid && block_data[67:64] == tag;
  assign block_take = state == S_BLOCK_WORD && words_left != '0 && (status != STATUS_OK || block_own);
  assign block_ready = block_valid && (!block_own || block_take);
  assign block_byte = block_word[8*(bytes_left-4'd1) +: 8];
  assign reply_byte = reply_word[8*(bytes_left-4'd1) +: 8];

  always_ff @(posedge clk)
    if (block_take)
      block_word <= status == STATUS_OK ? block_data[63:0] : '0;

  assign rx_ready = state == S_OPCODE || state == S_ARGS;

  always_comb begin
    tx_valid = 1'b0;
    tx_data = '0;
    tx_end = 1'b0;
    case (state)
      S_REPLY_OP: begin
        tx_valid = 1'b1;
        tx_data = opcode;
      end
      S_REPLY_DATA: begin
        tx_valid = 1'b1;
        tx_data = block_sending ? block_byte : reply_byte;
      end
      S_REPLY_STATUS: begin
        tx_valid = 1'b1;
        tx_data = {6'd0, status};
        tx_end = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= S_OPCODE;
      opcode <= '0;
      arguments <= '0;
      arguments_left <= '0;
      status <= STATUS_OK;
      source <= '0;
      reply_word <= '0;
      block_sending <= 1'b0;
      bytes_left <= '0;
      words_left <= '0;
      tag <= '0;
      timer <= '0;
      access_start <= '0;
      access_request <= '0;
      scratch <= '0;
      timeout_count <= '0;
      in_reset_count <= '0;
      bad_count <= '0;
      order_count <= '0;
    end else begin
      access_start <= '0;
      if (order_error) order_count <= order_count + 1'b1;

      case (state)
        S_OPCODE:
          if (rx_valid) begin
            opcode <= rx_data;
            status <= STATUS_OK;
            case (rx_data)
              OP_READ: begin arguments_left <= 3'd2; state <= S_ARGS; end
              OP_WRITE: begin arguments_left <= 3'd6; state <= S_ARGS; end
              OP_BLOCK: begin arguments_left <= 3'd5; state <= S_ARGS; end
              OP_ECHO: state <= S_REPLY_OP;
              default: begin
                status <= STATUS_BAD;
                bad_count <= bad_count + 1'b1;
                state <= S_REPLY_OP;
              end
            endcase
          end

        S_ARGS:
          if (rx_valid) begin
            arguments <= {arguments[39:0], rx_data};
            arguments_left <= arguments_left - 1'b1;
            if (arguments_left == 3'd1) state <= S_ISSUE;
          end

        S_ISSUE: begin
          reply_word <= '0;
          if (opcode == OP_BLOCK) begin
            source <= 2'(MEM);
            tag <= tag + 1'b1;
            access_request <= {KIND_BLOCK, 2'b00, tag + 4'd1, 3'd0, arguments[36:16], 16'd0, arguments[15:0] - 16'd1};
            words_left <= arguments[15:0] == '0 ? 17'h10000 : {1'b0, arguments[15:0]};
            state <= S_START;
          end else if (domain == 8'd0) begin
            if (opcode == OP_WRITE)
              case (address)
                8'h02: scratch <= write_data;
                8'h04: timeout_count <= '0;
                8'h05: in_reset_count <= '0;
                8'h06: bad_count <= '0;
                8'h07: order_count <= '0;
                default: ;
              endcase
            reply_word <= local_value;
            state <= S_REPLY_OP;
          end else if (domain >= 8'd1 && domain <= 8'd4) begin
            source <= domain == 8'd1 ? 2'(CORE) : domain == 8'd4 ? 2'(TX) : 2'(MEM);
            access_request <= {opcode == OP_WRITE ? KIND_WRITE : KIND_READ, domain == 8'd3, 1'b0, 4'd0,
                               16'd0, address, write_data};
            state <= S_START;
          end else begin
            status <= STATUS_BAD;
            bad_count <= bad_count + 1'b1;
            state <= S_REPLY_OP;
          end
        end

        // an lm_req_ack takes a start only when idle, at most its time-out after the last access
        S_START:
          if (access_idle[source]) begin
            access_start[source] <= 1'b1;
            state <= S_WAIT;
          end

        S_WAIT:
          if (access_done[source] && !access_start[source]) begin
            status <= access_status[source];
            if (access_status[source] == STATUS_TIMEOUT) timeout_count <= timeout_count + 1'b1;
            if (access_status[source] == STATUS_IN_RESET) in_reset_count <= in_reset_count + 1'b1;
            reply_word <= access_status[source] == STATUS_OK ? access_response[source] : '0;
            timer <= '0;
            state <= S_REPLY_OP;
          end

        S_REPLY_OP:
          if (tx_ready) begin
            bytes_left <= 4'd4;
            if (opcode == OP_READ)
              state <= S_REPLY_DATA;
            else if (opcode == OP_BLOCK)
              state <= S_BLOCK_WORD;
            else
              state <= S_REPLY_STATUS;
          end

        S_REPLY_DATA:
          if (tx_ready) begin
            bytes_left <= bytes_left - 1'b1;
            if (bytes_left == 4'd1)
              state <= opcode == OP_BLOCK ? S_BLOCK_WORD : S_REPLY_STATUS;
          end

        // a block keeps its length after an error, with zero words in place of the missing ones
        S_BLOCK_WORD:
          if (words_left == '0)
            state <= S_REPLY_STATUS;
          else if (block_take) begin
            block_sending <= 1'b1;
            bytes_left <= 4'd8;
            words_left <= words_left - 1'b1;
            timer <= '0;
            state <= S_REPLY_DATA;
          end else if (block_flush) begin
            status <= STATUS_IN_RESET;
            in_reset_count <= in_reset_count + 1'b1;
          end else if (timer == ($bits(timer))'(BLOCK_TIMEOUT)) begin
            status <= STATUS_TIMEOUT;
            timeout_count <= timeout_count + 1'b1;
          end else
            timer <= timer + 1'b1;

        default:
          if (tx_ready) begin
            block_sending <= 1'b0;
            state <= S_OPCODE;
          end
      endcase
    end

endmodule
