#!/bin/bash
# continuous integration steps; each step's log is kept under build/ci
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
start=$SECONDS

# threads, 15 at most at any time
flow_threads=8
check_threads=4
signoff_threads=4
simulation_threads=3

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local begin=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "passed $((SECONDS - begin))" > "build/ci/$name.result"
        echo "ci: $name passed ($((SECONDS - begin)) s)"
    else
        echo "FAILED $((SECONDS - begin))" > "build/ci/$name.result"
        echo "ci: $name FAILED ($((SECONDS - begin)) s)"
    fi
}

# a sign-off run passes when its verdict is PASS or PARTIAL, never FAIL, OPEN or ERROR
signoff_partial() {
    signoff run "$@"
    local code=$?
    local verdict
    verdict=$(grep -h "^SIGNOFF " "$log" | tail -n 1)
    echo "verdict: $verdict"
    [ $code -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL"* ]]
}

# a step on the placed database fails unrun when this run did not place
on_placed() {
    if grep -q "^passed" build/ci/place.result 2>/dev/null; then
        "$@"
    else
        echo "not run: the place step failed"
        return 1
    fi
}

step model make model-test

# the bench reads tests/cases, so they are regenerated before the other steps start
step cases bash -c 'make cases > /dev/null && git diff --exit-code --stat -- tests/cases'

# sign-off lane
step function signoff_partial signoff/tmr.toml --only lock,design,bench,coverage,mutants -j $signoff_threads \
    --out build/signoff/ci-function &
signoff_lane=$!

# simulation lane
{
    step latency make latency TB_THREADS=$simulation_threads
    step latency-selftest make latency-selftest TB_THREADS=$simulation_threads
    step fourstate make fourstate
    step fourstate-selftest make fourstate-selftest
    step sram-clock make sram-clock
    step sram-clock-selftest make sram-clock-selftest
    step eco-copy make eco-copy
    step eco-function make eco-function
} &
simulation_lane=$!

# flow lane, then two lanes on the placed database; -o keeps each step from remaking the stage
# stamps that the others read. The floorplan check is followed by the spares as placed and the
# first metal-only change's needs from the groups in reach, beside the floorplan check's self-test.
step place make place FLOW_THREADS=$flow_threads
{
    step place-check on_placed make -o build/flow/4_place.odb place-check FLOW_THREADS=$check_threads
    step spares on_placed make -o build/flow/4_place.odb check-spares SPARES_REQUIRED="3_spares 4_place"
    step spares-selftest on_placed make -o build/flow/4_place.odb check-spares-selftest
    step spare-reach on_placed make -o build/flow/4_place.odb check-spare-reach
    step spare-reach-selftest on_placed make -o build/flow/4_place.odb check-spare-reach-selftest
} &
check_lane=$!
step place-check-selftest on_placed make -o build/flow/4_place.odb place-check-selftest FLOW_THREADS=$check_threads &
selftest_lane=$!

# the early run takes the sign-off lane's threads once the function step is done
wait $signoff_lane
step early on_placed signoff_partial signoff/tmr.toml --early build/flow/4_place.odb -j $signoff_threads \
    --out build/signoff/ci-early
wait $simulation_lane $check_lane $selftest_lane

# verdict
passed=0
failed=0
for name in model cases function latency latency-selftest fourstate fourstate-selftest sram-clock \
    sram-clock-selftest eco-copy eco-function place place-check place-check-selftest spares spares-selftest \
    spare-reach spare-reach-selftest early; do
    if grep -q "^passed" "build/ci/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED, last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" 2>&1
    fi
done
echo "ci: wall time $((SECONDS - start)) s"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
