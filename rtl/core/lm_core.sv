module lm_core (
  input  logic               clk,
  input  logic               rst_n,

  // replay fifo read side, one beat of 128 bits a cycle at most; the sideband is
  // valid with replay_first (beat 0 of a record): record type 1 header, 2 HT-LTF,
  // 3 data, record index 0 for the header, 0 to 3 for HT-LTF, k for data record k,
  // and the replay epoch; a beat once valid stays on the port until it is taken or
  // a flush removes it
  input  logic               replay_valid,
  output logic               replay_ready,
  input  logic [127:0]       replay_data,
  input  logic               replay_first,
  input  logic [1:0]         replay_type,
  input  logic [11:0]        replay_index,
  input  logic               replay_epoch,
  input  logic               replay_flush,

  // weight fifo write side, up to four entries a cycle, entry i in bits 34i+33 to 34i
  // and weight_valid[i] set for each entry written (entries 0 to count-1); weight_full
  // means that a write of four entries would not fit, and a write then is dropped and
  // counted, never held
  output logic [3:0]         weight_valid,
  output logic [4*34-1:0]    weight_data,
  input  logic               weight_full,

  // status
  output logic [31:0]        slot_count,
  output logic [15:0]        step_stall_max,
  output logic               weight_overflow,
  output logic [15:0]        weight_overflow_count,
  output logic [15:0]        packet_drop_count,
  output logic               mode_error,

  // tone n of the frame tagged tone_tag: enters the tone pipeline, and its last
  // weight element enters the weight fifo
  output logic               tone_issue_valid,
  output logic [12:0]        tone_issue_tag,
  output logic [5:0]         tone_issue_index,
  output logic               tone_done_valid,
  output logic [12:0]        tone_done_tag,
  output logic [5:0]         tone_done_index,

  // probeN_sequence is the packet sequence number of the slot that made the record

  // probe 0, re-modulated x: {symbol 12, index 6, stream s x in bits 28s+27 to 28s}
  output logic               probe0_valid,
  output logic [12+6+112-1:0] probe0_data,
  output logic [15:0]        probe0_sequence,

  // probe 1, kind 0 a corrected tone {symbol, index, y chain c in bits 32c+31 to 32c},
  // kind 1 the loop state {symbol, theta, omega, sigma, nu, phase error, slope
  // difference}, each 4 x 24 bits with chain r in bits 24r+23 to 24r
  output logic               probe1_valid,
  output logic               probe1_kind,
  output logic [12+6+576-1:0] probe1_data,
  output logic [15:0]        probe1_sequence,

  // probe 2, kind 0 a tracked tone {symbol, index, error 4 x 32, H 16 x 36 operand
  // form}, kind 1 the powers of a symbol {symbol, step, Ebar, Sbar, P_e, P_s}
  output logic               probe2_valid,
  output logic               probe2_kind,
  output logic [12+6+128+576-1:0] probe2_data,
  output logic [15:0]        probe2_sequence,

  // probe 3, kind 0 the weights of a tone {tag 13, index, W 16 x 32}, kind 1 a weight
  // set {tag, noise power word, sigma}
  output logic               probe3_valid,
  output logic               probe3_kind,
  output logic [13+6+512-1:0] probe3_data,
  output logic [15:0]        probe3_sequence
);

  // replay intake
  logic         intake_valid;
  logic         intake_ready;
  logic         intake_first;
  logic [127:0] intake_data;
  logic [1:0]   intake_type;
  logic [11:0]  intake_index;
  logic         intake_epoch;

  lm_core_intake intake (
    .clk,
    .rst_n,
    .in_valid(replay_valid),
    .in_ready(replay_ready),
    .in_data(replay_data),
    .in_first(replay_first),
    .in_type(replay_type),
    .in_index(replay_index),
    .in_epoch(replay_epoch),
    .in_flush(replay_flush),
    .out_valid(intake_valid),
    .out_ready(intake_ready),
    .out_data(intake_data),
    .out_first(intake_first),
    .out_type(intake_type),
    .out_index(intake_index),
    .out_epoch(intake_epoch)
  );

  // slot controller
  logic         reenc_slot_start;
  logic [5:0]   reenc_slot_mode;
  logic         reenc_slot_packet_start;
  logic [11:0]  reenc_slot_symbol;
  logic         reenc_slot_half;
  logic         reenc_slot_ready;
  logic         reenc_slot_mode_error;
  logic         reenc_beat_valid;
  logic [127:0] reenc_beat_data;
  logic         reenc_read_enable;
  logic         reenc_read_half;
  logic [5:0]   reenc_read_index;
  logic [111:0] reenc_read_x;
  logic         reenc_read_ready;
  logic [1:0]   reenc_half_complete;
  logic         reenc_release_valid;
  logic         reenc_release_half;
  logic [1:0]   reenc_half_held;

  logic         store_write_valid;
  logic [1:0]   store_write_buffer;
  logic [5:0]   store_write_position;
  logic [127:0] store_write_data;
  logic         store_read_enable;
  logic [1:0]   store_read_buffer;
  logic [5:0]   store_read_position;
  logic [127:0] store_read_data;
  logic         store_pilot_read_enable;
  logic [1:0]   store_pilot_read_buffer;
  logic [1:0]   store_pilot_read_pilot;
  logic [127:0] store_pilot_read_data;
  logic         store_release_valid;
  logic [1:0]   store_release_buffer;
  logic [2:0]   store_buffer_held;

  logic         pilot_slot_start;
  logic [2:0]   pilot_slot_kind;
  logic [2:0]   pilot_slot_n_ss;
  logic [15:0]  pilot_slot_pilot_negative;
  logic [1:0]   pilot_slot_store_buffer;
  logic         pilot_slot_half;
  logic         pilot_loop_ready;
  logic         pilot_loop_valid;
  logic [95:0]  loop_theta;
  logic [95:0]  loop_omega;
  logic [95:0]  loop_sigma;
  logic [95:0]  loop_nu;
  logic [95:0]  loop_phase_error;
  logic [95:0]  loop_slope_difference;
  logic         pilot_tone_valid;
  logic         pilot_tone_half;
  logic [5:0]   pilot_tone_index;
  logic         corrected_valid;
  logic         corrected_half;
  logic [5:0]   corrected_index;
  logic [127:0] corrected_y;

  logic [1:0]          lane_in_valid;
  logic                lane_in_corrected;
  logic [5:0]          lane_in_index;
  logic [1:0]          lane_in_mode;
  logic [1:0]          lane_in_record;
  logic [2:0]          lane_in_n_ss;
  logic                lane_in_last;
  logic [1:0][2:0]     lane_step;
  logic [1:0]          lane_out_valid;
  logic [1:0][5:0]     lane_out_index;
  logic [1:0][575:0]   lane_out_h;
  logic [1:0][127:0]   lane_out_error;
  logic [1:0]          lane_power_valid;
  logic [1:0][1:0]     lane_power_mode;
  logic [1:0][1:0]     lane_power_record;
  logic [1:0]          lane_power_last;
  logic [1:0][33:0]    lane_power_error;
  logic [1:0][33:0]    lane_power_signal;

  logic         power_start_valid;
  logic [15:0]  power_start_noise;
  logic [2:0]   power_start_n_ss;
  logic         power_step_valid;
  logic [2:0]   power_step;
  logic         power_sigma_valid;
  logic [15:0]  power_sigma;
  logic [31:0]  power_error_power;
  logic [31:0]  power_signal_power;
  logic [31:0]  power_error_mean;
  logic [31:0]  power_signal_mean;

  logic [1:0]          qr_in_valid;
  logic [1:0][15:0]    qr_in_sigma;
  logic [1:0]          qr_out_valid;
  logic [1:0][5:0]     qr_out_index;
  logic [1:0][511:0]   qr_out_w;

  logic [1:0][1:0]     writer_slot;
  logic [1:0][12:0]    writer_tag;
  logic [1:0][15:0]    writer_sequence;
  logic [1:0]          writer_drop;
  logic                writer_retire;
  logic [1:0]          writer_retire_slot;

  logic                x_probe_valid;
  logic [11:0]         x_probe_symbol;
  logic [5:0]          x_probe_index;
  logic [15:0]         x_probe_sequence;
  logic                loop_probe_valid;
  logic [11:0]         loop_probe_symbol;
  logic [15:0]         loop_probe_sequence;
  logic [1:0]          lane_probe_valid;
  logic [1:0][11:0]    lane_probe_symbol;
  logic [1:0][15:0]    lane_probe_sequence;
  logic                power_probe_valid;
  logic [11:0]         power_probe_symbol;
  logic [15:0]         power_probe_sequence;
  logic [2:0]          power_probe_step;
  logic                set_probe_valid;
  logic [12:0]         set_probe_tag;
  logic [15:0]         set_probe_sequence;
  logic [31:0]         set_probe_noise;
  logic [15:0]         set_probe_sigma;

  lm_core_slot slot (
    .clk,
    .rst_n,
    .replay_valid(intake_valid),
    .replay_ready(intake_ready),
    .replay_data(intake_data),
    .replay_first(intake_first),
    .replay_type(intake_type),
    .replay_index(intake_index),
    .replay_epoch(intake_epoch),
    .reenc_slot_start,
    .reenc_slot_mode,
    .reenc_slot_packet_start,
    .reenc_slot_symbol,
    .reenc_slot_half,
    .reenc_slot_ready,
    .reenc_slot_mode_error,
    .reenc_beat_valid,
    .reenc_beat_data,
    .reenc_read_enable,
    .reenc_read_half,
    .reenc_read_index,
    .reenc_read_ready,
    .reenc_half_complete,
    .reenc_release_valid,
    .reenc_release_half,
    .reenc_half_held,
    .store_write_valid,
    .store_write_buffer,
    .store_write_position,
    .store_write_data,
    .store_read_enable,
    .store_read_buffer,
    .store_read_position,
    .store_release_valid,
    .store_release_buffer,
    .store_buffer_held,
    .pilot_slot_start,
    .pilot_slot_kind,
    .pilot_slot_n_ss,
    .pilot_slot_pilot_negative,
    .pilot_slot_store_buffer,
    .pilot_slot_half,
    .pilot_loop_ready,
    .pilot_loop_valid,
    .pilot_tone_valid,
    .pilot_tone_half,
    .pilot_tone_index,
    .pilot_corrected_valid(corrected_valid),
    .lane_in_valid,
    .lane_in_corrected,
    .lane_in_index,
    .lane_in_mode,
    .lane_in_record,
    .lane_in_n_ss,
    .lane_in_last,
    .lane_step,
    .lane_out_valid,
    .lane_out_index,
    .lane_power_valid,
    .power_start_valid,
    .power_start_noise,
    .power_start_n_ss,
    .power_step_valid,
    .power_step,
    .power_sigma_valid,
    .power_sigma,
    .power_error_power,
    .qr_in_valid,
    .qr_in_sigma,
    .qr_out_valid,
    .writer_slot,
    .writer_tag,
    .writer_sequence,
    .writer_drop,
    .writer_retire,
    .writer_retire_slot,
    .tone_issue_valid,
    .tone_issue_tag,
    .tone_issue_index,
    .x_probe_valid,
    .x_probe_symbol,
    .x_probe_index,
    .x_probe_sequence,
    .loop_probe_valid,
    .loop_probe_symbol,
    .loop_probe_sequence,
    .lane_probe_valid,
    .lane_probe_symbol,
    .lane_probe_sequence,
    .power_probe_valid,
    .power_probe_symbol,
    .power_probe_sequence,
    .power_probe_step,
    .set_probe_valid,
    .set_probe_tag,
    .set_probe_sequence,
    .set_probe_noise,
    .set_probe_sigma,
    .slot_count,
    .step_stall_max,
    .packet_drop_count,
    .mode_error
  );

  // re-encoder and delayed-symbol store
  lm_reenc reenc (
    .clk,
    .rst_n,
    .slot_start(reenc_slot_start),
    .slot_mode(reenc_slot_mode),
    .slot_packet_start(reenc_slot_packet_start),
    .slot_symbol(reenc_slot_symbol),
    .slot_half(reenc_slot_half),
    .slot_ready(reenc_slot_ready),
    .slot_mode_error(reenc_slot_mode_error),
    .beat_valid(reenc_beat_valid),
    .beat_data(reenc_beat_data),
    .read_enable(reenc_read_enable),
    .read_half(reenc_read_half),
    .read_index(reenc_read_index),
    .read_x(reenc_read_x),
    .read_ready(reenc_read_ready),
    .half_complete(reenc_half_complete),
    .release_valid(reenc_release_valid),
    .release_half(reenc_release_half),
    .half_held(reenc_half_held)
  );

  lm_symbol_store store (
    .clk,
    .rst_n,
    .write_valid(store_write_valid),
    .write_buffer(store_write_buffer),
    .write_position(store_write_position),
    .write_data(store_write_data),
    .tone_read_enable(store_read_enable),
    .tone_read_buffer(store_read_buffer),
    .tone_read_position(store_read_position),
    .tone_read_data(store_read_data),
    .pilot_read_enable(store_pilot_read_enable),
    .pilot_read_buffer(store_pilot_read_buffer),
    .pilot_read_pilot(store_pilot_read_pilot),
    .pilot_read_data(store_pilot_read_data),
    .release_valid(store_release_valid),
    .release_buffer(store_release_buffer),
    .buffer_held(store_buffer_held)
  );

  // pilot loops and tone correction
  lm_pilot pilot (
    .clk,
    .rst_n,
    .slot_start(pilot_slot_start),
    .slot_kind(pilot_slot_kind),
    .slot_n_ss(pilot_slot_n_ss),
    .slot_pilot_negative(pilot_slot_pilot_negative),
    .slot_store_buffer(pilot_slot_store_buffer),
    .slot_half(pilot_slot_half),
    .loop_ready(pilot_loop_ready),
    .loop_valid(pilot_loop_valid),
    .loop_theta,
    .loop_omega,
    .loop_sigma,
    .loop_nu,
    .loop_phase_error,
    .loop_slope_difference,
    .pilot_read_enable(store_pilot_read_enable),
    .pilot_read_buffer(store_pilot_read_buffer),
    .pilot_read_pilot(store_pilot_read_pilot),
    .pilot_read_data(store_pilot_read_data),
    .snoop_valid(lane_out_valid),
    .snoop_index(lane_out_index),
    .snoop_h(lane_out_h),
    .tone_valid(pilot_tone_valid),
    .tone_half(pilot_tone_half),
    .tone_index(pilot_tone_index),
    .tone_y(store_read_data),
    .corrected_valid,
    .corrected_half,
    .corrected_index,
    .corrected_y
  );

  // tracker lanes and power unit
  logic [127:0] lane_in_y;
  logic [111:0] lane_in_x;

  assign lane_in_y = lane_in_corrected ? corrected_y : store_read_data;
  assign lane_in_x = lane_in_corrected ? reenc_read_x : '0;

  for (genvar l = 0; l < 2; l++) begin : tracker
    logic [1:0] out_mode;
    logic [1:0] out_record;
    logic       out_last;

    lm_lms_lane lane (
      .clk,
      .rst_n,
      .in_valid(lane_in_valid[l]),
      .in_index(lane_in_index),
      .in_mode(lane_in_mode),
      .in_record(lane_in_record),
      .in_n_ss(lane_in_n_ss),
      .in_last(lane_in_last),
      .in_y(lane_in_y),
      .in_x(lane_in_x),
      .in_step(lane_step[l]),
      .out_valid(lane_out_valid[l]),
      .out_index(lane_out_index[l]),
      .out_mode,
      .out_record,
      .out_last,
      .out_h(lane_out_h[l]),
      .out_error(lane_out_error[l]),
      .power_valid(lane_power_valid[l]),
      .power_mode(lane_power_mode[l]),
      .power_record(lane_power_record[l]),
      .power_last(lane_power_last[l]),
      .power_error(lane_power_error[l]),
      .power_signal(lane_power_signal[l])
    );
  end

  lm_power power (
    .clk,
    .rst_n,
    .start_valid(power_start_valid),
    .start_noise(power_start_noise),
    .start_n_ss(power_start_n_ss),
    .tone_valid(lane_power_valid),
    .tone_mode(lane_power_mode),
    .tone_record(lane_power_record),
    .tone_last(lane_power_last),
    .tone_error(lane_power_error),
    .tone_signal(lane_power_signal),
    .step_valid(power_step_valid),
    .step(power_step),
    .sigma_valid(power_sigma_valid),
    .sigma(power_sigma),
    .error_power(power_error_power),
    .signal_power(power_signal_power),
    .error_mean(power_error_mean),
    .signal_mean(power_signal_mean)
  );

  // weight engine lanes
  for (genvar l = 0; l < 2; l++) begin : engine
    lm_qr_lane #(.SIGMA_WIDTH(18)) lane (
      .clk,
      .rst_n,
      .in_valid(qr_in_valid[l]),
      .in_index(lane_out_index[l]),
      .in_h(lane_out_h[l]),
      .in_sigma({2'b00, qr_in_sigma[l]}),
      .out_valid(qr_out_valid[l]),
      .out_index(qr_out_index[l]),
      .out_w(qr_out_w[l])
    );
  end

  // weight frames
  logic          weight_probe_valid;
  logic [12:0]   weight_probe_tag;
  logic [5:0]    weight_probe_index;
  logic [15:0]   weight_probe_sequence;
  logic [511:0]  weight_probe_w;

  lm_weight_writer writer (
    .clk,
    .rst_n,
    .in_valid(qr_out_valid),
    .in_index(qr_out_index),
    .in_w(qr_out_w),
    .in_slot(writer_slot),
    .in_tag(writer_tag),
    .in_sequence(writer_sequence),
    .in_drop(writer_drop),
    .weight_valid,
    .weight_data,
    .weight_full,
    .retire_valid(writer_retire),
    .retire_slot(writer_retire_slot),
    .done_valid(tone_done_valid),
    .done_tag(tone_done_tag),
    .done_index(tone_done_index),
    .probe_valid(weight_probe_valid),
    .probe_tag(weight_probe_tag),
    .probe_index(weight_probe_index),
    .probe_sequence(weight_probe_sequence),
    .probe_w(weight_probe_w),
    .overflow(weight_overflow),
    .overflow_count(weight_overflow_count)
  );

  // probes; a slot record waits for a cycle without a tone record
  assign probe0_valid = x_probe_valid;
  assign probe0_data = {x_probe_symbol, x_probe_index, reenc_read_x};
  assign probe0_sequence = x_probe_sequence;

  logic         loop_held;
  logic [587:0] loop_record;
  logic [15:0]  loop_sequence;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) loop_held <= 1'b0;
    else if (loop_probe_valid) loop_held <= 1'b1;
    else if (!x_probe_valid) loop_held <= 1'b0;

  always_ff @(posedge clk)
    if (loop_probe_valid) begin
      loop_record <= {loop_probe_symbol, loop_slope_difference, loop_phase_error, loop_nu, loop_sigma,
                      loop_omega, loop_theta};
      loop_sequence <= loop_probe_sequence;
    end

  assign probe1_valid = x_probe_valid || loop_held;
  assign probe1_kind = !x_probe_valid;
  assign probe1_data = x_probe_valid ? {x_probe_symbol, x_probe_index, 448'd0, corrected_y}
                                     : {loop_record[587:576], 6'd0, loop_record[575:0]};
  assign probe1_sequence = x_probe_valid ? x_probe_sequence : loop_sequence;

  logic         power_held;
  logic [142:0] power_record;
  logic [15:0]  power_sequence;
  logic         lane_probe;
  logic         lane_probe_lane;

  assign lane_probe = lane_probe_valid != '0;
  assign lane_probe_lane = lane_probe_valid[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) power_held <= 1'b0;
    else if (power_probe_valid) power_held <= 1'b1;
    else if (!lane_probe) power_held <= 1'b0;

  always_ff @(posedge clk)
    if (power_probe_valid) begin
      power_record <= {power_probe_symbol, power_probe_step, power_error_mean, power_signal_mean,
                       power_error_power, power_signal_power};
      power_sequence <= power_probe_sequence;
    end

  assign probe2_valid = lane_probe || power_held;
  assign probe2_kind = !lane_probe;
  assign probe2_data = lane_probe ? {lane_probe_symbol[lane_probe_lane], lane_out_index[lane_probe_lane],
                                     lane_out_error[lane_probe_lane], lane_out_h[lane_probe_lane]}
                                  : {power_record[142:131], 3'd0, power_record[130:0], 576'd0};
  assign probe2_sequence = lane_probe ? lane_probe_sequence[lane_probe_lane] : power_sequence;

  logic         set_held;
  logic [60:0]  set_record;
  logic [15:0]  set_sequence;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) set_held <= 1'b0;
    else if (set_probe_valid) set_held <= 1'b1;
    else if (!weight_probe_valid) set_held <= 1'b0;

  always_ff @(posedge clk)
    if (set_probe_valid) begin
      set_record <= {set_probe_tag, set_probe_noise, set_probe_sigma};
      set_sequence <= set_probe_sequence;
    end

  assign probe3_valid = weight_probe_valid || set_held;
  assign probe3_kind = !weight_probe_valid;
  assign probe3_data = weight_probe_valid ? {weight_probe_tag, weight_probe_index, weight_probe_w}
                                          : {set_record[60:48], 6'd0, set_record[47:0], 464'd0};
  assign probe3_sequence = weight_probe_valid ? weight_probe_sequence : set_sequence;

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(loop_probe_valid && loop_held && x_probe_valid))
        else $error("lm_core: loop state record lost on probe 1");
      assert (!(power_probe_valid && power_held && lane_probe))
        else $error("lm_core: power record lost on probe 2");
      assert (!(set_probe_valid && set_held && weight_probe_valid))
        else $error("lm_core: weight set record lost on probe 3");
      assert (!(lane_probe_valid[0] && lane_probe_valid[1]))
        else $error("lm_core: both tracker lanes give a tone in one cycle");
    end
`endif

endmodule
