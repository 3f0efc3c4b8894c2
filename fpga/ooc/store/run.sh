#!/usr/bin/env bash
# synthesizes, places and routes the packet store alone at the mem clock; run from anywhere in the repository
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/store/ooc
mkdir -p "$out"
sources="rtl/link/lm_link_pkg.sv rtl/mem/lm_store_pkg.sv rtl/wrap/lm_sram_dp.sv rtl/link/lm_link_header_parse.sv"
sources="$sources rtl/mem/lm_record_writer.sv rtl/mem/lm_replay_reader.sv rtl/mem/lm_packet_store.sv"

yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top lm_packet_store
  synth_ecp5 -nowidelut -top lm_packet_store -json $out/lm_packet_store.json
  tee -q -o $out/synth_stat.txt stat
"

# seeds side by side; a failed run leaves no report and fails the summary below
megahertz=${MHZ:-125}
seeds=${SEEDS:-1 2 3 4}
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 -q --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/lm_packet_store.json" --freq "$megahertz" --seed "$seed" \
    --report "$out/seed$seed/report.json" --write "$out/seed$seed/routed.json" \
    --log "$out/seed$seed/pnr.log" > /dev/null 2>&1 &
done
wait

# a third of margin over the 125 MHz mem clock
margin_mhz=${MARGIN_MHZ:-167}
status=0
for seed in $seeds; do
  echo "== seed $seed"
  python3 fpga/flow/summary.py --no-io "$out/seed$seed/report.json" | tee "$out/seed$seed/summary.txt" || status=1
  python3 - "$out/seed$seed/report.json" "$margin_mhz" <<'PY' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
margin = float(sys.argv[2])
if not report.get("fmax"):
    sys.exit("FAIL no clock in the report")
for name, entry in report["fmax"].items():
    achieved = entry["achieved"]
    verdict = "met" if achieved >= margin else "MISSED"
    print(f"  margin target {margin:.0f} MHz: achieved {achieved:.2f}  {verdict}")
    if achieved < margin:
        sys.exit(1)
PY
done
exit $status
