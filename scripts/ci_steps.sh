#!/usr/bin/env bash
set -u
passed=0
failed=0

run_step() {
    local name="$1"
    shift
    echo "ci: $name"
    if "$@"; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED"
        failed=$((failed + 1))
    fi
}

# function checks first, because the flow takes longest
run_step function-checks make bench
run_step flow-through-placement make ci-flow

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
