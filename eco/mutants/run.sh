#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=build/eco/project
work=build/eco/mutants-work
selftest=0
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --project) project=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) patches+=("$1"); shift ;;
  esac
done

# self-test: a mutant that changes nothing and one that does not apply must both fail the check
if [ $selftest -eq 1 ]; then
  mkdir -p "$work"
  log=$work/selftest.log
  "$0" --project "$project" --work "$work/selftest" "$here/selftest/unchanged.patch" "$here/selftest/stale.patch" > "$log" 2>&1
  code=$?
  cat "$log"
  failed=0
  for expected in "FAIL unchanged: survived" "ERROR stale: the patch does not apply" "eco mutants: 0 passed, 2 failed"; do
    if ! grep -q "^$expected" "$log"; then
      echo "eco mutants selftest: no line '$expected'"
      failed=$((failed + 1))
    fi
  done
  if [ $code -eq 0 ]; then
    echo "eco mutants selftest: the check passed on the bad mutants"
    failed=$((failed + 1))
  fi
  if [ $failed -eq 0 ]; then
    echo "eco mutants selftest: pass, the check failed on the unchanged and the stale mutant"
  else
    echo "eco mutants selftest: FAIL"
  fi
  [ $failed -eq 0 ]
  exit
fi

if [ ${#patches[@]} -eq 0 ]; then
  patches=("$here"/*.patch)
fi
if [ ! -e "${patches[0]}" ]; then
  echo "ERROR: no mutant patch in $here"
  exit 1
fi
if [ ! -f "$project/tb/tb.mk" ] || [ ! -f "$project/design.json" ] || [ ! -d "$project/rtl" ]; then
  echo "ERROR: $project is not a patched copy of the project (make eco-copy)"
  exit 1
fi
project=$(cd "$project" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
runs=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$project/design.json") || exit 1

# a copy of the bench's sources, with the mutant applied
prepare() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$project/rtl" "$project/tb" "$1/"
  ln -s "$project/tests" "$1/tests"
}

# the bench built by the project's own recipe, then every run
build() {
  make -s -C "$1" -f tb/tb.mk TB_THREADS=2 build/tb/obj/tmr_tb > "$1/build.txt" 2>&1
}

simulate() {
  timeout 1200 make -s -C "$1" -f tb/tb.mk TB_THREADS=2 sim > "$1/sim.txt" 2>&1
}

# baseline: every run passes with no mutant
prepare "$work/baseline"
if ! build "$work/baseline"; then
  echo "ERROR baseline: the bench does not build, see $work/baseline/build.txt"
  exit 1
fi
simulate "$work/baseline"
code=$?
passes=$(grep -c -E '^[a-z_]+: pass, ' "$work/baseline/sim.txt")
if [ $code -ne 0 ] || [ "$passes" != "$runs" ]; then
  echo "ERROR baseline: $passes of $runs runs pass with no mutant, see $work/baseline/sim.txt"
  exit 1
fi
echo "baseline: $passes of $runs runs pass with no mutant"

passed=0
failed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  dir=$work/$name
  prepare "$dir"
  if ! patch -s -p1 --fuzz=0 -d "$dir" < "$patch" > "$dir/patch.txt" 2>&1; then
    echo "ERROR $name: the patch does not apply to $project"
    failed=$((failed + 1))
    continue
  fi
  if ! build "$dir"; then
    echo "ERROR $name: the bench does not build, see $dir/build.txt"
    failed=$((failed + 1))
    continue
  fi
  simulate "$dir"
  code=$?
  caught=$(grep -m 1 -E '^[a-z_]+: FAIL' "$dir/sim.txt")
  if [ $code -eq 124 ]; then
    echo "pass $name: caught, the runs did not finish within 1200 s"
    passed=$((passed + 1))
  elif [ $code -ne 0 ] && [ -n "$caught" ]; then
    echo "pass $name: caught, $caught"
    passed=$((passed + 1))
  elif [ $code -eq 0 ] && [ "$(grep -c -E '^[a-z_]+: pass, ' "$dir/sim.txt")" = "$runs" ]; then
    echo "FAIL $name: survived, all $runs runs passed"
    failed=$((failed + 1))
  else
    echo "ERROR $name: no verdict from the runs, see $dir/sim.txt"
    failed=$((failed + 1))
  fi
done

echo "eco mutants: $passed passed, $failed failed"
[ $failed -eq 0 ]
