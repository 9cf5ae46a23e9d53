#!/usr/bin/env bash
# Runs a built bench once per test from the project root
#   bench.sh BINARY LOG_DIR PERIOD_NS TEST...
#   bench.sh --expect-fail PATTERN BINARY LOG_DIR PERIOD_NS TEST...
# With --expect-fail a run passes only when the bench fails and its first
# failure line matches PATTERN (an extended regular expression).
set -u

expect=""
if [ "${1:-}" = "--expect-fail" ]; then
    expect=$2
    shift 2
fi
binary=$1
log_dir=$2
period=$3
shift 3
mkdir -p "$log_dir"

failed=0
for test in "$@"; do
    log=$log_dir/$test.log
    started=$SECONDS
    "$binary" +test="$test" +period_ns="$period" > "$log" 2>&1
    status=$?
    first_failure=$(grep -m 1 '^BENCH FAIL' "$log")
    took=$((SECONDS - started))

    if [ -z "$expect" ]; then
        if [ $status -eq 0 ] && [ -z "$first_failure" ] && grep -q '^BENCH PASS' "$log"; then
            echo "pass $test ($took s)"
        else
            echo "FAIL $test ($took s), see $log"
            grep '^BENCH FAIL' "$log" | head -n 4
            failed=1
        fi
        continue
    fi

    # A bench that passes, or fails first on something else, shows that the check missed
    if [ -n "$first_failure" ] && grep -Eq -- "$expect" <<< "$first_failure"; then
        echo "pass $test ($took s), failed as expected:"
        echo "  $first_failure"
    else
        echo "FAIL $test ($took s): expected a first failure matching '$expect', see $log"
        if [ -n "$first_failure" ]; then
            echo "  $first_failure"
        else
            tail -n 2 "$log"
        fi
        failed=1
    fi
done
exit $failed
