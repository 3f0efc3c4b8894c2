#!/usr/bin/env bash
# fails unless the bench of every faulty copy fails
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/host/smoke/planted}
mkdir -p "$out"

wrap="$root/rtl/wrap/lm_sram_dp.sv $root/rtl/wrap/lm_sync2.sv $root/rtl/wrap/lm_reset_sync.sv
  $root/rtl/wrap/lm_async_fifo.sv $root/rtl/wrap/lm_req_ack.sv"
missed=0

plant() {
  local name=$1 area=$2 file=$3 from=$4 to=$5 bench=$6 options=${7:-}
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl/$area" "$copy/"
  if ! grep -qF -- "$from" "$copy/$area/$file"; then
    echo "FAIL $name: the line to change is gone from $file"
    missed=$((missed + 1))
    return
  fi
  python3 - "$copy/$area/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if ! verilator --binary --timing -Wno-fatal --assert -O1 --top-module "$bench" $options -Mdir "$copy/obj" -o bench \
      $wrap "$copy/$area"/*.sv "$root/tb/host_smoke/$bench.sv" > "$copy/build.log" 2>&1; then
    echo "FAIL $name: does not build"
    missed=$((missed + 1))
    return
  fi
  if (cd "$root" && "$copy/obj/bench" > "$copy/run.log" 2>&1); then
    echo "FAIL $name: $bench passed on the faulty copy"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -m1 FAIL "$copy/run.log")"
  fi
}

plant usb-read-judged-early host lm_host_usb_fifo.sv \
  "assign received = !rd_late2 && !rxf_n;" "assign received = !rd_late1 && !rxf_n;" tb_host
plant usb-refusal-ignored host lm_host_usb_fifo.sv \
  "assign refused = !wr_late2 && txe_n && discard == '0;" "assign refused = 1'b0;" tb_host
plant status-always-ok host lm_host_protocol.sv \
  "status <= access_status[source];" "status <= STATUS_OK;" tb_host
plant readout-skip-lost host lm_host_readout.sv \
  "skip <= begin_address[2:0];" "skip <= '0;" tb_host
plant readout-skip-short host lm_host_readout.sv \
  "skip_done <= skip == 3'd1;" "skip_done <= skip == 3'd2;" tb_host
plant block-spare-lost host lm_host.sv \
  "spare_valid <= block_valid;" "spare_valid <= 1'b0;" tb_host
plant tail-row-off-by-one trace lm_trace_probe.sv \
  "tail_row <= allocate_row + 1'b1;" "tail_row <= allocate_row + 2'd2;" tb_trace_unit
plant drop-not-counted trace lm_trace_probe.sv \
  "if (dropped != '1) dropped <= dropped + 1'b1;" "if (dropped != '1) dropped <= dropped;" tb_trace_unit
plant window-end-inclusive trace lm_trace_probe.sv \
  "assign before_end = {1'b0, next_symbol} < window_end;" "assign before_end = {1'b0, next_symbol} <= window_end;" tb_trace_unit
plant window-load-ignored trace lm_trace_probe.sv \
  "assign same_packet = window_loaded ? same_last : same_window;" "assign same_packet = same_window;" tb_trace_unit
plant spill-word-slot-ignored trace lm_trace_spill.sv \
  "entry_second <= held_read;" "entry_second <= 1'b0;" tb_trace_unit
plant region-end-ignored trace lm_trace_spill.sv \
  "hold_new <= restart_due || region_full;" "hold_new <= restart_due;" tb_trace_unit -GREGION_WORDS=1024

if [ "$missed" -ne 0 ]; then
  echo "FAIL $missed planted faults not caught"
  exit 1
fi
echo "PASS every planted fault caught"
