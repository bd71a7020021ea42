#!/usr/bin/env bash
# Formal proofs of the register bridge's hold-off mutants
set -euo pipefail
cd "$(dirname "$0")/../.."

top=rtl/halyard_alf.sv
work=${BUILD:-build}/formal/hold_off
sources=$(ls rtl/*.sv | grep -v "^$top\$")
rm -rf "$work"
mkdir -p "$work"

# Write a renamed copy of the top with the given hold_off
copy_top() {
  local target=$1 module=$2 hold_off=$3
  sed -e "s/^module halyard_alf /module $module /" \
      -e "s/\.hold_off\( *\)(reset | clearing)/.hold_off\1($hold_off)/" \
      "$top" > "$target"
  if [[ $(grep -c "^module $module " "$target") -ne 1 || $(grep -cF ".hold_off" "$target") -ne 1 ||
        $(grep -c "\.hold_off *($hold_off)" "$target") -ne 1 ]]; then
    echo "the copy $target of $top did not take its changes"
    exit 1
  fi
}

# Run one task of the proof and give its status
run_task() {
  local case=$1 task=$2 start=$SECONDS status
  (cd "$case" && sby -f hold_off.sby "$task" > "$task.log" 2>&1) || true
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$case/$task.log" | tail -1)
  echo "   $task: ${status:-no status} after $((SECONDS - start)) s" >&2
  grep -h "summary: engine\|failed assertion\|reached cover\|unreached cover" "$case/$task.log" |
    sed "s/^.*summary: */     /" >&2 || true
  echo "${status:-none}"
}

# Prove a mutant against the original, expecting PASS or FAIL, under the reset rules unless told otherwise.
# Where a wire of both halves is named, a cover first has to show it differ, so that a pass is known to have
# reached the mutation.
passed=0
failed=0
check() {
  local name=$1 hold_off=$2 expected=$3 differ=${4:-} rules=${5-reset_rules} case=$work/$1
  echo "== $name: hold_off ($hold_off) against the original, expecting $expected"
  mkdir -p "$case"
  copy_top "$case/original.sv" halyard_alf_original "reset | clearing"
  copy_top "$case/mutant.sv" halyard_alf_mutant "$hold_off"

  if ! FORMAL_SOURCES="$sources" FORMAL_ORIGINAL="$case/original.sv" FORMAL_MUTANT="$case/mutant.sv" \
       FORMAL_RULES=tests/formal/reset_rules.sv FORMAL_MITER="$case/open.il" \
       yosys -q -l "$case/miter.log" -c tests/formal/hold_off_miter.tcl > /dev/null 2>&1; then
    echo "   the miter could not be built, see $case/miter.log"
    failed=$((failed + 1))
    return
  fi
  grep -E "^ +[0-9]+ +(cells|\\\$dff|\\\$aldff)$" "$case/miter.log" | tail -3 | sed "s/^ */   miter: /"
  python3 tests/formal/close_miter.py ${rules:+--rules "$rules"} ${differ:+--differ "$differ"} \
    "$case/open.il" "$case/miter.il" | sed "s/^/   /"
  cp tests/formal/hold_off.sby "$case/"

  if [[ -n "$differ" && $(run_task "$case" cover) != PASS ]]; then
    echo "   the halves never differ in $differ, so a pass would prove nothing"
    failed=$((failed + 1))
    return
  fi
  local status
  status=$(run_task "$case" prove)
  if [[ "$status" == "$expected" ]]; then
    passed=$((passed + 1))
  else
    echo "   $name ended with $status, not $expected, see $case/prove.log"
    failed=$((failed + 1))
  fi
}

# The reset term removed, which leaves the bridge held only while the accumulators are cleared
check reset_term_removed "clearing" PASS access

# The same with resets shorter than the interface allows, which fails: the bridge halves then leave reset
# apart, so that a later request can take the acknowledge of a dropped access
check reset_term_short_resets "clearing" FAIL "" ""

# No hold-off at all, which has to fail and so shows that the proof can
check stuck_at_zero "1'b0" FAIL

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
