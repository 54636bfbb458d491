#!/bin/bash
status=0
for command in signoff gatesyn laypnr poppy eqcheck verilator klayout; do
    if ! command -v "$command" > /dev/null; then
        echo "tools: $command is not installed"
        status=1
    fi
done
exit $status
