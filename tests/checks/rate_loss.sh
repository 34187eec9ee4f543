#!/usr/bin/env bash
# Port losses at line rate, short form
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}

runs="rate_loss_clock rate_loss_status"
for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null; then
        for run in $runs; do
            echo "FAIL $run ($tool missing)"
        done
        exit 1
    fi
done

# A window of 500 us holds the loss and the 150 us after it on every port
echo "rate_loss: clock and status loss side by side, 100 us of warm-up and a window of 500 us"
python3 tb/rate/rate_runs.py --jobs 2 --warm-up 100000 --window 500000 --wall-limit 600 $runs
