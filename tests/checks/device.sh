#!/usr/bin/env bash
# Whole-design synthesis of both images, packed for the device
set -uo pipefail
cd "$(dirname "$0")/../.."

# Synthesize and pack one image into its own folder, so a release run can place the same sources meanwhile
check_image() {
    local image=$1
    local out=build/pack/$image
    mkdir -p "$out"
    rm -f "$out/report.json" "$out/nextpnr.log"

    echo "device: synthesis of the $image image"
    if IMAGE=$image SYNTH_DIR=$out/synth bash flow/synth.sh; then
        echo "PASS synth.$image"
    else
        echo "FAIL synth.$image"
        echo "FAIL pack.$image"
        echo "FAIL fit.$image.report no packed design"
        return 1
    fi

    # Pack only: placement and routing are release runs (make pnr)
    echo "device: packing the $image image with nextpnr-ecp5"
    if timeout 900 nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
            --json "$out/synth/caragana.json" --lpf constraints/caragana.lpf \
            --pack-only --report "$out/report.json" -l "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 \
        && grep -q "^Info: Device utilisation" "$out/nextpnr.log"; then
        echo "PASS pack.$image"
    else
        echo "FAIL pack.$image"
        tail -n 20 "$out/nextpnr.stdout"
        echo "FAIL fit.$image.report no packed design"
        return 1
    fi

    echo "device: packed cells of the $image image against the LFE5U-85F"
    python3 scripts/check_fit.py "$out/report.json" | sed -E "s/^(PASS|FAIL) fit\./\1 fit.$image./"
    return "${PIPESTATUS[0]}"
}

check_image golden > build/pack_golden.txt 2>&1 &
golden=$!
check_image field > build/pack_field.txt 2>&1 &
field=$!
status=0
wait $golden || status=1
wait $field || status=1
cat build/pack_golden.txt build/pack_field.txt
exit $status
