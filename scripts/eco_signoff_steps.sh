#!/bin/bash
# release 1.2.1: the metal-only change built on release 1.2's archived layout, the sign-off command
# on it through its own configuration in the patched copy, and the project's checks beside it;
# each step's log is kept under build/signoff-steps-1.2.1
set -u
cd "$(dirname "$0")/.."

# a calling make passes its own variables on, and they would reach every make below
unset MAKEFLAGS MFLAGS MAKELEVEL FLOW_RTL FLOW_BUILD FLOW_THREADS

# a development run takes make eco-metal-dev's result on the placed database and runs only the
# steps that need no routed layout; it is no release and keeps its logs apart
development=0
case ${1:-} in
    "") ;;
    --development) development=1 ;;
    *) echo "usage: $0 [--development]"; exit 2 ;;
esac

manifest=release/tmr-1.2.sha256
copy=build/eco/project
views=build/views-1.2.1
if [ $development -eq 1 ]; then
    logs=build/eco-release-dev
    layout=build/eco-metal/dev
    threads=2
    label="signoff 1.2.1 development"
else
    logs=build/signoff-steps-1.2.1
    layout=build/eco-metal/release
    threads=4
    label="signoff 1.2.1"
fi
mkdir -p "$logs"
results="$logs/results.txt"
: > "$results"
begin=$SECONDS

# one line for each step in the results file, since the lanes below run in their own shells
tally() {
    local name=$1
    local status=$2
    local seconds=$3
    echo "$name $status $seconds" >> "$results"
    if [ "$status" -eq 0 ]; then
        echo "$label: $name passed ($seconds s)"
    else
        echo "$label: $name FAILED ($seconds s), last lines of $logs/$name.log:"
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

summary() {
    local passed
    local failed
    local failures
    passed=$(awk '$2 == 0' "$results" | wc -l)
    failed=$(awk '$2 != 0' "$results" | wc -l)
    failures=$(awk '$2 != 0 {printf " %s", $1}' "$results")
    echo "$label: wall time $(((SECONDS - begin) / 60)) min"
    echo "$label: $passed passed, $failed failed${failures:+ (failed:$failures)}$*"
    [ "$failed" -eq 0 ]
}

# make on the changed layout
# the flow's rules would rebuild 6_final.odb from the earlier stages in FLOW_BUILD, and the
# metal-only stage's rule from the archive, so the database is taken as it stands
on_layout() {
    make FLOW_BUILD=$layout -o "$layout/6_final.odb" "$@"
}

# make in the patched copy, whose checks read its own RTL and bench
in_copy() {
    (cd "$copy" && make "$@")
}

# an --only run of the command passes on SIGNOFF PARTIAL alone
partial() {
    local output
    output=$(signoff run "$@" 2>&1)
    local code=$?
    echo "$output"
    local line
    line=$(grep -h "^SIGNOFF " <<< "$output" | tail -n 1)
    [ $code -eq 0 ] && [[ "$line" == "SIGNOFF PARTIAL"* ]]
}

# the start
# only release 1.2's archive as committed, whose sums make archive-open and the metal-only stage
# both hold to the manifest
if [ $development -eq 0 ]; then
    problem=""
    if ! git ls-files --error-unmatch "$manifest" > /dev/null 2>&1; then
        problem="release 1.2's archive manifest $manifest is not in the repository"
    elif ! git diff --quiet HEAD -- "$manifest"; then
        problem="$manifest differs from its committed version"
    fi
    if [ -n "$problem" ]; then
        echo "$label: $problem, so nothing was run; release 1.2.1 starts only from release 1.2's archived layout" \
            | tee "$logs/manifest.log"
        echo "manifest 1 0" >> "$results"
        summary
        exit 1
    fi
    step archive-open make archive-open
    if grep -q "^archive-open 0" "$results"; then
        step metal make eco-metal METAL_THREADS=8
    fi
else
    echo "$label: DEVELOPMENT RUN on $layout, no release"
    step metal make eco-metal-dev METAL_THREADS=2
fi

# a failed start leaves nothing to judge
if ! grep -q "^metal 0" "$results"; then
    summary "; nothing else was run"
    exit 1
fi

# patched copy and netlist beside the hand-off views
lane_copy() {
    step eco-copy make eco-copy
    step eco-synth make eco-synth
}
if [ $development -eq 0 ]; then
    lane_copy &
    copy_lane=$!
    step views on_layout views VIEWS=$views BACKEND_THREADS=8
    wait $copy_lane
else
    lane_copy
fi

# the checks of the patched RTL, run in the copy
lane_copy_checks() {
    step latency in_copy latency TB_THREADS=$threads
    step latency-selftest in_copy latency-selftest TB_THREADS=$threads
    step fourstate in_copy fourstate
    step fourstate-selftest in_copy fourstate-selftest
    step sram-clock in_copy sram-clock
    step sram-clock-selftest in_copy sram-clock-selftest
}

if [ $development -eq 1 ]; then
    lane_copy_checks
    summary "; not run in a development run: views, lef, read-views, command, record, clocks, engine-loops, slvt, metal-timing, eco-mutants, lock, floorplan-1.2, final-check, spares, scan-shift, power"
    exit
fi

# the command in the patched copy
# its [vars] name the changed layout and the opened archive two levels up. The figures are recorded
# under the configuration's own name, tmr-eco, in the copy's runs/signoff.csv, and copied back below.
verdict() {
    (cd "$copy" && signoff run signoff/tmr-eco.toml -j "${SIGNOFF_CORES:-6}" --record \
        --out ../../signoff/release-1.2.1) > "$logs/command.log" 2>&1
    local code=$?
    local line
    line=$(grep -h "^SIGNOFF " "$logs/command.log" | tail -n 1)
    echo "verdict: ${line:-none printed}, exit $code" >> "$logs/command.log"
    [[ "$line" == "SIGNOFF PASS"* ]]
}

start=$SECONDS
verdict &
command=$!

# the project's checks, in two lanes of at most 4 threads each
lane_timing() {
    step lef cmp release/tmr.lef "$views/tmr.lef"
    step read-views make read-views VIEWS=$views FLOW_BUILD=$layout
    step clocks on_layout check-clocks BACKEND_THREADS=$threads
    step engine-loops on_layout check-engine-loops BACKEND_THREADS=$threads
    step slvt on_layout check-slvt
    step metal-timing make -o "$layout/6_final.odb" eco-metal-timing METAL_THREADS=$threads
    lane_copy_checks
    step eco-mutants make -o build/eco/project.done eco-mutants
    step lock partial signoff/tmr.toml --only lock -j 1 --out build/signoff/release-1.2.1-lock
}

# the floorplan check takes the starting utilization from release 1.2's floorplan database, which
# the archive does not hold, so the flow builds it again (synthesis and floorplan, deterministic)
lane_layout() {
    step floorplan-1.2 make floorplan FLOW_THREADS=$threads
    step final-check env SPARES_USED=$layout/metal_used.txt FLOORPLAN=build/flow/2_floorplan.odb \
        make FLOW_BUILD=$layout -o "$layout/6_final.odb" final-check BACKEND_THREADS=$threads
    step spares env SPARES_USED=$layout/metal_used.txt SPARES_REFERENCE=build/archive/release.odb \
        make check-spares FLOW_BUILD=$layout SPARES_REQUIRED=6_final
    step scan-shift on_layout scan-shift
    step power on_layout power POWER_THREADS=$threads
}

lane_timing &
timing_lane=$!
lane_layout &
layout_lane=$!
wait $timing_lane $layout_lane

wait $command
tally command $? $((SECONDS - start))
grep -h "^verdict:" "$logs/command.log"

# the recorded rows
# the copy's runs/signoff.csv is a copy, so the rows of tmr-eco go back to the project's, which
# keeps its other rows; $logs/signoff-tmr-eco.csv keeps them too
record_rows() {
    local written=$copy/runs/signoff.csv
    local rows=$logs/signoff-tmr-eco.csv
    [ -s "$written" ] || { echo "no $written"; return 1; }
    [ "$(head -n 1 "$written")" = "$(head -n 1 runs/signoff.csv)" ] || { echo "$written has another header"; return 1; }
    awk -F, 'NR == 1 || $1 == "tmr-eco"' "$written" > "$rows"
    [ "$(wc -l < "$rows")" -gt 1 ] || { echo "$written holds no row of tmr-eco"; return 1; }
    { awk -F, 'NR == 1 || $1 != "tmr-eco"' runs/signoff.csv; tail -n +2 "$rows"; } > runs/signoff.csv.part \
        && mv runs/signoff.csv.part runs/signoff.csv || return 1
    echo "$(($(wc -l < "$rows") - 1)) rows of tmr-eco from $written written to runs/signoff.csv and kept in $rows:"
    cat "$rows"
}
step record record_rows

summary
