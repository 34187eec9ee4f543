#!/usr/bin/env bash
# Smoke test on the synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

json=${1:-build/synth/caragana.json}
scenario=${NETLIST_SMOKE_SCENARIO:-tests/cases/top_basic.json}
out=${NETLIST_SMOKE_BUILD:-build/netlist}
name=netlist_smoke.$(basename "$scenario" .json)

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# Check the inputs and tools
echo "netlist: $json"
[ -s "$json" ] || fail "$json is missing, so run flow/synth.sh first"
newer=$(find rtl -type f -newer "$json" | head -1)
[ -z "$newer" ] || fail "$newer is newer than $json, so run flow/synth.sh again"
[ -s "$scenario" ] || fail "scenario $scenario is missing"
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

# Build and run the top-level testbench on the netlist, and let the reference model judge it
echo "netlist: building the testbench and running $scenario"
export TOP_TB_RTL=$root/$out/files.txt
export TOP_TB_INCLUDE=$datdir/ecp5
export TOP_TB_BUILD=$root/$out/bench
export TOP_TB_BUILD_JOBS=${TOP_TB_BUILD_JOBS:-3}
python3 tb/top/top_driver.py --wall-limit "${NETLIST_SMOKE_WALL_LIMIT:-1800}" "$scenario" 2>&1 | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

[ "$status" -eq 0 ] || fail "the testbench failed on the netlist after $seconds s, see $out/bench"
echo "PASS $name in $seconds s"
