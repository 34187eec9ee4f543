#!/usr/bin/env bash
# Whole-design synthesis, place and route, packing and routed timing
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/pnr/seed1
clocks="clk_core clk_tx clk_sdram host_clk rgmii_rxc[0] rgmii_rxc[1] rgmii_rxc[2] rgmii_rxc[3]"

# Report every later step as failed once one step fails
fail_from() {
    local step
    for step in "$@"; do
        case $step in
            route) echo "FAIL route" ;;
            pack)  echo "FAIL pack" ;;
            timing)
                for clock in $clocks; do echo "FAIL timing.$clock"; done
                echo "FAIL timing.report no routed report" ;;
        esac
    done
    exit 1
}

echo "device: synthesis"
if bash flow/synth.sh; then
    echo "PASS synth"
else
    echo "FAIL synth"
    fail_from route pack timing
fi

echo "device: place and route"
PNR_TIMEOUT=${PNR_TIMEOUT:-7200} bash flow/pnr.sh 1
if grep -q "^Info: Routing complete" "$out/nextpnr.log" 2>/dev/null && test -s "$out/caragana.config"; then
    echo "PASS route"
else
    echo "FAIL route"
    fail_from pack timing
fi

echo "device: packing"
if bash flow/pack.sh 1 && test -s "$out/caragana.bit"; then
    echo "PASS pack"
else
    echo "FAIL pack"
fi

echo "device: routed clocks and crossings"
python3 scripts/check_timing.py "$out/report.json"
