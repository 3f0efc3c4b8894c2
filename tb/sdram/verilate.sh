#!/bin/sh
# usage: tb/sdram/verilate.sh NAME [-Gparameter=value ...]
# builds build/sdram/NAME/store_harness from the rtl folder RTL (default rtl/)
set -e
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=$root/build/sdram/$name
mkdir -p "$out"
verilator --cc --exe --build -j 2 --assert -Wall -Wno-fatal ${COVERAGE:+--coverage-line} \
  --top-module lm_sdram_tb_top --Mdir "$out/obj" -o ../store_harness \
  -CFLAGS "-O2 -std=c++17 -I$root/tb/sdram" "$@" \
  "$rtl/mem/lm_sdram_ctrl.sv" "$rtl/mem/lm_mem_arbiter.sv" "$rtl/mem/lm_mem_store.sv" \
  "$root/tb/sdram/sdram_io_registers.sv" "$root/tb/sdram/lm_sdram_tb_top.sv" \
  "$root/tb/sdram/store_harness.cpp" "$root/tb/sdram/sdram_device.cpp" > "$out/verilate.log"
echo "$out/store_harness"
