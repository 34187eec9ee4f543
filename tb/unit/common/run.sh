#!/usr/bin/env bash
# Shared primitive tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/common
mkdir -p "$out"
sources="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv rtl/common/async_fifo.sv
         tb/unit/common/async_fifo_tb.sv"

# Build with Verilator for line coverage, because Icarus counts no lines
if [ "${COVERAGE:-0}" = 1 ]; then
    simulator=verilator
    mkdir -p build/coverage/common
    compile=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --coverage-line
             --top-module async_fifo_tb -Mdir "$out/coverage" -o async_fifo $sources)
    simulate=("$out/coverage/async_fifo" "+verilator+coverage+file+$PWD/build/coverage/common/async_fifo.dat")
else
    simulator=iverilog
    compile=(iverilog -g2012 -o "$out/async_fifo" $sources)
    simulate=(vvp -n "$out/async_fifo")
fi
command -v $simulator >/dev/null || { echo "FAIL async_fifo ($simulator missing)"; exit 1; }

echo "common: dual-clock FIFO with drifting clocks"
if ! "${compile[@]}" > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "FAIL async_fifo (compile)"
    exit 1
fi
timeout 120 "${simulate[@]}" > "$out/async_fifo.log" 2>&1
grep -E "async_fifo:" "$out/async_fifo.log"
if grep -q "^PASS" "$out/async_fifo.log"; then
    echo "PASS async_fifo"
else
    echo "FAIL async_fifo"
    exit 1
fi
