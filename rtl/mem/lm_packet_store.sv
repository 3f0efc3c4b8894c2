module lm_packet_store
  import lm_store_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // record entries as the formats chapter gives them; pending while the record fifo or the
  // emitter behind it still holds any
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [71:0]  record_data,
  input  logic         record_pending,

  // link supervisor: a fault is held until the writer has drained the fifo
  input  logic         link_fault,
  output logic         record_drained,

  // core reset level, synchronized to mem
  input  logic         core_in_reset,

  // store port 0, record writes
  output logic         write_cmd_valid,
  input  logic         write_cmd_ready,
  output logic [22:0]  write_cmd_addr,
  output logic [3:0]   write_cmd_bursts,
  input  logic         write_data_ready,
  output logic [63:0]  write_data,

  // store port 1, replay reads
  output logic         read_cmd_valid,
  input  logic         read_cmd_ready,
  output logic [22:0]  read_cmd_addr,
  output logic [3:0]   read_cmd_bursts,
  input  logic         read_data_valid,
  input  logic [63:0]  read_data,

  // replay fifo write side: {epoch, first, record type 2, record index 12, beat 128};
  // replay_space counts free entries, and the fifo is flushed while the core is in reset
  output logic         replay_write,
  output logic [143:0] replay_entry,
  input  logic [9:0]   replay_space,

  // ring size register, records, and the size in use
  input  logic [15:0]  ring_records,
  output logic [15:0]  ring_size,

  output logic [15:0]  store_full_drops,
  output logic [15:0]  link_drops,
  output logic [15:0]  core_reset_drops,
  output logic [15:0]  committed_packets,
  output logic [15:0]  replayed_packets,
  output logic [15:0]  records_in_store,
  output logic         store_protocol_error,
  output logic         sequence_restart
);

  pointer_t write_pointer, start_pointer, commit_pointer, write_cmd_record;
  pointer_t free_pointer, replay_pointer;
  limits_t  free_limits;
  logic     replay_held;

  // ring size
  // The register's value is clamped to the record region and taken only while the ring is empty
  // and nothing of a packet is held by the writer or the reader. Every pointer then returns to
  // record 0, so no pointer can lie beyond a smaller ring. Each term of the decision is a register
  // of the previous cycle, so the restart reaches both units from four flip-flops.
  logic [15:0] ring_target, ring_last, resize_target, resize_last;
  limits_t     resize_limits;
  logic        ring_loaded, store_ready;
  logic        writer_quiet, reader_quiet, resize_due, pointers_meet, ring_restart;

  assign ring_restart = resize_due && pointers_meet && writer_quiet && reader_quiet;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_target <= RING_RECORDS_MAX;
      ring_size <= RING_RECORDS_MAX;
      ring_last <= RING_RECORDS_MAX - 16'd1;
      resize_due <= 1'b0;
      resize_target <= RING_RECORDS_MAX;
      resize_last <= RING_RECORDS_MAX - 16'd1;
      resize_limits <= limits_of(16'd0, RING_RECORDS_MAX);
      pointers_meet <= 1'b1;
      ring_loaded <= 1'b0;
      store_ready <= 1'b0;
    end else begin
      if (ring_records > RING_RECORDS_MAX)
        ring_target <= RING_RECORDS_MAX;
      else if (ring_records < RING_RECORDS_MIN)
        ring_target <= RING_RECORDS_MIN;
      else
        ring_target <= ring_records;

      // the new size and its values at record 0, from the target that resize_due compared
      resize_due <= !ring_restart && ring_target != ring_size;
      resize_target <= ring_target;
      resize_last <= ring_target - 16'd1;
      resize_limits <= limits_of(16'd0, ring_target);
      pointers_meet <= commit_pointer == free_pointer;

      if (ring_restart) begin
        ring_size <= resize_target;
        ring_last <= resize_last;
      end

      ring_loaded <= 1'b1;
      store_ready <= ring_loaded;
    end

  lm_record_writer writer (
    .clk, .rst_n, .ring_last, .ring_restart, .restart_limits(resize_limits),
    .record_valid, .record_ready, .record_data, .record_pending,
    .link_fault, .record_drained,
    .free_pointer, .free_limits,
    .write_cmd_valid, .write_cmd_ready, .write_cmd_addr, .write_cmd_bursts,
    .write_data_ready, .write_data,
    .write_pointer, .start_pointer, .commit_pointer, .write_cmd_record,
    .store_full_drops, .link_drops, .committed_packets,
    .store_protocol_error, .sequence_restart, .ring_quiet(writer_quiet)
  );

  lm_replay_reader reader (
    .clk, .rst_n, .ring_size, .ring_last, .ring_restart, .restart_limits(resize_limits),
    .ring_quiet(reader_quiet),
    .commit_pointer, .core_in_reset,
    .read_cmd_valid, .read_cmd_ready, .read_cmd_addr, .read_cmd_bursts,
    .read_data_valid, .read_data,
    .replay_write, .replay_entry, .replay_space,
    .free_pointer, .free_limits, .replay_pointer, .replay_held,
    .core_reset_drops, .replayed_packets
  );

  // committed records not yet freed
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      records_in_store <= '0;
    else
      records_in_store <= 16'(distance(free_pointer, commit_pointer, ring_size));

`ifndef SYNTHESIS
  // ownership of the ring
  logic [16:0] replayed_span, committed_span, started_span, written_span;
  pointer_t    read_record;

  assign replayed_span = distance(free_pointer, replay_pointer, ring_size);
  assign committed_span = distance(free_pointer, commit_pointer, ring_size);
  assign started_span = distance(free_pointer, start_pointer, ring_size);
  assign written_span = distance(free_pointer, write_pointer, ring_size);
  assign read_record = replay_pointer;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && store_ready) begin
      assert (replayed_span <= committed_span && committed_span <= started_span &&
              started_span <= written_span && written_span <= 17'(ring_size))
        else $error("lm_packet_store: pointers out of ring order (free %0d replay %0d commit %0d %s",
                    free_pointer, replay_pointer, commit_pointer,
                    $sformatf("start %0d write %0d)", start_pointer, write_pointer));
      if (write_cmd_valid && write_cmd_ready)
        assert (distance(free_pointer, write_cmd_record, ring_size) >= committed_span)
          else $error("lm_packet_store: write run to record %0d, which is committed or in replay",
                      write_cmd_record.index);
      if (read_cmd_valid && read_cmd_ready && !replay_held)
        assert (distance(free_pointer, read_record, ring_size) < committed_span)
          else $error("lm_packet_store: replay read of record %0d, which is not committed",
                      read_record.index);
    end

  // counters saturate and never wrap
  logic [15:0] counter_last [5];
  logic [15:0] counter_now [5];
  logic [4:0]  counter_full;

  assign counter_now = '{store_full_drops, link_drops, core_reset_drops, committed_packets,
                         replayed_packets};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counter_full <= '0;
      for (int i = 0; i < 5; i++)
        counter_last[i] <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        assert (counter_now[i] >= counter_last[i])
          else $error("lm_packet_store: counter %0d wrapped from %0d to %0d", i, counter_last[i],
                      counter_now[i]);
        if (counter_now[i] == 16'hFFFF && !counter_full[i]) begin
          $warning("lm_packet_store: counter %0d saturated at 65,535", i);
          counter_full[i] <= 1'b1;
        end
        counter_last[i] <= counter_now[i];
      end
    end
`endif

endmodule
