#!/usr/bin/env bash
# Full-size runs from a clean checkout
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

echo "release: tests"
python3 tests/run_all.py

echo "release: protocol models"
bash model/run_models.sh

# The tests include synthesis, the committed seed, packing and its timing check
echo "release: three more seeds on the tested netlist, one core each"
status=0
for seed in 2 3 4; do
    bash flow/pnr.sh "$seed" > "build/pnr_seed$seed.txt" 2>&1 &
done
for seed in 2 3 4; do
    wait -n || status=1
done
for seed in 1 2 3 4; do
    echo "release: seed $seed"
    python3 scripts/check_timing.py "build/pnr/seed$seed/report.json" || status=1
done

echo "release: placement picture"
python3 scripts/placement_png.py build/pnr/seed1/placed.svg build/pnr/seed1/placement.png

echo "release: top-level smoke test on the synthesized netlist"
bash flow/netlist_smoke.sh || status=1

echo "release: rate runs at 0%, 50% and 100% reads"
bash flow/rate_runs.sh || status=1

echo "release: line coverage of the RTL"
bash flow/coverage.sh || status=1

echo "release: units out of context"
bash flow/ooc_units.sh

echo "release: done"
exit $status
