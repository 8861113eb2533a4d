#!/bin/bash
# continuous integration steps; each step's log is kept under build/ci
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# a sign-off run passes when its verdict is PASS or PARTIAL, never FAIL, OPEN or ERROR
signoff_partial() {
    signoff run "$@"
    local code=$?
    local verdict
    verdict=$(grep -h "^SIGNOFF " "build/ci/$current.log" | tail -n 1)
    echo "verdict: $verdict"
    [ $code -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL"* ]]
}

current=model
step model make model-test

current=cases
step cases bash -c 'make cases > /dev/null && git diff --exit-code --stat -- tests/cases'

current=function
step function signoff_partial signoff/tmr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

current=latency
step latency make latency

current=latency-selftest
step latency-selftest make latency-selftest

current=fourstate
step fourstate make fourstate

current=fourstate-selftest
step fourstate-selftest make fourstate-selftest

current=place
step place make place

current=place-check
step place-check make place-check

current=place-check-selftest
step place-check-selftest make place-check-selftest

current=early
step early signoff_partial signoff/tmr.toml --early build/flow/4_place.odb --out build/signoff/ci-early

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
