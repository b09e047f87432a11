#!/usr/bin/env bash
# ==============================================================================
# compare.sh : LUT access traces of two testbench builds compared
# ==============================================================================
# Usage: compare.sh REFERENCE_BENCH CANDIDATE_BENCH RUN_LIST WORK_DIR PERIOD_NS
# Prints one line per run and exits 1 when any run fails.
set -u

reference=$1
candidate=$2
run_list=$3
work=$4
period=$5

mkdir -p "$work"
runs=0
failed=0

# Bench verdict of a log
verdict() {
    if grep -q 'BENCH FAIL' "$1"; then echo "BENCH FAIL"
    elif [ "$(grep -o 'BENCH PASS' "$1" | tail -1)" = "BENCH PASS" ]; then echo "BENCH PASS"
    else echo "no BENCH line"; fi
}

while read -r line; do
    case "$line" in ''|'#'*) continue;; esac
    runs=$((runs + 1))
    name=$(echo "$line" | tr -d '+' | tr ' /' ',_')
    plusargs="$line +seed=1 +period_ns=$period"

    # Both builds side by side, with the same plusargs and seed
    for side in reference candidate; do
        bench=$reference
        [ "$side" = candidate ] && bench=$candidate
        rm -f "$work/$name.$side.raw"
        "$bench" $plusargs +lut_trace="$work/$name.$side.raw" < /dev/null > "$work/$name.$side.log" 2>&1 &
    done
    wait

    # Lines of one edge come in the order of the monitors, so each trace is sorted
    for side in reference candidate; do
        if [ -f "$work/$name.$side.raw" ]; then
            LC_ALL=C sort "$work/$name.$side.raw" > "$work/$name.$side.trace"
        else
            : > "$work/$name.$side.trace"
        fi
    done

    reference_trace=$work/$name.reference.trace
    candidate_trace=$work/$name.candidate.trace
    lines=$(wc -l < "$reference_trace")
    writes=$(grep -c 'B write' "$reference_trace")
    reference_verdict=$(verdict "$work/$name.reference.log")
    candidate_verdict=$(verdict "$work/$name.candidate.log")
    counts="$lines accesses, $writes writes"

    if [ "$lines" -eq 0 ]; then
        result="FAIL (the reference trace is empty)"
    elif [ "$reference_verdict" != "BENCH PASS" ]; then
        result="FAIL (reference run: $reference_verdict)"
    elif ! cmp -s "$reference_trace" "$candidate_trace"; then
        first=$(diff "$reference_trace" "$candidate_trace" | grep -m 2 '^[<>]' | tr '\n' ' ')
        result="FAIL (traces differ: $first)"
    elif [ "$candidate_verdict" != "BENCH PASS" ]; then
        result="FAIL (candidate run: $candidate_verdict)"
    else
        result="PASS"
    fi
    echo "$result  $line  $counts"
    case "$result" in PASS) ;; *) failed=$((failed + 1));; esac
done < "$run_list"

echo "lut-trace: $runs runs, $failed failed"
[ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
