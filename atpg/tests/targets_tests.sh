#!/bin/bash
# Tests of the coverage target judgement
set -u
if [ $# != 4 ]; then
  echo "usage: targets_tests.sh OUTPUT_DIR MISSES TEST_TARGET FAULT_TARGET" >&2
  exit 2
fi
out=$1
misses=$2
test_target=$3
fault_target=$4
here=$(cd "$(dirname "$0")" && pwd)
judge="$here/../targets.py"
figures="$here/targets"
passed=0
failed=0
mkdir -p "$out"

# Judge one figures file; expect the exit status and a line of the output
case_of() {
  local name=$1 config=$2 report=$3 listing=$4 status=$5 wanted=$6 got
  python3 "$judge" --config "$config" --report "$report" --misses "$listing" \
    --test-target "$test_target" --fault-target "$fault_target" > "$out/$name.log" 2>&1
  got=$?
  sed 's/^/  /' "$out/$name.log"
  if [ "$got" = "$status" ] && grep -qF "$wanted" "$out/$name.log"; then
    echo "atpg-targets-test: $name: PASS"
    passed=$((passed + 1))
  else
    echo "  exit status $got, expected $status with '$wanted'"
    echo "atpg-targets-test: $name: FAIL"
    failed=$((failed + 1))
  fi
}

# Both configurations pass on the listed fault-coverage miss
for config in main l4; do
  echo "atpg-targets-test: the $config figures against $misses"
  case_of "listed_$config" $config "$figures/$config.txt" "$misses" 0 "target $fault_target%: listed miss"
done

# Test coverage under its target always fails
echo "atpg-targets-test: test coverage at 97.90%, which must fail"
case_of test_low main "$figures/test_low.txt" "$misses" 1 "test coverage 97.90%, target $test_target%: FAIL, a test coverage miss cannot be listed"

# The fault-coverage miss fails where the listing leaves it out
echo "atpg-targets-test: a listing without the mainline, which must fail"
grep -v '^main ' "$misses" > "$out/without_main.txt"
case_of not_listed main "$figures/main.txt" "$out/without_main.txt" 1 "does not list for main (listed for l4 only)"
echo "atpg-targets-test: no listing at all, which must fail"
case_of no_listing main "$figures/main.txt" "$out/absent.txt" 1 "does not list for main"

# A listing whose bound is not the run's is out of date
echo "atpg-targets-test: a listing with another bound, which must fail"
awk '$1 == "main" {$4 = "94.00"} {print}' "$misses" > "$out/other_bound.txt"
case_of other_bound main "$figures/main.txt" "$out/other_bound.txt" 1 "the listing gives a bound of 94.00%"

# A figures line by release 1.5's definitions has no class counts to check
echo "atpg-targets-test: release 1.5's figures line, which must fail"
case_of release15 main "$figures/release15.txt" "$misses" 1 "the figures line has no capture"

echo "atpg-targets-test: $passed passed, $failed failed"
[ "$failed" = 0 ]
