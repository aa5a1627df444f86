#!/bin/sh
# Runs a check on a bad input and passes only if the check fails with its own FAIL line.
# usage: expect_failure.sh NAME CHECK LOG COMMAND...
name=$1
check=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

if "$@" > "$log" 2>&1; then
    echo "NOT CAUGHT $name: the check passed on its bad input, see $log"
    exit 1
fi
line=$(grep -E "^(.*: )?FAIL $check[: ]" "$log" | tail -1)
if [ -z "$line" ]; then
    echo "NOT CAUGHT $name: the check stopped without its FAIL line, see $log"
    tail -3 "$log"
    exit 1
fi
echo "caught $name: $line"
