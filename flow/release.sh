#!/usr/bin/env bash
# Full-size runs from a clean checkout
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

echo "release: tests"
python3 tests/run_all.py

echo "release: protocol models"
bash model/run_models.sh

# The tests include synthesis, the committed seed, packing and its timing check
echo "release: three more seeds on the tested netlist, one core each"
status=0
for seed in 2 3 4; do
    bash flow/pnr.sh "$seed" > "build/pnr_seed$seed.txt" 2>&1 &
done
for seed in 2 3 4; do
    wait -n || status=1
done
for seed in 1 2 3 4; do
    echo "release: seed $seed"
    python3 scripts/check_timing.py "build/pnr/seed$seed/report.json" || status=1
done

echo "release: placement picture"
python3 scripts/placement_png.py build/pnr/seed1/placed.svg build/pnr/seed1/placement.png

echo "release: units out of context"
common="rtl/rnic_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/sdp_ram.sv rtl/common/sdp_ram_be.sv rtl/common/sync_fifo.sv rtl/common/async_fifo.sv"
bash flow/ooc.sh directory dir_top 125 $common rtl/directory/dir_pkg.sv rtl/directory/dir_sequencer.sv \
    rtl/directory/walker.sv rtl/directory/dir_top.sv &
bash flow/ooc.sh transport transport_port 125 $common rtl/transport/transport_port.sv &
bash flow/ooc.sh mover mover_port 125 $common rtl/mover/mover_port.sv &
bash flow/ooc.sh mac mac_engine 166 $common rtl/mac/mac_pkg.sv rtl/mac/mac_rx.sv rtl/mac/mac_tx.sv \
    rtl/mac/mac_snapshot.sv rtl/mac/mac_engine.sv &
bash flow/ooc.sh sdram_controller sdram_controller 166 $common rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_controller.sv &
wait

# Rate runs, coverage, netlist smoke and four-state runs are not built yet
echo "release: not built: rate runs, coverage, netlist smoke test, four-state run"
exit 1
