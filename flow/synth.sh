#!/usr/bin/env bash
# Whole-design synthesis of one image: [IMAGE=golden|field] synth.sh
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
source flow/image.sh

out=${SYNTH_DIR:-build/synth/$IMAGE}
mkdir -p "$out"
rm -f "$out/caragana.json" "$out/utilization.txt"
files=$(grep -v '^#' rtl/files.f | xargs)

echo "synth: yosys synth_ecp5 of the $IMAGE image (ATOMICS=$ATOMICS) on $(echo $files | wc -w) files"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -G ATOMICS=$ATOMICS --top caragana_top $files
    synth_ecp5 -nowidelut -top caragana_top -json $out/caragana.json
    tee -q -o $out/utilization.txt stat
"

echo "synth: utilization"
grep -E 'LUT4|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|Number of cells' "$out/utilization.txt" | tail -8
