#!/usr/bin/env bash
# Host port unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/host
mkdir -p "$out"

tests="channel_map reset_values registers statistics sdram write_merging fence qp_commands invalidate completion_full
       event_full event_other_cap event_qp_room interrupt host_reset host_reset_cut_write reset_held_cycle core_reset latency clock_drift_fast clock_drift_slow mdio
       control_order channel_not_ready_read channel_not_ready_write channel_down_read_waiting
       channel_down_read_outstanding channel_down_write channel_cut_read channel_reset_offsets"

rtl="rtl/rnic_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv
     rtl/common/async_fifo.sv rtl/host/host_pkg.sv rtl/host/host_queue.sv rtl/host/host_arbiter.sv rtl/host/host_events.sv
     rtl/host/host_completions.sv rtl/host/host_commands.sv rtl/host/host_core.sv rtl/host/host_mdio.sv
     rtl/host/host_bus.sv rtl/host/host_port.sv"
models="tb/models/ecp5_io.sv"
bench="tb/models/host_bus_model.sv tb/unit/host/host_channel_model.sv tb/unit/host/host_port_tb.sv"

fail_all() {
    echo "host: $1"
    for name in lint_verilator elaborate_icarus io_paths $tests; do
        echo "FAIL $name"
    done
    exit 1
}

for tool in verilator iverilog yosys python3; do
    command -v "$tool" >/dev/null || fail_all "missing tool $tool"
done

status=0

# Lint the RTL; only the shared package and the primitive models may leave unused names
echo "host: lint with verilator"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module host_port $rtl $models > "$out/lint.log" 2>&1
findings=$(grep -E '^%(Warning|Error)' "$out/lint.log" | grep -v 'rtl/rnic_pkg.sv' | grep -v 'tb/models/ecp5_io.sv' \
           | grep -v 'Exiting due to')
if [ -z "$findings" ]; then
    echo "PASS lint_verilator"
else
    echo "$findings" | head -20
    echo "FAIL lint_verilator"
    status=1
fi

echo "host: elaborate with icarus"
if iverilog -g2012 -o "$out/icarus.vvp" -s host_port $rtl $models > "$out/icarus.log" 2>&1; then
    echo "PASS elaborate_icarus"
else
    grep -v sorry "$out/icarus.log" | head -20
    echo "FAIL elaborate_icarus"
    status=1
fi

# Synthesize the bus alone and trace every pin through its I/O cell register
echo "host: check the pin register paths of the synthesized bus"
if yosys -q -l "$out/io_paths.log" -p "read_verilog -lib +/ecp5/cells_sim.v;
        read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top host_bus $(echo $rtl);
        synth_ecp5 -nowidelut -top host_bus -json $out/host_bus.json" > /dev/null 2>&1 \
        && python3 tb/unit/host/check_io_paths.py "$out/host_bus.json"; then
    echo "PASS io_paths"
else
    grep -E "ERROR" "$out/io_paths.log" | head -5
    echo "FAIL io_paths"
    status=1
fi

echo "host: build the testbench with verilator, with and without the bus registers in the port"
jobs=$(nproc 2>/dev/null || echo 4)
half=$(( jobs > 1 ? jobs / 2 : 1 ))

# Count lines when asked to, with one data file a run
coverage=""
if [ "${COVERAGE:-0}" = 1 ]; then
    coverage=--coverage-line
    mkdir -p build/coverage/host
fi
counts() {
    [ -n "$coverage" ] && echo "+verilator+coverage+file+$PWD/build/coverage/host/$1.dat"
}

build() {
    timeout 600 verilator --binary --timing -j "$half" -Wno-fatal -Wno-lint -Wno-style -Itb/unit/host \
        --top-module host_port_tb -Mdir "$out/$1" -o host_port_tb $coverage $2 $rtl $models $bench > "$out/$1.log" 2>&1
}
build obj "" &
inside=$!
build obj_primitives "+define+EXTERNAL_IO_REGISTERS" &
outside=$!
wait $inside
built_inside=$?
wait $outside
built_outside=$?

bus_tests="reset_values registers sdram interrupt host_reset reset_held_cycle core_reset latency control_order"

# Run one build and check that every expected test printed its verdict
run() {
    local binary=$1 log=$2 names=$3 arguments=$4
    timeout 300 "$binary" +verilator+seed+7 $arguments > "$log" 2>&1
    local code=$?
    grep -E 'running|error:|longest|^PASS|^FAIL' "$log"
    for name in $names; do
        if ! grep -q "^PASS $name\$" "$log" && ! grep -q "^FAIL $name" "$log"; then
            echo "FAIL $name (no result)"
            status=1
        fi
    done
    if grep -q '^FAIL' "$log" || [ $code -ne 0 ]; then
        status=1
    fi
}

echo "host: run with the bus registers in the port"
if [ $built_inside -eq 0 ]; then
    run "$out/obj/host_port_tb" "$out/run.log" "$tests" "$(counts port)"
else
    grep -E '%Error' "$out/obj.log" | head -20
    for name in $tests; do echo "FAIL $name"; done
    status=1
fi

echo "host: run with the bus registers in front of the port"
primitive_names=$(for name in $bus_tests; do echo "io_primitives.$name"; done)
if [ $built_outside -eq 0 ]; then
    run "$out/obj_primitives/host_port_tb" "$out/run_primitives.log" "$primitive_names" \
        "+test=bus $(counts io_primitives)"
else
    grep -E '%Error' "$out/obj_primitives.log" | head -20
    for name in $primitive_names; do echo "FAIL $name"; done
    status=1
fi

exit $status
