#!/usr/bin/env bash
# Full-device runs of one image: the committed seed and three others, side by side
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

source flow/seed.sh

# Stop a seed that runs past 110 minutes, which counts as failing its checks. Seed 1 of
# the field image stayed in the static placer's strict legalisation for 55 minutes, while
# the other field seeds take about 80 minutes in all on a loaded machine (runs/pnr-16.md).
export PNR_TIMEOUT=${PNR_TIMEOUT:-6600}
committed=$COMMITTED_SEED
seeds=${PNR_SEEDS:-1 2 3 4}
status=0

# Synthesize once for every seed, unless the caller has
if [ "${PNR_SYNTH:-1}" = 1 ]; then
    echo "pnr_seeds: synthesis of the $IMAGE image"
    bash flow/synth.sh || { echo "pnr_seeds: synthesis failed"; exit 1; }
fi

echo "pnr_seeds: place and route of the $IMAGE image on seeds $seeds, one core each"
for seed in $seeds; do
    mkdir -p "build/pnr/$IMAGE/seed$seed"
    bash flow/pnr.sh "$seed" > "build/pnr/$IMAGE/seed$seed/pnr.txt" 2>&1 &
done
wait

# Every clock, hold and crossing must pass on the committed seed and on at least one other
met=""
for seed in $seeds; do
    echo "pnr_seeds: seed $seed"
    grep -E "^Info: Routing complete|ERROR" "build/pnr/$IMAGE/seed$seed/nextpnr.log" | head -n 3
    if python3 scripts/check_timing.py "build/pnr/$IMAGE/seed$seed/report.json" \
            --log "build/pnr/$IMAGE/seed$seed/nextpnr.log" > "build/pnr/$IMAGE/seed$seed/check_timing.txt"; then
        met="$met $seed"
    fi
    cat "build/pnr/$IMAGE/seed$seed/check_timing.txt"
done
others=$(echo $met | tr ' ' '\n' | grep -cvx "$committed")
if echo " $met " | grep -q " $committed " && [ "$others" -ge 1 ]; then
    echo "PASS seeds.$IMAGE committed seed $committed and $others other seed(s) meet every check (seeds met:$met)"
else
    echo "FAIL seeds.$IMAGE the committed seed $committed and at least one other must meet every check (seeds met:${met:- none})"
    status=1
fi

# Pack the committed seed and draw its placement
echo "pnr_seeds: bitstream and placement picture of seed $committed"
bash flow/pack.sh "$committed" || status=1
python3 scripts/placement_png.py "build/pnr/$IMAGE/seed$committed" "build/pnr/$IMAGE/seed$committed/placement.png" || status=1

echo "pnr_seeds: done, status $status"
exit $status
