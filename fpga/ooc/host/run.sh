#!/usr/bin/env bash
# usage: fpga/ooc/host/run.sh [SEEDS]   (UNITS="lm_host lm_trace", JOBS=2 from the environment)
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build/host/ooc}
seeds=${1:-1 2 3 4}
units=${UNITS:-lm_host lm_trace}
jobs=${JOBS:-2}
mkdir -p "$out"

wrap="rtl/wrap/lm_sram_dp.sv rtl/wrap/lm_sync2.sv rtl/wrap/lm_reset_sync.sv rtl/wrap/lm_async_fifo.sv rtl/wrap/lm_req_ack.sv"

for unit in $units; do
  area=${unit#lm_}
  yosys -q -l "$out/${unit}_synth.log" -p "
    read_slang $wrap $(ls rtl/$area/*.sv | tr '\n' ' ') --top $unit
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
    tee -q -o $out/${unit}_stat.txt stat
  "
done

# place and route each unit on every seed, at most $jobs processes at once
for unit in $units; do
  clocks=fpga/ooc/host/${unit#lm_}_clocks.py
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
    rm -f "$out/${unit}_seed$seed.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
      --json "$out/$unit.json" --pre-pack "$clocks" --seed "$seed" \
      --report "$out/${unit}_seed$seed.json" -l "$out/${unit}_pnr_seed$seed.log" > /dev/null 2>&1 &
  done
done
wait

status=0
for unit in $units; do
  for seed in $seeds; do
    echo "== $unit seed $seed"
    python3 fpga/flow/summary.py --no-io "$out/${unit}_seed$seed.json" | tee "$out/${unit}_summary_seed$seed.txt" || status=1
  done
done
exit $status
