#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fpga/pack
mkdir -p "$out"

python3 fpga/constraints/check_pins.py

# packing maps every cell onto the device's cell types and applies the constraints,
# without placement; the report gives the utilization against the device
nextpnr-ecp5 -q --85k --package CABGA756 --speed 8 \
  --json build/fpga/lm_fpga_top.json \
  --lpf fpga/constraints/lm.lpf \
  --pack-only --report "$out/report.json" --write "$out/packed.json" \
  --log "$out/pack.log" > /dev/null 2>&1 || { tail -25 "$out/pack.log"; exit 1; }

python3 fpga/flow/summary.py --utilization-only "$out/report.json" | tee "$out/summary.txt"

# every SDRAM and USB pin through an i/o register on its own clock, the USB inputs with the
# zero-hold delay; the planted copies must each fail
python3 fpga/flow/io_registers.py --planted "$out/packed.json"
