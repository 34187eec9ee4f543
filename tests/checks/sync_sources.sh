#!/usr/bin/env bash
# Every synchronizer input and asynchronous reset starts at a flip-flop or a pin
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
for tool in yosys yosys-config python3; do
    command -v "$tool" > /dev/null || { echo "FAIL sync_sources ($tool missing)"; exit 1; }
done
status=0

echo "sync_sources: the design"
python3 scripts/check_sync_sources.py || status=1

# Run the check on the reset case as a top of its own, where it must fail. Its lines are
# indented, so that its own FAIL line is not taken as this check's result.
echo "sync_sources: tests/cases/reset_source_bad.sv as the top, which the check must fail"
output=$(python3 scripts/check_sync_sources.py --top reset_source_bad \
         rtl/common/reset_sync.sv tests/cases/reset_source_bad.sv 2>&1)
code=$?
echo "$output" | sed 's/^/    /'
if [ $code -eq 1 ] && echo "$output" | grep -q "^FAIL sync_sources (.* 3 reset synchronizers .* 2 sources behind logic)"; then
    echo "PASS sync_sources_bad_case (the check fails on the reset case)"
else
    echo "FAIL sync_sources_bad_case (the check did not fail on the reset case as expected, exit code $code)"
    status=1
fi
exit $status
