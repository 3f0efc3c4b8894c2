#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build/core/ooc}
mkdir -p "$out"

# LANES=boundary puts a register stage in place of each weight lane; the pilot
# unit's angle pipeline still takes add_subtract from the lane's folder
lanes=rtl/core/qr/*.sv
if [ "${LANES:-rtl}" = boundary ]; then
  lanes="fpga/ooc/core/lm_qr_lane_boundary.sv rtl/core/qr/add_subtract.sv"
fi

packages="rtl/common/lm_fixed_pkg.sv rtl/link/lm_link_pkg.sv rtl/core/reenc/lm_reenc_tables_pkg.sv"
units=$(ls rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_rom.sv rtl/core/reenc/*.sv rtl/core/store/*.sv rtl/core/pilot/*.sv \
  rtl/core/lms/*.sv rtl/core/power/*.sv $lanes rtl/core/*.sv | grep -v _pkg.sv | tr '\n' ' ')

# add_subtract stays a cell until it is mapped onto one carry chain, as in the weight lane's own run
yosys -q -l "$out/synth.log" -p "
  read_slang --top lm_core --blackboxed-module add_subtract $packages $units
  techmap -map fpga/ooc/qr/add_subtract_map.v
  synth_ecp5 -nowidelut -top lm_core -json $out/lm_core.json
  tee -q -o $out/synth_stat.txt stat
"

# place and route at the core clock, JOBS seeds at a time
megahertz=${MHZ:-50}
seeds=${SEEDS:-1}
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-2}" ]; do
    wait -n || true
  done
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/lm_core.json" --freq "$megahertz" --seed "$seed" \
    --report "$out/report_seed$seed.json" --write "$out/routed_seed$seed.json" -l "$out/pnr_seed$seed.log" \
    > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  echo "== seed $seed"
  python3 fpga/flow/summary.py --no-io "$out/report_seed$seed.json" | tee "$out/summary_seed$seed.txt" || status=1
done
exit $status
