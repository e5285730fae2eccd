#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

METAL=build/flow/results/ihp-sg13g2/usbl/metal/6_final.odb
passed=0
open=0
failed=0
summary=()

# A failing own check counts as open when signoff/pending lists its key.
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

verdict() {
  local line
  line=$(tail -n 1 "$1" 2>/dev/null)
  echo "${line:-no verdict}"
}

# RELEASE 1.1 LAYOUT AND VIEWS
# The views are built before the command, whose rebuilt check compares them with the committed ones.
if ! make final || ! make eco || ! make views; then
  echo "the flow did not reach release 1.1's final layout and its views"
  exit 1
fi

# RELEASE 1.2 METAL-ONLY CHANGE
# A failure here still lets release 1.1 be signed off, so that its verdict is not hidden behind the change's.
eco_built=1
if ! make patched || ! make patched-synth || ! make metal || ! make views-1-2; then
  echo "the metal-only change did not reach its database and views"
  eco_built=0
fi

# SIGN-OFF COMMAND
# The two runs go side by side with 7 jobs each, on the 15 cores of the machine.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
rm -f build/signoff_usbl.txt build/signoff_usbl_eco.txt
signoff run signoff/usbl.toml -j 7 "${release[@]}" --out build/signoff/usbl 2>&1 | tee build/signoff_usbl.txt &
if [ "$eco_built" = 1 ]; then
  signoff run signoff/usbl_eco.toml -j 7 "${release[@]}" --out build/signoff/usbl_eco 2>&1 \
    | tee build/signoff_usbl_eco.txt &
fi
wait
verdict_1_1=$(verdict build/signoff_usbl.txt)
verdict_1_2="not run, since the metal-only change was not built"
if [ "$eco_built" = 1 ]; then
  verdict_1_2=$(verdict build/signoff_usbl_eco.txt)
fi

# OWN CHECKS ON RELEASE 1.2
# Each check writes beside release 1.1's results, not over them.
eco_views=(VIEWS_ODB=$METAL VIEWS_OUT=build/views_1_2 SPARES_MAP=eco/spares.csv)
if [ "$eco_built" = 1 ]; then
  check scan_flush make scan-flush NETLIST=$METAL CHECKS_WORK=build/checks_1_2
  check reset_xcheck make reset-xcheck NETLIST=$METAL CHECKS_WORK=build/checks_1_2
  check clock_tree make clock-tree "${eco_views[@]}" CLOCK_OUT=build/clock_tree_1_2
  check abutment make abutment "${eco_views[@]}"
  check pair make pair "${eco_views[@]}" PAIR_OUT=build/pair_1_2
  check seam make seam "${eco_views[@]}" SEAM_OUT=build/views_1_2/seam
  check west_edge make west-edge "${eco_views[@]}"
  check decap make decap "${eco_views[@]}"
  check lef_compare make lef-compare "${eco_views[@]}"
fi

# RESULT
# Only the sign-off command prints a SIGNOFF verdict. The last line gives both with the own checks' count.
own=$((passed + failed + open))
if [ "$own" -gt 0 ]; then
  printf '%s\n' "${summary[@]}"
fi
echo "make signoff: release 1.1 ended in '$verdict_1_1', release 1.2 in '$verdict_1_2'," \
  "and $passed of $own own checks on release 1.2 passed ($failed failed, $open open)"
case "$verdict_1_1" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
case "$verdict_1_2" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
