#!/usr/bin/env bash
# Bitstream packing: pack.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

source flow/seed.sh
seed=${1:-$COMMITTED_SEED}
out=build/pnr/seed$seed

echo "pack: ecppack seed $seed"
ecppack --compress "$out/caragana.config" "$out/caragana.bit"
ls -l "$out/caragana.bit"
