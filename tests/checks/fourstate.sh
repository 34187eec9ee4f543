#!/usr/bin/env bash
# Four-state reset run
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

groups="reset_values sdram_channel0 sdram_channel1 sdram_channel2 sdram_power_up rgmii_transmit host_bus phy_management domains_ready"
planted="reset_values sdram_channel1 sdram_power_up rgmii_transmit host_bus phy_management domains_ready"
clean="sdram_channel0 sdram_channel2"
limit=900
out=build/fourstate
mkdir -p "$out"

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL tools ($tool is not on the PATH)"
        exit 1
    fi
done

# Compile the bench and its fault variant
files=$(grep -v '^#' rtl/files.f | xargs)
sources="tb/models/ecp5_io.sv tb/models/ecp5_sdram_io.sv tb/models/ecp5_pll.sv $files
    tb/models/sdram_model.sv tb/models/host_bus_model.sv tb/fourstate/fourstate_monitors.sv tb/fourstate/fourstate_tb.sv"

echo "fourstate: compiling with icarus -g2012"
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb $sources > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FAIL compile (see $out/compile.log)"
    exit 1
fi
if ! iverilog -g2012 -o "$out/fault.vvp" -s fourstate_fault_tb $sources tb/fourstate/fourstate_fault_tb.sv \
        > "$out/compile_fault.log" 2>&1; then
    cat "$out/compile_fault.log"
    echo "FAIL compile (see $out/compile_fault.log)"
    exit 1
fi

# Run both side by side
echo "fourstate: running the bench and its fault variant, at most $limit s each"
start=$(date +%s)
timeout "$limit" vvp -n "$out/fault.vvp" > "$out/fault.log" 2>&1 &
fault_pid=$!
timeout "$limit" vvp -n "$out/fourstate.vvp" 2>&1 | tee "$out/run.log"
run_code=${PIPESTATUS[0]}
wait "$fault_pid"
fault_code=$?
echo "fourstate: finished in $(( $(date +%s) - start )) s"

status=0
if [ "$run_code" -ne 0 ]; then
    echo "fourstate: the run exited with $run_code"
    status=1
fi

# Fail every group that printed no result, as after a crash or a time-out
for group in $groups; do
    if ! grep -Eq "^(PASS|FAIL) $group( |$)" "$out/run.log"; then
        echo "FAIL $group (no result, see $out/run.log)"
        status=1
    elif grep -Eq "^FAIL $group( |$)" "$out/run.log"; then
        status=1
    fi
done

# Expect every planted fault caught, and nothing else
missed=""
for group in $planted; do
    grep -Eq "^FAIL $group( |$)" "$out/fault.log" || missed="$missed $group"
done
for group in $clean; do
    grep -Eq "^PASS $group$" "$out/fault.log" || missed="$missed $group"
done
echo "fourstate: fault variant results (from $out/fault.log):"
grep -E "^(PASS|FAIL) " "$out/fault.log" | sed 's/^/  /'
if [ "$fault_code" -ne 0 ] || [ -n "$missed" ]; then
    echo "FAIL fault_variant (exit $fault_code, not as expected:${missed:- none})"
    status=1
else
    echo "PASS fault_variant"
fi

exit $status
