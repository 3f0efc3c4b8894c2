`timescale 1ps / 1ps

module lvds_source (
  output logic       clk_p,
  output logic [8:0] lane_p,
  input  logic       start,
  output logic       file_done,
  output longint     periods,
  output longint     period_ps,
  output longint     clock_lost_ps,
  output longint     clock_back_ps,
  output int         faults,
  output longint     fault_ps
);

  import "DPI-C" function int tb_source_next(input int from_file);
  import "DPI-C" function int tb_source_word(input int lane, input int index);
  import "DPI-C" function int tb_source_fault(input int word, input int bit_index, output int value);

  localparam real NOMINAL_UI_PS = 1.0e6 / 600.0;
  localparam int  PERIOD_BITS = 150 * 16;

  // forwarded clock drift against the reference, a slow sine around an offset
  real drift_offset_ppm, drift_swing_ppm, drift_period_us;

  // fixed skew of each lane after the forwarded clock, all under half a bit
  int skew_ps [9];
  int lane_order [9];

  logic [15:0] words [9][150];
  logic [8:0]  carry;
  logic [8:0]  late;
  logic [8:0]  next_bits;
  real         ui_ps, bit_start;
  longint      hold_until_ps;
  bit          from_file, holding;
  int          record_type, fault, fault_value;

  function automatic real ui_at(input real time_ps);
    real ppm;
    ppm = drift_offset_ppm + drift_swing_ppm * $sin(2.0 * 3.14159265358979 * time_ps / (drift_period_us * 1.0e6));
    return NOMINAL_UI_PS / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic logic word_bit(input int lane, input int index);
    return words[lane][index / 16][15 - index % 16];
  endfunction

  task automatic wait_until(input real time_ps);
    longint target;
    target = longint'(time_ps);
    if (target > $time)
      #(target - $time);
  endtask

  initial begin
    if (!$value$plusargs("drift_ppm=%f", drift_offset_ppm)) drift_offset_ppm = 40.0;
    if (!$value$plusargs("drift_swing_ppm=%f", drift_swing_ppm)) drift_swing_ppm = 25.0;
    if (!$value$plusargs("drift_period_us=%f", drift_period_us)) drift_period_us = 170.0;
    skew_ps = '{0, 50, 125, 25, 175, 75, 150, 100, 200};
    for (int l = 0; l < 9; l++) lane_order[l] = l;
    lane_order.sort() with (skew_ps[item]);

    clk_p = 1'b0;
    lane_p = '0;
    file_done = 1'b0;
    periods = 0;
    period_ps = -1;
    from_file = 1'b0;
    bit_start = 1000.0;
    hold_until_ps = 0;
    holding = 1'b0;
    clock_lost_ps = -1;
    clock_back_ps = -1;
    faults = 0;
    fault_ps = -1;
    carry = '0;
    late = '0;

    forever begin
      if (start && !from_file && !file_done)
        from_file = 1'b1;
      record_type = tb_source_next(from_file);
      if (record_type < 0 && from_file) begin
        from_file = 1'b0;
        file_done = 1'b1;
      end
      for (int l = 0; l < 9; l++)
        for (int w = 0; w < 150; w++)
          words[l][w] = 16'(tb_source_word(l, w));
      periods++;
      period_ps = longint'(bit_start);

      for (int i = 0; i < PERIOD_BITS; i++) begin
        if (i % 16 == 0)
          ui_ps = ui_at(bit_start);

        // forwarded clock lost for a while with the data still coming, or one lane a bit late from here on
        fault = from_file ? tb_source_fault(i / 16, i % 16, fault_value) : 0;
        if (fault == 1) begin
          clock_lost_ps = longint'(bit_start);
          hold_until_ps = clock_lost_ps + longint'(fault_value) * 1000;
          holding = 1'b1;
        end
        if (fault == 2)
          late[fault_value] = 1'b1;
        if (fault != 0) begin
          fault_ps = longint'(bit_start);
          faults++;
        end

        for (int l = 0; l < 9; l++)
          next_bits[l] = !late[l] ? word_bit(l, i) : i == 0 ? carry[l] : word_bit(l, i - 1);

        // data edges at each lane's skew, then the clock edge in the middle of the bit
        for (int k = 0; k < 9; k++) begin
          int l;
          l = lane_order[k];
          if (lane_p[l] != next_bits[l]) begin
            wait_until(bit_start + skew_ps[l]);
            lane_p[l] = next_bits[l];
          end
        end
        wait_until(bit_start + ui_ps / 2.0);
        if ($time >= hold_until_ps) begin
          if (holding)
            clock_back_ps = $time;
          holding = 1'b0;
          clk_p = !clk_p;
        end
        bit_start = bit_start + ui_ps;
      end

      for (int l = 0; l < 9; l++)
        carry[l] = word_bit(l, PERIOD_BITS - 1);
    end
  end

endmodule
