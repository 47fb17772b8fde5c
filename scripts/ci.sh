#!/usr/bin/env bash
# Runs each landing check in turn and prints one line of totals.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $(( $(date +%s) - start )) s; last lines:"
    tail -25 "build/ci/$name.log"
  fi
}

# FUNCTION
step lock        signoff lock
step function    signoff run signoff/tpf_top.toml --only lock,design,bench,mutants --out build/ci/function

# SLICE THROUGH GLOBAL PLACEMENT
step synth_slice make synth-slice
step gpl_slice   make gpl-slice
step gate_slice  make gate-slice
step gate_case   make gate-slice-case
step equiv_placed make equiv-slice-placed
step equiv_case  make equiv-slice-placed-case
step floorplan   make check-floorplan

# CONSTRAINTS OF EVERY LEVEL
step synth_top   make synth-top
step early_slice make early-slice EARLY_SLICE=build/flow/tpf_slice/global_placed.def
step early_top   make early-top

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
