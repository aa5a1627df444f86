#!/bin/bash
# Run each CI step as a make target, go on after a failure, and end with the count.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
done
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
