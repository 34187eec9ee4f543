#!/usr/bin/env bash
# SDRAM channel unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SDRAM_BUILD:-$root/build/unit/sdram}
rtl=${SDRAM_RTL:-$root/rtl}
here=$root/tb/unit/sdram
models=$root/tb/models
mkdir -p "$build"

failed=0

# Check the tools
for tool in verilator iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools ($tool missing)"
        exit 1
    fi
done

rtl_sources=(
    "$rtl/rnic_pkg.sv"
    "$rtl/sdram/sdram_pkg.sv"
    "$rtl/common/sync_bits.sv"
    "$rtl/common/reset_sync.sv"
    "$rtl/common/sdp_ram.sv"
    "$rtl/common/async_fifo.sv"
    "$rtl/sdram/chan_core.sv"
    "$rtl/sdram/sdram_controller.sv"
    "$rtl/sdram/sdram_io.sv"
    "$rtl/sdram/sdram_channel.sv"
    "$models/ecp5_sdram_io.sv"
)
verilator_flags=(--binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps)

# Report one result line, and keep the log of a failure
report() {
    local name=$1 log=$2
    grep -E "^sdram: efficiency|^model: no refresh" "$log" || true
    if grep -q "^PASS" "$log"; then
        echo "PASS $name"
    else
        grep -E "ERROR|^FAIL" "$log" | head -20
        echo "FAIL $name (log in $log)"
        failed=1
    fi
}

# Build the model check with both simulators and the channel testbench with Verilator
echo "sdram: compiling the model check with Icarus"
if ! iverilog -g2012 -o "$build/model.vvp" -s sdram_model_tb "$models/sdram_model.sv" \
        "$here/sdram_model_tb.sv" >"$build/model_icarus.compile.log" 2>&1; then
    cat "$build/model_icarus.compile.log"
    echo "FAIL compile_model_icarus"
    exit 1
fi

echo "sdram: compiling the model check with Verilator"
if ! timeout 300 verilator "${verilator_flags[@]}" --top-module sdram_model_tb -Mdir "$build/model" \
        "$models/sdram_model.sv" "$here/sdram_model_tb.sv" -o sdram_model_tb \
        >"$build/model_verilator.compile.log" 2>&1; then
    grep -E "%Error|error:" "$build/model_verilator.compile.log" | head -20
    echo "FAIL compile_model_verilator"
    exit 1
fi

echo "sdram: compiling the channel testbench with Verilator"
if ! timeout 600 verilator "${verilator_flags[@]}" --top-module sdram_tb -Mdir "$build/channel" \
        "${rtl_sources[@]}" "$models/sdram_model.sv" "$here/sdram_tb.sv" -o sdram_tb \
        >"$build/channel.compile.log" 2>&1; then
    grep -E "%Error|error:" "$build/channel.compile.log" | head -20
    echo "FAIL compile_channel"
    exit 1
fi

# The model must flag every planted violation
echo "sdram: model check, Icarus"
timeout 120 vvp -n "$build/model.vvp" >"$build/model_icarus.log" 2>&1
report model_icarus "$build/model_icarus.log"

echo "sdram: model check with 64 ms of retention, Verilator"
timeout 120 "$build/model/sdram_model_tb" +retention >"$build/model_verilator.log" 2>&1
report model_verilator "$build/model_verilator.log"

# Channel tests, with read data at the late end of the capture window unless named
run_test() {
    local name=$1 test=$2
    shift 2
    echo "sdram: running $name"
    timeout 300 "$build/channel/sdram_tb" +test="$test" "$@" >"$build/$name.log" 2>&1
    report "$name" "$build/$name.log"
}

run_test init init
run_test random random
run_test random_early_data random +return_delay=4.08
run_test order order
run_test backpressure backpressure
run_test lock lock
run_test channel_reset reset
run_test channel_reset_held reset_held
run_test channel_reset_rounds reset_rounds
run_test core_drain drain
run_test efficiency efficiency

exit $failed
