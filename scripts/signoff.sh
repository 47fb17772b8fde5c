#!/usr/bin/env bash
# Rebuilds both levels to GDS, signs each off, and runs the project's own checks on the
# sign-off netlists and parasitics. Stops at the first failure.
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_THREADS=${SIGNOFF_THREADS:-8}
FLOW_THREADS=${FLOW_THREADS:-8}
THREADS=${THREADS:-4}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
LOGS=build/make_signoff
mkdir -p "$LOGS"
verdicts=()

make_args=(--no-print-directory FLOW_THREADS="$FLOW_THREADS" THREADS="$THREADS")
slice_results=build/flow/tpf_slice/results/asap7/tpf_slice/base
top_results=build/flow/tpf_top/results/asap7/tpf_top/base
slice_signoff=build/signoff/tpf_slice
top_signoff=build/signoff/tpf_top

finish() {
  echo "=== summary"
  for line in "${verdicts[@]}"; do
    echo "$line"
  done
}

step() {
  name=$1
  shift
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    seconds=$(( $(date +%s) - start ))
    echo "--- $name passed in $seconds s"
    grep -hE "^(SIGNOFF|FIGURE|PASS|FAIL)|^(sram|slvt|channels|utilization)|bad case rejected" "$LOGS/$name.log" \
      | cut -c1-200 | tail -40
    verdicts+=("PASS $name ($seconds s)")
  else
    seconds=$(( $(date +%s) - start ))
    echo "--- $name FAILED in $seconds s, log $LOGS/$name.log; last lines:"
    tail -30 "$LOGS/$name.log"
    verdicts+=("FAIL $name ($seconds s)")
    finish
    echo "make signoff stopped at $name"
    exit 1
  fi
}

# The verdict line must be the run's last, and a pass.
signoff_level() {
  level=$1
  signoff run "signoff/$level.toml" -j "$SIGNOFF_THREADS" $SIGNOFF_FLAGS
  status=$?
  [ "$status" -eq 0 ] && python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print("report", sys.argv[1], "verdict", report["verdict"])
sys.exit(report["verdict"] != "PASS")' "build/signoff/$level/report.json"
}

# SLICE
step synth_slice  make "${make_args[@]}" synth-slice
step layout_slice make "${make_args[@]}" views-slice
step signoff_slice signoff_level tpf_slice

# TOP
step synth_top    make "${make_args[@]}" synth-top
step layout_top   make "${make_args[@]}" route-top
step signoff_top  signoff_level tpf_top

# OWN CHECKS
step scan_shift_slice make "${make_args[@]}" scan-shift-slice SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
step scan_shift_top   make "${make_args[@]}" scan-shift-top SCAN_TOP_NETLIST=$top_signoff/layout/final.v \
  SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
step bist_netlist     make "${make_args[@]}" bist-netlist
step reset_xcheck     make "${make_args[@]}" xcheck
step flat_timing      make "${make_args[@]}" flat-timing
step targets_slice    make "${make_args[@]}" targets-slice TARGET_SLICE_DB=$slice_results/6_final.odb \
  TARGET_SLICE_SPEF=$slice_signoff/parasitics/SS.spef
step targets_top      make "${make_args[@]}" targets-top TARGET_TOP_DB=$top_results/6_final.odb \
  TARGET_TOP_SPEF=$top_signoff/parasitics/SS.spef
step feed_points      make "${make_args[@]}" feed-points-top
step drop_outside_column make "${make_args[@]}" drop-report-top

finish
echo "make signoff passed: SIGNOFF PASS tpf_slice, SIGNOFF PASS tpf_top, own checks pass"
