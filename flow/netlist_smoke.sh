#!/usr/bin/env bash
# Smoke test on the synthesized netlist: netlist_smoke.sh [build/synth/<image>/caragana.json]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

json=${1:-build/synth/${NETLIST_SMOKE_IMAGE:-golden}/caragana.json}
out=${NETLIST_SMOKE_BUILD:-build/netlist}
name=netlist_smoke

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# Take the image from NETLIST_SMOKE_IMAGE or from the folder that flow/synth.sh writes
folder=$(basename "$(dirname "$json")")
image=${NETLIST_SMOKE_IMAGE:-}
if [ -z "$image" ]; then
    case "$folder" in
        golden|field) image=$folder ;;
        *) fail "cannot tell which image $json was synthesized for, so set NETLIST_SMOKE_IMAGE" ;;
    esac
fi
case "$image" in
    golden) atomics=0 ;;
    field)  atomics=1 ;;
    *) fail "NETLIST_SMOKE_IMAGE must be golden or field, not '$image'" ;;
esac
name=netlist_smoke.$image
if [ "$folder" = golden ] || [ "$folder" = field ]; then
    [ "$folder" = "$image" ] || fail "$json lies in the $folder folder but NETLIST_SMOKE_IMAGE is $image"
fi

# The synthesis log beside the netlist names the parameter it was built with
log=$(dirname "$json")/yosys.log
if [ -s "$log" ]; then
    built=$(grep -oE 'ATOMICS=[01]' "$log" | head -1)
    [ -z "$built" ] || [ "$built" = "ATOMICS=$atomics" ] \
        || fail "$log shows $built, but the $image image needs ATOMICS=$atomics"
    echo "netlist: $json, the $image image (${built:-ATOMICS not in $log})"
else
    echo "netlist: $json, the $image image (no synthesis log beside it to confirm ATOMICS=$atomics)"
fi

# The field image also runs its basic atomics
if [ "$image" = field ]; then
    scenarios=${NETLIST_SMOKE_SCENARIO:-tests/cases/top_basic.json tests/cases/top_atomic_basic.json}
else
    scenarios=${NETLIST_SMOKE_SCENARIO:-tests/cases/top_basic.json}
fi

# Check the inputs and tools
[ -s "$json" ] || fail "$json is missing, so run IMAGE=$image flow/synth.sh first"
newer=$(find rtl -type f -newer "$json" | head -1)
[ -z "$newer" ] || fail "$newer is newer than $json, so run IMAGE=$image flow/synth.sh again"
for scenario in $scenarios; do
    [ -s "$scenario" ] || fail "scenario $scenario is missing"
done
for tool in yosys yosys-config verilator python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
datdir=$(yosys-config --datdir)
[ -s "$datdir/ecp5/common_sim.vh" ] || fail "the Yosys ECP5 cell models are missing under $datdir"

# Write the netlist as Verilog for simulation
mkdir -p "$out"
echo "netlist: writing $out/caragana_netlist.v"
start=$(date +%s)
yosys -q -l "$out/yosys.log" -p "
    read_json $json

    # Turn every pad back into the BB that synth_ecp5 mapped, because Verilator rejects the
    # floating-T test of the Yosys pad model. Only bidirectional pads come from a BB.
    select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d
    setparam -unset DIR t:TRELLIS_IO
    chtype -set BB t:TRELLIS_IO

    # Drop the PLL parameters that read_slang filled in at their defaults. The PLL model does not
    # declare them, so the RTL testbench would not build if the design set one.
    setparam -unset CLKOP_TRIM_POL -unset CLKOP_TRIM_DELAY -unset CLKOS_TRIM_POL -unset CLKOS_TRIM_DELAY t:EHXPLLL
    setparam -unset PLL_LOCK_MODE -unset PLL_LOCK_DELAY -unset REFIN_RESET -unset SYNC_ENABLE t:EHXPLLL
    setparam -unset INT_LOCK_STICKY t:EHXPLLL

    tee -q -o $out/cells.txt stat
    write_verilog -noattr $out/caragana_netlist.v
" || fail "yosys could not write the netlist, see $out/yosys.log"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|BB)$' "$out/cells.txt"

# List the netlist and its cell models, the package first because the host model imports it
root=$(pwd)
printf '%s\n' "$root/rtl/rnic_pkg.sv" "$root/tb/netlist/netlist_defines.vh" "$root/$out/caragana_netlist.v" \
    "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" "$datdir/simcells.v" \
    "$root/tb/netlist/dp16kd_model.sv" "$root/tb/models/ecp5_pll.sv" "$root/tb/models/ecp5_io.sv" \
    "$root/tb/models/ecp5_sdram_io.sv" > "$out/files.txt"

# Build and run the top-level testbench on the netlist, and let the reference model judge it as the
# image that was synthesized
echo "netlist: building the testbench and running $scenarios"
export TOP_TB_RTL=$root/$out/files.txt
export TOP_TB_RTL_IMAGE=$image
export TOP_TB_INCLUDE=$datdir/ecp5
export TOP_TB_BUILD=$root/$out/bench
export TOP_TB_BUILD_JOBS=${TOP_TB_BUILD_JOBS:-3}
python3 tb/top/top_driver.py --image "$image" --wall-limit "${NETLIST_SMOKE_WALL_LIMIT:-1800}" $scenarios 2>&1 \
    | sed -u 's/^/  /' | tee "$out/driver.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Report each scenario, which the driver ends with a PASS or FAIL line of its own
failed=0
for scenario in $scenarios; do
    stem=$(basename "$scenario" .json)
    if grep -qE "^  PASS $stem\$" "$out/driver.log"; then
        echo "PASS $name.$stem"
    else
        echo "FAIL $name.$stem (see $out/bench)"
        failed=1
    fi
done
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ] || fail "the testbench failed on the netlist after $seconds s, see $out/bench"
echo "PASS $name in $seconds s"
