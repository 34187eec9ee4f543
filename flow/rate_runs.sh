#!/usr/bin/env bash
# Rate runs in Verilator: [IMAGE=golden|field] rate_runs.sh [options of tb/rate/rate_runs.py]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
source flow/image.sh

runs="rate_read_0 rate_read_50 rate_read_100 rate_host_copy rate_host_floor_write rate_host_floor_mix rate_loss_clock rate_loss_status rate_loss_kept_fill"
[ "$IMAGE" = field ] && runs+=" rate_fetch_add"

# Fail every run when a tool is missing
for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null; then
        for run in $runs; do
            echo "FAIL $IMAGE-$run ($tool missing)"
        done
        exit 1
    fi
done

mkdir -p "build/rate/$IMAGE"
echo "rate: the $IMAGE image (ATOMICS=$ATOMICS), three runs at a time," \
    "log in build/rate/$IMAGE/rate_runs.log"
python3 tb/rate/rate_runs.py --image "$IMAGE" --jobs 3 "$@" 2>&1 | tee "build/rate/$IMAGE/rate_runs.log"
exit "${PIPESTATUS[0]}"
