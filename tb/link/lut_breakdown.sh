#!/usr/bin/env bash
# logic of each link unit by instance, from synthesis with the hierarchy kept; usage: tb/link/lut_breakdown.sh
# LUT4 counts a CCU2C as two LUT4, as nextpnr's TRELLIS_COMB does; LUT RAM is listed apart
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/link/breakdown
mkdir -p "$out"

wraps="rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_async_fifo.sv"
rx="rtl/link/lm_rx_lane.sv rtl/link/lm_rx_tap_control.sv rtl/link/lm_rx_deskew.sv rtl/link/lm_record_crossing.sv rtl/link/lm_rx_framer.sv rtl/link/lm_rx_link.sv"
tx="rtl/link/lm_tx_framer.sv rtl/link/lm_tx_serializer.sv rtl/link/lm_tx_link.sv"
mem="rtl/link/lm_link_supervisor.sv rtl/link/lm_link_header_parse.sv"

printf "%-44s %6s %6s %6s %4s\n" instance LUT4 lutram FF EBR
for top in lm_rx_link lm_tx_link lm_link_supervisor lm_link_header_parse; do
  yosys -q -l "$out/$top.log" -p "
    read_slang --keep-hierarchy rtl/link/lm_link_pkg.sv $wraps $rx $tx $mem --top $top
    synth_ecp5 -nowidelut -noflatten -top $top
    tee -q -o $out/$top.stat stat
  " > /dev/null
  grep -q "^=== $top ===" "$out/$top.stat" || { echo "$top: no statistics in $out/$top.stat"; exit 1; }
  awk -v top="$top" '
    /^=== / { name = $2; sub(/^[^$]*\$/, "", name); if (name == top) name = top " (own logic)" }
    /^=== design hierarchy ===/ { name = top " (total)" }
    $2 == "LUT4" { lut[name] += $1 }
    $2 == "CCU2C" { lut[name] += 2 * $1 }
    $2 == "TRELLIS_DPR16X4" { ram[name] += $1 }
    $2 == "TRELLIS_FF" { ff[name] += $1 }
    $2 == "DP16KD" { ebr[name] += $1 }
    /^=== / { order[++n] = name }
    END {
      for (i = 1; i <= n; i++) {
        k = order[i]
        if (!(k in seen) && (lut[k] + ff[k] + ebr[k] > 0)) {
          printf "%-44s %6d %6d %6d %4d\n", k, lut[k], ram[k], ff[k], ebr[k]
          seen[k] = 1
        }
      }
    }' "$out/$top.stat"
done
