#!/bin/sh
# usage: tb/store_smoke/run.sh [SCENARIO ...]
# builds build/store/smoke/store_smoke and runs the scenarios, then the planted faults
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/store/smoke
mkdir -p "$out"
verilator --cc --exe --build -j 4 --assert -Wall -Wno-fatal ${COVERAGE:+--coverage-line} \
  --top-module store_smoke_top --Mdir "$out/obj" -o ../store_smoke \
  -CFLAGS "-O2 -std=c++17 -I$root/tb/sdram" \
  "$root/rtl/link/lm_link_pkg.sv" "$root/rtl/mem/lm_store_pkg.sv" \
  "$root/rtl/wrap/lm_sram_dp.sv" "$root/rtl/wrap/lm_sync2.sv" "$root/rtl/wrap/lm_reset_sync.sv" \
  "$root/rtl/wrap/lm_async_fifo.sv" "$root/rtl/link/lm_link_header_parse.sv" \
  "$root/rtl/mem/lm_record_writer.sv" "$root/rtl/mem/lm_replay_reader.sv" "$root/rtl/mem/lm_packet_store.sv" \
  "$root/rtl/mem/lm_sdram_ctrl.sv" "$root/rtl/mem/lm_mem_arbiter.sv" "$root/rtl/mem/lm_mem_store.sv" \
  "$root/tb/sdram/sdram_io_registers.sv" "$root/tb/store_smoke/store_smoke_top.sv" \
  "$root/tb/store_smoke/store_smoke.cpp" "$root/tb/sdram/sdram_device.cpp" > "$out/verilate.log" 2>&1 \
  || { tail -40 "$out/verilate.log"; exit 1; }

scenarios=${*:-basic full wrap faults rate resize waiting waiting-soon}
status=0
for scenario in $scenarios; do
  "$out/store_smoke" "$scenario" > "$out/$scenario.log" 2>&1 || status=1
  tail -1 "$out/$scenario.log"
done

# each planted fault in the expectation must make the basic run fail
if [ $# -eq 0 ]; then
  for plant in word order; do
    if "$out/store_smoke" basic --plant $plant > "$out/planted_$plant.log" 2>&1; then
      echo "FAIL planted $plant not caught"
      status=1
    else
      echo "PASS planted $plant caught"
    fi
  done
fi
exit $status
