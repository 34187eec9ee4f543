#!/usr/bin/env bash
# Whole-design synthesis, packed for the device
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/pack
mkdir -p "$out"
rm -f "$out/report.json" "$out/nextpnr.log"

# Own synthesis folder, so a release run can place the same sources meanwhile
export SYNTH_DIR=$out/synth

echo "device: synthesis"
if bash flow/synth.sh; then
    echo "PASS synth"
else
    echo "FAIL synth"
    echo "FAIL pack"
    echo "FAIL fit.report no packed design"
    exit 1
fi

# Pack only: placement and routing are release runs (make pnr)
echo "device: packing with nextpnr-ecp5"
if timeout 900 nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
        --json "$SYNTH_DIR/caragana.json" --lpf constraints/caragana.lpf \
        --pack-only --report "$out/report.json" -l "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 \
    && grep -q "^Info: Device utilisation" "$out/nextpnr.log"; then
    echo "PASS pack"
else
    echo "FAIL pack"
    tail -n 20 "$out/nextpnr.stdout"
    echo "FAIL fit.report no packed design"
    exit 1
fi

echo "device: packed cells against the LFE5U-85F"
python3 scripts/check_fit.py "$out/report.json"
