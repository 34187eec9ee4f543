#!/usr/bin/env bash
# MAC unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/mac
mkdir -p "$out"

rtl="rtl/rnic_pkg.sv rtl/mac/mac_pkg.sv
     rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv rtl/common/async_fifo.sv
     rtl/mac/mac_rx.sv rtl/mac/mac_tx.sv rtl/mac/mac_snapshot.sv rtl/mac/mac_engine.sv
     rtl/mac/mac_rgmii.sv rtl/mac/mac_port.sv"

tests="line_rate_fast line_rate_slow rx_errors rx_overflow inband_status clock_stop
       rx_reset rx_reset_release core_reset tx_reset tx_reset_wrap tx_padding rx_trailer tx_trailer"

for tool in verilator iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "mac: missing tool $tool"
        echo "FAIL tools"
        exit 1
    fi
done

echo "mac: verilator lint"
if verilator --lint-only -Wall --top-module mac_port tb/unit/mac/lint.vlt $rtl tb/models/ecp5_io.sv \
        > "$out/lint.log" 2>&1; then
    echo "PASS lint"
else
    sed -n '1,20p' "$out/lint.log"
    echo "FAIL lint"
    status=1
fi

# Build with Verilator for line coverage, because Icarus counts no lines
if [ "${COVERAGE:-0}" = 1 ]; then
    mkdir -p build/coverage/mac
    compile=(verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style --coverage-line
             --top-module mac_tb -Mdir "$out/coverage" -o mac_tb)
else
    compile=(iverilog -g2012 -o "$out/mac_tb.vvp" -s mac_tb)
fi

echo "mac: compiling the testbench"
if ! "${compile[@]}" $rtl tb/models/ecp5_io.sv tb/unit/mac/mac_tb.sv > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FAIL compile"
    exit 1
fi

# Run every test at once, then report each in order
echo "mac: running $(echo $tests | wc -w) tests"
declare -A pids
for test in $tests; do
    if [ "${COVERAGE:-0}" = 1 ]; then
        simulate=("$out/coverage/mac_tb" "+verilator+coverage+file+$PWD/build/coverage/mac/$test.dat")
    else
        simulate=(vvp -n "$out/mac_tb.vvp")
    fi
    timeout 300 "${simulate[@]}" +TEST="$test" > "$out/$test.log" 2>&1 &
    pids[$test]=$!
done

status=${status:-0}
for test in $tests; do
    wait "${pids[$test]}"
    grep -E '^[0-9]+ ns:' "$out/$test.log" | sed "s/^/  $test: /"
    if grep -q "^PASS $test\$" "$out/$test.log"; then
        echo "PASS $test"
    else
        tail -n 5 "$out/$test.log" | sed "s/^/  $test: /"
        echo "FAIL $test"
        status=1
    fi
done

exit $status
