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

# Build the golden image (ATOMICS 0) and the field image (ATOMICS 1)
for image in golden field; do
    echo "transport: building the $image image with $(verilator --version)"
    rm -rf "$build/obj_$image"
    if ! timeout 300 verilator --binary --timing --timescale 1ns/1ps -j 3 --Mdir "$build/obj_$image" -o transport_tb \
            --top-module transport_tb -GATOMICS=$([ "$image" = field ] && echo 1 || echo 0) \
            "${coverage[@]}" "${sources[@]}" >"$build/build_$image.log" 2>&1; then
        tail -n 30 "$build/build_$image.log"
        echo "FAIL build ($image)"
        exit 1
    fi
done

status=0

# Check that every ready to the parser starts at a flip-flop
echo "transport: checking the parser handshakes of transport_port"
python3 "$root/tb/unit/net/registered_ports.py" --top transport_port \
    --ports header_ready,payload_ready,verdict_ready \
    "$root/rtl/rnic_pkg.sv" "$root/rtl/common/sdp_ram.sv" "$root/rtl/common/sync_fifo.sv" \
    "$root/rtl/transport/transport_port.sv" || status=1

# Run one test on one image, which passes only on its own pass line
run_test() {
    local image=$1
    local name=$2
    local label=$name
    [ "$image" = field ] && label="field.$name"
    local counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/transport/$label.dat")
    echo "transport: running $name on the $image image (seed $seed)"
    timeout 120 "$build/obj_$image/transport_tb" +test="$name" +seed="$seed" "${counts[@]}" >"$build/$label.log" 2>&1
    if grep -q "^result: pass" "$build/$label.log"; then
        echo "PASS $label"
    else
        grep -E "^(ERROR|result)" "$build/$label.log" | head -n 12
        echo "FAIL $label"
        status=1
    fi
}

# Run release 1.0's tests on both images
for name in qp_load qp_read qp_reload write_in_order read_in_order random_traffic ack_request ack_batch ack_timer \
        ack_held_by_read duplicate_write duplicate_read duplicate_read_credit duplicate_write_malformed \
        duplicate_extension invalid_request sequence_nak psn_wrap read_credit_overflow read_credit_release \
        read_slot_exhausted access_denied lookup_error channel_error crc_error read_extension notify_no_space \
        port_loss port_loss_short port_events port_loss_naks port_loss_pending_ack port_loss_nak_sweep \
        port_loss_issue_hit port_loss_offered_read port_loss_offered_ack \
        count_balance reset statistics_receive statistics_transmit statistics_port_loss statistics_state_drops; do
    run_test golden "$name"
    run_test field "$name"
done

# Run the atomics on the field image, and the golden image's answer to them
for name in atomic_in_order atomic_malformed atomic_no_credit atomic_rights atomic_crc atomic_duplicate_in_flight \
        atomic_replay atomic_duplicate_old atomic_duplicate_credit atomic_channel_error atomic_port_loss_before atomic_port_loss_after \
        atomic_qp_write atomic_random_traffic; do
    run_test field "$name"
done
run_test golden atomic_golden

# Each injected fault must make its test fail
echo "transport: checking that the checks fire on injected faults"
fired=1
for pair in acked:write_in_order credit:write_in_order release:count_balance staging:write_in_order duplicates:statistics_receive \
        notify_drops:statistics_receive read_responses:statistics_transmit acks:statistics_transmit \
        discards:statistics_port_loss port_losses:statistics_port_loss state_drops:statistics_state_drops \
        atomic_word:atomic_replay; do
    fault=${pair%%:*}
    name=${pair#*:}
    image=golden
    [ "${name#atomic_}" != "$name" ] && image=field
    counts=()
    [ "${COVERAGE:-0}" = 1 ] && counts=("+verilator+coverage+file+$root/build/coverage/transport/injected/$fault.dat")
    timeout 120 "$build/obj_$image/transport_tb" +test="$name" +seed="$seed" +inject="$fault" "${counts[@]}" \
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
