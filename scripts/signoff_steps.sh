#!/bin/bash
# the whole sign-off: every result rebuilt to GDS and the hand-off views, the sign-off command
# on the routed design in both modes, and the project's own checks; each step's log is kept
# under build/signoff-steps
set -u
cd "$(dirname "$0")/.."
logs=build/signoff-steps
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log"
    fi
}

# the sign-off command's verdict is printed whatever it is; only PASS passes this step
verdict() {
    signoff run signoff/tmr.toml -j "${SIGNOFF_CORES:-8}" --record
    local code=$?
    local line
    line=$(grep -h "^SIGNOFF " "$logs/command.log" | tail -n 1)
    echo "verdict: ${line:-none printed}, exit $code"
    [[ "$line" == "SIGNOFF PASS"* ]]
}

# the layout and views come first: a failure here leaves nothing for the rest to judge
step build make views
step command verdict
grep -h "^verdict:" "$logs/command.log"

step final-check make final-check
step final-check-selftest make place-check-selftest
step clocks make check-clocks
step engine-loops make check-engine-loops
step slvt make check-slvt
step backend-checks-selftest make backend-checks-selftest
step scan-shift make scan-shift
step latency make latency
step latency-selftest make latency-selftest
step fourstate make fourstate
step fourstate-selftest make fourstate-selftest

echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
