#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/hold
mkdir -p "$out"
status=0

yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog tests/cases/hold/hold_skew.v;
  synth_ecp5 -top hold_skew -json $out/clean.json" || exit 1
yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog -DPLANTED tests/cases/hold/hold_skew.v;
  synth_ecp5 -top hold_skew -json $out/planted.json" || exit 1

run() {
  local name=$1 netlist=$2 options=$3
  NETLIST=$netlist LPF=tests/cases/hold/hold_skew.lpf FLOORPLAN=none PNR_DIR=$out/$name \
    PNR_OPTS=$options bash fpga/flow/pnr.sh > "$out/$name.out" 2>&1
}

# the clean design must pass, hold included
if run clean "$out/clean.json" "" && grep -q "violations *0  met" "$out/clean/summary.txt"; then
  echo "PASS clean design: no hold violation"
else
  echo "FAIL clean design"; tail -20 "$out/clean.out"; status=1
fi

# --timing-allow-fail turns nextpnr's hold error into a warning, so only the flow's own check can fail the run
if run planted "$out/planted.json" "--timing-allow-fail"; then
  echo "FAIL planted hold violation not caught"; tail -20 "$out/planted.out"; status=1
elif grep -q "violations *[1-9][0-9]*  MISSED" "$out/planted/summary.txt"; then
  echo "PASS planted hold violation caught: $(grep -A1 'violations' "$out/planted/summary.txt" | tail -1 | xargs)"
else
  echo "FAIL planted run failed for another reason"; tail -20 "$out/planted.out"; status=1
fi

# a placement-only run has no hold analysis, which must fail and not pass as zero violations
if run unrouted "$out/clean.json" "--no-route"; then
  echo "FAIL unrouted run passed without a hold analysis"; status=1
elif grep -q "hold not analysed" "$out/unrouted.out"; then
  echo "PASS unrouted run fails: hold not analysed"
else
  echo "FAIL unrouted run failed for another reason"; tail -20 "$out/unrouted.out"; status=1
fi

exit $status
