#!/usr/bin/env bash
# Transport engine unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/transport
seed=${TRANSPORT_SEED:-1}
mkdir -p "$build"

# Check the tools
for tool in verilator make g++ timeout yosys python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools ($tool missing)"
        exit 1
    fi
done

# Build the testbench
sources=(
    "$root/rtl/rnic_pkg.sv"
    "$root/rtl/common/sdp_ram.sv"
    "$root/rtl/common/sync_fifo.sv"
    "$root/rtl/transport/transport_port.sv"
    "$root/tb/unit/transport/transport_tb.sv"
)

# Count lines when asked to, with one data file a test
coverage=()
if [ "${COVERAGE:-0}" = 1 ]; then
    coverage=(--coverage-line)
    mkdir -p "$root/build/coverage/transport/injected"
fi

echo "transport: building with $(verilator --version)"
rm -rf "$build/obj"
if ! timeout 300 verilator --binary --timing --timescale 1ns/1ps -j 4 --Mdir "$build/obj" -o transport_tb \
        --top-module transport_tb "${coverage[@]}" "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "FAIL build"
    exit 1
fi

status=0

# Check that every ready to the parser starts at a flip-flop
echo "transport: checking the parser handshakes of transport_port"
python3 "$root/tb/unit/net/registered_ports.py" --top transport_port \
    --ports header_ready,payload_ready,verdict_ready \
    "$root/rtl/rnic_pkg.sv" "$root/rtl/common/sdp_ram.sv" "$root/rtl/common/sync_fifo.sv" \
    "$root/rtl/transport/transport_port.sv" || status=1

# Run one test, which passes only on its own pass line
run_test() {
    local name=$1
    local counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/transport/$name.dat")
    echo "transport: running $name (seed $seed)"
    timeout 120 "$build/obj/transport_tb" +test="$name" +seed="$seed" "${counts[@]}" >"$build/$name.log" 2>&1
    if grep -q "^result: pass" "$build/$name.log"; then
        echo "PASS $name"
    else
        grep -E "^(ERROR|result)" "$build/$name.log" | head -n 12
        echo "FAIL $name"
        status=1
    fi
}

for name in qp_load qp_read qp_reload write_in_order read_in_order random_traffic ack_request ack_batch ack_timer \
        ack_held_by_read duplicate_write duplicate_read duplicate_read_credit duplicate_write_malformed \
        duplicate_extension invalid_request sequence_nak psn_wrap read_credit_overflow read_credit_release \
        read_slot_exhausted access_denied lookup_error channel_error crc_error read_extension notify_no_space \
        port_loss port_loss_short port_events port_loss_naks port_loss_pending_ack port_loss_nak_sweep \
        port_loss_issue_hit port_loss_offered_read port_loss_offered_ack \
        count_balance reset statistics_receive statistics_transmit statistics_port_loss statistics_state_drops; do
    run_test "$name"
done

# Each injected fault must make its test fail
echo "transport: checking that the checks fire on injected faults"
fired=1
for pair in acked:write_in_order credit:write_in_order release:count_balance staging:write_in_order duplicates:statistics_receive \
        notify_drops:statistics_receive read_responses:statistics_transmit acks:statistics_transmit \
        discards:statistics_port_loss port_losses:statistics_port_loss state_drops:statistics_state_drops; do
    fault=${pair%%:*}
    name=${pair#*:}
    counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/transport/injected/$fault.dat")
    timeout 120 "$build/obj/transport_tb" +test="$name" +seed="$seed" +inject="$fault" "${counts[@]}" \
        >"$build/inject_$fault.log" 2>&1
    if grep -q "^result: fail" "$build/inject_$fault.log"; then
        echo "transport: injected $fault caught by $name"
    else
        echo "transport: injected $fault NOT caught by $name"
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
