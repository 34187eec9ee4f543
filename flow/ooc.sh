#!/usr/bin/env bash
# Out-of-context timing of one unit: [SEED=n] ooc.sh NAME TOP MHZ FILE...
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

name=$1
top=$2
frequency=$3
shift 3
out=build/ooc/$name
mkdir -p "$out"

echo "ooc $name: synthesis of $top"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top $top $*
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -q -o $out/utilization.txt stat
"

echo "ooc $name: place and route at $frequency MHz"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "${SEED:-1}" --json "$out/$top.json" --freq "$frequency" --report "$out/report.json" \
    -l "$out/nextpnr.log" > /dev/null 2>&1 || true

grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 8
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$out/utilization.txt"
