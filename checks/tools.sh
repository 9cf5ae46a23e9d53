#!/usr/bin/env bash
# Tools that the checks call, with their versions
set -u
missing=0
for tool in signoff verilator iverilog vvp yosys openroad sta python3 make; do
    if path=$(command -v "$tool"); then
        echo "$tool: $path"
    else
        echo "missing: $tool"
        missing=1
    fi
done
if ! openroad -python -no_splash -exit /dev/null >/dev/null 2>&1; then
    echo "openroad -python does not start"
    missing=1
fi
exit $missing
