#!/usr/bin/env bash
# Out-of-context timing of every unit, side by side: [SEED=n] ooc_units.sh
set -euo pipefail
cd "$(dirname "$0")/.."

common="rtl/rnic_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv
        rtl/common/sdp_ram.sv rtl/common/sdp_ram_be.sv rtl/common/sync_fifo.sv rtl/common/async_fifo.sv"
directory="rtl/directory/dir_pkg.sv rtl/directory/dir_sequencer.sv rtl/directory/walker.sv rtl/directory/dir_top.sv"
mac="rtl/mac/mac_pkg.sv rtl/mac/mac_rx.sv rtl/mac/mac_tx.sv rtl/mac/mac_snapshot.sv rtl/mac/mac_engine.sv"
host="rtl/host/host_pkg.sv rtl/host/host_queue.sv rtl/host/host_arbiter.sv rtl/host/host_events.sv
      rtl/host/host_completions.sv rtl/host/host_commands.sv rtl/host/host_core.sv rtl/host/host_mdio.sv
      rtl/host/host_bus.sv rtl/host/host_port.sv"

# The channel and the host port keep their pin registers in I/O cells, which nextpnr cannot
# place out of context, so fabric registers stand in for them here
channel="rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_controller.sv rtl/sdram/chan_core.sv
         tb/unit/sdram/sdram_io_fabric.sv rtl/sdram/sdram_channel.sv"

echo "ooc_units: ten units and the field image's transport and mover, seed ${SEED:-1}"
bash flow/ooc.sh directory dir_top 125 $common $directory > build/ooc_directory.txt 2>&1 &
bash flow/ooc.sh walker walker 125 $common rtl/directory/dir_pkg.sv rtl/directory/walker.sv > build/ooc_walker.txt 2>&1 &
bash flow/ooc.sh transport transport_port 125 $common rtl/transport/transport_port.sv > build/ooc_transport.txt 2>&1 &
bash flow/ooc.sh mover mover_port 125 $common rtl/mover/mover_port.sv > build/ooc_mover.txt 2>&1 &
bash flow/ooc.sh transport_field transport_port 125 -G ATOMICS=1 $common rtl/transport/transport_port.sv > build/ooc_transport_field.txt 2>&1 &
bash flow/ooc.sh mover_field mover_port 125 -G ATOMICS=1 $common rtl/mover/mover_port.sv > build/ooc_mover_field.txt 2>&1 &
bash flow/ooc.sh mac mac_engine 166 $common $mac > build/ooc_mac.txt 2>&1 &
bash flow/ooc.sh net_rx net_rx 125 $common rtl/net/net_rx.sv > build/ooc_net_rx.txt 2>&1 &
bash flow/ooc.sh sdram_controller sdram_controller 166 $common rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_controller.sv > build/ooc_sdram_controller.txt 2>&1 &
bash flow/ooc.sh chan_core chan_core 125 $common rtl/sdram/sdram_pkg.sv rtl/sdram/chan_core.sv > build/ooc_chan_core.txt 2>&1 &
bash flow/ooc.sh sdram_channel sdram_channel 166 $common $channel > build/ooc_sdram_channel.txt 2>&1 &
bash flow/ooc.sh host_port host_port 88 -G IO_CELLS=0 $common $host > build/ooc_host_port.txt 2>&1 &
wait

for unit in directory walker transport transport_field mover mover_field mac net_rx sdram_controller chan_core sdram_channel host_port; do
    echo "ooc_units: $unit"
    cat "build/ooc_$unit.txt"
    grep -q "^PASS ooc.$unit " "build/ooc_$unit.txt" || echo "FAIL ooc.$unit no passing verdict"
done > build/ooc_units_verdicts.txt

# Field image growth against release 1.0
# Their misses are judged with the others below, so their exit codes are not
python3 scripts/check_budget.py transport build/ooc/transport_field >> build/ooc_units_verdicts.txt || true
python3 scripts/check_budget.py mover build/ooc/mover_field >> build/ooc_units_verdicts.txt || true
cat build/ooc_units_verdicts.txt

# Fail on every miss that tests/known_issues.txt does not list with its reason
status=0
for name in $(grep -oE "^FAIL [^ ]+" build/ooc_units_verdicts.txt | cut -d' ' -f2 | sort -u); do
    if grep -q "^$name	" tests/known_issues.txt; then
        echo "ooc_units: $name is a listed known issue"
    else
        echo "ooc_units: $name failed"
        status=1
    fi
done
exit $status
