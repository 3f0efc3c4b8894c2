#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fpga
mkdir -p "$out"

# the cells that the carry-chain map builds stay black boxes until the map runs, because
# hierarchy would cut every instance to the default width; the global buffer stays one so
# that flattening keeps it
map=fpga/ooc/qr/add_subtract_map.v
global_map=fpga/flow/global_buffer_map.v
blackboxes=$(grep -o 'techmap_celltype = "[a-z_]*"' "$map" "$global_map" | sed 's/.*"\(.*\)"/--blackboxed-module \1/' | tr '\n' ' ')
for cell in add_subtract lm_global_buffer; do
  grep -q -- "--blackboxed-module $cell " <<< "$blackboxes " || { echo "no map for $cell in $map or $global_map"; exit 1; }
done

yosys -q -l "$out/synth.log" -p "
  read_slang -f fpga/flow/files.f --top lm_fpga_top $blackboxes -Wno-implicit-port-type-mismatch
  techmap -map $map -map $global_map
  synth_ecp5 -nowidelut -top lm_fpga_top -json $out/lm_fpga_top_synth.json
  tee -q -o $out/synth_stat.txt stat
"

# carry-chain ends that nextpnr would pad with a slice each
python3 fpga/ooc/qr/open_chain_ends.py $out/lm_fpga_top_synth.json $out/lm_fpga_top.json
echo "synthesis: $out/lm_fpga_top.json"
