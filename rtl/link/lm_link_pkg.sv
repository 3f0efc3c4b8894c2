package lm_link_pkg;

  // lane words
  localparam logic [15:0] IDLE_WORD    = 16'h5A5A;
  localparam logic [11:0] SYNC_PREFIX  = 12'hF0C;
  localparam logic [15:0] TX_SYNC_WORD = 16'hE1A5;

  localparam int PERIOD_WORDS   = 150;
  localparam int SAMPLE_WORDS   = 64;
  localparam int DECISION_WORDS = 128;
  localparam int LANES          = 9;
  localparam int DECISION_LANE  = 8;
  localparam int TX_LANES       = 8;

  // record types
  localparam logic [1:0] RECORD_IDLE   = 2'd0;
  localparam logic [1:0] RECORD_HEADER = 2'd1;
  localparam logic [1:0] RECORD_LTF    = 2'd2;
  localparam logic [1:0] RECORD_DATA   = 2'd3;

  // record fifo entry kinds
  localparam logic [2:0] ENTRY_SYNC    = 3'd0;
  localparam logic [2:0] ENTRY_WORD    = 3'd1;
  localparam logic [2:0] ENTRY_END     = 3'd2;
  localparam logic [2:0] ENTRY_BADSYNC = 3'd3;

  localparam int STORED_WORDS = 160;

  // record buffer slots, and the record fifo's descriptor of one entry group
  localparam int RECORD_SLOTS = 4;

  typedef struct packed {
    logic             epoch;
    logic             words;
    logic             stored;
    logic             closing;
    logic             badsync;
    logic [1:0]       record_type;
    logic [1:0]       slot;
    logic             good;
    logic [LANES-1:0] lanes;
  } record_descriptor_t;

  // weight fifo entry kinds
  localparam logic [1:0] WEIGHT_START   = 2'd0;
  localparam logic [1:0] WEIGHT_ELEMENT = 2'd1;

  localparam int TX_TONES          = 56;
  localparam int TX_ELEMENTS       = 16;
  localparam int TX_PAYLOAD_WORDS  = TX_TONES * 4;
  localparam int TX_FRAME_WORDS    = 3 + TX_PAYLOAD_WORDS + 1;

  typedef struct packed {
    logic        first;
    logic        sync_ok;
    logic        check;
    logic        check_good;
    logic [15:0] data;
  } lane_word_t;

  typedef struct packed {
    logic        epoch;
    logic [2:0]  kind;
    logic [3:0]  info;
    logic [63:0] data;
  } record_entry_t;

  // rx status to mem
  localparam int STATUS_INTERVAL = 64;

  typedef struct packed {
    logic             taps_ready;
    logic             searching;
    logic             search_failed;
    logic [LANES-1:0] failed_lanes;
    logic [LANES-1:0] locked;
    logic             aligned;
    logic             armed;
    logic             sync_seen;
    logic             sync_good;
    logic [1:0]       sync_record_type;
    logic [LANES-1:0] sync_lane_fail;
    logic             end_seen;
    logic             end_good;
    logic [LANES-1:0] end_lane_fail;
    logic             overflow;
    logic             deskew_fault;
    logic [3:0]       detail_lane;
    logic [6:0]       detail_tap;
    logic [6:0]       detail_width;
    logic [9:0]       detail_position;
    logic             detail_narrow;
    logic             detail_limit;
  } rx_status_t;

  // crc-16/ccitt, msb first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = value[15] ^ word[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // sync word check
  function automatic logic sync_valid(input logic [15:0] word);
    return word[15:4] == SYNC_PREFIX &&
           (word[3:0] == 4'h1 || word[3:0] == 4'h2 || word[3:0] == 4'h4 || word[3:0] == 4'h8);
  endfunction

  function automatic logic [1:0] sync_type(input logic [3:0] code);
    case (code)
      4'h1:    return RECORD_HEADER;
      4'h2:    return RECORD_LTF;
      4'h4:    return RECORD_DATA;
      default: return RECORD_IDLE;
    endcase
  endfunction

  // idle pattern nibbles
  function automatic logic idle_nibble(input logic [3:0] nibble);
    case (nibble)
      4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111, 4'b1110, 4'b1100, 4'b1000: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

endpackage
