#!/usr/bin/env bash
# places and routes the rx framer with its record resets from mem flops, checks its crossings and each planted list
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/crossing/record_path
mkdir -p "$out"
case_dir=tests/cases/crossing
list=$case_dir/record_crossings.rst
sources="rtl/link/lm_link_pkg.sv rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_sram_dp.sv"
sources="$sources rtl/wrap/lm_async_fifo.sv rtl/link/lm_record_crossing.sv rtl/link/lm_rx_framer.sv"
sources="$sources $case_dir/lm_record_path_case.sv"

yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top lm_record_path_case
  synth_ecp5 -nowidelut -top lm_record_path_case -json $out/case.json
" > /dev/null

# both clocks at their rates in the design
printf 'ctx.addClock("rx_sclk", 150)\nctx.addClock("mem_clk", 125)\n' > "$out/clocks.py"
nextpnr-ecp5 -q --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
  --json "$out/case.json" --pre-pack "$out/clocks.py" \
  --write "$out/routed.json" --sdf "$out/routed.sdf" --log "$out/pnr.log" > /dev/null 2>&1 || true
[ -s "$out/routed.json" ] || { echo "FAIL no routed design, see $out/pnr.log"; exit 1; }
grep "Max frequency for clock" "$out/pnr.log" | tail -2

status=0
python3 fpga/flow/crossings.py "$out/routed.json" --sdf "$out/routed.sdf" --list $list --verbose \
  > "$out/clean.txt" || status=1
grep -v '^    ' "$out/clean.txt"

source $case_dir/expect_fail.sh

sed '/``framer.crossing.release_sync``/,+3d' $list > "$out/no_release.rst"
expect_fail no_release "FAIL crossing not in the list: .* -> framer.crossing.release_sync.capture" \
  "$out/routed.json" --sdf "$out/routed.sdf" --list "$out/no_release.rst"

sed '/``framer.crossing.release_sync``/,+1s/     - Gray count$/     - two-flop synchronizer/' $list \
  > "$out/release_level.rst"
grep -q "two-flop synchronizer" "$out/release_level.rst" || { echo "FAIL level variant not made"; exit 1; }
expect_fail release_level "FAIL crossing not in the list: .* -> framer.crossing.claimed.*async)" \
  "$out/routed.json" --sdf "$out/routed.sdf" --list "$out/release_level.rst"

[ $status -eq 0 ] && echo "record path crossings: PASS" || echo "record path crossings: FAIL"
exit $status
