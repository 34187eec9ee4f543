#!/usr/bin/env bash
# Host requests across a channel reset, with the real host port and channels
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/host_race
mkdir -p "$out"
tests="write_reset_sweep read_reset_sweep"

rtl="rtl/rnic_pkg.sv rtl/sdram/sdram_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv
     rtl/common/async_fifo.sv rtl/host/host_pkg.sv rtl/host/host_queue.sv rtl/host/host_arbiter.sv
     rtl/host/host_events.sv rtl/host/host_completions.sv rtl/host/host_commands.sv rtl/host/host_core.sv
     rtl/host/host_mdio.sv rtl/host/host_bus.sv rtl/host/host_port.sv rtl/sdram/chan_core.sv
     rtl/sdram/sdram_controller.sv rtl/sdram/sdram_io.sv rtl/sdram/sdram_channel.sv rtl/top/chan_response_adapter.sv"
models="tb/models/ecp5_io.sv tb/models/ecp5_sdram_io.sv tb/models/sdram_model.sv tb/models/host_bus_model.sv"
bench="tb/unit/host_race/host_race_tb.sv"

# Fail every test when a tool is missing
for tool in verilator timeout; do
    if ! command -v "$tool" > /dev/null; then
        for name in $tests; do
            echo "FAIL $name ($tool missing)"
        done
        exit 1
    fi
done

# Count lines when asked to
coverage=()
counts=()
if [ "${COVERAGE:-0}" = 1 ]; then
    coverage=(--coverage-line)
    mkdir -p build/coverage/host_race
    counts=("+verilator+coverage+file+$(pwd)/build/coverage/host_race/sweeps.dat")
fi

echo "host_race: build the testbench with verilator"
if ! timeout 600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
        --top-module host_race_tb -Mdir "$out/obj" -o host_race_tb "${coverage[@]}" $rtl $models $bench \
        > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    for name in $tests; do
        echo "FAIL $name (build failed, log in $out/build.log)"
    done
    exit 1
fi

echo "host_race: run the two sweeps, log in $out/run.log"
timeout 600 "$out/obj/host_race_tb" "${counts[@]}" > "$out/run.log" 2>&1
code=$?
grep -E 'running|error:|note:|^PASS|^FAIL' "$out/run.log"

# Every test must print its verdict, and the run must end cleanly
status=0
for name in $tests; do
    if ! grep -q "^PASS $name\$" "$out/run.log" && ! grep -q "^FAIL $name" "$out/run.log"; then
        echo "FAIL $name (no result)"
        status=1
    fi
done
if grep -q '^FAIL' "$out/run.log" || [ $code -ne 0 ]; then
    status=1
fi
exit $status
