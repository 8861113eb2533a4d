#!/bin/bash
# the whole sign-off: every result rebuilt to GDS and the hand-off views, the sign-off command
# on the routed design in both modes, and the project's own checks beside it; each step's log
# is kept under build/signoff-steps
set -u
cd "$(dirname "$0")/.."
logs=build/signoff-steps
mkdir -p "$logs"
results="$logs/results.txt"
: > "$results"

# one line for each step in the results file, since the lanes below run in their own shells
tally() {
    local name=$1
    local status=$2
    local seconds=$3
    echo "$name $status $seconds" >> "$results"
    if [ "$status" -eq 0 ]; then
        echo "signoff: $name passed ($seconds s)"
    else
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

# where the final layout comes from: the flow's stages from the RTL (the default), or the release
# archive reopened as it stands (LAYOUT_FROM=archive); see flow/backend.mk
layout_from=${LAYOUT_FROM:-flow}
case $layout_from in
    archive) stages="3_spares 4_place 6_final" ;;
    flow) stages="3_spares 4_place 5_cts 5_route 5_eco 6_final" ;;
    *) echo "signoff: LAYOUT_FROM must be archive or flow, not $layout_from"; exit 2 ;;
esac
export LAYOUT_FROM=$layout_from
echo "signoff: the final layout comes from the $layout_from"

# the layout comes first: a failure here leaves nothing for the rest to judge, and every later
# step would start the layout again. The placed database is built in both cases, for the
# command's synthesis netlist, the floorplan check's starting utilization, the spare groups'
# reference and the floorplan check's self-test.
step build make finish place
if grep -q "^build [^0]" "$results"; then
    echo "signoff: 0 passed, 1 failed (failed: build); nothing else was run"
    exit 1
fi

# the views come before the command, whose rebuilt item compares the committed abstract with the
# one just built
step views make views BACKEND_THREADS=8

# the command runs beside the project's checks, which run in two lanes of at most 4 threads each
start=$SECONDS
verdict &
command=$!

# a release run packs its layout; once the release's archive is committed, a later run is a
# rebuild, which is not the released layout, so only the archive's sums are checked
release_manifest=release/tmr-1.2.sha256
lane_views() {
    step read-views make read-views
    step read-views-selftest make read-views-selftest
    step clocks make check-clocks BACKEND_THREADS=4
    step engine-loops make check-engine-loops BACKEND_THREADS=4
    step slvt make check-slvt
    step latency make latency
    step latency-selftest make latency-selftest
    step fourstate make fourstate
    step fourstate-selftest make fourstate-selftest
    if git ls-files --error-unmatch "$release_manifest" > /dev/null 2>&1; then
        step archive-open make archive-open
        step archive-check-selftest make archive-check-selftest
    else
        step archive make archive
        step archive-check make archive-check
        step archive-check-selftest make archive-check-selftest
    fi
}

lane_layout() {
    step final-check make final-check BACKEND_THREADS=4
    step final-check-selftest make place-check-selftest FLOW_THREADS=4
    step backend-checks-selftest make backend-checks-selftest BACKEND_THREADS=4
    # the ECO's join of cut wires runs only in a build of the flow's stages, on its first part's database
    if [ "$layout_from" = flow ]; then
        step eco-join-selftest make eco-join-selftest
    else
        echo "signoff: eco-join-selftest not run: the layout comes from the archive, so no ECO stage ran and there is no database of its first part"
    fi
    step scan-shift make scan-shift
    step scan-shift-selftest make scan-shift-selftest
    step sram-clock make sram-clock
    step sram-clock-selftest make sram-clock-selftest
    step power make power
    step power-selftest make power-selftest
    step spares make check-spares SPARES_REQUIRED="$stages"
    step spares-selftest make check-spares-selftest
    step spare-reach make check-spare-reach DATABASE=build/flow/6_final.odb
}

lane_views &
views_lane=$!
lane_layout &
layout_lane=$!
wait $views_lane $layout_lane

wait $command
tally command $? $((SECONDS - start))
grep -h "^verdict:" "$logs/command.log"

passed=$(awk '$2 == 0' "$results" | wc -l)
failed=$(awk '$2 != 0' "$results" | wc -l)
failures=$(awk '$2 != 0 {printf " %s", $1}' "$results")
echo "signoff: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
