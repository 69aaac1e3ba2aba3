#!/bin/sh
# expect_fail.sh NAME LOG PATTERN COMMAND...
# A demonstration passes only when the check ran to its summary, failed, and
# reported the damage on a line that matches PATTERN.
name=$1
log=$2
pattern=$3
shift 3
"$@" > "$log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed$/\1/p')
grep -E "$pattern" "$log" | head -3 | sed 's/^/    /'
if [ "$status" -ne 0 ] && [ -n "$failed" ] && [ "$failed" -gt 0 ] && grep -Eq "$pattern" "$log"; then
    echo "PASS demo $name: exit $status, $summary"
else
    echo "FAIL demo $name: exit $status, ${summary:-no summary}"
fi
