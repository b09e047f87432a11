#!/usr/bin/env bash
# ==============================================================================
# compare.sh : host read runs against a release
# ==============================================================================
# Usage: compare.sh good|bad REFERENCE_BENCH CANDIDATE_BENCH RUN_LIST WORK_DIR PERIOD_NS CHECK_MESSAGE LABEL
#        CHANGED_REPLIES
# Prints one line per run and exits 1 when any run fails.
set -u

mode=$1
reference=$2
candidate=$3
run_list=$4
work=$5
period=$6
message=$7
label=$8
changed=$9

wall=300
mkdir -p "$work"
runs=0
failed=0

# ------------------------------------------------------------------------------
#  Verdicts
# ------------------------------------------------------------------------------
# Bench verdict of a run: log, exit status
verdict() {
    local last
    last=$(grep -o 'BENCH \(PASS\|FAIL\)' "$1" | tail -1)
    if [ "$2" -eq 124 ]; then echo "not finished in $wall s"
    elif grep -q 'BENCH FAIL' "$1"; then echo "BENCH FAIL"
    elif [ "$last" != "BENCH PASS" ]; then echo "no BENCH PASS, exit $2"
    elif [ "$2" -ne 0 ]; then echo "exit $2"
    elif [ "$(reads_checked "$1")" -eq 0 ]; then echo "no read checked during a training"
    else echo "BENCH PASS"; fi
}

reads_checked() {
    local count
    count=$(sed -n 's/^host_reads: .*, \([0-9]*\) reads checked during trainings.*/\1/p' "$1" | tail -1)
    echo "${count:-0}"
}

# Captures read at the edge after their end, in a run with +end_reads
end_reads() {
    local count
    count=$(sed -n 's/^host_reads: \([0-9]*\) captures read at the edge after their end.*/\1/p' "$1" | tail -1)
    echo "${count:-0}"
}

first_failure() {
    grep -m 1 'BENCH FAIL' "$1" | sed 's/.* ns: //' | cut -c 1-200
}

# ------------------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------------------
while read -r line; do
    case "$line" in ''|'#'*) continue;; esac
    runs=$((runs + 1))
    name=$(echo "$line" | tr -d '+' | tr ' /' ',_')
    start=$(date +%s)

    # Both builds side by side, with the same plusargs
    for side in reference candidate; do
        bench=$reference
        [ "$side" = candidate ] && bench=$candidate
        prefix=$work/$name.$side
        rm -f "$prefix".reply "$prefix".port "$prefix".lut "$prefix".status
        ( status=0
          timeout "$wall" "$bench" $line +period_ns="$period" +reply_trace="$prefix.reply" \
            +port_trace="$prefix.port" +lut_trace="$prefix.lut" < /dev/null > "$prefix.log" 2>&1 || status=$?
          echo "$status" > "$prefix.status" ) &
    done
    wait
    seconds=$(( $(date +%s) - start ))

    # Lines of one edge come in the order of the LUT monitors, so that trace is sorted
    for side in reference candidate; do
        prefix=$work/$name.$side
        for trace in reply port lut; do
            [ -f "$prefix.$trace" ] || : > "$prefix.$trace"
        done
        LC_ALL=C sort -o "$prefix.lut" "$prefix.lut"
    done

    reference_status=$(cat "$work/$name.reference.status" 2>/dev/null || echo 255)
    candidate_status=$(cat "$work/$name.candidate.status" 2>/dev/null || echo 255)
    reference_verdict=$(verdict "$work/$name.reference.log" "$reference_status")
    candidate_verdict=$(verdict "$work/$name.candidate.log" "$candidate_status")
    reads=$(reads_checked "$work/$name.candidate.log")
    ends=$(end_reads "$work/$name.candidate.log")

    # Traces, each of which must hold lines on the reference side, compared
    # apart from the replies listed as changed
    empty=""
    for trace in reply port lut; do
        [ -s "$work/$name.reference.$trace" ] || empty="$empty $trace"
    done
    status=0
    compared=$(python3 tests/lut_trace/trace_diff.py --changed "$changed" --target "${label%-bad}" --run "$name" \
                 "$work/$name.reference" "$work/$name.candidate" reply port lut) || status=$?
    differ=""
    case $status in
        0) ;;
        1) differ="; $compared";;
        *) differ="; traces not compared: $compared";;
    esac
    counts="$reads reads checked during trainings,"
    [ "$ends" -gt 0 ] && counts="$counts $ends captures read at the edge after their end,"
    counts="$counts $(wc -l < "$work/$name.reference.reply") replies,"
    counts="$counts $(wc -l < "$work/$name.reference.port") port changes, $(wc -l < "$work/$name.reference.lut") LUT accesses"
    [ -z "$differ$empty" ] && counts="$counts, against the release: $compared"

    reasons=""
    if [ "$reference_verdict" != "BENCH PASS" ]; then
        reasons="$reasons; reference run: $reference_verdict $(first_failure "$work/$name.reference.log")"
    fi
    if [ -n "$empty" ]; then
        reasons="$reasons; reference traces empty:$empty"
    fi
    if [ "$mode" = good ]; then
        if [ "$candidate_verdict" != "BENCH PASS" ]; then
            reasons="$reasons; candidate run: $candidate_verdict $(first_failure "$work/$name.candidate.log")"
        fi
        case "$line" in
            *end_reads=*) [ "$ends" -gt 0 ] || reasons="$reasons; candidate run: no capture read at the edge after its end";;
        esac
        reasons="$reasons$differ"
    else
        # The bad input must fail on the read check with exit 1, and its
        # replies must differ from the release's
        if [ "$candidate_status" -ne 1 ]; then
            reasons="$reasons; candidate run: exit $candidate_status, expected 1 from a failed check"
        elif ! grep 'BENCH FAIL' "$work/$name.candidate.log" | grep -qF "$message"; then
            reasons="$reasons; candidate run: no BENCH FAIL with '$message' ($candidate_verdict)"
        fi
        case "$status$differ" in
            1*"reply traces differ"*) ;;
            *) reasons="$reasons; candidate replies equal the release's$differ";;
        esac
    fi

    if [ -z "$reasons" ] && [ "$mode" = good ]; then
        result="PASS"
    elif [ -z "$reasons" ]; then
        result="PASS (fails: $(grep 'BENCH FAIL' "$work/$name.candidate.log" | grep -F -m 1 "$message" | sed 's/.* ns: //' | cut -c 1-200))"
    else
        result="FAIL (${reasons#; })"
    fi
    echo "$result  $line  $counts  $seconds s"
    case "$result" in PASS*) ;; *) failed=$((failed + 1));; esac
done < "$run_list"

echo "$label: $runs runs, $failed failed"
[ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
