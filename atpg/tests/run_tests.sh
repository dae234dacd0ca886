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

# Check that the figures line of a log holds every NAME=VALUE given; print each difference
check_figures() {
  local log=$1 pair line bad=0
  shift
  line=$(grep "^ATPG figures:" "$log")
  if [ -z "$line" ]; then
    echo "  no figures line in $log"
    return 1
  fi
  for pair in "$@"; do
    if ! grep -qE " $pair( |\$)" <<< "$line"; then
      echo "  expected $pair, got $(grep -oE " ${pair%%=*}=[^ ]*" <<< "$line" || echo nothing)"
      bad=1
    fi
  done
  return $bad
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
if [ "$status" != 0 ]; then
  echo "  exit status $status, expected 0"
  tail -n 5 "$out/small.log"
  ok=1
fi
compare_classes "$here/small_expected.txt" "$out/small/faults.txt" || ok=1
report $ok "every fault of small.v in its expected class"

# Coverage figures: 37 collapsed faults, 33 detected, 2 redundant, none tied
check_figures "$out/small.log" faults=37 detected=33 capture=17 flush=16 redundant=2 undetected=2 tied=0 \
  test_coverage=94.29 fault_coverage=89.19 fault_coverage_untied=89.19 fault_coverage_bound=94.59
report $? "coverage figures of small.v"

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

# Ties and the memories' BIST port selection: every fault of macro.v in its expected class
macro_options=(--liberty "$here/macro.lib" --credit "$here/macro.credit" --credit-reasons "$here/macro_faults.txt")
echo "atpg-test: generating for macro.v"
run_engine macro "$here/macro.v" "${macro_options[@]}"
ok=0
if [ "$status" != 0 ]; then
  echo "  exit status $status, expected 0"
  tail -n 5 "$out/macro.log"
  ok=1
fi
compare_classes "$here/macro_expected.txt" "$out/macro/faults.txt" || ok=1
report $ok "every fault of macro.v in its expected class"

# Coverage of macro.v: 52 collapsed faults, 23 detected (4 by the credit), 10 tied, 4 redundant
# Fault coverage is 23 of 52, test coverage 23 of 38, and tied and redundant bound fault coverage at 38 of 52.
check_figures "$out/macro.log" faults=52 detected=23 bist=4 redundant=4 tied=10 \
  test_coverage=60.53 fault_coverage=44.23 test_coverage_no_credit=50.00 fault_coverage_no_credit=36.54 \
  fault_coverage_untied=54.76 fault_coverage_bound=73.08 \
  tied_reset=3 tied_bist_port=5 tied_macro_pin=2 tied_spare=0 tied_other=0
report $? "coverage figures of macro.v, with the tied faults in the list"

# An uncredited macro fault carries the memory test's reason
ok=0
grep -q "^u_ram/A_DLY 0 macro [0-9]* - A_DLY selects the read timing$" "$out/macro/faults.txt" || ok=1
report $ok "the memory test's reason of an uncredited macro fault"

# Causes of the tied faults: clear pins through a buffer, spare cells and a constant register
echo "atpg-test: generating for tied.v"
run_engine tied "$here/tied.v"
ok=0
[ "$status" = 0 ] || { echo "  exit status $status, expected 0"; tail -n 5 "$out/tied.log"; ok=1; }
check_figures "$out/tied.log" faults=45 tied=10 redundant=10 fault_coverage_bound=55.56 \
  tied_reset=3 tied_bist_port=0 tied_macro_pin=0 tied_spare=6 tied_other=1 || ok=1
grep -qE "^tied: clear pins of flip-flops without a reset \(RESET_B\) +3 +2 +5$" "$out/tied/atpg_report.txt" || {
  echo "  the report's cause table does not give 3 clear pin groups, 2 at their own pins"; ok=1; }
report $ok "causes of the tied faults of tied.v"

# The comparison must fail where a change in the netlist moves a fault out of its class
moved() {
  local name=$1 edit=$2 difference=$3
  echo "atpg-test: generating for $name, whose classes must differ"
  sed "$edit" "$here/macro.v" > "$out/$name.v"
  run_engine "$name" "$out/$name.v" "${macro_options[@]}"
  if compare_classes "$here/macro_expected.txt" "$out/$name/faults.txt" > "$out/$name.diff"; then
    report 1 "$name differs from macro.v"
  elif grep -qF "$difference" "$out/$name.diff"; then
    grep -F "$difference" "$out/$name.diff"
    report 0 "$name differs from macro.v"
  else
    cat "$out/$name.diff"
    report 1 "$name differs from macro.v"
  fi
}
moved free_enable 's/\.A_BIST_EN(enable_low)/.A_BIST_EN(e)/' "u_ram/A_BIST_DIN 1: expected redundant, got macro"
moved free_reset 's/\(u_flop0 (.CLK(clk), .RESET_B(\)reset_high/\1rst_n/' "u_flop0/RESET_B 1: expected tied, got capture"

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
cp "$here/macro.v" "$out/unknown_reason.v"
sed 's/ u_ram A_DLY 0 / u_rom A_DLY 0 /' "$here/macro_faults.txt" > "$out/unknown_reason.txt"
bad_input unknown_reason "no instance u_rom" --liberty "$here/macro.lib" --credit-reasons "$out/unknown_reason.txt"

echo "atpg-test: $passed passed, $failed failed"
[ "$failed" = 0 ]
