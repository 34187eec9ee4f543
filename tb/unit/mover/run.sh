#!/usr/bin/env bash
# DMA mover unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/mover
seed=${MOVER_SEED:-1}
mkdir -p "$build"

# Check the tools
for tool in verilator make g++ timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools ($tool missing)"
        exit 1
    fi
done

# Build the testbench
sources=(
    "$root/rtl/rnic_pkg.sv"
    "$root/rtl/common/sdp_ram_be.sv"
    "$root/rtl/mover/mover_port.sv"
    "$root/tb/unit/mover/mover_tb.sv"
)

# Count lines when asked to, with one data file a test
coverage=()
if [ "${COVERAGE:-0}" = 1 ]; then
    coverage=(--coverage-line)
    mkdir -p "$root/build/coverage/mover/injected"
fi

echo "mover: building with $(verilator --version)"
rm -rf "$build/obj"
if ! timeout 300 verilator --binary --timing --timescale 1ns/1ps -j 3 --Mdir "$build/obj" -o mover_tb \
        --top-module mover_tb "${coverage[@]}" "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "FAIL build"
    exit 1
fi

status=0

# Run one test, which passes only on its own pass line
run_test() {
    local name=$1
    local counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/mover/$name.dat")
    echo "mover: running $name (seed $seed)"
    timeout 120 "$build/obj/mover_tb" +test="$name" +seed="$seed" "${counts[@]}" >"$build/$name.log" 2>&1
    if grep -q "^result: pass" "$build/$name.log"; then
        echo "PASS $name"
    else
        grep -E "^(ERROR|result)" "$build/$name.log" | head -n 12
        echo "FAIL $name"
        status=1
    fi
}

for name in corner_writes corner_reads every_length alignment_sweep random_traffic in_flight_eight \
        interleave write_errors read_errors read_cuts channel_order staging_port read_port reset line_rate; do
    run_test "$name"
done

# Each injected fault must make its test fail
echo "mover: checking that the checks fire on injected faults"
fired=1
for pair in channel:interleave credit:corner_writes read_data:corner_reads write_data:corner_writes hidden_error:write_errors cut_flag:read_cuts slow_channel:line_rate; do
    fault=${pair%%:*}
    name=${pair#*:}
    counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/mover/injected/$fault.dat")
    timeout 120 "$build/obj/mover_tb" +test="$name" +seed="$seed" +inject="$fault" "${counts[@]}" \
        >"$build/inject_$fault.log" 2>&1
    if grep -q "^result: fail" "$build/inject_$fault.log"; then
        echo "mover: injected $fault caught by $name"
    else
        echo "mover: injected $fault NOT caught by $name"
        fired=0
    fi
done
if [ "$fired" = 1 ]; then
    echo "PASS checks_fire"
else
    echo "FAIL checks_fire"
    status=1
fi

exit "$status"
