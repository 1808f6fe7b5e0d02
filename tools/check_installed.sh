#!/bin/bash
# Fails when a tool that the flow calls is not on the path.
status=0
for command in gatesyn laypnr poppy eqcheck signoff openroad verilator; do
    if ! command -v "$command" > /dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
