#!/usr/bin/env bash
# runs the link units of the working tree against those of a git revision, cycle by cycle;
# usage: tb/link/run_lockstep.sh REVISION
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=${1:?give the git revision to compare against}
build=${LOCKSTEP_BUILD:-build/link/lockstep}
link=${LINK_RTL:-rtl/link}
rm -rf "$build"
mkdir -p "$build/reference"

# the reference units keep their source and take a ref_ prefix
units="lm_link_pkg lm_rx_lane lm_rx_tap_control lm_rx_deskew lm_rx_framer lm_rx_link lm_link_supervisor
       lm_tx_framer lm_tx_serializer lm_tx_link"
pattern=$(echo $units | sed 's/ /|/g')
reference=()
for unit in $units; do
  git show "$revision:rtl/link/$unit.sv" | sed -E "s/\\b($pattern)\\b/ref_\\1/g" > "$build/reference/$unit.sv"
  reference+=("$build/reference/$unit.sv")
done

design="$link/lm_link_pkg.sv $link/lm_rx_lane.sv $link/lm_rx_tap_control.sv $link/lm_rx_deskew.sv $link/lm_record_crossing.sv
        $link/lm_rx_framer.sv $link/lm_rx_link.sv $link/lm_link_supervisor.sv $link/lm_tx_framer.sv
        $link/lm_tx_serializer.sv $link/lm_tx_link.sv"
wraps="rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_async_fifo.sv"

# a reference without the rx reset register leaves reset an edge earlier than the design
arguments=""
if ! grep -q "domain_reset <=" "$build/reference/lm_rx_link.sv"; then
  arguments="+late_release"
fi

log="$build/tb_link_lockstep.log"
if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
     -Mdir "$build/obj" --top-module tb_link_lockstep -o tb_link_lockstep \
     "${reference[@]}" $design $wraps tb/link/lm_link_tb_pkg.sv tb/link/tb_link_lockstep.sv >"$log" 2>&1 \
   && "$build/obj/tb_link_lockstep" $arguments >>"$log" 2>&1 \
   && grep -q "^tb_link_lockstep: 1 passed, 0 failed" "$log"; then
  grep -E "^(rx|tx):" "$log"
  echo "PASS tb_link_lockstep against $revision"
else
  tail -n 30 "$log"
  echo "FAIL tb_link_lockstep against $revision (log in $log)"
  exit 1
fi
