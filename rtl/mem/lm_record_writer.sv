module lm_record_writer
  import lm_link_pkg::*;
  import lm_store_pkg::*;
#(
  // The supervisor keeps the rx domain running for 16 cycles after it raises link_fault, and an
  // entry written just before the rx reset can take four more cycles to reach record_valid.
  parameter int DRAIN_WAIT = 24,
  parameter int DRAIN_QUIET = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] ring_last,
  input  logic        ring_restart,
  input  limits_t     restart_limits,

  // record entries; an entry is acted on in the cycle after record_ready takes it
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [71:0] record_data,
  input  logic        record_pending,

  input  logic        link_fault,
  output logic        record_drained,

  // free_pointer and its admission limits, registered by the reader and again here
  input  pointer_t    free_pointer,
  input  limits_t     free_limits,

  // store port 0
  output logic        write_cmd_valid,
  input  logic        write_cmd_ready,
  output logic [22:0] write_cmd_addr,
  output logic [3:0]  write_cmd_bursts,
  input  logic        write_data_ready,
  output logic [63:0] write_data,

  output pointer_t    write_pointer,
  output pointer_t    start_pointer,
  output pointer_t    commit_pointer,
  output pointer_t    write_cmd_record,

  output logic [15:0] store_full_drops,
  output logic [15:0] link_drops,
  output logic [15:0] committed_packets,
  output logic        store_protocol_error,
  output logic        sequence_restart,
  output logic        ring_quiet
);

  typedef enum logic [1:0] {NO_PACKET, ADMITTED, AWAIT_SYNC} packet_state_t;
  typedef enum logic [2:0] {IDLE_RECORD, HEADER_RECORD, ADMISSION, WRITE_RECORD, REFUSED_RECORD,
                            DISCARD_RECORD} disposition_t;

  // entries are taken from the second cycle after the mem reset
  logic [1:0] ready_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready_delay <= '0;
    else
      ready_delay <= {ready_delay[0], 1'b1};

  // entry register, with its kind and epoch check decoded on the way in
  record_entry_t entry;
  logic          entry_valid, entry_word, entry_stale, entry_header_sync;
  logic          take, drain_due;
  logic          fill_blocked;
  logic          epoch;

  assign take = entry_valid && !(entry_word && fill_blocked);
  assign record_ready = ready_delay[1] && (!entry_valid || take) && !drain_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      entry_valid <= 1'b0;
    else if (record_ready)
      entry_valid <= record_valid;

  // the epoch only toggles in a drain, when no entry is in flight
  always_ff @(posedge clk)
    if (record_ready && record_valid) begin
      entry <= record_data;
      entry_word <= record_data[70:68] == ENTRY_WORD;
      entry_header_sync <= record_data[70:68] == ENTRY_SYNC && record_data[65:64] == RECORD_HEADER;
      entry_stale <= record_data[71] != epoch;
    end

  // one flag per kind, set only for a valid entry of the current epoch
  logic fresh, fresh_sync, fresh_badsync, fresh_word, fresh_end, fresh_other;

  assign fresh = record_valid && record_data[71] == epoch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fresh_sync <= 1'b0;
      fresh_badsync <= 1'b0;
      fresh_word <= 1'b0;
      fresh_end <= 1'b0;
      fresh_other <= 1'b0;
    end else if (record_ready) begin
      fresh_sync <= fresh && record_data[70:68] == ENTRY_SYNC;
      fresh_badsync <= fresh && record_data[70:68] == ENTRY_BADSYNC;
      fresh_word <= fresh && record_data[70:68] == ENTRY_WORD;
      fresh_end <= fresh && record_data[70:68] == ENTRY_END;
      fresh_other <= fresh && !(record_data[70:68] inside {ENTRY_SYNC, ENTRY_BADSYNC, ENTRY_WORD, ENTRY_END});
    end

  // writer state
  packet_state_t packet_state, packet_state_now;
  disposition_t  disposition, disposition_now;
  logic          admitted;
  logic          in_record;
  logic [7:0]    word_count;
  logic          record_full, record_last_word, record_empty;
  logic [16:0]   record_number;
  logic [16:0]   last_record;
  logic          at_header, at_last_record, ltf_due, fields_bad;
  logic          header_good;
  logic [15:0]   expected_sequence;
  logic          expected_valid;
  logic [22:0]   write_address;
  logic [22:0]   start_address;
  logic          restore, act, act_word, stale;
  logic [1:0] entry_type, due_type;

  assign stale = entry_stale;
  assign act_word = fresh_word && !fill_blocked;
  assign act = fresh_sync || fresh_badsync || act_word || fresh_end || fresh_other;
  assign entry_type = entry.info[1:0];
  assign due_type = ltf_due ? RECORD_LTF : RECORD_DATA;

  // admission: N + 5 <= ring_size - distance(free_pointer, write_pointer)
  // The first WORD of a header is written to the buffer when it is taken, and the result of the
  // admission comparison, made in that cycle, takes effect with the next entry. A refused first
  // word is dropped from the buffer then. The comparison is registered in every cycle and used
  // only in the cycle after a first WORD.
  logic [15:0]        header_records;
  logic signed [17:0] demand, limit;
  logic signed [18:0] slack;
  logic               room;

  // The reader's free_pointer and limits pass a register at the writer's edge, so a free counts
  // for a header whose first WORD is acted on two cycles after it. A restart loads the values of
  // the new ring at once, because a header's first WORD can be acted on in the next cycle.
  logic    free_lap;
  limits_t limits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_lap <= 1'b0;
      limits <= limits_of(16'd0, RING_RECORDS_MAX);
    end else if (ring_restart) begin
      free_lap <= 1'b0;
      limits <= restart_limits;
    end else begin
      free_lap <= free_pointer.lap;
      limits <= free_limits;
    end

  // no packet is in flight at a header, so start_pointer stands for write_pointer without
  // waiting for an abort to return it
  assign header_records = entry.data[31:16];
  assign demand = 18'(header_records) + 18'(start_pointer.index);
  assign limit = start_pointer.lap == free_lap ? limits.same_lap : limits.other_lap;
  assign slack = 19'(limit) - 19'(demand);
  assign room = !slack[18];

  assign disposition_now = disposition != ADMISSION ? disposition :
                           admitted ? WRITE_RECORD : REFUSED_RECORD;
  assign packet_state_now = disposition == ADMISSION && admitted ? ADMITTED : packet_state;

  // header fields
  logic [15:0] header_sequence;

  lm_link_header_parse header_parse (
    .clk, .rst_n,
    .entry_valid(act), .entry_data(entry),
    .fields_valid(), .header_done(), .header_good(),
    .sequence_number(header_sequence), .record_count(),
    .mode(), .noise_power()
  );

  // drain after a link fault
  // The drain is decided from registers alone, because the record FIFO sits by the rx link and
  // its valid would otherwise reach every pointer of the writer in one cycle. No entry can arrive
  // once DRAIN_WAIT has passed, and the FIFO is not read in a cycle that may drain, so an entry
  // that came anyway is taken after the drain as one of the old epoch.
  logic [$clog2(DRAIN_WAIT + 1)-1:0]  fault_age;
  logic [$clog2(DRAIN_QUIET + 1)-1:0] quiet;
  logic                               drain, drain_ready;

  assign drain_due = link_fault && !record_drained && drain_ready;
  assign drain = drain_due && !entry_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fault_age <= '0;
      quiet <= '0;
      drain_ready <= 1'b0;
      record_drained <= 1'b0;
    end else if (!link_fault) begin
      fault_age <= '0;
      quiet <= '0;
      drain_ready <= 1'b0;
      record_drained <= 1'b0;
    end else begin
      drain_ready <= fault_age == ($bits(fault_age))'(DRAIN_WAIT) &&
                     quiet == ($bits(quiet))'(DRAIN_QUIET) && !record_valid && !record_pending &&
                     !entry_valid;
      if (fault_age != ($bits(fault_age))'(DRAIN_WAIT))
        fault_age <= fault_age + 1'b1;
      if (record_valid || record_pending || entry_valid)
        quiet <= '0;
      else if (quiet != ($bits(quiet))'(DRAIN_QUIET))
        quiet <= quiet + 1'b1;
      if (drain)
        record_drained <= 1'b1;
    end

  // actions on the entry of this cycle
  logic abort, commit, open_record, continue_record, close_record;
  logic first_word, store_word, header_end, refused_end, await_sync, next_record;
  logic protocol, end_good;

  always_comb begin
    abort = 1'b0;
    commit = 1'b0;
    open_record = 1'b0;
    continue_record = 1'b0;
    close_record = 1'b0;
    first_word = 1'b0;
    store_word = 1'b0;
    header_end = 1'b0;
    refused_end = 1'b0;
    await_sync = 1'b0;
    next_record = 1'b0;
    protocol = take && stale;
    end_good = entry.data[0] && record_full;

    if (drain) begin
      abort = packet_state_now != NO_PACKET;
    end else if (!in_record) begin
      if (fresh_sync)
        case (packet_state_now)
          NO_PACKET:
            open_record = 1'b1;
          ADMITTED:
            if (entry_type == due_type)
              continue_record = 1'b1;
            else begin
              abort = 1'b1;
              protocol = 1'b1;
              open_record = 1'b1;
            end
          default: begin
            commit = 1'b1;
            open_record = 1'b1;
          end
        endcase
      if (fresh_badsync)
        abort = packet_state_now != NO_PACKET;
      if (act_word || fresh_end) begin
        abort = packet_state_now != NO_PACKET;
        protocol = 1'b1;
      end
      if (fresh_other)
        protocol = 1'b1;
    end else begin

      // a sync inside a record ends it as a bad END
      if (fresh_sync || fresh_badsync) begin
        protocol = 1'b1;
        abort = disposition_now == WRITE_RECORD;
        close_record = 1'b1;
        open_record = fresh_sync;
      end

      if (act_word) begin
        if (record_full) begin
          protocol = 1'b1;
          abort = disposition_now == WRITE_RECORD;
          close_record = 1'b1;
        end else
          case (disposition_now)
            HEADER_RECORD: begin
              first_word = 1'b1;
              store_word = 1'b1;
            end
            WRITE_RECORD:
              store_word = 1'b1;
            IDLE_RECORD:
              protocol = 1'b1;
            default: ;
          endcase
      end

      if (fresh_end) begin
        close_record = 1'b1;
        protocol = disposition_now == IDLE_RECORD ? !record_empty : !record_full;
        case (disposition_now)
          WRITE_RECORD:
            if (!end_good)
              abort = 1'b1;
            else begin
              if (at_header) begin
                header_end = 1'b1;

                if (fields_bad) begin
                  abort = 1'b1;
                  protocol = 1'b1;
                end
              end
              if (!abort) begin
                if (at_last_record)
                  await_sync = 1'b1;
                else
                  next_record = 1'b1;
              end
            end
          REFUSED_RECORD:
            refused_end = end_good;
          default: ;
        endcase
      end

      if (fresh_other)
        protocol = 1'b1;
    end
  end

  // sequence gap at a good header END, from fields that are stable long before it
  logic [15:0] sequence_gap;
  logic        gap_small;

  always_ff @(posedge clk) begin
    sequence_gap <= header_sequence - expected_sequence;
    gap_small <= header_sequence - expected_sequence <= 16'd15;
  end

  // counters and the expected sequence number are updated a cycle after their events, link
  // drops two cycles after
  logic       gap_event, abort_event, store_full_event, commit_event, sequence_event;
  logic [4:0] link_drop_increment;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gap_event <= 1'b0;
      sequence_event <= 1'b0;
      abort_event <= 1'b0;
      store_full_event <= 1'b0;
      commit_event <= 1'b0;
    end else begin
      gap_event <= (header_end || refused_end) && expected_valid && gap_small;
      sequence_event <= header_end || refused_end;
      abort_event <= abort && (header_good || header_end);
      store_full_event <= refused_end;
      commit_event <= commit;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      link_drop_increment <= '0;
    else
      link_drop_increment <= (gap_event ? 5'(sequence_gap[3:0]) : 5'd0) + 5'(abort_event);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      packet_state <= NO_PACKET;
      disposition <= IDLE_RECORD;
      admitted <= 1'b0;
      in_record <= 1'b0;
      word_count <= '0;
      record_full <= 1'b0;
      record_last_word <= 1'b0;
      record_empty <= 1'b1;
      record_number <= '0;
      last_record <= '0;
      at_header <= 1'b0;
      at_last_record <= 1'b0;
      ltf_due <= 1'b0;
      fields_bad <= 1'b0;
      header_good <= 1'b0;
      epoch <= 1'b0;
      expected_sequence <= '0;
      expected_valid <= 1'b0;
      store_full_drops <= '0;
      link_drops <= '0;
      committed_packets <= '0;
      store_protocol_error <= 1'b0;
      sequence_restart <= 1'b0;
    end else begin
      packet_state <= packet_state_now;
      if (abort || commit)
        packet_state <= NO_PACKET;
      if (await_sync)
        packet_state <= AWAIT_SYNC;

      if (close_record || drain)
        in_record <= 1'b0;
      if (open_record || continue_record)
        in_record <= 1'b1;

      disposition <= disposition_now;
      if (open_record)
        case (entry_type)
          RECORD_IDLE:   disposition <= IDLE_RECORD;
          RECORD_HEADER: disposition <= HEADER_RECORD;
          default:       disposition <= DISCARD_RECORD;
        endcase
      if (continue_record)
        disposition <= WRITE_RECORD;
      if (first_word)
        disposition <= ADMISSION;
      admitted <= room;

      // word count of the record, with its two decisive values as flags
      if (open_record || continue_record) begin
        word_count <= '0;
        record_full <= 1'b0;
        record_last_word <= 1'b0;
        record_empty <= 1'b1;
      end else if (act_word && in_record && !record_full) begin
        word_count <= word_count + 8'd1;
        record_full <= record_last_word;
        record_last_word <= word_count == 8'(STORED_WORDS - 2);
        record_empty <= 1'b0;
      end

      if (first_word) begin
        record_number <= '0;
        last_record <= 17'(header_records) + 17'd4;
        at_header <= 1'b1;
        at_last_record <= 1'b0;
        ltf_due <= 1'b1;

        // N of 0 or above 4,095 cannot come from a board that keeps the packet format
        fields_bad <= header_records == 16'd0 || header_records > 16'd4095;
        header_good <= 1'b0;
      end
      if (next_record) begin
        record_number <= record_number + 17'd1;
        at_header <= 1'b0;
        at_last_record <= record_number + 17'd1 == last_record;
        ltf_due <= record_number < 17'd4;
      end
      if (header_end)
        header_good <= 1'b1;

      if (drain)
        epoch <= !epoch;

      if (sequence_event) begin
        expected_sequence <= header_sequence + 16'd1;
        expected_valid <= 1'b1;
        if (expected_valid && !gap_small)
          sequence_restart <= 1'b1;
      end

      if (store_full_event)
        store_full_drops <= saturating_add(store_full_drops, 5'd1);
      if (link_drop_increment != 5'd0)
        link_drops <= saturating_add(link_drops, link_drop_increment);
      if (commit_event)
        committed_packets <= saturating_add(committed_packets, 5'd1);
      if (protocol)
        store_protocol_error <= 1'b1;
    end

  // write buffer, two runs of half a record
  logic [1:0]  slot_held, slot_accepted, slot_held_next, slot_accepted_next;
  pointer_t    slot_record [2];
  logic [22:0] slot_address [2];
  logic        fill_slot, request_slot, pull_slot;
  logic [6:0]  fill_word, pull_word;
  logic        fill_done, pull_done, in_transfer;

  assign fill_done = store_word && fill_word == 7'd79;
  assign pull_done = write_data_ready && pull_word == 7'd79;
  assign in_transfer = slot_accepted[pull_slot];

  always_comb begin
    slot_held_next = slot_held;
    slot_accepted_next = slot_accepted;
    if (fill_done)
      slot_held_next[fill_slot] = 1'b1;
    if (write_cmd_ready)
      slot_accepted_next[request_slot] = 1'b1;
    if (pull_done) begin
      slot_held_next[pull_slot] = 1'b0;
      slot_accepted_next[pull_slot] = 1'b0;
    end
  end

  assign write_cmd_valid = slot_held[request_slot] && !slot_accepted[request_slot];
  assign write_cmd_addr = slot_address[request_slot];
  assign write_cmd_bursts = HALF_BURSTS;
  assign write_cmd_record = slot_record[request_slot];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_held <= '0;
      slot_accepted <= '0;
      fill_blocked <= 1'b0;
      fill_slot <= 1'b0;
      fill_word <= '0;
      request_slot <= 1'b0;
      pull_slot <= 1'b0;
      pull_word <= '0;
    end else begin
      slot_held <= slot_held_next;
      slot_accepted <= slot_accepted_next;

      // the run that the next word would start or continue is still held
      fill_blocked <= slot_held_next[fill_done ? !fill_slot : fill_slot];

      // a partly filled run of an aborted packet is dropped, full ones are written anyway
      if (abort || (disposition == ADMISSION && !admitted))
        fill_word <= '0;
      else if (fill_done) begin
        fill_word <= '0;
        fill_slot <= !fill_slot;
      end else if (store_word)
        fill_word <= fill_word + 7'd1;

      if (write_cmd_ready)
        request_slot <= !request_slot;

      if (pull_done) begin
        pull_word <= '0;
        pull_slot <= !pull_slot;
      end else if (write_data_ready)
        pull_word <= pull_word + 7'd1;
    end

  // each run's place, noted a cycle after its first word and long before it is requested
  logic        capture;
  logic        capture_slot;
  pointer_t    capture_record;
  logic [22:0] capture_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      capture <= 1'b0;
    else
      capture <= store_word && fill_word == 7'd0;

  always_ff @(posedge clk) begin
    capture_slot <= fill_slot;
    capture_record <= restore ? start_pointer : write_pointer;
    capture_address <= restore ? start_address :
                       record_empty ? write_address : write_address + HALF_WORDS;
    if (capture) begin
      slot_record[capture_slot] <= capture_record;
      slot_address[capture_slot] <= capture_address;
    end
  end

  // ring pointers of the writer
  logic          commit_pending;
  pointer_t      commit_target;
  logic [1:0]    commit_wait;
  logic          publish, write_wraps;

  assign publish = commit_pending && commit_wait == 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      write_address <= '0;
      start_pointer <= '0;
      start_address <= '0;
      commit_pointer <= '0;
      commit_pending <= 1'b0;
      commit_target <= '0;
      commit_wait <= '0;
      write_wraps <= 1'b0;
      restore <= 1'b0;
    end else begin
      // an abort returns write_pointer a cycle later; until then the start values stand for it
      restore <= abort;
      if (restore) begin
        write_pointer <= start_pointer;
        write_address <= start_address;
      end else if (store_word && record_last_word) begin
        write_pointer <= write_wraps ? {!write_pointer.lap, 16'd0}
                                     : {write_pointer.lap, write_pointer.index + 16'd1};
        write_address <= write_wraps ? 23'd0 : write_address + RECORD_WORDS;
      end

      // write_pointer is stable for many cycles before it advances
      write_wraps <= write_pointer.index == ring_last;

      if (commit) begin
        start_pointer <= write_pointer;
        start_address <= write_address;
      end

      // publish once every run issued before the commit has been accepted
      if (publish)
        commit_pointer <= commit_target;
      if (commit) begin
        commit_pending <= 1'b1;
        commit_target <= write_pointer;
        commit_wait <= 2'(slot_held_next[0] && !slot_accepted_next[0]) +
                       2'(slot_held_next[1] && !slot_accepted_next[1]);
      end else if (publish)
        commit_pending <= 1'b0;
      else if (commit_pending && write_cmd_ready)
        commit_wait <= commit_wait - 2'd1;

      // a new ring size restarts the empty ring at record 0
      if (ring_restart) begin
        write_pointer <= '0;
        write_address <= '0;
        start_pointer <= '0;
        start_address <= '0;
        commit_pointer <= '0;
        commit_target <= '0;
      end
    end

  // no packet, no write run and no commit held, so the ring size may change
  // The flag is registered. Only a header SYNC can end the quiet state in one cycle, so the flag
  // stays low for a cycle in which one is in the entry register, taken or not.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_quiet <= 1'b0;
    else
      ring_quiet <= packet_state == NO_PACKET && !restore && !commit_pending && slot_held == 2'b00 &&
                    !(in_record && (disposition == HEADER_RECORD || disposition == ADMISSION ||
                                    disposition == WRITE_RECORD)) &&
                    !(entry_valid && entry_header_sync) && write_pointer == commit_pointer;

  // write data from a register, two words ahead of the port
  // The block ram output is too late for the controllers' pin registers, so the port is fed
  // from a register with the next word waiting in the ram output. Words read before their
  // run was filled are read again when a run is accepted with no other run in transfer.
  logic [7:0]  pull_position, position_next, position_after, read_address;
  logic [63:0] buffer_data;
  logic [1:0]  reload;

  function automatic logic [7:0] following(input logic [7:0] position);
    return position[6:0] == 7'd79 ? {!position[7], 7'd0} : position + 8'd1;
  endfunction

  assign pull_position = {pull_slot, pull_word};
  assign read_address = reload == 2'd1 ? pull_position :
                        write_data_ready ? position_after : position_next;

  lm_sram_dp #(.WIDTH(64), .DEPTH(256)) buffer (
    .write_clk(clk),
    .write_enable(store_word),
    .write_address({fill_slot, fill_word}),
    .write_data(entry.data),
    .read_clk(clk),
    .read_enable(1'b1),
    .read_address,
    .read_data(buffer_data)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position_next <= 8'd1;
      position_after <= 8'd2;
    end else if (write_data_ready) begin
      position_next <= position_after;
      position_after <= following(position_after);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reload <= '0;
    else if (write_cmd_ready && !in_transfer)
      reload <= 2'd1;
    else if (reload == 2'd1)
      reload <= 2'd2;
    else
      reload <= '0;

  always_ff @(posedge clk)
    if (write_data_ready || reload == 2'd2)
      write_data <= buffer_data;

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(store_word && fill_word == 7'd0 && word_count != 8'd0 && word_count != 8'd80))
        else $error("lm_record_writer: run of the write buffer not aligned to a half record");
      assert (!(write_data_ready && !slot_accepted[pull_slot]))
        else $error("lm_record_writer: write data pulled with no run accepted");
      assert (!(write_data_ready && reload != 2'd0))
        else $error("lm_record_writer: write data pulled while the output is reloaded");
      assert (!(first_word && !restore && start_pointer != write_pointer))
        else $error("lm_record_writer: a header arrives with a packet in flight");
      assert (!(drain && record_valid))
        else $error("lm_record_writer: an entry reached the record FIFO's output in the cycle of the drain");
      assert (!(write_cmd_ready && !write_cmd_valid))
        else $error("lm_record_writer: write run accepted without a request");
      assert (!(ring_restart && (store_word || commit || abort || restore || slot_held != 2'b00)))
        else $error("lm_record_writer: ring restarted with a packet or a write run held");
    end
`endif

endmodule
