#!/bin/bash
# Tests of the test generator on hand-written netlists
set -u
if [ $# != 3 ]; then
  echo "usage: run_tests.sh ENGINE OUTPUT_DIR CELL_LIBERTY" >&2
  exit 2
fi
engine=$1
out=$2
liberty=$3
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0
mkdir -p "$out"

report() {
  if [ "$1" = 0 ]; then
    echo "atpg-test: $2: PASS"
    passed=$((passed + 1))
  else
    echo "atpg-test: $2: FAIL"
    failed=$((failed + 1))
  fi
}

# Compare the classes in a fault list with an expected table; print each difference
compare_classes() {
  awk 'FNR == NR { if ($1 !~ /^#/) { want[$1 " " $2] = $3; count++ } next }
       $1 !~ /^#/ { got[$1 " " $2] = $3 }
       END {
         bad = 0
         for (f in want) if (got[f] != want[f]) { print "  " f ": expected " want[f] ", got " (f in got ? got[f] : "nothing"); bad++ }
         for (f in got) if (!(f in want)) { print "  " f ": not expected"; bad++ }
         if (count == 0) { print "  empty expectation"; bad++ }
         exit bad > 0 }' "$1" "$2"
}

# Run the engine on a netlist, with any further options; the exit status is kept in $status
run_engine() {
  local name=$1 netlist=$2
  shift 2
  "$engine" --liberty "$liberty" --netlist "$netlist" --top small --out "$out/$name" --threads 2 "$@" \
    > "$out/$name.log" 2>&1
  status=$?
}

# The hand-written circuit: every fault in its expected class
echo "atpg-test: generating for small.v"
run_engine small "$here/small.v"
ok=0
if [ "$status" != 3 ]; then
  echo "  exit status $status, expected 3 (coverage below the targets)"
  tail -n 5 "$out/small.log"
  ok=1
fi
compare_classes "$here/small_expected.txt" "$out/small/faults.txt" || ok=1
report $ok "every fault of small.v in its expected class"

# Coverage figures: 37 collapsed faults, 33 detected, 2 redundant
expected="ATPG figures: faults=37 detected=33 redundant=2 test_coverage=94.29 fault_coverage=89.19"
ok=0
grep -q "^$expected " "$out/small.log" || { echo "  expected '$expected'"; grep "^ATPG figures" "$out/small.log"; ok=1; }
grep -q "^Target test coverage >= 98%: 94.29% FAIL" "$out/small.log" || ok=1
report $ok "coverage figures of small.v"

# Patterns: header, chain, and each response worked out from the circuit by hand
echo "atpg-test: checking the patterns of small.v"
awk '
  function fail(text) { print "  line " NR ": " text; bad++ }
  /^#/ { next }
  !header { if ($0 != "format chest-stuck-at 1") fail("bad format line"); header = 1; next }
  $1 == "design" && $2 != "small" { fail("design " $2) }
  $1 == "chain" && $0 != "chain 0 2 scan_in[0] scan_out[0]" { fail($0) }
  $1 == "cell" && !($0 == "cell 0 0 u_flop0" || $0 == "cell 0 1 u_flop1") { fail($0) }
  $1 == "inputs" && $0 != "inputs 5 a b c rst_n s_axi_aresetn" { fail($0) }
  $1 == "outputs" && $0 != "outputs 2 scan_out[0] y" { fail($0) }
  $1 == "patterns" { patterns = $2 }
  $1 == "load" { load = $3 }
  $1 == "pi" { pi = $2 }
  $1 == "po" { po = $2 }
  $1 == "unload" { unload = $3 }
  $1 == "end" {
    seen++
    q0 = substr(load, 1, 1); q1 = substr(load, 2, 1)
    a = substr(pi, 1, 1); b = substr(pi, 2, 1); c = substr(pi, 3, 1); reset = substr(pi, 4, 1) == "0"
    # An asserted reset clears both flops before the compare and the edge
    if (reset) { q0 = 0; q1 = 0 }
    want_po = q1 a
    want_unload = reset ? "00" : ((b != c) ? 1 : 0) ((q0 == 1 && c == 1) ? 0 : 1)
    if (po != want_po) fail("pattern " seen - 1 ": po " po ", expected " want_po)
    if (unload != want_unload) fail("pattern " seen - 1 ": unload " unload ", expected " want_unload)
  }
  END { if (seen != patterns || seen == 0) fail(seen " patterns for " patterns); exit bad > 0 }
' "$out/small/chest.patterns"
report $? "patterns of small.v"

# The list of capture faults for planting: exactly the expected capture faults, each with a pattern
patterns=$(awk '$1 == "patterns" {print $2}' "$out/small/chest.patterns")
awk -v patterns="$patterns" '
  FNR == NR { if ($1 !~ /^#/ && $3 == "capture") { split($1, part, "/"); want[part[1] " " part[2] " " $2] = 1 } next }
  $1 ~ /^#/ { next }
  { key = $1 " " $2 " " $3; if (!(key in want)) { print "  " key ": not an expected capture fault"; bad++ }
    if ($4 !~ /^[0-9]+$/ || $4 >= patterns) { print "  " key ": pattern " $4 " of " patterns; bad++ }
    seen[key] = 1 }
  END { for (k in want) if (!(k in seen)) { print "  " k ": missing"; bad++ }; exit bad > 0 }
' "$here/small_expected.txt" "$out/small/detected.txt"
report $? "detected faults of small.v with their patterns"

# The comparison itself must fail on a wrong expectation
sed 's|^u_and/B 1 redundant|u_and/B 1 capture|' "$here/small_expected.txt" > "$out/wrong_expected.txt"
if compare_classes "$out/wrong_expected.txt" "$out/small/faults.txt" > "$out/wrong_expected.log"; then
  report 1 "a wrong expectation is caught"
else
  cat "$out/wrong_expected.log"
  report 0 "a wrong expectation is caught"
fi

# Bad inputs end with a non-zero exit and a message that names the problem
bad_input() {
  local name=$1 message=$2
  shift 2
  echo "atpg-test: generating for $name, which must fail"
  run_engine "$name" "$out/$name.v" "$@"
  if [ "$status" = 1 ] && grep -q "$message" "$out/$name.log"; then
    sed 's/^/  /' "$out/$name.log" | grep "error"
    report 0 "$name refused"
  else
    echo "  exit status $status, expected 1 with '$message'"
    tail -n 3 "$out/$name.log"
    report 1 "$name refused"
  fi
}
sed 's/sg13g2_xor2_1 u_xor/sg13g2_xor9_1 u_xor/' "$here/small.v" > "$out/unknown_cell.v"
bad_input unknown_cell "unknown cell type sg13g2_xor9_1"
sed 's/^endmodule$//' "$here/small.v" > "$out/no_endmodule.v"
bad_input no_endmodule "missing endmodule"
sed 's/\.SCD(q0)/.SCD(c)/' "$here/small.v" > "$out/broken_chain.v"
bad_input broken_chain "scan chain 0 from u_flop0 reaches 0 scan inputs"
cp "$here/small.v" "$out/missing_macro.v"
echo "u_sram A_ADDR[0] 0 detected" > "$out/missing_macro.credit"
bad_input missing_macro "no instance u_sram" --credit "$out/missing_macro.credit"

echo "atpg-test: $passed passed, $failed failed"
[ "$failed" = 0 ]
