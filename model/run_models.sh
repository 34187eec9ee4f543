#!/usr/bin/env bash
# Murphi model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models="$root/model"
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-0}
selected=${MODEL_RUNS:-}

# Resolve build/ through its symlink so a fresh cache directory can be made
mkdir -p "$(readlink -f "$root/build")" || exit 1
out="$root/build/model"
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# Model configurations
collide="TRANSPORTS=2 DEPTH=1 ALLOW_ECC=false HOST_OPS=1 VERSIONS=2 CHECK_LIVENESS=true"
refetch="TRANSPORTS=2 DEPTH=1 ALLOW_ECC=true HOST_OPS=1 VERSIONS=2 CHECK_LIVENESS=false"
generations="TRANSPORTS=2 DEPTH=1 GROUPS=1 ALLOW_ECC=true HOST_OPS=2 VERSIONS=3 CHECK_LIVENESS=false"
order="TRANSPORTS=1 DEPTH=2 ALLOW_PAIRS=true ALLOW_ECC=true HOST_OPS=1 VERSIONS=2 CHECK_LIVENESS=false"
region="TRANSPORTS=2 DEPTH=1 ALLOW_REMAP=false ALLOW_REVOKE=true ALLOW_SHRINK=true ALLOW_ECC=false HOST_OPS=1 VERSIONS=2 CHECK_LIVENESS=false"
busy_set="TRANSPORTS=3 WAYS=1 GROUPS=2 CHECK_LIVENESS=true"

# name | model | constants | expected outcome
runs=(
  "collide|translation|$collide|pass"
  "refetch|translation|$refetch|pass"
  "generations|translation|$generations|pass"
  "order|translation|$order|pass"
  "region|translation|$region|pass"
  "no_r1|translation|$collide FIX_R1=false|invariant \"use counts match their holders\" failed"
  "no_r2|translation|$collide FIX_R2=false|fill sets a bit that an invalidation cleared"
  "no_r3|translation|$collide FIX_R3=false|fill sets a bit that an invalidation cleared"
  "no_r4|translation|$region FIX_R4=false|access by a request that fails its key or bounds check"
  "no_r5|translation|$order FIX_R5=false|deadlock"
  "no_case1|translation|$order FIX_CASE1=false|deadlock"
  "no_case2|translation|$region FIX_CASE2=false|access by a request that fails its key or bounds check"
  "no_case5|translation|$collide FIX_CASE5=false|deadlock"
  "no_kept_stale|translation|$collide FIX_KEPT_STALE=false|fill sets a bit that an invalidation cleared"
  "no_second_invalidation|translation|$generations FIX_SECOND_INVALIDATION=false|access to a frame after its invalidation completed"
  "woken_lookup|translation|$collide CHECK_LIVENESS=false CHECK_PROGRESS=true FIX_WAKE=false|a woken lookup finds its group evicted"
  "woken_lookup_fill_takes_count|translation|$collide CHECK_LIVENESS=false CHECK_PROGRESS=true|pass"
  "sequencer|sequencer||pass"
  "sequencer_overlap|sequencer|SERIAL=false|read-modify-write missed an earlier write"
  "sequencer_no_r1|sequencer|FIX_R1=false|invariant \"use counts match their holders\" failed"
  "sequencer_no_wake|sequencer|FIX_WAKE=false|a woken lookup finds its group evicted"
  "sequencer_busy_set|sequencer|$busy_set|pass"
  "sequencer_no_reserve|sequencer|FIX_RESERVE=false|a kept fill waits on counts taken after it was kept"
  "sequencer_busy_set_no_reserve|sequencer|$busy_set FIX_RESERVE=false|a kept fill waits on counts taken after it was kept"
)

# Atomic runs of the translation and replay models
atomic="TRANSPORTS=1 DEPTH=1 ALLOW_ECC=false HOST_OPS=1 VERSIONS=2 CHECK_LIVENESS=true ALLOW_ATOMICS=true ALLOW_PORT_LOSS=true ALLOW_CHANNEL_RESET=true"
runs+=(
  "atomic|translation|$atomic|pass"
  "atomic_order|translation|$atomic DEPTH=2 ALLOW_PAIRS=true|pass"
  "atomic_generations|translation|$atomic GROUPS=1 HOST_OPS=2 VERSIONS=3|pass"
  "atomic_release_after_read|translation|$atomic FIX_ATOMIC_HOLD=false|access to a frame after its invalidation completed"
  "atomic_loss_abandons|translation|$atomic FIX_ATOMIC_LOSS=false|access to a frame after its invalidation completed"
  "replay|replay||pass"
  "replay_cmp_swap|replay|ALLOW_CMP_SWAP=true WORDS=2|pass"
  "replay_deep|replay|WIRE=3 QUEUE=3|pass"
  "replay_save_at_read|replay|FIX_SAVE_AFTER_WRITE=false|ATOMIC_ACK for an atomic that did not complete"
  "replay_entry_first|replay|FIX_IN_FLIGHT_FIRST=false|ATOMIC_ACK for an atomic that did not complete"
  "replay_write_keeps_entry|replay|FIX_WRITE_CLEARS=false|ATOMIC_ACK for an atomic that did not complete"
  "replay_write_keeps_save|replay|FIX_WRITE_DISCARD=false|ATOMIC_ACK for an atomic that did not complete"
  "replay_write_answers|replay|FIX_WRITE_SILENCES=false|unexpected NAK 0x04"
  "replay_sweep_keeps_save|replay|FIX_SWEEP_DISCARD=false|pass"
)

# Copy a model and set its constants, failing on any name that does not match once
make_variant() {
  local source=$1 target=$2 constants=$3 pair name value hits
  cp "$source" "$target" || return 1
  for pair in $constants; do
    name=${pair%%=*}
    value=${pair#*=}
    hits=$(grep -c "^  $name: .*;" "$target")
    if [ "$hits" -ne 1 ]; then
      echo "constant $name found $hits times in $source" >&2
      return 1
    fi
    sed -i "s/^  $name: .*;/  $name: $value;/" "$target" || return 1
  done
}

# Pull the outcome out of a verifier log
outcome() {
  local log=$1
  if grep -q "No error found" "$log"; then
    echo pass
  elif grep -q "error trace for the error" "$log"; then
    awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$log"
  elif grep -q "liveness property .* violated" "$log"; then
    grep -m1 -o 'liveness property ".*" violated' "$log"
  elif grep -q "not hit" "$log"; then
    grep -m1 -o 'cover ".*" not hit' "$log"
  else
    echo "no verdict"
  fi
}

# Keep only the runs named in MODEL_RUNS, if set
if [ -n "$selected" ]; then
  kept=()
  for name in $selected; do
    match=
    for run in "${runs[@]}"; do
      [ "${run%%|*}" = "$name" ] && match=$run
    done
    if [ -z "$match" ]; then
      echo "FAIL: no model run named $name" >&2
      exit 1
    fi
    kept+=("$match")
  done
  runs=("${kept[@]}")
fi

total=${#runs[@]}
index=0
failures=0
summary=()

for run in "${runs[@]}"; do
  index=$((index + 1))
  IFS='|' read -r name model constants expected <<<"$run"
  echo "[$index/$total] $name ($model.m) expecting: $expected"
  base="$out/$name"

  if ! make_variant "$models/$model.m" "$base.m" "$constants"; then
    echo "  FAIL: could not set constants"
    failures=$((failures + 1)); summary+=("$name|setup failed|-|-"); continue
  fi

  if ! rumur --quiet --deadlock-detection stuck --threads "$threads" \
       "$base.m" --output "$base.c" >"$base.rumur.log" 2>&1; then
    echo "  FAIL: rumur rejected the model, see $base.rumur.log"
    failures=$((failures + 1)); summary+=("$name|rumur failed|-|-"); continue
  fi

  if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread >"$base.cc.log" 2>&1; then
    echo "  FAIL: compile failed, see $base.cc.log"
    failures=$((failures + 1)); summary+=("$name|compile failed|-|-"); continue
  fi

  start=$(date +%s)
  timeout "$limit" "$base" >"$base.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$base.log" | tail -1 | cut -d' ' -f1)
  states=${states:-?}

  if [ "$status" -eq 124 ]; then
    got="time limit of $limit s"
  else
    got=$(outcome "$base.log")
    # A pass must also come with exit status zero
    if [ "$got" = pass ] && [ "$status" -ne 0 ]; then
      got="exit status $status"
    fi
  fi

  if [ "$got" = "$expected" ]; then
    echo "  ok: $got ($states states, $seconds s)"
    summary+=("$name|ok|$states|$seconds")
  else
    echo "  FAIL: got '$got' ($states states, $seconds s), log in $base.log"
    failures=$((failures + 1))
    summary+=("$name|FAIL|$states|$seconds")
  fi
done

echo
printf '%-32s %-14s %12s %8s\n' run result states seconds
for line in "${summary[@]}"; do
  IFS='|' read -r name result states seconds <<<"$line"
  printf '%-32s %-14s %12s %8s\n' "$name" "$result" "$states" "$seconds"
done

if [ "$failures" -ne 0 ]; then
  echo "$failures of $total model runs did not give the expected outcome"
  exit 1
fi
echo "all $total model runs gave the expected outcome"
