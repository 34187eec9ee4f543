#!/usr/bin/env bash
# Every synchronizer input starts at a flip-flop, a pin or a constant
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
for tool in yosys yosys-config python3; do
    command -v "$tool" > /dev/null || { echo "FAIL sync_sources ($tool missing)"; exit 1; }
done
python3 scripts/check_sync_sources.py
