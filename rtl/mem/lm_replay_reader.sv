module lm_replay_reader
  import lm_link_pkg::*;
  import lm_store_pkg::*;
#(
  parameter int END_QUEUE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  ring_size,
  input  logic [15:0]  ring_last,

  // a new ring size, taken while ring_quiet is high and the ring is empty
  input  logic         ring_restart,
  input  limits_t      restart_limits,
  output logic         ring_quiet,

  input  pointer_t     commit_pointer,
  input  logic         core_in_reset,

  // store port 1
  output logic         read_cmd_valid,
  input  logic         read_cmd_ready,
  output logic [22:0]  read_cmd_addr,
  output logic [3:0]   read_cmd_bursts,
  input  logic         read_data_valid,
  input  logic [63:0]  read_data,

  // replay fifo write side; replay_space is 0 only while the fifo is flushed
  output logic         replay_write,
  output logic [143:0] replay_entry,
  input  logic [9:0]   replay_space,

  output pointer_t     free_pointer,
  output limits_t      free_limits,
  output pointer_t     replay_pointer,
  output logic         replay_held,
  output logic [15:0]  core_reset_drops,
  output logic [15:0]  replayed_packets
);

  typedef struct packed {
    pointer_t    finish;
    logic [22:0] address;
    logic [23:0] last_beat;
    limits_t     limits;
  } packet_end_t;

  // read data from the port's registers, registered again at the reader's edge, because the
  // arbiter sits by the SDRAM pins and the reader's decode spans the store
  logic        returned_valid;
  logic [63:0] returned_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      returned_valid <= 1'b0;
    else
      returned_valid <= read_data_valid;

  always_ff @(posedge clk)
    returned_word <= read_data;

  // replay fifo as seen from mem
  // replay_space drops to 0 asynchronously when a core reset flushes the fifo, so it passes a
  // synchronizer stage before any logic, and the count is taken only from stages that were
  // sampled while the fifo was open on both sides of the sample.
  (* async_reg = "true" *) logic [9:0] space_capture;
  logic [9:0] space_settled, space_seen;
  logic [9:0] written, written_capture, written_settled, written_seen;
  logic [9:0] read_seen, read_previous, occupancy;
  logic       flush_seen, view_valid, view_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      space_capture <= '0;
      space_settled <= '0;
      space_seen <= '0;
      written_capture <= '0;
      written_settled <= '0;
      written_seen <= '0;
    end else begin
      space_capture <= replay_space;
      space_settled <= space_capture;
      space_seen <= space_settled;
      written_capture <= written;
      written_settled <= written_capture;
      written_seen <= written_settled;
    end

  assign view_ready = space_settled != 10'd0 && space_seen != 10'd0;
  assign occupancy = written - read_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_seen <= '0;
      view_valid <= 1'b0;
      flush_seen <= 1'b1;
    end else begin
      read_seen <= written_seen + space_seen + 10'd512;
      view_valid <= view_ready;
      flush_seen <= space_settled == 10'd0;
    end

  // core reset: the counts are frozen in the cycle it is seen and acted on in the next
  logic reset_event, rewind, rewind_done, rewind_drop;
  assign reset_event = !replay_held && (flush_seen || core_in_reset);

  // end queue and taken count
  // Beats are numbered from the last core reset. taken_total counts the beats the core has read,
  // and the taken count is taken_seen, its value a cycle before, less the first beat of the packet
  // at free_pointer (free_beat). taken_over is taken_seen less the end of that packet, and
  // front_done, the free decision, is formed from the next values of both in the same cycle.
  packet_end_t        end_queue [END_QUEUE_DEPTH];
  logic [1:0]         end_count;
  logic [23:0]        taken_total, taken_seen, free_beat, taken_over, beat_number;
  logic [9:0]         read_delta;
  logic               front_done, drop, push, pop;
  packet_end_t        front, drop_end, pushed_end;
  logic [22:0]        free_address;

  assign front = end_queue[0];
  assign drop_end = rewind_done ? end_queue[1] : end_queue[0];
  assign drop = rewind && rewind_drop;
  assign pop = front_done && !replay_held && !reset_event;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rewind <= 1'b0;
      rewind_done <= 1'b0;
      rewind_drop <= 1'b0;
    end else begin
      rewind <= reset_event;
      if (reset_event) begin
        rewind_done <= front_done;
        rewind_drop <= front_done ? taken_over != 24'd0 : taken_seen != free_beat;
      end
    end

  // both candidates for the next front are subtracted before the free decision picks one
  logic [23:0] front_end_kept, front_end_after, over_kept, over_after, over_next;
  logic [1:0]  count_next;

  assign front_end_kept = end_count == 2'd0 ? pushed_end.last_beat : front.last_beat;
  assign front_end_after = end_count == 2'd1 ? pushed_end.last_beat : end_queue[1].last_beat;
  assign over_kept = taken_total - front_end_kept;
  assign over_after = taken_total - front_end_after;
  assign over_next = pop ? over_after : over_kept;
  assign count_next = end_count + 2'(push) - 2'(pop);

  // read requests
  logic          replay_half;
  logic [22:0]   replay_address;
  logic [9:0]    allotted;
  logic          room, issue, requested, replay_wraps, committed_ahead, accepted;
  logic [3:0]    runs_out, discard_runs;
  logic          request_discard;
  logic [6:0]    run_word;
  logic          run_done, keep, discarding;
  logic [3:0]    discard_next;

  // committed_ahead compares the pointers a cycle late, so no request follows an acceptance
  // directly, when replay_pointer may just have moved, and a commit is seen a cycle after it is
  // published.
  // allotted counts the beats written and those of the runs requested, so it leads read_seen by at
  // most 511. It takes a request a cycle after read_cmd_valid rises and room is registered, which
  // is safe because the arbiter accepts a request no earlier than the cycle after it is raised.
  assign issue = !replay_held && !reset_event && !read_cmd_valid && !accepted &&
                 room && committed_ahead;
  assign read_cmd_bursts = HALF_BURSTS;
  assign discard_next = reset_event ? runs_out + 4'(read_cmd_ready) - 4'(run_done)
                                    : discard_runs + 4'(read_cmd_ready && request_discard) -
                                      4'(run_done && discarding);
  assign run_done = returned_valid && run_word == 7'd79;
  assign keep = returned_valid && !discarding;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_cmd_valid <= 1'b0;
      read_cmd_addr <= '0;
      replay_pointer <= '0;
      replay_half <= 1'b0;
      replay_address <= '0;
      allotted <= '0;
      room <= 1'b0;
      requested <= 1'b0;
      replay_wraps <= 1'b0;
      committed_ahead <= 1'b0;
      accepted <= 1'b0;
      written <= '0;
      runs_out <= '0;
      discard_runs <= '0;
      discarding <= 1'b0;
      request_discard <= 1'b0;
      run_word <= '0;
    end else begin
      if (issue) begin
        read_cmd_valid <= 1'b1;
        read_cmd_addr <= replay_address;
      end else if (read_cmd_ready)
        read_cmd_valid <= 1'b0;

      // a request is never withdrawn, so one pending at a core reset is discarded when it returns
      if (rewind) begin
        replay_pointer <= drop ? drop_end.finish : rewind_done ? front.finish : free_pointer;
        replay_address <= drop ? drop_end.address : rewind_done ? front.address : free_address;
        replay_half <= 1'b0;
      end else if (read_cmd_ready && !request_discard) begin
        replay_half <= !replay_half;
        if (replay_half) begin
          replay_pointer <= replay_wraps ? {!replay_pointer.lap, 16'd0}
                                         : {replay_pointer.lap, replay_pointer.index + 16'd1};
          replay_address <= replay_wraps ? 23'd0 : replay_address + HALF_WORDS;
        end else
          replay_address <= replay_address + HALF_WORDS;
      end

      if (reset_event) begin
        allotted <= '0;
        written <= '0;
      end else begin
        allotted <= allotted + (read_cmd_valid && !requested ? 10'(HALF_BEATS) : 10'd0);
        written <= written + 10'(replay_write);
      end
      requested <= read_cmd_valid;
      accepted <= read_cmd_ready;
      committed_ahead <= replay_pointer != commit_pointer;
      room <= allotted - read_seen <= 10'(511 - HALF_BEATS);

      // the ring wraps after this record; replay_pointer has been stable for a cycle at every use
      replay_wraps <= replay_pointer.index == ring_last;

      if (ring_restart) begin
        replay_pointer <= '0;
        replay_address <= '0;
        replay_half <= 1'b0;
      end

      runs_out <= runs_out + 4'(read_cmd_ready) - 4'(run_done);
      discard_runs <= discard_next;
      discarding <= discard_next != 4'd0;
      if (reset_event)
        request_discard <= read_cmd_valid && !read_cmd_ready;
      else if (read_cmd_ready)
        request_discard <= 1'b0;

      if (returned_valid)
        run_word <= run_done ? 7'd0 : run_word + 7'd1;
    end

  // replay held from a core reset until the core runs again and every run in flight has ended
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      replay_held <= 1'b1;
    else if (reset_event)
      replay_held <= 1'b1;
    else if (replay_held && !core_in_reset && view_ready && view_valid &&
             runs_out == 4'd0 && !read_cmd_valid)
      replay_held <= 1'b0;

  // returned words to beats
  logic          epoch;
  logic [7:0]    record_word;
  logic [12:0]   position, last_position;
  pointer_t      return_pointer;
  logic          return_wraps;
  logic          record_first, record_last, position_first, position_end;
  logic [1:0]    record_type;
  logic [11:0]   record_index;
  logic [63:0]   low_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      epoch <= 1'b0;
      record_word <= '0;
      position <= '0;
      last_position <= '0;
      return_pointer <= '0;
      record_type <= RECORD_IDLE;
      record_index <= '0;
      replay_write <= 1'b0;
      beat_number <= '0;
      record_first <= 1'b1;
      record_last <= 1'b0;
      position_first <= 1'b1;
    end else begin
      replay_write <= keep && record_word[0] && !reset_event;
      if (reset_event)
        beat_number <= '0;
      else if (keep && record_word[0])
        beat_number <= beat_number + 24'd1;
      if (rewind)
        return_pointer <= drop ? drop_end.finish : rewind_done ? front.finish : free_pointer;
      if (reset_event) begin
        epoch <= !epoch;
        record_word <= '0;
        position <= '0;
        record_first <= 1'b1;
        record_last <= 1'b0;
        position_first <= 1'b1;
      end else if (keep) begin
        record_word <= record_last ? 8'd0 : record_word + 8'd1;
        record_first <= record_last;
        record_last <= record_word == 8'(STORED_WORDS - 2);
        if (record_first) begin
          if (position_first) begin
            record_type <= RECORD_HEADER;
            record_index <= '0;
            last_position <= 13'(returned_word[27:16]) + 13'd4;
          end else if (position <= 13'd4) begin
            record_type <= RECORD_LTF;
            record_index <= 12'(position - 13'd1);
          end else begin
            record_type <= RECORD_DATA;
            record_index <= 12'(position - 13'd4);
          end
        end
        if (record_last) begin
          return_pointer <= return_wraps ? {!return_pointer.lap, 16'd0}
                                         : {return_pointer.lap, return_pointer.index + 16'd1};
          position <= position_end ? 13'd0 : position + 13'd1;
          position_first <= position_end;
        end
      end
      if (ring_restart)
        return_pointer <= '0;
    end

  // a record's last word comes at least 160 cycles after return_pointer, ring_last, position or
  // last_position last changed
  always_ff @(posedge clk) begin
    return_wraps <= return_pointer.index == ring_last;
    position_end <= position == last_position;
  end

  always_ff @(posedge clk)
    if (keep) begin
      if (!record_word[0])
        low_word <= returned_word;
      else
        replay_entry <= {epoch, record_word == 8'd1, record_type, record_index, returned_word, low_word};
    end

  // end of each packet, from its header's first word, in four steps
  logic          end1_valid, end2_valid, end3_valid, end4_valid;
  pointer_t      end1_header;
  logic [11:0]   end1_records;
  logic          end2_lap;
  logic [16:0]   end2_sum;
  logic [12:0]   end2_length;
  logic          end3_lap;
  logic [17:0]   end3_sum;
  logic [19:0]   end3_beats;
  logic [23:0]   end1_first, end2_first, end3_first;
  logic [17:0]   end3_wrapped;
  logic [23:0]   end4_last;
  pointer_t      end4_finish;

  assign end3_wrapped = end3_sum - 18'(ring_size);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end1_valid <= 1'b0;
      end2_valid <= 1'b0;
      end3_valid <= 1'b0;
      end4_valid <= 1'b0;
    end else if (reset_event) begin
      end1_valid <= 1'b0;
      end2_valid <= 1'b0;
      end3_valid <= 1'b0;
      end4_valid <= 1'b0;
    end else begin
      end1_valid <= keep && record_first && position_first;
      end2_valid <= end1_valid;
      end3_valid <= end2_valid;
      end4_valid <= end3_valid;
    end

  always_ff @(posedge clk) begin
    end1_header <= return_pointer;
    end1_first <= beat_number;
    end2_first <= end1_first;
    end3_first <= end2_first;
    end1_records <= returned_word[27:16];
    end2_lap <= end1_header.lap;
    end2_sum <= 17'(end1_header.index) + 17'(end1_records);
    end2_length <= 13'(end1_records) + 13'd5;
    end3_lap <= end2_lap;
    end3_sum <= 18'(end2_sum) + 18'd5;
    end3_beats <= {end2_length, 6'd0} + {2'd0, end2_length, 4'd0};
    end4_last <= end3_first + 24'(end3_beats);
    if (end3_wrapped[17]) begin
      end4_finish.lap <= end3_lap;
      end4_finish.index <= end3_sum[15:0];
    end else begin
      end4_finish.lap <= !end3_lap;
      end4_finish.index <= end3_wrapped[15:0];
    end
  end

  assign push = end4_valid;
  assign pushed_end.finish = end4_finish;
  assign pushed_end.address = {end4_finish.index, 7'd0} + {2'd0, end4_finish.index, 5'd0};
  assign pushed_end.last_beat = end4_last;
  assign pushed_end.limits = limits_of(end4_finish.index, ring_size);

  // no packet end known, no read outstanding and no core reset in progress, registered
  // A core reset that starts in the cycle of the restart is harmless, because the rewind then
  // finds no packet and returns replay_pointer to the restarted free_pointer.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_quiet <= 1'b0;
    else
      ring_quiet <= end_count == 2'd0 && !end1_valid && !end2_valid && !end3_valid && !end4_valid &&
                    runs_out == 4'd0 && !read_cmd_valid && !committed_ahead && !rewind && !reset_event &&
                    replay_pointer == free_pointer;

  // free, and the core reset: free completed packets, drop a started one, rewind
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_pointer <= '0;
      free_address <= '0;
      free_limits <= limits_of(16'd0, RING_RECORDS_MAX);
      end_count <= '0;
      taken_total <= '0;
      taken_seen <= '0;
      taken_over <= '0;
      front_done <= 1'b0;
      free_beat <= '0;
      read_previous <= '0;
      read_delta <= '0;
      core_reset_drops <= '0;
      replayed_packets <= '0;
    end else begin
      if (reset_event) begin
        read_delta <= '0;
      end else if (rewind) begin
        if (drop) begin
          free_pointer <= drop_end.finish;
          free_address <= drop_end.address;
          free_limits <= drop_end.limits;
          core_reset_drops <= saturating_add(core_reset_drops, 5'd1);
        end else if (rewind_done) begin
          free_pointer <= front.finish;
          free_address <= front.address;
          free_limits <= front.limits;
        end
        if (rewind_done)
          replayed_packets <= saturating_add(replayed_packets, 5'd1);
        end_count <= '0;
        taken_total <= '0;
        taken_seen <= '0;
        taken_over <= '0;
        front_done <= 1'b0;
        free_beat <= '0;
        read_previous <= '0;
        read_delta <= '0;
      end else begin
        if (pop) begin
          free_beat <= front.last_beat;
          free_pointer <= front.finish;
          free_address <= front.address;
          free_limits <= front.limits;
          replayed_packets <= saturating_add(replayed_packets, 5'd1);
        end
        end_count <= count_next;
        taken_total <= taken_total + 24'(read_delta);
        taken_seen <= taken_total;
        taken_over <= over_next;
        front_done <= count_next != 2'd0 && !over_next[23];
        read_delta <= '0;
        if (!replay_held && view_valid) begin
          read_delta <= read_seen - read_previous;
          read_previous <= read_seen;
        end
      end

      // a new ring size restarts the empty ring at record 0
      if (ring_restart) begin
        free_pointer <= '0;
        free_address <= '0;
        free_limits <= restart_limits;
      end
    end

  always_ff @(posedge clk)
    for (int i = 0; i < END_QUEUE_DEPTH; i++) begin
      if (pop)
        end_queue[i] <= i + 1 < END_QUEUE_DEPTH ? end_queue[i + 1] : end_queue[i];
      if (push && 2'(i) == end_count - 2'(pop))
        end_queue[i] <= pushed_end;
    end

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (front_done == (end_count != 2'd0 && !taken_over[23]))
        else $error("lm_replay_reader: free decision out of step with the end queue");
      assert (!(keep && !reset_event && record_word == 8'(STORED_WORDS - 1) &&
                (return_wraps != (return_pointer.index == ring_last) ||
                 position_end != (position == last_position))))
        else $error("lm_replay_reader: wrap or packet-end flag of the returned record out of date");
      assert (record_first == (record_word == 8'd0) && record_last == (record_word == 8'(STORED_WORDS - 1)) &&
              position_first == (position == 13'd0))
        else $error("lm_replay_reader: word or position flags out of step with their counts");
      assert (!(push && !pop && end_count == 2'(END_QUEUE_DEPTH)))
        else $error("lm_replay_reader: end queue overflow");
      assert (!(drop && end_count <= 2'(rewind_done)))
        else $error("lm_replay_reader: the core is inside a packet whose end is not known");
      assert (!(!replay_held && view_valid && occupancy > 10'd511))
        else $error("lm_replay_reader: replay fifo estimate %0d beyond its room", occupancy);
      assert (!(read_cmd_ready && !read_cmd_valid))
        else $error("lm_replay_reader: read run accepted without a request");
      assert (!(keep && record_word == 8'd0 && position == 13'd0 &&
                (returned_word[31:28] != 4'd0 || returned_word[27:16] == 12'd0)))
        else $error("lm_replay_reader: header with N out of range at record %0d", return_pointer.index);
      assert (!(replay_write && replay_held))
        else $error("lm_replay_reader: replay beat written while replay is held");
    end
`endif

endmodule
