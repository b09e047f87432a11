#!/usr/bin/env bash
# ==============================================================================
# auto_check.sh : host reads around automatic starts on one build
# ==============================================================================
# Usage: auto_check.sh good|bad BENCH RUN_LIST WORK_DIR PERIOD_NS FREED_MESSAGE LABEL
# Prints one line per run and exits 1 when any run is not as expected.
set -u

mode=$1
bench=$2
run_list=$3
work=$4
period=$5
freed=$6
label=$7

wall=300
mkdir -p "$work"
runs=0
failed=0

while read -r line; do
    case "$line" in ''|'#'*) continue;; esac
    runs=$((runs + 1))
    name=$(echo "$line" | tr -d '+' | tr ' /' ',_')
    log=$work/$name.log
    start=$(date +%s)
    status=0
    timeout "$wall" "$bench" $line +period_ns="$period" < /dev/null > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep -m 1 '^host_reads_auto: [0-9]* windows' "$log" | sed 's/^host_reads_auto: //')
    last=$(grep -o 'BENCH \(PASS\|FAIL\)' "$log" | tail -1)

    if [ "$status" -eq 124 ]; then
        result="FAIL (not finished in $wall s)"
    elif [ -z "$summary" ]; then
        result="FAIL (no summary line, exit $status)"
    elif [ "$mode" = good ]; then
        if grep -q 'BENCH FAIL' "$log"; then
            result="FAIL ($(grep -m 1 'BENCH FAIL' "$log" | sed 's/.* ns: //' | cut -c 1-200))"
        elif [ "$last" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
            result="FAIL (no BENCH PASS, exit $status)"
        else
            result="PASS"
        fi
    else
        # The bad input must fail its checks with exit 1, with a wrong word
        # among the window reads at a capture start into a freed buffer
        example=$(grep -m 1 "^READ .*FAIL: OK with a wrong word $freed" "$log" | tr -s ' ')
        if [ "$status" -ne 1 ] || ! grep -q 'BENCH FAIL' "$log"; then
            result="FAIL (exit $status$(grep -q 'BENCH FAIL' "$log" || echo ', no BENCH FAIL'), expected 1 from a failed check)"
        elif [ -z "$example" ]; then
            result="FAIL (no window read with a wrong word $freed)"
        else
            result="PASS (fails: $example)"
        fi
    fi
    echo "$result  $line  $summary  $seconds s"
    case "$result" in PASS*) ;; *) failed=$((failed + 1)); grep -m 3 'BENCH FAIL' "$log";; esac
done < "$run_list"

echo "$label: $runs runs, $failed failed"
[ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
