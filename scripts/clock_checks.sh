#!/usr/bin/env bash
# Clock checks at the slow and fast corners, one layout session each:
# clock_checks.sh DATABASE WORK_DIR -- LAYOUT_COMMAND...
# CLOCK_SPEF, CLOCK_LIMITS and CLOCK_THREADS pass through to flow/clock_checks.tcl.
set -uo pipefail
database=$1
work=$2
shift 2
[ "${1:-}" = "--" ] || { echo "clock-checks FAIL: usage: clock_checks.sh DATABASE WORK_DIR -- COMMAND"; exit 1; }
shift
[ -f "$database" ] || { echo "clock-checks FAIL: $database is missing"; exit 1; }
mkdir -p "$work"

failed=0
verdicts=()
for corner in slow fast; do
    log=$work/clock_checks_$corner.log
    start=$(date +%s)
    CLOCK_DB=$database CLOCK_CORNER=$corner timeout 1200 "$@" flow/clock_checks.tcl > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "^clock-checks $corner: " "$log"
    verdict=$(grep -E "^clock-checks $corner (PASS|FAIL): " "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        verdict="clock-checks $corner FAIL: timed out after $seconds s"
    elif [ $status -ne 0 ] || [ -z "$verdict" ]; then
        grep -E 'Error|ERROR' "$log" | tail -n 5
        verdict="clock-checks $corner FAIL: no verdict (exit $status), see $log"
    fi
    echo "$verdict ($seconds s)"
    [[ $verdict == "clock-checks $corner PASS"* ]] || failed=1
    verdicts+=("$corner $( [[ $verdict == *" PASS: "* ]] && echo PASS || echo FAIL)")
done

if [ $failed -eq 0 ]; then
    echo "clock-checks PASS: ${verdicts[*]}"
else
    echo "clock-checks FAIL: ${verdicts[*]}"
fi
exit $failed
