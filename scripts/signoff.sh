#!/usr/bin/env bash
# Rebuilds both levels to GDS and release 1.1's ECO on the top, signs off the slice and the
# ECO's top, and runs the project's own checks on their sign-off netlists and parasitics.
# Stops at the first failure. Release 1.0's top is rebuilt as the ECO's start; its own
# sign-off runs by name (signoff run signoff/tpf_top.toml).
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
eco_results=build/flow/tpf_top/results/asap7/tpf_top/eco
slice_signoff=build/signoff/tpf_slice
eco_signoff=build/signoff/tpf_top_eco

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
    grep -hE "^(SIGNOFF|FIGURE|PASS|FAIL|ECO )|^(sram|slvt|channels|utilization)|bad case rejected|as it must" "$LOGS/$name.log" \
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

# TOP, RELEASE 1.0
step synth_top    make "${make_args[@]}" synth-top
step layout_top   make "${make_args[@]}" route-top

# RELEASE 1.1 ECO
step eco_src        make "${make_args[@]}" eco-src
step eco_synth      make "${make_args[@]}" eco-synth
step eco_top        make "${make_args[@]}" eco-top
step eco_netlist    make "${make_args[@]}" eco-netlist
step eco_equiv      make "${make_args[@]}" eco-equiv
step eco_equiv_case make "${make_args[@]}" eco-equiv-case
step signoff_top_eco signoff_level tpf_top_eco

# OWN CHECKS, ON THE SLICE AND THE ECO'S TOP
step scan_shift_slice make "${make_args[@]}" scan-shift-slice SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
step scan_shift_top   make "${make_args[@]}" scan-shift-top SCAN_TOP_NETLIST=$eco_signoff/layout/final.v \
  SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
step bist_netlist     make "${make_args[@]}" bist-netlist BIST_TOP_NETLIST=$eco_signoff/layout/final.v \
  BIST_DESIGN=build/eco/src/designs/tpf_top.json
step reset_xcheck     make "${make_args[@]}" xcheck-eco
step flat_timing      make "${make_args[@]}" flat-timing FLAT_TOP_NETLIST=$eco_signoff/layout/final.v \
  FLAT_TOP_SPEF=$eco_signoff/parasitics/@CORNER@.spef
step targets_slice    make "${make_args[@]}" targets-slice TARGET_SLICE_DB=$slice_results/6_final.odb \
  TARGET_SLICE_SPEF=$slice_signoff/parasitics/SS.spef
step targets_top      make "${make_args[@]}" targets-top TARGET_TOP_DB=$eco_results/6_final.odb \
  TARGET_TOP_SPEF=$eco_signoff/parasitics/SS.spef
step feed_points      make "${make_args[@]}" feed-points-top FEED_DEF=$eco_results/6_final.def
step drop_outside_column make "${make_args[@]}" drop-report-top DROP_IR=$eco_signoff/ir

finish
echo "make signoff passed: SIGNOFF PASS tpf_slice, SIGNOFF PASS tpf_top_eco, own checks pass"
