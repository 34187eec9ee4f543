#!/usr/bin/env bash
# Flash image: the field image boots from address 0, the golden image is the fallback
set -euo pipefail
cd "$(dirname "$0")/.."

field_seed=$(IMAGE=field bash -c 'source flow/seed.sh; echo $COMMITTED_SEED')
golden_seed=$(IMAGE=golden bash -c 'source flow/seed.sh; echo $COMMITTED_SEED')
field=build/pnr/field/seed$field_seed/caragana.bit
golden=build/pnr/golden/seed$golden_seed/caragana.bit
out=build/flash
mkdir -p "$out"
rm -f "$out/caragana_flash.bin"

for bitstream in "$field" "$golden"; do
    [ -s "$bitstream" ] || { echo "FAIL flash $bitstream is missing, so run make pnr first"; exit 1; }
done

# 128 Mb flash, golden image in the upper half
echo "flash: field $field at 0x000000, golden $golden at 0x800000"
ecpmulti --flashsize 128 --input "$field" --golden "$golden" --goldenaddr 0x800000 \
    --output "$out/caragana_flash.bin"
ls -l "$out/caragana_flash.bin"
echo "PASS flash"
