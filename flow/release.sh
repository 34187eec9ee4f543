#!/usr/bin/env bash
# Full-size runs from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

status=0
mkdir -p build/release
echo "release: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', with local changes')"

# Synthesize once for the seeds and the netlist smoke test
echo "release: synthesis"
bash flow/synth.sh || { echo "release: synthesis failed"; exit 1; }

echo "release: seeds 1 to 4 and the netlist smoke test in the background"
PNR_SYNTH=0 bash flow/pnr_seeds.sh > build/release/pnr_seeds.txt 2>&1 &
seeds=$!
bash flow/netlist_smoke.sh > build/release/netlist_smoke.txt 2>&1 &
smoke=$!

echo "release: tests"
python3 tests/run_all.py --jobs 6 || status=1

echo "release: protocol models"
bash model/run_models.sh || status=1

echo "release: rate runs"
bash flow/rate_runs.sh || status=1

echo "release: line coverage of the RTL"
bash flow/coverage.sh || status=1

echo "release: units out of context"
bash flow/ooc_units.sh > build/release/ooc_units.txt 2>&1 || status=1
grep -E "^(PASS|FAIL) ooc" build/release/ooc_units.txt

echo "release: waiting for the netlist smoke test"
wait $smoke || status=1
grep -E "^(PASS|FAIL)" build/release/netlist_smoke.txt

echo "release: waiting for the seeds"
wait $seeds || status=1
grep -E "^pnr_seeds|^(PASS|FAIL)" build/release/pnr_seeds.txt

echo "release: done, status $status"
exit $status
