#!/usr/bin/env bash
# runs each smoke bench on a copy of the link rtl with one planted fault; every bench must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

root=build/link/planted
rm -rf "$root"

caught=0
missed=0
number=0
while IFS='|' read -r bench file fault; do
  [ -z "$bench" ] && continue
  number=$((number + 1))
  name=${number}_${bench}_${file%.sv}
  copy=$root/$name/rtl
  mkdir -p "$copy"
  cp rtl/link/*.sv "$copy/"
  before=$(md5sum "$copy/$file")
  sed -i "$fault" "$copy/$file"
  if [ "$(md5sum "$copy/$file")" = "$before" ]; then
    echo "NOT PLANTED $name: the substitution matched nothing"
    missed=$((missed + 1))
    continue
  fi
  if LINK_RTL=$copy SMOKE_BUILD=$root/$name/build tb/link/run_smoke.sh "$bench" > "$root/$name.log" 2>&1; then
    echo "MISSED $name"
    missed=$((missed + 1))
  else
    echo "caught $name"
    caught=$((caught + 1))
  fi
done <<'FAULTS'
tb_rx_lane|lm_rx_lane.sv|s/16'h1021 : 16'h0000/16'h1023 : 16'h0000/
tb_rx_lane|lm_rx_lane.sv|s/index_q <= limit_here\[7:0\]/index_q < limit_here[7:0]/
tb_rx_tap_control|lm_rx_tap_control.sv|s/record.inner_start + record.inner_length\[7:1\]/record.inner_start/
tb_rx_framer|lm_rx_framer.sv|s/{data_q\[2\], data_q\[3\], data_q\[0\]/{data_q\[3\], data_q\[2\], data_q\[0\]/
tb_rx_framer|lm_record_crossing.sv|s/      spill_word    <= buffer_read_data;/      spill_word    <= '0;/
tb_rx_framer|lm_record_crossing.sv|s/assign buffer_output       = emit_state == E_WORDS \&\& ready;/assign buffer_output = 1'b1;/
tb_rx_framer|lm_rx_framer.sv|s/      slot_push                  <= opens \&\& enable;/      slot_push <= column_step \&\& index == 8'd0 \&\& enable;/
tb_rx_framer|lm_record_crossing.sv|s/assign slots_full    = held == 3'(RECORD_SLOTS);/assign slots_full = held != 3'd0;/
tb_link_supervisor|lm_link_supervisor.sv|s/if (record_drained || (drain_expired \&\& !timer_zero)) begin/if (1'b1) begin/
tb_link_supervisor|lm_link_supervisor.sv|s/crc_turn      <= crc_next;/crc_turn      <= crc_turn;/
tb_tx_link|lm_tx_framer.sv|s/word\[l\] = poisoned ? ~crc_word\[l\] : crc_word\[l\];/word[l] = crc_word[l];/
tb_link_header_parse|lm_link_header_parse.sv|s/entry.data\[63:48\] == MARKER/1'b1/
tb_link_xcheck|lm_link_supervisor.sv|s/      link_fault        <= 1'b1;/      link_fault        <= 1'bx;/
FAULTS

echo "planted faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
