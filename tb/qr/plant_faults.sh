#!/usr/bin/env bash
# Builds the lane with one fault at a time in a copy of its sources and expects the bench to fail.
# Usage: tb/qr/plant_faults.sh <build folder> <vector file>
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$1
vectors=$2

# file | text | replacement
faults=(
  "qr_rotate_cell.sv|if (step[0]) subtract = 4'b1100;|if (step[0]) subtract = 4'b0100;"
  "qr_boundary.sv|(23'(sqrt_step) + 23'd8192) >> 14|(23'(sqrt_step) + 23'd8192) >> 15"
  "qr_last_diagonal.sv|assign added = (phase == 4'd2 ? 38'd0|assign added = (phase == 4'd3 ? 38'd0"
  "lm_qr_lane.sv|head <= take && queue_write == queue_read ? queue_entry : queue_word[queue_read];|head <= queue_word[queue_read];"
)

caught=0
for number in "${!faults[@]}"; do
  IFS='|' read -r file text replacement <<< "${faults[$number]}"
  copy="$build/planted/$number"
  rm -rf "$copy"
  mkdir -p "$copy/src"
  cp "$root"/rtl/core/qr/*.sv "$copy/src/"
  python3 - "$copy/src/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"fault text not found once in {path}: {text}")
open(path, "w").write(source.replace(text, replacement))
PY
  verilator --cc --exe --build -j 0 -Wno-fatal --top-module lm_qr_lane -Mdir "$copy/obj" -o "$copy/tb_qr_lane" \
    "$root/rtl/common/lm_fixed_pkg.sv" "$root/rtl/wrap/lm_rom.sv" "$copy"/src/*.sv "$here/tb_qr_lane.cpp" \
    > "$copy/build.log" 2>&1 || { echo "FAIL fault $number in $file does not build"; exit 1; }
  if (cd "$root" && "$copy/tb_qr_lane" "$vectors" --idles 2000 > "$copy/run.log" 2>&1); then
    echo "FAIL fault $number in $file went unnoticed"
  else
    echo "PASS fault $number in $file caught: $(grep -m1 -E 'MISMATCH|LATE|FAIL' "$copy/run.log")"
    caught=$((caught + 1))
  fi
done

echo "$caught of ${#faults[@]} planted faults caught"
[ "$caught" -eq "${#faults[@]}" ]
