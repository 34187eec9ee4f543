#!/usr/bin/env bash
# Bitstream packing of one image: [IMAGE=golden|field] pack.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

source flow/seed.sh
seed=${1:-$COMMITTED_SEED}
out=build/pnr/$IMAGE/seed$seed

echo "pack: ecppack of the $IMAGE image, seed $seed"
ecppack --compress "$out/caragana.config" "$out/caragana.bit"
ls -l "$out/caragana.bit"
