#!/usr/bin/env bash
# Full-device place and route of one image: [IMAGE=golden|field] pnr.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

source flow/seed.sh
seed=${1:-$COMMITTED_SEED}
out=build/pnr/$IMAGE/seed$seed
mkdir -p "$out"
rm -f "$out/caragana.config" "$out/caragana.bit" "$out/report.json" "$out/placed.svg" "$out/nextpnr.log" \
    "$out/floorplan.txt" "$out/placement.txt"

# A limit in seconds can be set for CI; release runs use none
limit=${PNR_TIMEOUT:-0}
router=${PNR_ROUTER:-router1}

# Threads for the placer, nextpnr's own default unless set
threads=${PNR_THREADS:+--threads $PNR_THREADS}

# The floorplan script (flow/floorplan.py) runs before placement unless
# PNR_FLOORPLAN names another script or is set empty, which places without one.
# The script fails the run when a unit it holds matches no cell.
floorplan=${PNR_FLOORPLAN-flow/floorplan.py}
regions=${floorplan:+--pre-place $floorplan}
export FLOORPLAN_OUT=$out

# nextpnr writes its outputs even when a clock fails, and then exits 1
echo "pnr: nextpnr-ecp5 $IMAGE image, seed $seed, $router, floorplan ${floorplan:-none}"
timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/synth/$IMAGE/caragana.json --lpf constraints/caragana.lpf \
    --placer static --router "$router" --seed "$seed" --detailed-timing-report $threads \
    $regions --pre-route flow/placement_dump.py \
    --textcfg "$out/caragana.config" --report "$out/report.json" \
    --placed-svg "$out/placed.svg" \
    -l "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 && status=0 || status=$?
[ "$status" = 124 ] && echo "pnr: stopped at the limit of $limit s"

echo "pnr: floorplan"
grep -E "^floorplan:" "$out/nextpnr.stdout" || echo "pnr: no floorplan report"

echo "pnr: clock summary"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 12 || echo "pnr: no clock summary in the log"
exit $status
