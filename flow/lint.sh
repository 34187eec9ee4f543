#!/usr/bin/env bash
# RTL lint
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

files=$(grep -v '^#' rtl/files.f | xargs)
models="tb/models/ecp5_io.sv tb/models/ecp5_sdram_io.sv tb/models/ecp5_pll.sv"

# Unused parameters and bits are common in shared packages, and the FIFO side resets are sampled on purpose
echo "lint: verilator -Wall on $(echo $files | wc -w) files"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
    -Wno-MODDUP -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module caragana_top $models $files

echo "lint: slang through yosys"
yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top caragana_top $files"

# Icarus warns that always_comb blocks with constant selects are sensitive to whole vectors,
# which changes no result, so only those lines are let through
echo "lint: icarus -g2012 elaboration"
mkdir -p build/lint
iverilog -g2012 -o build/lint/caragana_top.vvp -s caragana_top $models $files > build/lint/icarus.log 2>&1 \
    || { cat build/lint/icarus.log; echo "lint: icarus failed"; exit 1; }
if grep -v "sorry: constant selects in always_\* processes" build/lint/icarus.log | grep -q .; then
    grep -v "sorry: constant selects in always_\* processes" build/lint/icarus.log
    echo "lint: icarus reported more than the known sensitivity notes"
    exit 1
fi

echo "lint: clean"
