#!/usr/bin/env bash
# places and routes the crossing test case, checks its crossings and each planted fault
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/crossing
mkdir -p "$out"
case_dir=tests/cases/crossing
sources="rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_async_fifo.sv"
sources="$sources rtl/wrap/lm_req_ack.sv $case_dir/lm_crossing_case.sv"

# the case as built, and a copy with a counter read straight across and a gate before a synchronizer
for variant in clean raw; do
  raw=0
  [ "$variant" = raw ] && raw=1
  yosys -q -l "$out/$variant.synth.log" -p "
    read_slang $sources --top lm_crossing_case -G RAW_CROSSING=$raw
    synth_ecp5 -nowidelut -top lm_crossing_case -json $out/$variant.json
  "
  nextpnr-ecp5 -q --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/$variant.json" --freq 200 \
    --write "$out/$variant.routed.json" --sdf "$out/$variant.sdf" \
    --log "$out/$variant.pnr.log" > /dev/null 2>&1 &
done
wait
for variant in clean raw; do
  [ -s "$out/$variant.routed.json" ] || { echo "FAIL no routed design for $variant, see $out/$variant.pnr.log"; exit 1; }
done

status=0

# delays taken from the netlist by nextpnr, then from the run's own file
python3 fpga/flow/crossings.py "$out/clean.routed.json" --list $case_dir/crossings.rst | tee "$out/clean.txt" || status=1
python3 fpga/flow/crossings.py "$out/clean.routed.json" --sdf "$out/clean.sdf" --list $case_dir/crossings.rst \
  > "$out/clean_sdf.txt" || { echo "FAIL with the run's own delay file"; status=1; }

source $case_dir/expect_fail.sh

sed 's/^     - T_to$/     - 0.1 T_to/' $case_dir/crossings.rst > "$out/tight.rst"
expect_fail "level bound tightened" "FAIL too slow" "$out/clean.routed.json" --sdf "$out/clean.sdf" --list "$out/tight.rst"

sed 's/^     - 200 MHz$/     - 1000 MHz/' $case_dir/crossings.rst > "$out/fast.rst"
expect_fail "fast clock raised" "FAIL too slow" "$out/clean.routed.json" --sdf "$out/clean.sdf" --list "$out/fast.rst"

sed '/``mode_sync``/,+3d' $case_dir/crossings.rst > "$out/short.rst"
expect_fail "synchronizer left out of the list" "FAIL crossing not in the list: .* -> mode_sync.capture" \
  "$out/clean.routed.json" --sdf "$out/clean.sdf" --list "$out/short.rst"

sed 's/``mode_sync``/``mode_sync``, ``spare_sync``/' $case_dir/crossings.rst > "$out/extra.rst"
expect_fail "listed synchronizer missing" "FAIL listed crossing spare_sync" \
  "$out/clean.routed.json" --sdf "$out/clean.sdf" --list "$out/extra.rst"

sed '/``mode_sync``/,+3s/     - slow$/     - fast/' $case_dir/crossings.rst > "$out/turned.rst"
expect_fail "synchronizer direction turned" "FAIL crossing not in the list: .* -> mode_sync.capture" \
  "$out/clean.routed.json" --sdf "$out/clean.sdf" --list "$out/turned.rst"

expect_fail "counter read across unsynchronized" "FAIL crossing not in the list: count" \
  "$out/raw.routed.json" --sdf "$out/raw.sdf" --list $case_dir/crossings.rst

expect_fail "gate before a synchronizer" "FAIL logic before mode_sync" \
  "$out/raw.routed.json" --sdf "$out/raw.sdf" --list $case_dir/crossings.rst

python3 - "$out/clean.routed.json" "$out/placed.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
netlist["modules"]["top"]["settings"]["route"] = "00000000000000000000000000000000"
json.dump(netlist, open(sys.argv[2], "w"))
PY
expect_fail "unrouted design" "is not routed" "$out/placed.json" --list $case_dir/crossings.rst

[ $status -eq 0 ] && echo "crossing case: PASS" || echo "crossing case: FAIL"
exit $status
