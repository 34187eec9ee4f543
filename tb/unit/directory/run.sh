#!/usr/bin/env bash
# Directory unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/directory
mkdir -p "$out"

rtl="rtl/rnic_pkg.sv rtl/directory/dir_pkg.sv rtl/common/sdp_ram.sv rtl/common/sync_fifo.sv
     rtl/directory/dir_sequencer.sv rtl/directory/walker.sv rtl/directory/dir_top.sv"

tests="hit_miss denials prefetch_no_count prefetch_walk_limit release_balance invalidate_drain
       invalidate_random stale_walk refetch_cleared_bit revoke_reuse set_conflict set_thrash full_set_four_ports
       kept_fill_pending neighbour_nocache channel_error channel_cut scrub_traffic reset_mid_traffic throughput
       wake_before_park kept_fill_marked_stale second_invalidation_waits back_to_back_same_set
       woken_lookup_keeps_way late_lookups kept_fill_no_waiter stale_kept_fill_dropped fill_stale_at_fill
       kept_fill_reoffer kept_fill_busy_set port_loss_waiter
       port_loss_random kept_fills_busy_set"

for tool in verilator iverilog timeout make; do
    if ! command -v "$tool" >/dev/null; then
        echo "directory: missing tool $tool"
        echo "FAIL tools"
        exit 1
    fi
done
status=0

# Check that Icarus takes the RTL too, beside the Verilator build
echo "directory: compiling the RTL with Icarus"
iverilog -g2012 -o "$out/dir_top.vvp" -s dir_top $rtl > "$out/icarus.log" 2>&1 &
icarus=$!

# Count lines when asked to, with one data file a test
coverage=()
if [ "${COVERAGE:-0}" = 1 ]; then
    coverage=(--coverage-line)
    mkdir -p build/coverage/directory
fi

# JOBS limits the compile threads and the tests run at once, 0 for no limit
jobs=${JOBS:-0}

echo "directory: building the testbench with Verilator"
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module dir_tb \
        "${coverage[@]}" -Itb/unit/directory -Mdir "$out/obj" -o dir_tb $rtl tb/unit/directory/dir_tb.sv \
        > "$out/verilator.log" 2>&1; then
    grep -E '%Error' "$out/verilator.log" | head -n 20
    echo "FAIL compile"
    exit 1
fi

if wait $icarus; then
    echo "PASS icarus_compile"
else
    grep -v "sorry: constant selects" "$out/icarus.log" | head -n 20
    echo "FAIL icarus_compile"
    status=1
fi

# Run every test at once, then report each in order
seed=${SEED:-1}
echo "directory: running $(echo $tests | wc -w) tests, seed $seed"
declare -A pids
for test in $tests; do
    counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$PWD/build/coverage/directory/$test.dat")
    if [ "$jobs" -gt 0 ]; then
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            sleep 0.5
        done
    fi
    timeout 100 "$out/obj/dir_tb" +TEST="$test" +SEED="$seed" "${counts[@]}" > "$out/$test.log" 2>&1 &
    pids[$test]=$!
done

for test in $tests; do
    wait "${pids[$test]}"
    code=$?
    grep -E '^[0-9]+: ' "$out/$test.log" | head -n 60 | sed "s/^/  $test: /"
    if [ $code -eq 0 ] && grep -q "^PASS $test\$" "$out/$test.log"; then
        echo "PASS $test"
    else
        [ $code -eq 124 ] && echo "  $test: timed out"
        tail -n 3 "$out/$test.log" | sed "s/^/  $test: /"
        echo "FAIL $test"
        status=1
    fi
done

exit $status
