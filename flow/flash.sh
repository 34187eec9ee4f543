#!/usr/bin/env bash
# Flash image: the golden image at address 0, the field image after it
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

# The image at address 0 loads at power-up and carries the address of the next one,
# which a PROGRAMN pulse loads. ecpmulti aborts with a single input.
echo "flash: golden $golden at 0x000000, field $field at 0x800000, 128 Mb"
ecpmulti --flashsize 128 --input "$golden" --input "$field" --address 0x800000 \
    --output "$out/caragana_flash.bin"
python3 scripts/check_flash.py "$out/caragana_flash.bin" 0x000000 0x800000
