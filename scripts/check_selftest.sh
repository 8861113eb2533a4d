#!/bin/bash
# DATABASE, FLOW_BUILD and PARASITICS are passed on to the checks
set -u

build=${FLOW_BUILD:-build/flow}
export FLOW_BUILD=$build
export DATABASE=${DATABASE:-$build/6_final.odb}
work=${CHECKS:-$build/checks}/selftest
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

passed=()
failed=()

# case name, expected message, then the check's environment and script
expect_failure() {
  local name=$1
  local message=$2
  shift 2
  local log=$work/$name.log
  env CHECKS="$work/$name" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "selftest: $name passed, but it must fail (see $log)"
    failed+=("$name")
  elif ! grep -q -- "$message" "$log"; then
    echo "selftest: $name failed without the message '$message' (see $log)"
    failed+=("$name")
  else
    echo "selftest: $name failed as expected: $(grep -m 1 -- "$message" "$log")"
    passed+=("$name")
  fi
}

clocks="openroad -exit -no_splash -threads $threads scripts/check_clocks.tcl"
loops="openroad -exit -no_splash -threads $threads scripts/check_engine_loops.tcl"
# the exception cases do not depend on the wires, so they take the placement estimate
loops_estimate="env PARASITICS=placement $loops"
slvt="openroad -exit -no_splash -threads 1 scripts/check_slvt.tcl"

# bad inputs
# a clock-path slew limit of 10 ps in both modes, far below the tree's slews
for mode in func shift; do
  cp sdc/tmr_$mode.sdc "$work/slew_$mode.sdc"
  echo "set_max_transition -clock_path 10 [all_clocks]" >> "$work/slew_$mode.sdc"
done

# a multicycle path on the accumulator of engine 0, a case value on the clock gate of engine 2,
# a false path from the stop flag of engine 5 in shift mode, and a core clock of 400 ps
cp sdc/tmr_func.sdc "$work/multicycle.sdc"
echo 'set_multicycle_path 2 -setup -to [get_pins {gen_engine[0].u_cost_engine.accumulator[*/D}]' >> "$work/multicycle.sdc"
cp sdc/tmr_func.sdc "$work/case_analysis.sdc"
echo 'set_case_analysis 0 [get_pins {gen_engine[2].u_cost_engine.u_clock_gate.u_icg/ENA}]' >> "$work/case_analysis.sdc"
cp sdc/tmr_shift.sdc "$work/false_path_shift.sdc"
echo 'set_false_path -from [get_cells {gen_engine[5].u_cost_engine.stop*}]' >> "$work/false_path_shift.sdc"
sed 's/^create_clock -name clk -period 941 /create_clock -name clk -period 400 /' sdc/tmr_func.sdc > "$work/fast_clock.sdc"
if ! grep -q -- "-period 400 " "$work/fast_clock.sdc"; then
  echo "selftest: the core clock line of sdc/tmr_func.sdc was not found"
  exit 1
fi

expect_failure clocks_no_database "is missing" DATABASE="$work/none.odb" $clocks
expect_failure clocks_slew "over the limit of 10 ps" SDC_FUNC="$work/slew_func.sdc" SDC_SHIFT="$work/slew_shift.sdc" $clocks
expect_failure clocks_skew "is over the limit of 10.0 ps" CLOCK_SKEW_LIMIT=10 $clocks
expect_failure clocks_bad_skew_limit "must be in ps" CLOCK_SKEW_LIMIT=sixty $clocks
expect_failure loops_no_database "is missing" DATABASE="$work/none.odb" $loops
expect_failure loops_multicycle "func exception touches the accumulate loop" SDC_FUNC="$work/multicycle.sdc" $loops_estimate
expect_failure loops_case_analysis "engine 2: func exception touches the accumulate loop" SDC_FUNC="$work/case_analysis.sdc" $loops_estimate
expect_failure loops_false_path_shift "engine 5: shift exception touches the terminate loop" SDC_SHIFT="$work/false_path_shift.sdc" $loops_estimate
expect_failure loops_nine_engines "engine 8: no accumulator register" ENGINES=9 $loops_estimate
expect_failure loops_fast_clock "has a slack of -" SDC_FUNC="$work/fast_clock.sdc" $loops
expect_failure slvt_no_database "is missing" DATABASE="$work/none.odb" $slvt
expect_failure slvt_limit "is above 0.0%" SLVT_LIMIT_PCT=0 $slvt
expect_failure slvt_bad_limit "must be a percentage" SLVT_LIMIT_PCT=thirty $slvt

echo "selftest: ${#passed[@]} checks failed as expected, ${#failed[@]} did not${failed[*]:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
