#!/usr/bin/env bash
# ==============================================================================
# compare.sh : LUT, reply and port traces of two testbench builds
# ==============================================================================
# Usage: compare.sh REFERENCE_BENCH CANDIDATE_BENCH RUN_LIST WORK_DIR PERIOD_NS
# Prints one line per run and exits 1 when any run fails. The replies that may
# differ are read from TRACE_CHANGED, tests/host_reads/changed_replies.txt
# unless the environment names another list.
set -u

reference=$1
candidate=$2
run_list=$3
work=$4
period=$5
changed=${TRACE_CHANGED:-tests/host_reads/changed_replies.txt}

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
        rm -f "$work/$name.$side.raw" "$work/$name.$side.reply" "$work/$name.$side.port"
        "$bench" $plusargs +lut_trace="$work/$name.$side.raw" +reply_trace="$work/$name.$side.reply" \
          +port_trace="$work/$name.$side.port" < /dev/null > "$work/$name.$side.log" 2>&1 &
    done
    wait

    # Lines of one edge come in the order of the LUT monitors, so that trace
    # is sorted
    for side in reference candidate; do
        if [ -f "$work/$name.$side.raw" ]; then
            LC_ALL=C sort "$work/$name.$side.raw" > "$work/$name.$side.lut"
        else
            : > "$work/$name.$side.lut"
        fi
        for trace in reply port; do
            [ -f "$work/$name.$side.$trace" ] || : > "$work/$name.$side.$trace"
        done
    done

    reference_trace=$work/$name.reference.lut
    lines=$(wc -l < "$reference_trace")
    writes=$(grep -c 'B write' "$reference_trace")
    reference_verdict=$(verdict "$work/$name.reference.log")
    candidate_verdict=$(verdict "$work/$name.candidate.log")
    counts="$(wc -l < "$work/$name.reference.reply") replies, $(wc -l < "$work/$name.reference.port") port changes,"
    counts="$counts $lines accesses, $writes writes"
    status=0
    compared=$(python3 tests/lut_trace/trace_diff.py --changed "$changed" --target lut-trace --run "$name" \
                 "$work/$name.reference" "$work/$name.candidate" reply port lut) || status=$?

    if [ "$lines" -eq 0 ]; then
        result="FAIL (the reference trace is empty)"
    elif [ ! -s "$work/$name.reference.reply" ] || [ ! -s "$work/$name.reference.port" ]; then
        result="FAIL (the reference run wrote no reply or port trace)"
    elif [ "$reference_verdict" != "BENCH PASS" ]; then
        result="FAIL (reference run: $reference_verdict)"
    elif [ $status -eq 1 ]; then
        result="FAIL ($compared)"
    elif [ $status -ne 0 ]; then
        result="FAIL (traces not compared: $compared)"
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
