#!/usr/bin/env bash
# Full-size runs of both images from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

status=0
mkdir -p build/release
echo "release: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', with local changes')"

# Synthesize each image once for its seeds and its netlist smoke test
echo "release: synthesis of the golden and field images"
IMAGE=golden bash flow/synth.sh > build/release/synth_golden.txt 2>&1 &
golden=$!
IMAGE=field bash flow/synth.sh > build/release/synth_field.txt 2>&1 &
field=$!
wait $golden || { cat build/release/synth_golden.txt; echo "release: golden synthesis failed"; exit 1; }
wait $field || { cat build/release/synth_field.txt; echo "release: field synthesis failed"; exit 1; }
tail -n 6 build/release/synth_golden.txt build/release/synth_field.txt

echo "release: four seeds and the netlist smoke test of each image in the background"
background=()
for image in golden field; do
    IMAGE=$image PNR_SYNTH=0 bash flow/pnr_seeds.sh > "build/release/pnr_seeds_$image.txt" 2>&1 &
    background+=($!)
    NETLIST_SMOKE_BUILD=build/netlist/$image bash flow/netlist_smoke.sh "build/synth/$image/caragana.json" \
        > "build/release/netlist_smoke_$image.txt" 2>&1 &
    background+=($!)
done

echo "release: tests"
python3 tests/run_all.py --jobs 6 || status=1

echo "release: protocol models"
bash model/run_models.sh || status=1

echo "release: rate runs of both images side by side"
IMAGE=golden bash flow/rate_runs.sh > build/release/rate_golden.txt 2>&1 &
rate_golden=$!
IMAGE=field bash flow/rate_runs.sh > build/release/rate_field.txt 2>&1 &
rate_field=$!
wait $rate_golden || status=1
wait $rate_field || status=1
grep -hE "^(PASS|FAIL)" build/release/rate_golden.txt build/release/rate_field.txt

echo "release: line coverage of the RTL"
bash flow/coverage.sh || status=1

echo "release: units out of context"
bash flow/ooc_units.sh > build/release/ooc_units.txt 2>&1 || status=1
grep -E "^(PASS|FAIL) ooc" build/release/ooc_units.txt

echo "release: waiting for the seeds and the netlist smoke tests"
for job in "${background[@]}"; do
    wait "$job" || status=1
done
for image in golden field; do
    grep -E "^(PASS|FAIL)" "build/release/netlist_smoke_$image.txt"
    grep -E "^pnr_seeds|^(PASS|FAIL)" "build/release/pnr_seeds_$image.txt"
done

echo "release: flash image"
bash flow/flash.sh || status=1

echo "release: done, status $status"
exit $status
