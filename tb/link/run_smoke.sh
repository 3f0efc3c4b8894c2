#!/usr/bin/env bash
# builds and runs the link smoke testbenches under verilator; prints one count line
set -euo pipefail
cd "$(dirname "$0")/../.."

# LINK_RTL and SMOKE_BUILD let the planted-fault run point the benches at a changed copy
link=${LINK_RTL:-rtl/link}
build=${SMOKE_BUILD:-build/link/smoke}
mkdir -p "$build"

common="$link/lm_link_pkg.sv rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_async_fifo.sv tb/link/lm_link_tb_pkg.sv"
rx="$link/lm_rx_lane.sv $link/lm_rx_tap_control.sv $link/lm_rx_deskew.sv $link/lm_record_crossing.sv $link/lm_rx_framer.sv $link/lm_rx_link.sv"
tx="$link/lm_tx_framer.sv $link/lm_tx_serializer.sv $link/lm_tx_link.sv"

declare -A sources=(
  [tb_rx_lane]="$rx"
  [tb_rx_tap_control]="$rx"
  [tb_rx_framer]="$rx"
  [tb_link_supervisor]="$rx $link/lm_link_supervisor.sv"
  [tb_tx_link]="$tx"
  [tb_link_header_parse]="$link/lm_link_header_parse.sv"
  [tb_link_xcheck]="$rx $link/lm_link_supervisor.sv $tx"
)

selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=(tb_rx_lane tb_rx_tap_control tb_rx_framer tb_link_supervisor tb_tx_link tb_link_header_parse
            tb_link_xcheck)
fi

passed=0
failed=0
for bench in "${selected[@]}"; do
  log="$build/$bench.log"
  # the unknown-value check needs a four-state simulator
  if [ "$bench" = tb_link_xcheck ]; then
    if iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" ${common% tb/link/lm_link_tb_pkg.sv} \
         ${sources[$bench]} "tb/link/$bench.sv" \
         >"$log" 2>&1 \
       && vvp -n "$build/$bench.vvp" >>"$log" 2>&1 \
       && grep -q "^$bench: 1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
      echo "PASS $bench"
    else
      failed=$((failed + 1))
      echo "FAIL $bench (log in $log)"
      tail -n 20 "$log"
    fi
    continue
  fi
  if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style ${COVERAGE:+--coverage-line} \
       -Mdir "$build/$bench.obj" --top-module "$bench" -o "$bench" \
       $common ${sources[$bench]} "tb/link/$bench.sv" >"$log" 2>&1 \
     && "$build/$bench.obj/$bench" ${COVERAGE:++verilator+coverage+file+$COVERAGE/$bench-$$.dat} >>"$log" 2>&1 \
     && grep -q "^$bench: 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (log in $log)"
    tail -n 20 "$log"
  fi
done

echo "link smoke: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
