#!/usr/bin/env bash
# Builds the layout from the checkout, runs the sign-off command and the project's own checks, and ends with
# the command's verdict and the count of own checks. A failing own check counts as open when signoff/pending
# lists its key.
set -u
cd "$(dirname "$0")/.."

FINAL=build/flow/results/ihp-sg13g2/usbl/eco/6_final.odb
passed=0
open=0
failed=0
summary=()

listed() {
  grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

check() {
  local key=$1
  shift
  echo "=== $key: $*"
  if "$@"; then
    passed=$((passed + 1))
    summary+=("PASS  $key")
  elif listed "$key"; then
    open=$((open + 1))
    summary+=("OPEN  $key (listed in signoff/pending)")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $key")
  fi
}

# LAYOUT AND VIEWS
# The views are built before the command, whose rebuilt check compares them with the committed ones.
if ! make final || ! make eco || ! make views; then
  echo "the flow did not reach the final layout and its views"
  exit 1
fi

# SIGN-OFF COMMAND
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
signoff run signoff/usbl.toml "${release[@]}" --out build/signoff/usbl | tee build/signoff_usbl.txt
verdict=$(tail -1 build/signoff_usbl.txt)
case "$verdict" in
  "SIGNOFF PASS"*) command_passed=1 ;;
  *) command_passed=0 ;;
esac

# OWN CHECKS
check scan_flush make scan-flush NETLIST=$FINAL
check reset_xcheck make reset-xcheck NETLIST=$FINAL
check clock_tree make clock-tree
check abutment make abutment
check pair make pair
check seam make seam
check west_edge make west-edge
check decap make decap
check lef_compare make lef-compare

# RESULT
# Only the sign-off command prints a SIGNOFF verdict. The last line gives it with the own checks' count.
own=$((passed + failed + open))
printf '%s\n' "${summary[@]}"
echo "make signoff: the command ended in '${verdict}'; own checks: $passed of $own passed, $failed failed, $open open"
if [ "$command_passed" = 1 ] && [ "$failed" -eq 0 ] && [ "$open" -eq 0 ]; then
  exit 0
fi
exit 1
