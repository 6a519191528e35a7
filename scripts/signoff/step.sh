#!/bin/bash
# ==============================================================================
# step.sh  One step of make signoff and its summary line
# ==============================================================================
# Usage: step.sh NAME SUMMARY COMMAND...
# Appends 'PASS NAME: ...' or 'FAIL NAME: ...' to SUMMARY. A step passes only
# when its command exits 0 and, for the signoff command, ends in SIGNOFF PASS.
set -u
name=$1
summary=$2
shift 2
log=$(dirname "$summary")/logs/$name.log
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if [[ -n $verdict ]]; then
    result=FAIL
    [[ $status -eq 0 && $verdict == "SIGNOFF PASS"* ]] && result=PASS
    echo "$result $name: $verdict" >> "$summary"
elif [[ $status -eq 0 && $line == PASS* ]]; then
    echo "PASS $name: ${line#PASS *: }" >> "$summary"
elif [[ $status -eq 0 && -z $line ]]; then
    echo "PASS $name: exit status 0" >> "$summary"
else
    detail=${line#* *: }
    [[ -z $line ]] && detail="exit status $status, last line: $(tail -n 1 "$log")"
    echo "FAIL $name: $detail (log $log)" >> "$summary"
fi
tail -n 1 "$summary"
