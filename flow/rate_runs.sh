#!/usr/bin/env bash
# Rate runs in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

mixes="rate_read_0 rate_read_50 rate_read_100 rate_host_copy"

# Fail every mix when a tool is missing
for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null; then
        for mix in $mixes; do
            echo "FAIL $mix ($tool missing)"
        done
        exit 1
    fi
done

mkdir -p build/rate
echo "rate: four mixes side by side, one core each, log in build/rate/rate_runs.log"
python3 tb/rate/rate_runs.py --jobs 4 "$@" 2>&1 | tee build/rate/rate_runs.log
exit "${PIPESTATUS[0]}"
