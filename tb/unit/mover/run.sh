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

# Build the golden image and the field image of the mover
build_image() {
    local image=$1
    shift
    echo "mover: building the $image image with $(verilator --version)"
    rm -rf "$build/$image"
    if ! timeout 300 verilator --binary --timing --timescale 1ns/1ps -j 3 --Mdir "$build/$image" -o mover_tb \
            --top-module mover_tb "$@" "${coverage[@]}" "${sources[@]}" >"$build/build_$image.log" 2>&1; then
        tail -n 30 "$build/build_$image.log"
        echo "FAIL build_$image"
        exit 1
    fi
}

build_image golden
build_image field -GATOMICS=1

status=0

# Run one test, which passes only on its own pass line
run_test() {
    local test=$1 image=${2:-golden} name=${3:-$1}
    local counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/mover/$name.dat")
    echo "mover: running $test on the $image image (seed $seed)"
    timeout 120 "$build/$image/mover_tb" +test="$test" +seed="$seed" "${counts[@]}" >"$build/$name.log" 2>&1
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

# Atomics in the field image, and plain traffic through the same image
for name in atomic_cmp_swap atomic_fetch_add atomic_replay atomic_errors atomic_wait atomic_mix; do
    run_test "$name" field
done
for name in random_traffic read_cuts reset line_rate; do
    run_test "$name" field "${name}_field"
done

# Each injected fault must make its test fail
echo "mover: checking that the checks fire on injected faults"
fired=1
for pair in channel:interleave credit:corner_writes read_data:corner_reads write_data:corner_writes hidden_error:write_errors cut_flag:read_cuts slow_channel:line_rate atomic_data:atomic_fetch_add atomic_data:atomic_cmp_swap; do
    fault=${pair%%:*}
    name=${pair#*:}
    image=golden
    [ "${name#atomic_}" != "$name" ] && image=field
    counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/mover/injected/${fault}_$name.dat")
    timeout 120 "$build/$image/mover_tb" +test="$name" +seed="$seed" +inject="$fault" "${counts[@]}" \
        >"$build/inject_${fault}_$name.log" 2>&1
    if grep -q "^result: fail" "$build/inject_${fault}_$name.log"; then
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
