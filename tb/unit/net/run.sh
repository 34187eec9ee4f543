#!/usr/bin/env bash
# UDP/IPv4 unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${NET_BUILD:-$root/build/unit/net}
rtl=${NET_RTL:-$root/rtl}
mkdir -p "$build"

# Check the tools
for tool in iverilog vvp verilator python3 timeout yosys; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools ($tool missing)"
        exit 1
    fi
done

# Collect the sources
sources=(
    "$rtl/rnic_pkg.sv"
    "$rtl/common/sync_fifo.sv"
    "$rtl/net/net_rx.sv"
    "$rtl/net/net_tx.sv"
)

# Lint the unit
for top in net_rx net_tx; do
    echo "net: linting $top"
    if verilator --lint-only -Wall "$root/tb/unit/net/lint.vlt" "${sources[@]}" --top-module "$top" \
            >"$build/lint_$top.log" 2>&1; then
        echo "PASS lint_$top"
    else
        grep -E "^%" "$build/lint_$top.log" | head -10
        echo "FAIL lint_$top"
        exit 1
    fi
done

# Lint the parser of the field image
echo "net: linting net_rx with ATOMICS=1"
if verilator --lint-only -Wall "$root/tb/unit/net/lint.vlt" "${sources[@]}" --top-module net_rx -GATOMICS=1 \
        >"$build/lint_net_rx_field.log" 2>&1; then
    echo "PASS lint_net_rx_field"
else
    grep -E "^%" "$build/lint_net_rx_field.log" | head -10
    echo "FAIL lint_net_rx_field"
    exit 1
fi

# Check that every signal to the transport starts at a flip-flop
echo "net: checking the transport handshakes of net_rx"
python3 "$root/tb/unit/net/registered_ports.py" --top net_rx \
    --ports header_valid,header,payload_valid,payload_data,payload_keep,payload_last,verdict_valid,verdict \
    "$rtl/rnic_pkg.sv" "$rtl/net/net_rx.sv" || exit 1

# Compile the testbenches
compile() {
    local name=$1 top=$2
    shift 2
    echo "net: compiling $name"
    if ! iverilog -g2012 -o "$build/$name.vvp" -s "$top" "$@" "${sources[@]}" \
            "$root/tb/unit/net/$top.sv" 2>"$build/$name.compile.log"; then
        cat "$build/$name.compile.log"
        echo "FAIL compile_$name"
        exit 1
    fi
}

# Build with Verilator for line coverage, because Icarus counts no lines
verilate() {
    local name=$1 top=$2
    shift 2
    echo "net: compiling $name with line coverage"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --coverage-line \
            --top-module "$top" -Mdir "$build/coverage/$name" -o "$name" "$@" "${sources[@]}" \
            "$root/tb/unit/net/$top.sv" >"$build/$name.compile.log" 2>&1; then
        grep -E "%Error" "$build/$name.compile.log" | head -20
        echo "FAIL compile_$name"
        exit 1
    fi
}

if [ "${COVERAGE:-0}" = 1 ]; then
    mkdir -p "$build/coverage" "$root/build/coverage/net"
    verilate net_rx_tb net_rx_tb
    verilate net_rx_fcs_tb net_rx_tb -GFCS_BYTES=4
    verilate net_rx_field_tb net_rx_tb -GATOMICS=1
    verilate net_tx_tb net_tx_tb
    verilate net_tx_atomic_tb net_tx_tb -GATOMICS=1

    # The test script calls vvp, so a stand-in for it on the PATH runs the Verilator build of the same
    # bench, with a data file of its own for each run
    cat >"$build/coverage/vvp" <<SCRIPT
#!/usr/bin/env bash
bench=\$(basename "\$2" .vvp)
counts=\$(mktemp -p "$root/build/coverage/net" --suffix=.dat "\$bench.XXXXXX")
exec "$build/coverage/\$bench/\$bench" "\${@:3}" "+verilator+coverage+file+\$counts"
SCRIPT
    chmod +x "$build/coverage/vvp"
    export PATH="$build/coverage:$PATH"
else
    compile net_rx_tb net_rx_tb
    compile net_rx_fcs_tb net_rx_tb -Pnet_rx_tb.FCS_BYTES=4
    compile net_rx_field_tb net_rx_tb -Pnet_rx_tb.ATOMICS=1
    compile net_tx_tb net_tx_tb
    compile net_tx_atomic_tb net_tx_tb -Pnet_tx_tb.ATOMICS=1
fi

# Run the tests
timeout 120 python3 "$root/tb/unit/net/net_test.py" --build "$build" "$@"
