#!/usr/bin/env bash
# out-of-context synthesis, placement and timing of the link units; usage: tb/link/synth_ooc.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/link/ooc/seed$seed
mkdir -p "$out"

wraps="rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_async_fifo.sv"
rx="rtl/link/lm_rx_lane.sv rtl/link/lm_rx_tap_control.sv rtl/link/lm_rx_deskew.sv rtl/link/lm_record_crossing.sv rtl/link/lm_rx_framer.sv rtl/link/lm_rx_link.sv"
tx="rtl/link/lm_tx_framer.sv rtl/link/lm_tx_serializer.sv rtl/link/lm_tx_link.sv"
mem="rtl/link/lm_link_supervisor.sv rtl/link/lm_link_header_parse.sv"

status=0
for unit in ${UNITS:-lm_rx_lane:200 lm_rx_tap_control:200 lm_rx_deskew:200 lm_rx_framer:200 lm_rx_link:200 \
            lm_tx_link:200 lm_link_supervisor:166 lm_link_header_parse:166}; do
  top=${unit%%:*}
  megahertz=${unit##*:}

  if ! yosys -q -l "$out/$top.synth.log" -p "
    read_slang rtl/link/lm_link_pkg.sv $wraps $rx $tx $mem --top $top
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
  " > /dev/null 2>&1; then
    echo "$top: synthesis failed, see $out/$top.synth.log"
    status=1
    continue
  fi

  # the record fifo's read side runs on the mem clock, whose target is that of the mem units
  clocks=()
  case $top in
    lm_rx_link) echo 'ctx.addClock("mem_clk", 167)' > "$out/$top.clocks.py"; clocks=(--pre-pack "$out/$top.clocks.py") ;;
    lm_rx_framer) echo 'ctx.addClock("record_clk", 167)' > "$out/$top.clocks.py"; clocks=(--pre-pack "$out/$top.clocks.py") ;;
  esac

  # nextpnr exits non-zero on a missed target, so a run counts as placed when it reports a frequency
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq "$megahertz" "${clocks[@]}" --seed "$seed" \
    --report "$out/$top.report.json" > "$out/$top.pnr.log" 2>&1 || true
  if ! grep -q "Max frequency for clock" "$out/$top.pnr.log"; then
    echo "$top: place and route failed, see $out/$top.pnr.log"
    status=1
    continue
  fi

  count() { grep -E "^Info:[[:space:]]+$1:" "$out/$top.pnr.log" | tail -1 | awk '{print $3}' | cut -d/ -f1; }
  luts=$(count TRELLIS_COMB)
  flops=$(count TRELLIS_FF)
  rams=$(count DP16KD)
  lutram=$(count TRELLIS_RAMW)
  # the final report lists every clock once, after the placer's estimates
  final=$(awk '/Max frequency for clock/ { last[$6] = $0 } END { for (c in last) print last[c] }' "$out/$top.pnr.log")
  verdict=PASS
  grep -q FAIL <<<"$final" && verdict=FAIL
  [ "$verdict" = PASS ] || status=1
  fmax=$(sed -E "s/.*clock +'([^']+)': ([0-9.]+) MHz.*\(([A-Z]+) at ([0-9.]+) MHz\).*/\1 \2 (\4)/" <<<"$final" | sort | tr '\n' ' ')
  printf "%-22s comb %6s  ff %6s  ebr %3s  lutram %3s  fmax %s MHz  %s\n" \
    "$top" "$luts" "$flops" "$rams" "$lutram" "$fmax" "$verdict"
done
exit $status
