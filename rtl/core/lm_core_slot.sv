module lm_core_slot #(
  parameter int STORE_LATENCY = 2,
  parameter int CORRECT_LATENCY = 12,
  parameter int X_LATENCY = 3,
  parameter int LANE_STEP_AT = 12,
  parameter int LANE_POWER_AT = 18,
  parameter int POWER_FINISH = 5
) (
  input  logic                clk,
  input  logic                rst_n,

  // replay fifo read side
  input  logic                replay_valid,
  output logic                replay_ready,
  input  logic [127:0]        replay_data,
  input  logic                replay_first,
  input  logic [1:0]          replay_type,
  input  logic [11:0]         replay_index,
  input  logic                replay_epoch,

  // re-encoder
  output logic                reenc_slot_start,
  output logic [5:0]          reenc_slot_mode,
  output logic                reenc_slot_packet_start,
  output logic [11:0]         reenc_slot_symbol,
  output logic                reenc_slot_half,
  input  logic                reenc_slot_ready,
  input  logic                reenc_slot_mode_error,
  output logic                reenc_beat_valid,
  output logic [127:0]        reenc_beat_data,
  output logic                reenc_read_enable,
  output logic                reenc_read_half,
  output logic [5:0]          reenc_read_index,
  input  logic                reenc_read_ready,
  input  logic [1:0]          reenc_half_complete,
  output logic                reenc_release_valid,
  output logic                reenc_release_half,
  input  logic [1:0]          reenc_half_held,

  // delayed-symbol store
  output logic                store_write_valid,
  output logic [1:0]          store_write_buffer,
  output logic [5:0]          store_write_position,
  output logic [127:0]        store_write_data,
  output logic                store_read_enable,
  output logic [1:0]          store_read_buffer,
  output logic [5:0]          store_read_position,
  output logic                store_release_valid,
  output logic [1:0]          store_release_buffer,
  input  logic [2:0]          store_buffer_held,

  // pilot unit
  output logic                pilot_slot_start,
  output logic [2:0]          pilot_slot_kind,
  output logic [2:0]          pilot_slot_n_ss,
  output logic [15:0]         pilot_slot_pilot_negative,
  output logic [1:0]          pilot_slot_store_buffer,
  output logic                pilot_slot_half,
  input  logic                pilot_loop_ready,
  input  logic                pilot_loop_valid,
  output logic                pilot_tone_valid,
  output logic                pilot_tone_half,
  output logic [5:0]          pilot_tone_index,
  input  logic                pilot_corrected_valid,

  // tracker lanes; one lane takes a tone in a cycle, so the tone fields are shared
  output logic [1:0]          lane_in_valid,
  output logic                lane_in_corrected,
  output logic [5:0]          lane_in_index,
  output logic [1:0]          lane_in_mode,
  output logic [1:0]          lane_in_record,
  output logic [2:0]          lane_in_n_ss,
  output logic                lane_in_last,
  output logic [1:0][2:0]     lane_step,
  input  logic [1:0]          lane_out_valid,
  input  logic [1:0][5:0]     lane_out_index,
  input  logic [1:0]          lane_power_valid,

  // power unit
  output logic                power_start_valid,
  output logic [15:0]         power_start_noise,
  output logic [2:0]          power_start_n_ss,
  input  logic                power_step_valid,
  input  logic [2:0]          power_step,
  input  logic                power_sigma_valid,
  input  logic [15:0]         power_sigma,
  input  logic [31:0]         power_error_power,

  // weight lanes, fed from the tracker lane of the same number
  output logic [1:0]          qr_in_valid,
  output logic [1:0][15:0]    qr_in_sigma,
  input  logic [1:0]          qr_out_valid,

  // slot of each weight lane output, for the weight writer
  output logic [1:0][1:0]     writer_slot,
  output logic [1:0][12:0]    writer_tag,
  output logic [1:0][15:0]    writer_sequence,
  output logic [1:0]          writer_drop,
  input  logic                writer_retire,
  input  logic [1:0]          writer_retire_slot,

  // tone and slot facts for the probes and the status
  output logic                tone_issue_valid,
  output logic [12:0]         tone_issue_tag,
  output logic [5:0]          tone_issue_index,
  output logic                x_probe_valid,
  output logic [11:0]         x_probe_symbol,
  output logic [5:0]          x_probe_index,
  output logic [15:0]         x_probe_sequence,
  output logic                loop_probe_valid,
  output logic [11:0]         loop_probe_symbol,
  output logic [15:0]         loop_probe_sequence,
  output logic [1:0]          lane_probe_valid,
  output logic [1:0][11:0]    lane_probe_symbol,
  output logic [1:0][15:0]    lane_probe_sequence,
  output logic                power_probe_valid,
  output logic [11:0]         power_probe_symbol,
  output logic [15:0]         power_probe_sequence,
  output logic [2:0]          power_probe_step,
  output logic                set_probe_valid,
  output logic [12:0]         set_probe_tag,
  output logic [15:0]         set_probe_sequence,
  output logic [31:0]         set_probe_noise,
  output logic [15:0]         set_probe_sigma,

  output logic [31:0]         slot_count,
  output logic [15:0]         step_stall_max,
  output logic [15:0]         packet_drop_count,
  output logic                mode_error
);

  import lm_reenc_tables_pkg::*;

  localparam int TONES = 56;
  localparam int BEATS = 80;
  localparam int DECISION_BEATS = 16;
  localparam int TONE_PERIOD = 6;
  localparam int SLOTS = 4;

  // issue to tracker lane input, corrected and plain; the x read is timed to meet the corrected y
  localparam int CORRECTED_AT = STORE_LATENCY + CORRECT_LATENCY;
  localparam int PLAIN_AT = STORE_LATENCY;
  localparam int X_READ_AT = CORRECTED_AT - X_LATENCY;

  // A slot's first lms update may come before the step of the slot is finished, as long as
  // the step arrives by the stage where the lane samples it. The first tone of a slot that
  // waits for the step therefore goes STEP_LEAD cycles after the last tone of the slot
  // whose powers it needs; lane sampling of an unfinished step is asserted below.
  localparam int STEP_LEAD = LANE_POWER_AT + POWER_FINISH - LANE_STEP_AT;

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_LTF0 = 3'd1;
  localparam logic [2:0] KIND_LTF3 = 3'd4;
  localparam logic [2:0] KIND_FIRST = 3'd5;
  localparam logic [2:0] KIND_DATA = 3'd6;

  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_LTF = 2'd2;
  localparam logic [1:0] TYPE_DATA = 2'd3;

  localparam logic [1:0] MODE_ACCUMULATE = 2'd0;
  localparam logic [1:0] MODE_PASS = 2'd1;
  localparam logic [1:0] MODE_UPDATE = 2'd2;

  localparam logic [15:0] HEADER_MARKER = 16'h4C4D;

  // processing order: pilots at -21, -7, +7, +21, then the data tones from -28 up
  function automatic logic [5:0] tone_position(input logic [5:0] index);
    int subcarrier;
    if (index < 6'd4) return index[1] ? (index[0] ? 6'd53 : 6'd39) : (index[0] ? 6'd25 : 6'd11);
    subcarrier = int'(index) - 4 - 28;
    if (subcarrier >= -21) subcarrier++;
    if (subcarrier >= -7) subcarrier++;
    if (subcarrier >= 0) subcarrier++;
    if (subcarrier >= 7) subcarrier++;
    if (subcarrier >= 21) subcarrier++;
    return 6'(subcarrier + 32);
  endfunction

  function automatic logic [TONES-1:0][5:0] position_table();
    logic [TONES-1:0][5:0] table_entries;
    for (int n = 0; n < TONES; n++) table_entries[n] = tone_position(6'(n));
    return table_entries;
  endfunction

  localparam logic [TONES-1:0][5:0] POSITION = position_table();

  function automatic logic sends_weights(input logic [2:0] kind);
    return kind == KIND_LTF3 || kind == KIND_FIRST || kind == KIND_DATA;
  endfunction

  function automatic logic has_tones(input logic [2:0] kind);
    return kind != KIND_HEADER;
  endfunction

  function automatic logic finishes_power(input logic [2:0] kind);
    return kind == KIND_LTF3 || kind == KIND_DATA;
  endfunction

  // slot descriptors
  logic [SLOTS-1:0]  slot_busy;
  logic [2:0]        slot_kind [SLOTS];
  logic [15:0]       slot_sequence [SLOTS];
  logic [2:0]        slot_n_ss [SLOTS];
  logic [15:0]       slot_header_noise [SLOTS];
  logic [11:0]       slot_symbol [SLOTS];
  logic [12:0]       slot_tag [SLOTS];
  logic [1:0]        slot_read_buffer [SLOTS];
  logic              slot_reads_store [SLOTS];
  logic              slot_half [SLOTS];
  logic              slot_orphan [SLOTS];
  logic [1:0]        slot_orphan_buffer [SLOTS];
  logic [SLOTS-1:0]  slot_complete;
  logic [SLOTS-1:0]  slot_drop;
  logic [SLOTS-1:0]  slot_loop_done;
  logic [SLOTS-1:0]  slot_issued;
  logic [5:0]        slot_retired [SLOTS];
  logic [SLOTS-1:0]  slot_step_set;
  logic [2:0]        slot_step [SLOTS];
  logic [31:0]       slot_noise [SLOTS];
  logic [SLOTS-1:0]  slot_sigma_set;
  logic [15:0]       slot_sigma [SLOTS];

  // slot pointers: opened, issuing, pilot start
  logic [1:0] open_slot;
  logic [1:0] issue_slot;
  logic [1:0] pilot_slot;
  logic [2:0] unstarted;
  logic [2:0] pilot_behind;

  // packet state
  logic        packet_active;
  logic        packet_epoch;
  logic [15:0] packet_sequence;
  logic [11:0] packet_records;
  logic [5:0]  packet_mode;
  logic [2:0]  packet_n_ss;
  logic [15:0] packet_noise;
  logic [2:0]  ltf_next;
  logic [11:0] data_next;
  logic        last_wrote_data;
  logic [1:0]  last_write_buffer;
  logic [1:0]  ring_next;
  logic [2:0]  buffer_busy;

  // intake: beat 0 of a record opens a slot; a record cut short is padded with zero
  // beats; records outside a packet are consumed and dropped
  logic        receiving;
  logic        padding;
  logic [6:0]  beat;
  logic [1:0]  intake_slot;
  logic        intake_store;
  logic        intake_reenc;
  logic [1:0]  intake_buffer;

  // beat 0 classification
  logic        header_good;
  logic        is_header;
  logic        is_ltf;
  logic        is_data;
  logic        expected;
  logic [2:0]  open_kind;
  logic        open_store;
  logic        open_reenc;
  logic        open_half;
  logic        resources;
  logic        open_now;
  logic        drop_now;
  logic        take_first;
  logic [5:0]  header_mode;

  assign header_good = replay_data[63:48] == HEADER_MARKER && replay_data[31:16] != 16'd0 &&
                       replay_data[31:16] <= 16'd4095 && replay_data[15:6] == 10'd0;
  assign header_mode = replay_data[5:0];
  assign is_header = replay_type == TYPE_HEADER;
  assign is_ltf = replay_type == TYPE_LTF && packet_active && replay_epoch == packet_epoch &&
                  ltf_next != 3'd4 && replay_index == 12'(ltf_next);
  assign is_data = replay_type == TYPE_DATA && packet_active && replay_epoch == packet_epoch &&
                   ltf_next == 3'd4 && replay_index == data_next && data_next <= packet_records;
  assign expected = is_header ? header_good : (is_ltf || is_data);

  always_comb begin
    open_kind = KIND_HEADER;
    if (is_ltf) open_kind = KIND_LTF0 + ltf_next;
    else if (is_data) open_kind = replay_index == 12'd1 ? KIND_FIRST : KIND_DATA;
  end

  assign open_store = is_ltf || is_data;
  assign open_reenc = is_data && replay_index != 12'd1;
  assign open_half = replay_index[0];

  // the re-encoder sees a start one cycle after the open, so a start still in its input
  // register counts as taken
  logic       reenc_ready;
  logic [1:0] reenc_held;
  logic [1:0] reenc_complete;
  logic [1:0] reenc_starting;

  assign reenc_starting = reenc_slot_start ? 2'b01 << reenc_slot_half : 2'b00;
  assign reenc_ready = reenc_slot_ready && !reenc_slot_start;
  assign reenc_held = reenc_half_held | reenc_starting;
  assign reenc_complete = reenc_half_complete & ~reenc_starting;

  assign resources = !slot_busy[open_slot] && unstarted == '0 && pilot_behind < 3'd2 &&
                     (!open_store || (!buffer_busy[ring_next] && !store_buffer_held[ring_next])) &&
                     (!open_reenc || (reenc_ready && !reenc_held[open_half]));

  assign take_first = replay_valid && replay_first && !receiving && !padding;
  assign open_now = take_first && expected && resources;
  assign drop_now = take_first && !expected;

  always_comb begin
    if (!rst_n || padding) replay_ready = 1'b0;
    else if (receiving) replay_ready = !(replay_valid && replay_first);
    else if (replay_valid && replay_first) replay_ready = !expected || resources;
    else replay_ready = 1'b1;
  end

  // beats of the open record, real or padded; beat 0 opens the record and the rest follow it
  logic         beat_valid;
  logic         later_beat;
  logic [127:0] beat_data;
  logic         record_done;

  assign later_beat = padding || (receiving && replay_valid && !replay_first);
  assign beat_valid = open_now || later_beat;
  assign beat_data = padding ? '0 : replay_data;
  assign record_done = (receiving || padding) && beat_valid && beat == 7'(BEATS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      receiving <= 1'b0;
      padding <= 1'b0;
      beat <= '0;
      intake_slot <= '0;
      intake_store <= 1'b0;
      intake_reenc <= 1'b0;
      intake_buffer <= '0;
    end else begin
      if (open_now) begin
        receiving <= 1'b1;
        beat <= 7'd1;
        intake_slot <= open_slot;
        intake_store <= open_store;
        intake_reenc <= open_reenc;
        intake_buffer <= ring_next;
      end else if (receiving || padding) begin
        if (receiving && replay_valid && replay_first) begin
          receiving <= 1'b0;
          padding <= 1'b1;
        end
        if (beat_valid) beat <= beat + 7'd1;
        if (record_done) begin
          receiving <= 1'b0;
          padding <= 1'b0;
        end
      end
    end

  assign store_write_valid = later_beat && intake_store && beat >= 7'(DECISION_BEATS);
  assign store_write_buffer = intake_buffer;
  assign store_write_position = 6'(beat - 7'(DECISION_BEATS));
  assign store_write_data = beat_data;

  // re-encoder inputs, registered because the re-encoder is placed apart from this unit
  logic decision_beat;

  assign decision_beat = open_now ? open_reenc : later_beat && intake_reenc && beat < 7'(DECISION_BEATS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reenc_slot_start <= 1'b0;
      reenc_beat_valid <= 1'b0;
    end else begin
      reenc_slot_start <= open_now && open_reenc;
      reenc_beat_valid <= decision_beat;
    end

  always_ff @(posedge clk) begin
    if (open_now) begin
      reenc_slot_mode <= packet_mode;
      reenc_slot_packet_start <= replay_index == 12'd2;
      reenc_slot_symbol <= replay_index - 12'd1;
      reenc_slot_half <= open_half;
    end
    reenc_beat_data <= beat_data;
  end

  // packet state and drops
  logic record_cut;

  assign record_cut = receiving && replay_valid && replay_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_epoch <= 1'b0;
      packet_sequence <= '0;
      packet_records <= '0;
      packet_mode <= '0;
      packet_n_ss <= 3'd1;
      packet_noise <= '0;
      ltf_next <= '0;
      data_next <= '0;
      last_wrote_data <= 1'b0;
      last_write_buffer <= '0;
      ring_next <= '0;
      packet_drop_count <= '0;
      slot_count <= '0;
    end else begin
      if (open_now) begin
        slot_count <= slot_count + 32'd1;
        if (is_header) begin
          if (packet_active && packet_drop_count != '1)
            packet_drop_count <= packet_drop_count + 16'd1;
          packet_active <= 1'b1;
          packet_epoch <= replay_epoch;
          packet_sequence <= replay_data[47:32];
          packet_records <= replay_data[27:16];
          packet_mode <= header_mode;
          packet_n_ss <= 3'(header_mode[5:4]) + 3'd1;
          packet_noise <= replay_data[127:112];
          ltf_next <= '0;
          data_next <= 12'd1;
        end else begin
          if (is_ltf) ltf_next <= ltf_next + 3'd1;
          if (is_data) begin
            data_next <= data_next + 12'd1;
            if (data_next == packet_records) packet_active <= 1'b0;
          end
          last_wrote_data <= is_data;
          last_write_buffer <= ring_next;
          ring_next <= ring_next == 2'd2 ? 2'd0 : ring_next + 2'd1;
        end
      end else if (drop_now || record_cut) begin
        if (packet_active && packet_drop_count != '1)
          packet_drop_count <= packet_drop_count + 16'd1;
        packet_active <= 1'b0;
      end
    end

  // tone issue
  logic       issuing;
  logic [5:0] issue_tone;
  logic [2:0] issue_wait;
  logic [5:0] since_last;
  logic       step_pending;
  logic       sigma_pending;
  logic       issue_kind_header;
  logic       can_start;
  logic       step_ready;
  logic       start_now;
  logic       header_now;
  logic       tone_now;
  logic       last_tone;
  logic [2:0] issue_kind;
  logic [7:0] lane_in_flight;
  logic [15:0] stall;

  assign issue_kind = slot_kind[issue_slot];
  assign issue_kind_header = issue_kind == KIND_HEADER;
  assign step_ready = !step_pending || since_last >= 6'(STEP_LEAD);

  always_comb begin
    can_start = 1'b0;
    if (slot_busy[issue_slot] && !slot_issued[issue_slot] && !issuing && since_last >= 6'(TONE_PERIOD))
      case (issue_kind)
        KIND_HEADER: can_start = lane_in_flight == '0 && !step_pending && !sigma_pending && pilot_loop_ready;
        KIND_FIRST: can_start = 1'b1;
        KIND_DATA: can_start = slot_loop_done[issue_slot] && reenc_complete[slot_half[issue_slot]];
        default: can_start = slot_complete[issue_slot];
      endcase
  end

  assign start_now = can_start && (issue_kind != KIND_DATA || step_ready);
  assign header_now = start_now && issue_kind_header;
  assign tone_now = (start_now && !issue_kind_header) || (issuing && issue_wait == '0);
  assign last_tone = tone_now && issuing && issue_tone == 6'(TONES - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_tone <= '0;
      issue_wait <= '0;
      issue_slot <= '0;
      since_last <= 6'(STEP_LEAD);
      stall <= '0;
      step_stall_max <= '0;
    end else begin
      if (tone_now) since_last <= 6'd1;
      else if (since_last != '1) since_last <= since_last + 6'd1;

      if (start_now && !issue_kind_header) begin
        issuing <= 1'b1;
        issue_tone <= 6'd1;
        issue_wait <= 3'(TONE_PERIOD - 1);
      end else if (issuing) begin
        if (issue_wait != '0) issue_wait <= issue_wait - 3'd1;
        else if (issue_tone == 6'(TONES - 1)) issuing <= 1'b0;
        else begin
          issue_tone <= issue_tone + 6'd1;
          issue_wait <= 3'(TONE_PERIOD - 1);
        end
      end

      if (header_now || last_tone) issue_slot <= issue_slot + 2'd1;

      // cycles the first tone of a slot waits for its step alone
      if (start_now) begin
        if (stall > step_stall_max) step_stall_max <= stall;
        stall <= '0;
      end else if (can_start && issue_kind == KIND_DATA && !step_ready && stall != '1) begin
        stall <= stall + 16'd1;
      end
    end

  logic [5:0] tone_index;
  assign tone_index = start_now ? 6'd0 : issue_tone;

  // power values: step and sigma pending from the last tone of a slot that finishes
  // powers until the power unit answers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_pending <= 1'b0;
      sigma_pending <= 1'b0;
    end else begin
      if (header_now || (last_tone && finishes_power(issue_kind))) begin
        step_pending <= 1'b1;
        sigma_pending <= 1'b1;
      end else begin
        if (power_step_valid) step_pending <= 1'b0;
        if (power_sigma_valid) sigma_pending <= 1'b0;
      end
    end

  // The power unit, the pilot unit's loop clear and the release of an orphan store buffer
  // start from registers a cycle after the header issues, so that the issue decision does
  // not reach into those units. The power unit also clears its sums through their adders.
  logic       header_issued;
  logic       orphan_release;
  logic [1:0] orphan_buffer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_issued <= 1'b0;
      orphan_release <= 1'b0;
    end else begin
      header_issued <= header_now;
      orphan_release <= header_now && slot_orphan[issue_slot];
    end

  always_ff @(posedge clk)
    if (header_now) begin
      power_start_noise <= slot_header_noise[issue_slot];
      power_start_n_ss <= slot_n_ss[issue_slot];
      orphan_buffer <= slot_orphan_buffer[issue_slot];
    end

  assign power_start_valid = header_issued;

  // tone stage, one stage per cycle from the issue
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [5:0] index;
    logic       corrected;
    logic       weights;
  } tone_t;

  tone_t stage [CORRECTED_AT+1];
  tone_t issued;

  always_comb begin
    issued.valid = tone_now;
    issued.slot = issue_slot;
    issued.index = tone_index;
    issued.corrected = issue_kind == KIND_DATA;
    issued.weights = sends_weights(issue_kind);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int s = 0; s < CORRECTED_AT + 1; s++) stage[s] <= '0;
    else begin
      stage[0] <= issued;
      for (int s = 1; s <= CORRECTED_AT; s++) stage[s] <= stage[s-1];
    end

  assign tone_issue_valid = tone_now && issued.weights;
  assign tone_issue_tag = slot_tag[issue_slot];
  assign tone_issue_index = tone_index;

  // store read from the first tone stage, a cycle after the issue, so that the issue logic
  // ends at a register; y goes to the pilot unit's correction or straight to the lane
  assign store_read_enable = stage[0].valid && slot_reads_store[stage[0].slot];
  assign store_read_buffer = slot_read_buffer[stage[0].slot];
  assign store_read_position = POSITION[stage[0].index];

  assign pilot_tone_valid = stage[PLAIN_AT-1].valid && stage[PLAIN_AT-1].corrected;
  assign pilot_tone_half = slot_half[stage[PLAIN_AT-1].slot];
  assign pilot_tone_index = stage[PLAIN_AT-1].index;

  assign reenc_read_enable = stage[X_READ_AT-1].valid && stage[X_READ_AT-1].corrected;
  assign reenc_read_half = slot_half[stage[X_READ_AT-1].slot];
  assign reenc_read_index = stage[X_READ_AT-1].index;

  // buffer releases after the last read of a slot
  logic       store_release_next;
  logic [1:0] store_release_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_release_next <= 1'b0;
      store_release_slot <= '0;
    end else begin
      store_release_next <= store_read_enable && stage[0].index == 6'(TONES - 1);
      store_release_slot <= stage[0].slot;
    end

  assign store_release_valid = store_release_next || orphan_release;
  assign store_release_buffer = orphan_release ? orphan_buffer : slot_read_buffer[store_release_slot];

  assign reenc_release_valid = reenc_read_enable && stage[X_READ_AT-1].index == 6'(TONES - 1);
  assign reenc_release_half = reenc_read_half;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (store_release_valid && store_release_buffer == 2'(b)) buffer_busy[b] <= 1'b0;
        if (open_now && open_store && ring_next == 2'(b)) buffer_busy[b] <= 1'b1;
      end
    end

  // tracker lane input
  tone_t lane_tone;
  logic     plain_in;
  logic     corrected_in;

  assign plain_in = stage[PLAIN_AT-1].valid && !stage[PLAIN_AT-1].corrected;
  assign corrected_in = stage[CORRECTED_AT-1].valid && stage[CORRECTED_AT-1].corrected;
  assign lane_tone = corrected_in ? stage[CORRECTED_AT-1] : stage[PLAIN_AT-1];

  always_comb begin
    lane_in_valid = '0;
    if (plain_in || corrected_in) lane_in_valid[lane_tone.index[0]] = 1'b1;
  end

  assign lane_in_corrected = corrected_in;
  assign lane_in_index = lane_tone.index;
  assign lane_in_n_ss = slot_n_ss[lane_tone.slot];
  assign lane_in_last = lane_tone.index == 6'(TONES - 1);

  always_comb begin
    logic [2:0] kind;
    kind = slot_kind[lane_tone.slot];
    lane_in_record = 2'(kind - KIND_LTF0);
    if (kind == KIND_DATA) lane_in_mode = MODE_UPDATE;
    else if (kind == KIND_FIRST) lane_in_mode = MODE_PASS;
    else lane_in_mode = MODE_ACCUMULATE;
  end

  assign x_probe_valid = corrected_in;
  assign x_probe_symbol = slot_symbol[lane_tone.slot] - 12'd1;
  assign x_probe_index = lane_tone.index;
  assign x_probe_sequence = slot_sequence[lane_tone.slot];

  // slot of the tone in each lane, from its input to its output
  logic [1:0][1:0] lane_slot;
  logic [1:0][1:0] lane_last_slot;
  logic [1:0]      lane_slot_empty;
  logic [1:0]      lane_slot_full;

  for (genvar l = 0; l < 2; l++) begin : lane_slots
    lm_core_slot_fifo #(.WIDTH(2), .DEPTH(4)) tracker_slots (
      .clk,
      .rst_n,
      .push(lane_in_valid[l]),
      .push_data(lane_tone.slot),
      .pop(lane_out_valid[l]),
      .pop_data(lane_slot[l]),
      .empty(lane_slot_empty[l]),
      .full(lane_slot_full[l])
    );

    always_ff @(posedge clk)
      if (lane_in_valid[l]) lane_last_slot[l] <= lane_tone.slot;

    // the lane samples in_step twelve cycles after the tone, usually from the descriptor and
    // in the cycle the power unit answers from the power unit itself
    assign lane_step[l] = slot_step_set[lane_last_slot[l]] ? slot_step[lane_last_slot[l]] : power_step;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lane_in_flight <= '0;
    else lane_in_flight <= lane_in_flight + 8'(lane_in_valid[0]) + 8'(lane_in_valid[1])
                           - 8'(lane_power_valid[0]) - 8'(lane_power_valid[1]);

  // lane outputs to the weight lanes, or retired
  logic [1:0] lane_retire;

  for (genvar l = 0; l < 2; l++) begin : lane_outputs
    logic weights;
    assign weights = sends_weights(slot_kind[lane_slot[l]]);
    assign qr_in_valid[l] = lane_out_valid[l] && weights;
    assign qr_in_sigma[l] = slot_sigma_set[lane_slot[l]] ? slot_sigma[lane_slot[l]] : power_sigma;
    assign lane_retire[l] = lane_out_valid[l] && !weights;
    assign lane_probe_valid[l] = lane_out_valid[l] && slot_kind[lane_slot[l]] == KIND_DATA;
    assign lane_probe_symbol[l] = slot_symbol[lane_slot[l]] - 12'd1;
    assign lane_probe_sequence[l] = slot_sequence[lane_slot[l]];
  end

  // slot of each weight lane output
  logic [1:0] qr_slot_empty;
  logic [1:0] qr_slot_full;

  for (genvar l = 0; l < 2; l++) begin : weight_slots
    lm_core_slot_fifo #(.WIDTH(2), .DEPTH(16)) engine_slots (
      .clk,
      .rst_n,
      .push(qr_in_valid[l]),
      .push_data(lane_slot[l]),
      .pop(qr_out_valid[l]),
      .pop_data(writer_slot[l]),
      .empty(qr_slot_empty[l]),
      .full(qr_slot_full[l])
    );

    assign writer_tag[l] = slot_tag[writer_slot[l]];
    assign writer_sequence[l] = slot_sequence[writer_slot[l]];
    assign writer_drop[l] = slot_drop[writer_slot[l]];
  end

  // the pilot estimates of a slot are in the pilot unit's copy a few cycles after the
  // last pilot leaves lane 1
  localparam int COPY_CYCLES = 8;

  logic [1:0] estimate_slot;
  logic [3:0] estimate_wait;
  logic       estimate_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      estimate_slot <= '0;
      estimate_wait <= '0;
      estimate_ready <= 1'b0;
    end else if (lane_out_valid[1] && lane_out_index[1] == 6'd3) begin
      estimate_slot <= lane_slot[1];
      estimate_wait <= 4'(COPY_CYCLES);
      estimate_ready <= 1'b0;
    end else if (estimate_wait != '0) begin
      estimate_wait <= estimate_wait - 4'd1;
      estimate_ready <= estimate_wait == 4'd1;
    end

  // pilot loop start of each data slot, in slot order
  logic        pilot_running;
  logic [1:0]  pilot_running_slot;
  logic        pilot_skip;
  logic        pilot_go;

  // pilot signs of a slot, registered at the open and written to the descriptor a cycle
  // later, so that the polarity arithmetic sits between the replay intake and a register
  // and not between the pilot walk and the pilot unit. The arithmetic takes the replay
  // index before the open's registers, because the re-encoder's own copy of the same
  // arithmetic works from those registers and synthesis would otherwise share the two
  // across the device.
  logic [1:0]       signs_slot;
  logic             signs_due;
  logic [15:0]      open_signs;
  logic [15:0]      signs;
  logic [15:0]      slot_pilot_negative [SLOTS];
  logic [SLOTS-1:0] slot_signs_set;

  lm_reenc_pilots pilot_signs (
    .streams(packet_n_ss),
    .symbol(replay_index - 12'd1),
    .negative(open_signs)
  );

  always_ff @(posedge clk)
    if (open_now) signs <= open_signs;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      signs_due <= 1'b0;
      signs_slot <= '0;
      slot_signs_set <= '0;
    end else begin
      signs_due <= open_now;
      if (open_now) signs_slot <= open_slot;
      for (int s = 0; s < SLOTS; s++)
        if (open_now && open_slot == 2'(s)) slot_signs_set[s] <= 1'b0;
        else if (signs_due && signs_slot == 2'(s)) slot_signs_set[s] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (signs_due) slot_pilot_negative[signs_slot] <= signs;

  assign pilot_skip = pilot_behind != '0 && slot_kind[pilot_slot] != KIND_DATA;
  assign pilot_go = pilot_behind != '0 && slot_kind[pilot_slot] == KIND_DATA && !pilot_running &&
                    slot_signs_set[pilot_slot] && pilot_loop_ready && estimate_ready && estimate_slot == pilot_slot - 2'd1;

  assign pilot_slot_start = pilot_go || header_issued;
  assign pilot_slot_kind = header_issued ? KIND_HEADER : KIND_DATA;
  assign pilot_slot_n_ss = slot_n_ss[pilot_slot];
  assign pilot_slot_pilot_negative = slot_pilot_negative[pilot_slot];
  assign pilot_slot_store_buffer = slot_read_buffer[pilot_slot];
  assign pilot_slot_half = slot_half[pilot_slot];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pilot_slot <= '0;
      pilot_running <= 1'b0;
      pilot_running_slot <= '0;
    end else begin
      if (pilot_skip || pilot_go) pilot_slot <= pilot_slot + 2'd1;
      if (pilot_go) begin
        pilot_running <= 1'b1;
        pilot_running_slot <= pilot_slot;
      end else if (pilot_loop_valid) begin
        pilot_running <= 1'b0;
      end
    end

  assign loop_probe_valid = pilot_loop_valid;
  assign loop_probe_symbol = slot_symbol[pilot_running_slot] - 12'd1;
  assign loop_probe_sequence = slot_sequence[pilot_running_slot];

  // slot counts: opened and not yet issuing, opened and not yet seen by the pilot walk
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open_slot <= '0;
      unstarted <= '0;
      pilot_behind <= '0;
    end else begin
      if (open_now) open_slot <= open_slot + 2'd1;
      unstarted <= unstarted + 3'(open_now) - 3'(start_now);
      pilot_behind <= pilot_behind + 3'(open_now) - 3'(pilot_skip || pilot_go);
    end

  // descriptor writes
  logic [5:0]       retire_count [SLOTS];
  logic [SLOTS-1:0] take_step;
  logic [SLOTS-1:0] take_sigma;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      logic current;
      current = issue_slot == 2'(s) && (start_now || issuing);
      take_step[s] = current && !slot_step_set[s] &&
                     (start_now ? !step_pending || issue_kind != KIND_DATA : power_step_valid);
      take_sigma[s] = current && !slot_sigma_set[s] &&
                      (start_now ? !sigma_pending || issue_kind != KIND_DATA : power_sigma_valid);
    end

  always_comb
    for (int s = 0; s < SLOTS; s++)
      retire_count[s] = 6'(lane_retire[0] && lane_slot[0] == 2'(s)) +
                        6'(lane_retire[1] && lane_slot[1] == 2'(s)) +
                        6'(writer_retire && writer_retire_slot == 2'(s));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_busy <= '0;
      slot_complete <= '0;
      slot_drop <= '0;
      slot_loop_done <= '0;
      slot_issued <= '0;
      slot_step_set <= '0;
      slot_sigma_set <= '0;
      for (int s = 0; s < SLOTS; s++) slot_retired[s] <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_now && open_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_complete[s] <= 1'b0;
          slot_drop[s] <= 1'b0;
          slot_loop_done[s] <= 1'b0;
          slot_issued[s] <= 1'b0;
          slot_step_set[s] <= 1'b0;
          slot_sigma_set[s] <= 1'b0;
          slot_retired[s] <= '0;
        end else begin
          slot_retired[s] <= slot_retired[s] + retire_count[s];
          if (slot_busy[s] && slot_issued[s] &&
              (!has_tones(slot_kind[s]) || slot_retired[s] + retire_count[s] == 6'(TONES)))
            slot_busy[s] <= 1'b0;
        end

        if ((receiving || padding) && record_done && intake_slot == 2'(s)) slot_complete[s] <= 1'b1;
        if (record_cut && intake_slot == 2'(s)) slot_drop[s] <= 1'b1;
        if (pilot_loop_valid && pilot_running_slot == 2'(s)) slot_loop_done[s] <= 1'b1;
        if ((header_now || last_tone) && issue_slot == 2'(s)) slot_issued[s] <= 1'b1;

        if (take_step[s]) slot_step_set[s] <= 1'b1;
        if (take_sigma[s]) slot_sigma_set[s] <= 1'b1;
      end
    end

  // power values of the slot, finished with its symbol k - 2 or taken from the header
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++) begin
      if (take_step[s]) begin
        slot_step[s] <= power_step;
        slot_noise[s] <= power_error_power;
      end
      if (take_sigma[s]) slot_sigma[s] <= power_sigma;
    end

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (open_now && open_slot == 2'(s)) begin
        slot_kind[s] <= open_kind;
        slot_sequence[s] <= is_header ? replay_data[47:32] : packet_sequence;
        slot_n_ss[s] <= is_header ? 3'(header_mode[5:4]) + 3'd1 : packet_n_ss;
        slot_header_noise[s] <= is_header ? replay_data[127:112] : packet_noise;
        slot_symbol[s] <= replay_index;
        slot_tag[s] <= is_ltf ? 13'd1 : 13'(replay_index) + 13'd1;
        slot_read_buffer[s] <= is_ltf ? ring_next : last_write_buffer;
        slot_reads_store[s] <= is_ltf || (is_data && replay_index != 12'd1);
        slot_half[s] <= open_half;
        slot_orphan[s] <= is_header && last_wrote_data;
        slot_orphan_buffer[s] <= last_write_buffer;
      end

  // weight sets, as each slot's sigma is known
  logic [1:0] set_slot;
  logic       set_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      set_probe_valid <= 1'b0;
      set_pending <= 1'b0;
      set_slot <= '0;
    end else begin
      set_probe_valid <= 1'b0;
      if (start_now && sends_weights(issue_kind)) begin
        set_pending <= 1'b1;
        set_slot <= issue_slot;
      end else if (set_pending && slot_sigma_set[set_slot] && slot_step_set[set_slot]) begin
        set_pending <= 1'b0;
        set_probe_valid <= 1'b1;
      end
    end

  assign set_probe_tag = slot_tag[set_slot];
  assign set_probe_sequence = slot_sequence[set_slot];
  assign set_probe_noise = slot_noise[set_slot];
  assign set_probe_sigma = slot_sigma[set_slot];

  // powers of a data symbol, with the step that its slot used
  logic [1:0] finish_slot;

  always_ff @(posedge clk)
    if (last_tone) finish_slot <= issue_slot;

  logic finish_is_data;
  logic header_answer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      finish_is_data <= 1'b0;
      header_answer <= 1'b0;
    end else begin
      if (header_now) header_answer <= 1'b1;
      else if (power_step_valid) header_answer <= 1'b0;
      if (last_tone) finish_is_data <= issue_kind == KIND_DATA;
    end

  assign power_probe_valid = power_step_valid && !header_answer && finish_is_data;
  assign power_probe_symbol = slot_symbol[finish_slot] - 12'd1;
  assign power_probe_sequence = slot_sequence[finish_slot];
  assign power_probe_step = slot_step[finish_slot];

  // mode errors from the re-encoder
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mode_error <= 1'b0;
    else if (reenc_slot_mode_error) mode_error <= 1'b1;

`ifndef SYNTHESIS
  // checks
  logic [TONES-1:0] accessed [SLOTS];
  logic [1:0][LANE_STEP_AT:0] step_due;
  logic       start_owed;
  logic [4:0] beats_owed;
  logic [15:0] signs_expected;

  lm_reenc_pilots pilot_signs_check (
    .streams(slot_n_ss[pilot_slot]),
    .symbol(slot_symbol[pilot_slot] - 12'd1),
    .negative(signs_expected)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_due <= '0;
    end else begin
      for (int l = 0; l < 2; l++) step_due[l] <= {step_due[l][LANE_STEP_AT-1:0], lane_in_valid[l]};
    end

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (open_now && open_slot == 2'(s)) accessed[s] <= '0;
      else
        for (int l = 0; l < 2; l++)
          if (lane_in_valid[l] && lane_tone.slot == 2'(s)) accessed[s][lane_tone.index] <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      // descriptors
      if (open_now)
        assert (!slot_busy[open_slot])
          else $error("lm_core_slot: descriptor %0d rewritten while its tones are in flight", open_slot);
      for (int s = 0; s < SLOTS; s++) begin
        assert (!(slot_busy[s] && slot_retired[s] + retire_count[s] > 6'(TONES)))
          else $error("lm_core_slot: slot %0d retired more tones than it issued", s);
        if (retire_count[s] != '0)
          assert (slot_busy[s])
            else $error("lm_core_slot: a tone retired for free descriptor %0d", s);
      end
      if (tone_now)
        assert (slot_busy[issue_slot] && !slot_issued[issue_slot])
          else $error("lm_core_slot: tone issued for a slot that is not open");

      // estimate accesses, once per tone and slot
      for (int l = 0; l < 2; l++)
        if (lane_in_valid[l]) begin
          assert (!accessed[lane_tone.slot][lane_tone.index])
            else $error("lm_core_slot: estimate of tone %0d accessed twice in slot %0d", lane_tone.index,
                        lane_tone.slot);
          assert (lane_tone.index[0] == 1'(l))
            else $error("lm_core_slot: tone %0d sent to lane %0d", lane_tone.index, l);
        end
      assert (!(plain_in && corrected_in))
        else $error("lm_core_slot: a plain and a corrected tone meet at the tracker lanes");

      // the lane samples its step twelve cycles after the tone
      for (int l = 0; l < 2; l++)
        if (step_due[l][LANE_STEP_AT-1] && slot_kind[lane_last_slot[l]] == KIND_DATA)
          assert (slot_step_set[lane_last_slot[l]] || power_step_valid)
            else $error("lm_core_slot: lane %0d sampled the step of slot %0d before the power unit finished it",
                        l, lane_last_slot[l]);

      // sigma at the weight lanes
      for (int l = 0; l < 2; l++)
        if (qr_in_valid[l])
          assert (slot_sigma_set[lane_slot[l]] || power_sigma_valid)
            else $error("lm_core_slot: weight lane %0d took sigma of slot %0d before it was finished", l,
                        lane_slot[l]);

      // buffers written only after their last read
      if (reenc_slot_start)
        assert (!reenc_half_held[reenc_slot_half])
          else $error("lm_core_slot: x half %0d written before its last read", reenc_slot_half);
      if (store_write_valid)
        assert (buffer_busy[store_write_buffer] && !(store_release_valid && store_release_buffer == store_write_buffer))
          else $error("lm_core_slot: store buffer %0d written outside its record", store_write_buffer);
      if (open_now && open_store)
        assert (!buffer_busy[ring_next])
          else $error("lm_core_slot: store buffer %0d written before its last read", ring_next);
      if (reenc_slot_start)
        assert (reenc_slot_ready)
          else $error("lm_core_slot: decision buffer written before the re-encoder finished the last block");

      // one start and 16 decision beats per data slot, each reaching the re-encoder once
      if ((open_now && open_reenc) || record_done)
        assert (!start_owed && beats_owed == '0)
          else $error("lm_core_slot: a start or %0d decision beats of the slot never reached the re-encoder",
                      beats_owed);
      assert (start_owed == reenc_slot_start)
        else $error("lm_core_slot: re-encoder start %s", start_owed ? "lost" : "without a slot");

      assert (!(pilot_go && header_issued))
        else $error("lm_core_slot: pilot loop start in the cycle of a header's loop clear");
      assert (!(store_release_next && orphan_release))
        else $error("lm_core_slot: orphan buffer release meets the release of a slot's last read");
      if (pilot_go)
        assert (slot_pilot_negative[pilot_slot] == signs_expected)
          else $error("lm_core_slot: pilot loop of slot %0d started with the pilot signs of another symbol", pilot_slot);

      // unit handshakes
      if (reenc_read_enable)
        assert (reenc_half_complete[reenc_read_half] || reenc_read_index < 6'd4)
          else $error("lm_core_slot: x of tone %0d read before its half was complete", reenc_read_index);
      assert (pilot_corrected_valid == (stage[CORRECTED_AT-1].valid && stage[CORRECTED_AT-1].corrected))
        else $error("lm_core_slot: corrected y out of step with the tone stage");
      for (int l = 0; l < 2; l++) begin
        assert (!(lane_in_valid[l] && lane_slot_full[l]) && !(lane_out_valid[l] && lane_slot_empty[l]))
          else $error("lm_core_slot: tracker lane %0d slot queue out of step", l);
        assert (!(qr_in_valid[l] && qr_slot_full[l]) && !(qr_out_valid[l] && qr_slot_empty[l]))
          else $error("lm_core_slot: weight lane %0d slot queue out of step", l);
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_owed <= 1'b0;
      beats_owed <= '0;
    end else begin
      start_owed <= open_now && open_reenc;
      beats_owed <= (open_now && open_reenc ? 5'(DECISION_BEATS) : beats_owed) - 5'(reenc_beat_valid);
    end

  // the x read of the tone pipeline answers in X_LATENCY cycles
  logic [X_LATENCY:1] x_read_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) x_read_pipe <= '0;
    else x_read_pipe <= {x_read_pipe[X_LATENCY-1:1], reenc_read_enable};

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && x_read_pipe[X_LATENCY])
      assert (reenc_read_ready)
        else $error("lm_core_slot: x read of the tone pipeline not ready");
`endif

endmodule
