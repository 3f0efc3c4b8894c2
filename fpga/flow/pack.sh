#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# CONFIG=path packs the routed configuration of an earlier run instead of routing again
seed=${SEED:-1}
if [ -n "${CONFIG:-}" ]; then
  config=$CONFIG
  out=build/fpga/bitstream
else
  out=${PNR_DIR:-build/fpga/seed$seed}
  config=$out/lm_fpga_top.config
  # a configuration left by an earlier run must never be packed in place of this one
  rm -f "$config" "$out/lm_fpga_top.bit"
  SEED=$seed PNR_DIR=$out bash fpga/flow/pnr.sh
fi
mkdir -p "$out"
bit=$out/lm_fpga_top.bit
rm -f "$bit"

# nextpnr writes no configuration out of context, so a full-device part line and routing arcs
# mark a configuration that can be packed
[ -s "$config" ] || { echo "bitstream: FAIL no configuration $config"; exit 1; }
head -5 "$config" | grep -q '^\.comment Part: LFE5U-85F-8CABGA756$' \
  || { echo "bitstream: FAIL $config is not for the LFE5U-85F-8CABGA756"; exit 1; }
grep -q -m1 '^arc: ' "$config" || { echo "bitstream: FAIL $config holds no routing"; exit 1; }

ecppack --compress --input "$config" --bit "$bit" > "$out/ecppack.log" 2>&1 \
  || { cat "$out/ecppack.log"; echo "bitstream: FAIL ecppack"; exit 1; }

# the ecp5 preamble follows the comment header
[ -s "$bit" ] && head -c 4096 "$bit" | od -An -tx1 | tr -d ' \n' | grep -q 'ffffbdb3' \
  || { echo "bitstream: FAIL $bit has no ECP5 preamble"; exit 1; }
echo "bitstream: $bit, $(stat -c %s "$bit") bytes, sha256 $(sha256sum "$bit" | cut -c1-16), from $config"
