#!/usr/bin/env bash
# Full-device runs of both images side by side, then the flash image
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

echo "pnr_images: golden and field images, four seeds each"
IMAGE=golden bash flow/pnr_seeds.sh > build/pnr_golden.txt 2>&1 &
golden=$!
IMAGE=field bash flow/pnr_seeds.sh > build/pnr_field.txt 2>&1 &
field=$!
wait $golden || status=1
wait $field || status=1

for image in golden field; do
    echo "pnr_images: $image"
    grep -E "^pnr_seeds|^(PASS|FAIL)|Max frequency" "build/pnr_$image.txt"
done

bash flow/flash.sh || status=1
echo "pnr_images: done, status $status"
exit $status
