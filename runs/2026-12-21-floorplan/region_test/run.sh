#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")"
out=${OUT:-/tmp/region_test}
mkdir -p "$out"

yosys -q -p "read_verilog pipelines.v; synth_ecp5 -top pipelines -json $out/pipelines.json"

for placer in heap static; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/pipelines.json" \
    --placer $placer --seed 1 --freq 100 --pre-place tie_corner.py --no-route \
    --write "$out/placed_$placer.json" --log "$out/$placer.log" > "$out/$placer.out" 2>&1
  echo "== $placer: $(grep 'Max frequency' "$out/$placer.log" | tail -1 | sed 's/Info: //')"
  python3 where.py "$out/placed_$placer.json" 2,2,15,15
done
