#!/bin/bash
# The team's tools come with the machine, not from a package
status=0
for tool in gatesyn laypnr eqcheck poppy; do
    if ! command -v $tool > /dev/null; then
        echo "tools: $tool is not installed"
        status=1
    fi
done
exit $status
