#!/usr/bin/env bash
# Out-of-context timing of the SDRAM controller, the channel's core side and the whole channel
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ooc/sdram
rtl=${SDRAM_RTL:-$root/rtl}
mkdir -p "$build"
export TMPDIR=/tmp
status=0
seed=${SEED:-}

for tool in yosys nextpnr-ecp5; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools ($tool missing)"
        exit 1
    fi
done

# Synthesize, place and route one module, then check its clock
time_module() {
    local top=$1 mhz=$2
    shift 2
    echo "timing: synthesizing $top"
    if ! yosys -q -l "$build/$top.yosys.log" -p "read_verilog -lib +/ecp5/cells_bb.v; \
            read_slang $rtl/rnic_pkg.sv $rtl/sdram/sdram_pkg.sv $* --top $top; \
            synth_ecp5 -nowidelut -top $top -json $build/$top.json" >/dev/null; then
        echo "FAIL synthesis_$top"
        status=1
        return
    fi

    echo "timing: placing and routing $top for $mhz MHz"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --freq "$mhz" ${seed:+--seed "$seed"} --json "$build/$top.json" \
        -l "$build/$top.nextpnr.log" >/dev/null 2>&1
    grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$build/$top.nextpnr.log" | head -4
    grep -E "Max frequency for clock" "$build/$top.nextpnr.log" | tail -1
    if grep -q "PASS at $mhz.00 MHz" "$build/$top.nextpnr.log"; then
        echo "PASS timing_$top"
    else
        echo "FAIL timing_$top"
        status=1
    fi
}

# Judge one clock on the routed figure, the last one nextpnr reports
check_clock() {
    local top=$1 clock=$2 aim=$3 figure
    figure=$(grep -E "Max frequency for clock +'$clock'" "$build/$top.nextpnr.log" | tail -1 \
             | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    if [ -z "$figure" ]; then
        echo "FAIL timing_${top}_$clock (no figure)"
        status=1
    elif awk -v figure="$figure" -v aim="$aim" 'BEGIN { exit !(figure >= aim) }'; then
        echo "PASS timing_${top}_$clock ($figure MHz, aim $aim)"
    else
        echo "FAIL timing_${top}_$clock ($figure MHz, aim $aim)"
        status=1
    fi
}

# The whole channel with both FIFOs. nextpnr applies the one frequency to both clocks, so
# clk_core is judged on its own aim. The I/O registers sit in the fabric here, because an
# out-of-context run has no pins to pack them into.
time_channel() {
    echo "timing: synthesizing sdram_channel"
    rm -f "$build/sdram_channel.nextpnr.log"
    if ! yosys -q -l "$build/sdram_channel.yosys.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
            read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top sdram_channel \
            $rtl/rnic_pkg.sv $rtl/sdram/sdram_pkg.sv $rtl/common/sync_bits.sv $rtl/common/reset_sync.sv \
            $rtl/common/sdp_ram.sv $rtl/common/async_fifo.sv $rtl/sdram/chan_core.sv \
            $rtl/sdram/sdram_controller.sv $root/tb/unit/sdram/sdram_io_fabric.sv $rtl/sdram/sdram_channel.sv; \
            synth_ecp5 -nowidelut -top sdram_channel -json $build/sdram_channel.json" >/dev/null; then
        echo "FAIL synthesis_sdram_channel"
        status=1
        return
    fi

    echo "timing: placing and routing sdram_channel for 166 MHz"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --freq 166 ${seed:+--seed "$seed"} --json "$build/sdram_channel.json" \
        -l "$build/sdram_channel.nextpnr.log" >/dev/null 2>&1
    check_clock sdram_channel clk_sdram 166
    check_clock sdram_channel clk_core 125
}

time_module sdram_controller 166 "$rtl/sdram/sdram_controller.sv"
time_module chan_core 125 "$rtl/sdram/chan_core.sv"
time_channel
exit $status
