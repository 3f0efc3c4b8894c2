#!/usr/bin/env bash
# Out-of-context synthesis and place and route of one QR weight engine lane.
# Usage: fpga/ooc/qr/run.sh [seed ...]   (default seeds 1 2 3 4, run side by side)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/qr/ooc}
freq=${FREQ:-67}
seeds=${*:-1 2 3 4}
mkdir -p "$out"

sources=("$root/rtl/common/lm_fixed_pkg.sv" "$root/rtl/wrap/lm_rom.sv" "$root"/rtl/core/qr/*.sv)

# synthesis from the top of the tree, where the lane finds its rotation table; the
# carry-chain cells are kept as black boxes and mapped onto one ECP5 chain each
# before hierarchy runs, because hierarchy would cut every instance to the default width
chains=$(grep -o 'techmap_celltype = "[a-z_]*"' "$here/add_subtract_map.v" | sed 's/.*"\(.*\)"/--blackboxed-module \1/' | tr '\n' ' ')
cd "$root"
yosys -q -l "$out/synth.log" -p "
  read_slang --top lm_qr_lane $chains ${sources[*]}
  techmap -map $here/add_subtract_map.v
  synth_ecp5 -nowidelut -top lm_qr_lane -json $out/lm_qr_lane_synth.json
  tee -o $out/synth_stat.txt stat
"

# carry ends that nextpnr would pad with a slice each
python3 "$here/open_chain_ends.py" "$out/lm_qr_lane_synth.json" "$out/lm_qr_lane.json"

# place and route, one process per seed
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/lm_qr_lane.json" --freq "$freq" --seed "$seed" \
    --report "$out/report_seed$seed.json" --write "$out/routed_seed$seed.json" \
    -l "$out/pnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

for seed in $seeds; do
  python3 "$here/placement_png.py" "$out/routed_seed$seed.json" "$out/placement_seed$seed.png"
  grep -qE 'Max frequency for clock' "$out/pnr_seed$seed.log" || { echo "seed $seed: no timing report"; continue; }
  echo "seed $seed: $(grep -E 'Max frequency for clock' "$out/pnr_seed$seed.log" | tail -1 | sed 's/^[A-Za-z]*: //')"
done

grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_RAMW):' "$out/pnr_seed${seeds%% *}.log" | sed 's/^Info:[[:space:]]*//'
