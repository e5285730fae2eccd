#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# MODEL
step model /usr/bin/python3 model/make_cases.py --check

# LEF COMPARISON
# The check that holds the built LEF to release 1.0's (make lef-compare) passes on the committed LEF against
# itself and fails on it with one pin moved. It reads no git history here.
step lef-same /usr/bin/python3 scripts/lef_compare.py views/usbl.lef --reference views/usbl.lef
step lef-moved-pin bash -c '! /usr/bin/python3 scripts/lef_compare.py views/usbl.lef --reference views/usbl.lef --moved-pin'

# FUNCTION
step function make function

# OWN MUTANTS
# Mutants of chosen lines, which the command's draw over the whole design seldom lands on, run apart.
step own-mutants make own-mutants

# CHAIN GATE PROOF
# The chain's decode and insertion gates held open are proved equal to the RTL. The same proof must find an
# output counterexample on the decode gate a cycle late, so a crash does not pass for a failure.
step chain-gate-proof make chain-gate-proof
step chain-gate-late bash -c 'out=$(make chain-gate-proof CHAIN_GATE_MUTANT=decode_gate_late 2>&1); echo "$out"; \
  grep -q "^FAILED decode_gate_late: counterexample" <<< "$out"'

# FLOW THROUGH GLOBAL PLACEMENT
step place make global-place
step early make early
step floorplan make check-floorplan

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
