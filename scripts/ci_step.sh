#!/usr/bin/env bash
# Run one CI step and judge it against the open items in signoff/pending
#
#   scripts/ci_step.sh KEY MINUTES [--needs STEP] COMMAND...
#       run COMMAND, log to build/ci/KEY.log; with --needs, only once STEP passed
#   scripts/ci_step.sh --summary
#       print the results, fail on any FAIL
#
# A step that fails is OPEN when signoff/pending has a row whose key is KEY.
# A listed step that passes fails, because its row is out of date. A step
# that times out fails like any other, and no step runs past CI_DEADLINE
# (seconds since the epoch), so that the whole run ends in time. It was seen to fail on a step that
# exits 1 with no row, and on a row left in place after its step passed.
set -u -o pipefail

folder=build/ci
results=$folder/results.tsv
pending=signoff/pending
mkdir -p "$folder"

# summary
if [ "${1:-}" = "--summary" ]; then
    if [ ! -s "$results" ]; then
        echo "ci: no step ran"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo
    echo "step                 result   minutes"
    awk -F'\t' '{ printf "%-20s %-8s %s\n", $1, $2, $3 }' "$results"
    passed=$(awk -F'\t' '$2 == "PASS"' "$results" | wc -l)
    open=$(awk -F'\t' '$2 == "OPEN"' "$results" | wc -l)
    failed=$(awk -F'\t' '$2 == "FAIL"' "$results" | wc -l)
    echo
    echo "open items carried by signoff/pending: $open"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

key=$1
minutes=$2
shift 2
needs=
if [ "${1:-}" = "--needs" ]; then
    needs=$2
    shift 2
fi
log=$folder/$key.log
reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending" 2>/dev/null)

echo "=== $key: $*"
limit=$((minutes * 60))
if [ -n "$needs" ] && ! awk -F'\t' -v key="$needs" '$1 == key && $2 == "PASS" { found = 1 } END { exit !found }' "$results" 2>/dev/null; then
    limit=0
    echo "not run, because $needs did not pass" > "$log"
fi
if [ $limit -gt 0 ] && [ -n "${CI_DEADLINE:-}" ]; then
    left=$((CI_DEADLINE - $(date +%s)))
    if [ $left -lt $limit ]; then
        limit=$left
    fi
fi
start=$SECONDS
if [ $limit -gt 0 ]; then
    timeout --kill-after=60 "$limit" "$@" > "$log" 2>&1
    status=$?
elif [ -s "$log" ]; then
    status=125
else
    echo "no time left before the CI deadline" > "$log"
    status=124
fi
spent=$(awk -v s=$((SECONDS - start)) 'BEGIN { printf "%.1f", s / 60 }')
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "timed out after $((limit / 60)) minutes" >> "$log"
fi

if [ $status -eq 0 ] && [ -z "$reason" ]; then
    result=PASS
elif [ $status -eq 0 ]; then
    result=FAIL
    echo "passed, but signoff/pending still lists $key: remove the row" | tee -a "$log"
elif [ -n "$reason" ]; then
    result=OPEN
else
    result=FAIL
fi
if [ $status -ne 0 ]; then
    tail -25 "$log"
fi
echo "$result $key ($spent min, exit $status)${reason:+, pending: $reason}"
printf '%s\t%s\t%s\n' "$key" "$result" "$spent" >> "$results"
[ "$result" != FAIL ]
