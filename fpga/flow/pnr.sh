#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${SEED:-1}
router=${ROUTER:-router1}
placer=${PLACER:-static}
netlist=${NETLIST:-build/fpga/lm_fpga_top.json}
lpf=${LPF:-fpga/constraints/lm.lpf}
# extra nextpnr options for trial runs, e.g. PNR_OPTS="--timing-allow-fail"
# to keep a routed result that misses a clock; a release run takes none
opts=${PNR_OPTS:-}
# interface regions (Floorplan chapter); FLOORPLAN=none for a design without them. The heap
# placer must not give up on a tied cell after its default 10,000 attempts.
floorplan=${FLOORPLAN:-fpga/constraints/floorplan.py}
if [ "$floorplan" != none ]; then
  opts="--pre-place $floorplan $opts"
  [ "$placer" != heap ] || opts="--placer-heap-cell-placement-timeout 0 $opts"
fi
out=${PNR_DIR:-build/fpga/seed$seed}
mkdir -p "$out"

python3 fpga/constraints/check_pins.py --planted

# --freq only sets the target of a clock the constraints leave out, and
# check_pins.py has already required a FREQUENCY for every clock.
nextpnr-ecp5 -q --85k --package CABGA756 --speed 8 \
  --json "$netlist" \
  --lpf "$lpf" \
  --placer "$placer" --router "$router" $opts --seed "$seed" --freq 50 \
  --report "$out/report.json" \
  --textcfg "$out/lm_fpga_top.config" \
  --log "$out/pnr.log" > "$out/pnr.out" 2>&1 || { tail -n 25 "$out/pnr.log" "$out/pnr.out"; exit 1; }

python3 fpga/flow/placement_png.py "$out/lm_fpga_top.config" "$out/placement.png"
# the hold analysis runs only after routing, and its result is only in the log
python3 fpga/flow/summary.py --log "$out/pnr.log" "$out/report.json" | tee "$out/summary.txt"
