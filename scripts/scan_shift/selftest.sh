#!/usr/bin/env bash
# usage: scripts/scan_shift/selftest.sh NETLIST WORK_FOLDER
set -uo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
if [[ ! -s $netlist ]]; then
  echo "selftest: FAIL, $netlist is missing"
  exit 1
fi
mkdir -p "$work"
failures=0

# one input that run.sh must reject, with the given line in its output; the verdict goes to
# NAME.verdict, whose first word is ok or wrong, so that cases can run side by side
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$work/$name.log" 2>&1; then
    echo "wrong selftest: $name passed the check" > "$work/$name.verdict"
  elif ! grep -qE "$pattern" "$work/$name.log"; then
    echo "wrong selftest: $name failed without '$pattern', see $work/$name.log" > "$work/$name.verdict"
  else
    echo "ok selftest: $name failed, $(grep -m 1 -E "$pattern" "$work/$name.log"), $((SECONDS - start)) s" > "$work/$name.verdict"
  fi
}

verdicts() {
  local name
  for name in "$@"; do
    if [[ ! -s $work/$name.verdict ]]; then
      echo "selftest: $name gave no verdict"
      failures=$((failures + 1))
      continue
    fi
    cut -d " " -f 2- "$work/$name.verdict"
    if [[ $(cut -d " " -f 1 "$work/$name.verdict") != ok ]]; then
      failures=$((failures + 1))
    fi
  done
}

rm -f "$work"/*.verdict

# control
# the good netlist must pass, or the failures below prove nothing; it runs beside the broken
# chains below, about 2 GB each
(
  start=$SECONDS
  if "$here/run.sh" "$netlist" "$work/control" > "$work/control.log" 2>&1; then
    echo "ok selftest: control passed, $((SECONDS - start)) s" > "$work/control.verdict"
  else
    echo "wrong selftest: control failed, see $work/control.log" > "$work/control.verdict"
  fi
) &

# inputs that cannot be run
expect_failure missing "is missing" "$here/run.sh" "$work/missing.v" "$work/missing"
head -n -20 "$netlist" > "$work/truncated.v"
expect_failure truncated "iverilog could not build" "$here/run.sh" "$work/truncated.v" "$work/truncated"
expect_failure kit "is missing" env FLOW_HOME="$work/no_kit" "$here/run.sh" "$netlist" "$work/kit"
verdicts missing truncated kit

# broken chains
# chain 8 tied low halfway, chain 2 continued from the middle of chain 6, chain 5 with one
# flop left out, which shortens it consistently and so shows only in the flop count, and
# scan_out[0] driven straight from scan_in[0]
python3 "$here/break_chain.py" "$netlist" "$work/constant.v" constant 8 || failures=$((failures + 1))
expect_failure constant "chain 8 on hclk, .* [1-9][0-9]* wrong" "$here/run.sh" "$work/constant.v" "$work/constant" &
python3 "$here/break_chain.py" "$netlist" "$work/cross.v" cross 2 --other 6 || failures=$((failures + 1))
expect_failure cross "chain 2 on clk, .* [1-9][0-9]* wrong" "$here/run.sh" "$work/cross.v" "$work/cross" &
python3 "$here/break_chain.py" "$netlist" "$work/skip.v" skip 5 || failures=$((failures + 1))
expect_failure skip "the chains hold [0-9]+ flops" "$here/run.sh" "$work/skip.v" "$work/skip" &
python3 "$here/break_chain.py" "$netlist" "$work/bypass.v" bypass 0 || failures=$((failures + 1))
expect_failure bypass "chain 0 on clk, no flops" "$here/run.sh" "$work/bypass.v" "$work/bypass" &
wait
verdicts control constant cross skip bypass

if (( failures > 0 )); then
  echo "selftest: FAIL, $failures cases wrong, $SECONDS s"
  exit 1
fi
echo "selftest: PASS, every bad input failed, $SECONDS s"
