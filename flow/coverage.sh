#!/usr/bin/env bash
# Line coverage of the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the benches to leave out, for a partial measure
leave_out=" "
while [ $# -gt 0 ]; do
    case $1 in
        --without)
            leave_out+="$2 "
            shift 2
            ;;
        *)
            echo "usage: flow/coverage.sh [--without BENCH]..."
            echo "FAIL coverage (unknown option $1)"
            exit 2
            ;;
    esac
done

for tool in verilator verilator_coverage python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "coverage: $tool missing"
        echo "FAIL coverage (cannot run)"
        exit 1
    fi
done

start=$(date +%s)
folder=build/coverage
rm -rf "$folder"
mkdir -p "$folder/logs"
export COVERAGE=1

# Start every unit bench and the top-level scenarios side by side
declare -A pids
benches=""
for script in tb/unit/*/run.sh; do
    unit=$(basename "$(dirname "$script")")
    if [[ "$leave_out" == *" $unit "* ]]; then
        echo "coverage: leaving out the $unit bench"
        continue
    fi
    echo "coverage: running the $unit bench"
    bash "$script" >"$folder/logs/$unit.log" 2>&1 &
    pids[$unit]=$!
    benches+="$unit "
done
if [[ "$leave_out" == *" top "* ]]; then
    echo "coverage: leaving out the top-level scenarios"
else
    echo "coverage: running the top-level scenarios"
    python3 -m pytest -v -p no:cacheprovider tests/top/test_top.py >"$folder/logs/top.log" 2>&1 &
    pids[top]=$!
    benches+="top "
fi

# Collect each bench, which must leave counts behind
missing=0
for bench in $benches; do
    wait "${pids[$bench]}"
    code=$?
    if [ "$bench" = top ]; then
        passed=$(grep -cE "::\S+ PASSED" "$folder/logs/top.log")
        failed=$(grep -cE "::\S+ (FAILED|ERROR)" "$folder/logs/top.log")
        for scenario in tests/cases/top_*.json; do
            name=$(basename "$scenario" .json)
            if [ ! -s "$folder/top/$name.dat" ]; then
                echo "coverage: scenario $name left no counts"
                missing=1
            fi
        done
    else
        passed=$(grep -c "^PASS" "$folder/logs/$bench.log")
        failed=$(grep -c "^FAIL" "$folder/logs/$bench.log")
        if ! ls "$folder/$bench"/*.dat >/dev/null 2>&1; then
            echo "coverage: the $bench bench left no counts"
            missing=1
        fi
    fi
    echo "coverage: $bench bench ended with code $code, $passed passed, $failed failed" \
        "(log in $folder/logs/$bench.log)"
    grep -E "^FAIL|::\S+ (FAILED|ERROR)" "$folder/logs/$bench.log" | sed "s/^/  /" | head -n 20
done

# A program that leaves its file in the working folder was run without a name for it
for stray in coverage.dat logs/coverage.dat; do
    [ -e "$stray" ] && echo "coverage: stray $stray in $(pwd), not counted"
done

# Merge every run except those with a fault injected into the testbench
echo "coverage: merging $(find "$folder" -name '*.dat' -not -path '*/injected/*' | wc -l) data files;" \
    "$(find "$folder" -path '*/injected/*' -name '*.dat' | wc -l) runs with an injected fault are left out"
find "$folder" -name '*.dat' -not -path '*/injected/*' | sort >"$folder/inputs.txt"
if ! xargs -a "$folder/inputs.txt" verilator_coverage --write "$folder/merged.dat" >"$folder/logs/merge.log" 2>&1 \
        || ! verilator_coverage --write-info "$folder/coverage.info" "$folder/merged.dat" \
            >>"$folder/logs/merge.log" 2>&1; then
    tail -n 20 "$folder/logs/merge.log"
    echo "FAIL coverage (merge)"
    exit 1
fi
verilator_coverage --annotate "$folder/annotated" --annotate-min 1 "$folder/merged.dat" >>"$folder/logs/merge.log" 2>&1

# Judge the figure, which cannot pass while a bench left no counts
incomplete=()
[ "$missing" = 1 ] && incomplete=(--incomplete "a bench left no counts")
echo "coverage: $(( $(date +%s) - start )) s of runs, annotated sources in $folder/annotated"
python3 scripts/coverage_report.py "$folder/coverage.info" --target 90 --missed "${COVERAGE_MISSED:-0}" \
    "${incomplete[@]}" | tee "$folder/report.txt"
exit "${PIPESTATUS[0]}"
