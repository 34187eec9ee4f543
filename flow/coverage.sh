#!/usr/bin/env bash
# Line coverage of the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the benches to leave out, or the only scenarios to run, for a partial measure
leave_out=" "
only=""
while [ $# -gt 0 ]; do
    case $1 in
        --without)
            leave_out+="$2 "
            shift 2
            ;;
        --scenario)
            only+="${only:+ or }$2"
            shift 2
            ;;
        *)
            echo "usage: flow/coverage.sh [--without BENCH]... [--scenario NAME]..."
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
    echo "coverage: running the top-level scenarios on both images${only:+ ($only)}"
    python3 -m pytest -v -p no:cacheprovider tests/top/test_top.py ${only:+-k "$only"} >"$folder/logs/top.log" 2>&1 &
    pids[top]=$!
    benches+="top "
fi

# Collect each bench, which must leave counts behind, and note which images miss some
missing=0
declare -A short=([golden]=0 [field]=0)
for bench in $benches; do
    wait "${pids[$bench]}"
    code=$?
    if [ "$bench" = top ]; then
        passed=$(grep -cE "::\S+ PASSED" "$folder/logs/top.log")
        failed=$(grep -cE "::\S+ (FAILED|ERROR)" "$folder/logs/top.log")
        # A scenario's first image writes <name>.dat and its other image <name>.<image>.dat
        for scenario in tests/cases/top_*.json; do
            name=$(basename "$scenario" .json)
            images=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("images", ["golden", "field"]))' \
                "$scenario")
            first=${images%% *}
            for image in $images; do
                file=$folder/top/$name.dat
                [ "$image" = "$first" ] || file=$folder/top/$name.$image.dat
                if [ -s "$file" ]; then
                    echo "$file" >>"$folder/top_$image.txt"
                else
                    echo "coverage: scenario $name left no counts on the $image image"
                    short[$image]=1
                fi
            done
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

# Split the unit data by image. A unit bench built with ATOMICS = 1 names its files *.field.dat and
# counts for the field image only, every other unit file counts for both.
find "$folder" -name '*.dat' -not -path "$folder/top/*" -not -path '*/injected/*' -not -name '*.field.dat' \
    | sort >"$folder/units.txt"
find "$folder" -name '*.field.dat' -not -path "$folder/top/*" -not -path '*/injected/*' | sort >"$folder/units_field.txt"
echo "coverage: $(find "$folder" -path '*/injected/*' -name '*.dat' | wc -l) runs with an injected fault are left out"
incomplete=()
[ "$missing" = 1 ] && incomplete=(--incomplete "a unit bench left no counts")
echo "coverage: $(( $(date +%s) - start )) s of runs"

# Merge and judge each image over the lines that its top-level build elaborates
status=0
for image in golden field; do
    mkdir -p "$folder/$image"
    touch "$folder/top_$image.txt"
    cat "$folder/units.txt" "$folder/top_$image.txt" >"$folder/$image/inputs.txt"
    [ "$image" = field ] && cat "$folder/units_field.txt" >>"$folder/$image/inputs.txt"
    echo "coverage: merging $(wc -l <"$folder/$image/inputs.txt") data files of the $image image," \
        "$(wc -l <"$folder/top_$image.txt") of them top-level scenarios"
    log=$folder/logs/merge_$image.log
    if ! xargs -a "$folder/$image/inputs.txt" verilator_coverage --write "$folder/$image/merged.dat" >"$log" 2>&1 \
            || ! verilator_coverage --write-info "$folder/$image/coverage.info" "$folder/$image/merged.dat" >>"$log" 2>&1; then
        tail -n 20 "$log"
        echo "FAIL coverage.$image (merge)"
        status=1
        continue
    fi
    verilator_coverage --annotate "$folder/$image/annotated" --annotate-min 1 "$folder/$image/merged.dat" >>"$log" 2>&1

    # The top-level data alone gives the image's own lines, hit or not
    lines=()
    partial=("${incomplete[@]}")
    [ "${short[$image]}" = 1 ] && partial+=(--incomplete "a scenario left no counts on the $image image")
    if [ -s "$folder/top_$image.txt" ] \
            && xargs -a "$folder/top_$image.txt" verilator_coverage --write "$folder/$image/top.dat" >>"$log" 2>&1 \
            && verilator_coverage --write-info "$folder/$image/top.info" "$folder/$image/top.dat" >>"$log" 2>&1; then
        lines=(--lines "$folder/$image/top.info")
    else
        partial+=(--incomplete "no top-level data of the $image image to take its lines from")
    fi
    echo "coverage: $image image, annotated sources in $folder/$image/annotated"
    python3 scripts/coverage_report.py "$folder/$image/coverage.info" --image "$image" "${lines[@]}" --target 90 \
        --missed "${COVERAGE_MISSED:-0}" "${partial[@]}" | tee "$folder/$image/report.txt"
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
done
echo "coverage: verdicts of both images"
grep -hE "^(PASS|FAIL) coverage" "$folder"/golden/report.txt "$folder"/field/report.txt | sed 's/^/  /'
exit $status
