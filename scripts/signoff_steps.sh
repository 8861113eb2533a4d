#!/bin/bash
# the whole sign-off: every result rebuilt to GDS and the hand-off views, the sign-off command
# on the routed design in both modes, and the project's own checks beside it; each step's log
# is kept under build/signoff-steps
set -u
cd "$(dirname "$0")/.."
logs=build/signoff-steps
mkdir -p "$logs"
passed=0
failed=0
failures=""

tally() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name passed ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED ($seconds s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log"
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    tally "$name" $? $((SECONDS - start))
}

# the sign-off command's verdict is printed whatever it is; only PASS passes this step
verdict() {
    signoff run signoff/tmr.toml -j "${SIGNOFF_CORES:-6}" --record > "$logs/command.log" 2>&1
    local code=$?
    local line
    line=$(grep -h "^SIGNOFF " "$logs/command.log" | tail -n 1)
    echo "verdict: ${line:-none printed}, exit $code" >> "$logs/command.log"
    [[ "$line" == "SIGNOFF PASS"* ]]
}

# the layout comes first: a failure here leaves nothing for the rest to judge
step build make finish

# the command runs beside the project's checks, which use at most 4 threads each
start=$SECONDS
verdict &
command=$!

step views make views BACKEND_THREADS=4
step read-views make read-views
step read-views-selftest make read-views-selftest
step final-check make final-check BACKEND_THREADS=4
step final-check-selftest make place-check-selftest FLOW_THREADS=4
step clocks make check-clocks BACKEND_THREADS=4
step engine-loops make check-engine-loops BACKEND_THREADS=4
step slvt make check-slvt
step backend-checks-selftest make backend-checks-selftest BACKEND_THREADS=4
step scan-shift make scan-shift
step scan-shift-selftest make scan-shift-selftest
step latency make latency
step latency-selftest make latency-selftest
step fourstate make fourstate
step fourstate-selftest make fourstate-selftest
step sram-clock make sram-clock
step sram-clock-selftest make sram-clock-selftest
step power make power
step power-selftest make power-selftest

wait $command
tally command $? $((SECONDS - start))
grep -h "^verdict:" "$logs/command.log"

echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
