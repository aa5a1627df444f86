#!/bin/bash
# The flow's own tools are installed on the machine; fail early where one is missing.
status=0
for command in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" >/dev/null; then
        echo "required tool $command is not installed"
        status=1
    fi
done
exit $status
