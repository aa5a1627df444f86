#!/bin/sh
# Gathers the result lines of one check's sessions into one verdict.
# usage: verdicts.sh CHECK SESSIONS LOG...
check=$1
expected=$2
shift 2

found=0
failed=0
for log in "$@"; do
    name=$(basename "$(dirname "$log")")/$(basename "$log" .log)
    line=$(grep -E "^(PASS|FAIL|MEASURED) $check[: ]" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "$name: no result, the session failed:"
        tail -3 "$log"
        failed=$((failed + 1))
        continue
    fi
    echo "$name: $line"
    found=$((found + 1))
    case $line in FAIL*) failed=$((failed + 1)) ;; esac
done

if [ "$found" -ne "$expected" ] || [ "$failed" -ne 0 ]; then
    echo "FAIL $check: $failed of $expected sessions failed or gave no result ($found results)"
    exit 1
fi
echo "PASS $check: all $expected sessions within their limits"
