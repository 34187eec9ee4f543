#!/usr/bin/env bash
# Out-of-context timing of one unit: [SEED=n] ooc.sh NAME TOP MHZ FILE...
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

name=$1
top=$2
frequency=$3
shift 3
out=build/ooc/$name
mkdir -p "$out"

echo "ooc $name: synthesis of $top"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top $top $*
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -q -o $out/utilization.txt stat
"

echo "ooc $name: place and route at $frequency MHz"
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "${SEED:-1}" --json "$out/$top.json" --freq "$frequency" --report "$out/report.json" \
    -l "$out/nextpnr.log" > /dev/null 2>&1 || true

grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 8
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$out/utilization.txt"

# Judge every clock of the unit: clk_core against a third above 93.75 MHz, any
# other clock of a unit with several against the unit's own target
python3 - "$out/report.json" "$name" "$frequency" <<'JUDGE'
import json, sys
path, name, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
CORE = 125.0
try:
    fmax = json.load(open(path))["fmax"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL ooc.{name} no routed report ({error})")
    sys.exit(1)
if not fmax:
    print(f"FAIL ooc.{name} no clock in the report")
    sys.exit(1)
results = []
for clock, entry in sorted(fmax.items()):
    goal = CORE if clock == "clk_core" else target
    results.append((entry["achieved"] >= goal, f"{clock} {entry['achieved']:.1f} MHz against {goal:.0f} MHz"))
ok = all(passed for passed, _ in results)
print(f"{'PASS' if ok else 'FAIL'} ooc.{name} " + ", ".join(text for _, text in results))
sys.exit(0 if ok else 1)
JUDGE
