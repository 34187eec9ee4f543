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
for tool in verilator iverilog vvp timeout yosys python3; do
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
    "$rtl/top/chan_response_adapter.sv"
    "$models/ecp5_sdram_io.sv"
)
verilator_flags=(--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps)

# Count lines of the channel and the adapter when asked to, with one data file a run
coverage=()
if [ "${COVERAGE:-0}" = 1 ]; then
    coverage=(--coverage-line)
    mkdir -p "$root/build/coverage/sdram/injected"
fi
counts() {
    [ ${#coverage[@]} -gt 0 ] && echo "+verilator+coverage+file+$root/build/coverage/sdram/$1.dat"
}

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

# The field image's channel lets plain reads pass a lock, so the lock tests run on both builds
for image in channel channel_field; do
    echo "sdram: compiling the $image testbench with Verilator"
    image_flags=()
    [ "$image" = channel_field ] && image_flags=(-GATOMICS=1)
    if ! timeout 600 verilator "${verilator_flags[@]}" "${coverage[@]}" "${image_flags[@]}" --top-module sdram_tb \
            -Mdir "$build/$image" "${rtl_sources[@]}" "$models/sdram_model.sv" "$here/sdram_tb.sv" -o sdram_tb \
            >"$build/$image.compile.log" 2>&1; then
        grep -E "%Error|error:" "$build/$image.compile.log" | head -20
        echo "FAIL compile_$image"
        exit 1
    fi
done

# The model must flag every planted violation
echo "sdram: model check, Icarus"
timeout 120 vvp -n "$build/model.vvp" >"$build/model_icarus.log" 2>&1
report model_icarus "$build/model_icarus.log"

echo "sdram: model check with 64 ms of retention, Verilator"
timeout 120 "$build/model/sdram_model_tb" +retention >"$build/model_verilator.log" 2>&1
report model_verilator "$build/model_verilator.log"

# Channel tests, with read data at the late end of the capture window unless named
run_test() {
    local name=$1 test=$2 image=channel
    shift 2
    [ "${name%_field}" != "$name" ] && image=channel_field
    echo "sdram: running $name"
    timeout 300 "$build/$image/sdram_tb" +test="$test" "$@" $(counts "$name") >"$build/$name.log" 2>&1
    report "$name" "$build/$name.log"
}

run_test init init
run_test random random
run_test random_early_data random +return_delay=4.08
run_test order order
run_test backpressure backpressure
run_test lock lock
run_test lock_field lock
run_test lock_grant_field lock_grant
run_test lock_host_field lock_host
run_test lock_reset_field lock_reset
run_test lock_drain_field lock_drain
run_test lock_doomed_field lock_doomed
run_test lock_fair_field lock_fair
run_test random_field random
run_test channel_reset reset
run_test channel_reset_held reset_held
run_test channel_reset_rounds reset_rounds
run_test core_drain drain
run_test drain_whole_chunks drain_whole
run_test drain_whole_chunks_field drain_whole
run_test efficiency efficiency

# Response adapter between the channel and each requester
echo "sdram: compiling the response adapter with Icarus"
if iverilog -g2012 -o "$build/adapter.vvp" -s chan_response_adapter "$rtl/rnic_pkg.sv" \
        "$rtl/top/chan_response_adapter.sv" >"$build/adapter_icarus.log" 2>&1; then
    echo "PASS adapter_icarus"
else
    head -n 20 "$build/adapter_icarus.log"
    echo "FAIL adapter_icarus"
    failed=1
fi

echo "sdram: compiling the response adapter testbench with Verilator"
if timeout 300 verilator "${verilator_flags[@]}" "${coverage[@]}" --top-module adapter_tb -Mdir "$build/adapter" \
        "$rtl/rnic_pkg.sv" "$rtl/top/chan_response_adapter.sv" "$here/adapter_tb.sv" -o adapter_tb \
        >"$build/adapter.compile.log" 2>&1; then
    for name in random rate reset; do
        echo "sdram: running adapter_$name"
        timeout 120 "$build/adapter/adapter_tb" +test="$name" $(counts "adapter_$name") \
            >"$build/adapter_$name.log" 2>&1
        grep -E "^adapter: [0-9]" "$build/adapter_$name.log" || true
        if grep -q "^result: pass" "$build/adapter_$name.log"; then
            echo "PASS adapter_$name"
        else
            grep -E "^(ERROR|result)" "$build/adapter_$name.log" | head -n 12
            echo "FAIL adapter_$name (log in $build/adapter_$name.log)"
            failed=1
        fi
    done

    # Each planted fault must make its test fail
    fired=1
    for pair in order:random cut_flag:random half_rate:rate; do
        fault=${pair%%:*}
        name=${pair#*:}
        timeout 120 "$build/adapter/adapter_tb" +test="$name" +inject="$fault" $(counts "injected/adapter_$fault") \
            >"$build/adapter_inject_$fault.log" 2>&1
        if grep -q "^result: fail" "$build/adapter_inject_$fault.log"; then
            echo "sdram: planted adapter fault $fault caught by $name"
        else
            echo "sdram: planted adapter fault $fault NOT caught by $name"
            fired=0
        fi
    done
    if [ "$fired" = 1 ]; then
        echo "PASS adapter_checks_fire"
    else
        echo "FAIL adapter_checks_fire"
        failed=1
    fi
else
    grep -E "%Error|error:" "$build/adapter.compile.log" | head -20
    for name in random rate reset checks_fire; do
        echo "FAIL adapter_$name"
    done
    failed=1
fi

# Every signal between a channel and a requester must leave a flip-flop or be decoded from
# flip-flops of its own side, and the channel core takes the handshakes straight into
# flip-flops, so that no path crosses the die twice in one cycle and none leaves a gate there
netlist() {
    local top=$1 json=$2
    shift 2
    yosys -q -l "$build/boundary_$top.log" -p "read_slang $* --top $top; proc; flatten; opt_clean;
        write_json $json" >/dev/null 2>&1
}

check_boundary() {
    local name=$1 top=$2 json=${JSON:-$build/boundary_$2.json}
    shift 2
    if python3 "$here/check_boundary.py" "$json" "$top" "$@"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        failed=1
    fi
}

echo "sdram: checking the registers at the channel boundary"
cat >"$build/boundary_bad.sv" <<'VERILOG'
module boundary_bad (input logic clk, input logic a, input logic b, output logic q, output logic y);
    always_ff @(posedge clk) q <= a;
    assign y = q && b;
endmodule
VERILOG
host_rtl=("$rtl/rnic_pkg.sv" "$rtl/common/sync_bits.sv" "$rtl/common/reset_sync.sv" "$rtl/common/sdp_ram.sv"
          "$rtl/common/async_fifo.sv" "$rtl/host/host_pkg.sv" "$rtl/host/host_queue.sv" "$rtl/host/host_arbiter.sv"
          "$rtl/host/host_events.sv" "$rtl/host/host_completions.sv" "$rtl/host/host_commands.sv"
          "$rtl/host/host_core.sv")
if netlist boundary_bad "$build/boundary_boundary_bad.json" "$build/boundary_bad.sv" \
        && netlist chan_core "$build/boundary_chan_core.json" "$rtl/rnic_pkg.sv" "$rtl/sdram/sdram_pkg.sv" \
            "$rtl/sdram/chan_core.sv" \
        && netlist mover_port "$build/boundary_mover_port.json" "$rtl/rnic_pkg.sv" "$rtl/common/sdp_ram_be.sv" \
            "$rtl/mover/mover_port.sv" \
        && netlist walker "$build/boundary_walker.json" "$rtl/rnic_pkg.sv" "$rtl/directory/dir_pkg.sv" \
            "$rtl/common/sdp_ram.sv" "$rtl/directory/walker.sv" \
        && netlist host_core "$build/boundary_host_core.json" "${host_rtl[@]}" \
        && netlist chan_response_adapter "$build/boundary_chan_response_adapter.json" "$rtl/rnic_pkg.sv" \
            "$rtl/top/chan_response_adapter.sv" \
        && netlist chan_core "$build/boundary_chan_core_field.json" -G ATOMICS=1 "$rtl/rnic_pkg.sv" \
            "$rtl/sdram/sdram_pkg.sv" "$rtl/sdram/chan_core.sv" \
        && netlist mover_port "$build/boundary_mover_port_field.json" -G ATOMICS=1 "$rtl/rnic_pkg.sv" \
            "$rtl/common/sdp_ram_be.sv" "$rtl/mover/mover_port.sv"; then

    # The check itself must flag a gate on an output and on an input
    if python3 "$here/check_boundary.py" "$build/boundary_boundary_bad.json" boundary_bad --register q \
            >/dev/null \
        && python3 "$here/check_boundary.py" "$build/boundary_boundary_bad.json" boundary_bad \
            --input-register a >/dev/null \
        && ! python3 "$here/check_boundary.py" "$build/boundary_boundary_bad.json" boundary_bad \
            --input-register b >/dev/null \
        && ! python3 "$here/check_boundary.py" "$build/boundary_boundary_bad.json" boundary_bad --register y \
            >/dev/null \
        && ! python3 "$here/check_boundary.py" "$build/boundary_boundary_bad.json" boundary_bad \
            --registered-cone y >/dev/null; then
        echo "PASS boundary_check_fires"
    else
        echo "FAIL boundary_check_fires"
        failed=1
    fi

    check_boundary boundary_channel chan_core \
        --register response,response_data,response_last,response_valid,request_ready,write_ready \
        --input-register request_valid,write_valid,response_ready
    check_boundary boundary_adapter chan_response_adapter \
        --register in_take,header_valid,header,data_valid,data_error
    check_boundary boundary_mover mover_port \
        --register response_ready,read_data_ready,request_valid,request,write_data --registered-cone write_data_valid
    JSON=$build/boundary_chan_core_field.json check_boundary boundary_channel_field chan_core \
        --register response,response_data,response_last,response_valid,request_ready,write_ready \
        --input-register request_valid,write_valid,response_ready
    JSON=$build/boundary_mover_port_field.json check_boundary boundary_mover_field mover_port \
        --register response_ready,read_data_ready,request_valid,request,write_data --registered-cone write_data_valid
    check_boundary boundary_walker walker --register response_ready,read_data_ready \
        --registered-cone request_valid,request
    check_boundary boundary_host host_core \
        --register channel_response_ready,channel_read_data_ready,channel_request,channel_write_data \
        --registered-cone channel_request_valid,channel_write_data_valid
else
    grep -h -E "ERROR|error" "$build"/boundary_*.log | head -n 20
    for name in boundary_check_fires boundary_channel boundary_adapter boundary_mover boundary_walker boundary_host \
            boundary_channel_field boundary_mover_field; do
        echo "FAIL $name"
    done
    failed=1
fi

exit $failed
