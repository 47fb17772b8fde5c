#!/usr/bin/env bash
# Runs the landing checks in five lanes side by side and prints one line of totals.
# Each lane keeps its steps in order, at a pinned thread count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.steps

FUNCTION_THREADS=${FUNCTION_THREADS:-8}
LANE_THREADS=${LANE_THREADS:-2}

# $1 lane, $2 step, then the command. A lane stops at its first failure.
step() {
  lane=$1
  name=$2
  shift 2
  [ -e "build/ci/$lane.stopped" ] && { echo "SKIP $name" >> "build/ci/$lane.steps"; return; }
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - start )) s" >> "build/ci/$lane.steps"
  else
    echo "FAIL $name $(( $(date +%s) - start )) s" >> "build/ci/$lane.steps"
    touch "build/ci/$lane.stopped"
  fi
}
rm -f build/ci/*.stopped

# FUNCTION
function_lane() {
  step function lock     signoff lock
  step function function signoff run signoff/tpf_top.toml --only lock,design,bench,coverage,mutants \
    -j "$FUNCTION_THREADS" --out build/ci/function
}

# SLICE THROUGH GLOBAL PLACEMENT
slice_lane() {
  step slice synth_slice  make synth-slice THREADS="$LANE_THREADS"
  step slice gpl_slice    make gpl-slice FLOW_THREADS="$LANE_THREADS"
  step slice gate_slice   make gate-slice FLOW_THREADS="$LANE_THREADS"
  step slice gate_case    make gate-slice-case FLOW_THREADS="$LANE_THREADS"
  step slice equiv_placed make equiv-slice-placed THREADS="$LANE_THREADS" FLOW_THREADS="$LANE_THREADS"
  step slice equiv_case   make equiv-slice-placed-case THREADS="$LANE_THREADS" FLOW_THREADS="$LANE_THREADS"
  step slice floorplan    make check-floorplan
  step slice early_slice  make early-slice THREADS="$LANE_THREADS" EARLY_SLICE=build/flow/tpf_slice/global_placed.def
  step slice pf_reset       make pf-reset
  step slice walk_budget    make walk-budget
  step slice replay_streams make replay-streams
}

# TOP CONSTRAINTS AND CROSSINGS
# The L and the rectangular top, each under its own configuration, then the crossing
# matrix of both grades on the RTL, one simulation at a time (each keeps two cores busy).
top_lane() {
  step top synth_top      make synth-top THREADS="$LANE_THREADS"
  step top early_top      make early-top THREADS="$LANE_THREADS"
  step top rect_synth_top make OUTLINE=rect synth-top THREADS="$LANE_THREADS"
  step top rect_early_top make OUTLINE=rect early-top THREADS="$LANE_THREADS"
  step top reset_data     make reset-data THREADS="$LANE_THREADS"
  step top reset_split    make reset-split
  step top crossing       make crossing-matrix CROSSING_JOBS=1
  step top grade_crossing make GRADE=1ghz crossing-matrix CROSSING_JOBS=1
  step top held_write     make crossing-held-write CROSSING_JOBS=1
  step top close_ring     make close-ring
}

# 1 GHZ GRADE
# Function of both levels' configurations, then the slice through global placement with
# its gates, and both levels' early sign-off. The mutant checks share the function lane.
grade_function_lane() {
  step grade_function grade_slice_function signoff run signoff/tpf_slice_1ghz.toml --only lock,design,bench \
    -j "$LANE_THREADS" --out build/ci/slice_1ghz_function
  step grade_function grade_top_function  signoff run signoff/tpf_top_1ghz.toml --only lock,design,bench \
    -j "$LANE_THREADS" --out build/ci/top_1ghz_function
  step grade_function mutant_kills make -j "$LANE_THREADS" mutant-kills
  step grade_function directed_cases make directed-cases
  step grade_function grade_directed_cases make GRADE=1ghz directed-cases
}

grade_layout_lane() {
  step grade_layout grade_synth_slice make GRADE=1ghz synth-slice THREADS="$LANE_THREADS"
  step grade_layout grade_gpl_slice   make GRADE=1ghz gpl-slice FLOW_THREADS="$LANE_THREADS"
  step grade_layout grade_gate_slice  make GRADE=1ghz gate-slice FLOW_THREADS="$LANE_THREADS"
  step grade_layout grade_floorplan   make GRADE=1ghz check-floorplan
  step grade_layout grade_early_slice make GRADE=1ghz early-slice THREADS="$LANE_THREADS" \
    EARLY_SLICE=build/1ghz/flow/tpf_slice/global_placed.def
  step grade_layout grade_synth_top   make GRADE=1ghz synth-top THREADS="$LANE_THREADS"
  step grade_layout grade_early_top   make GRADE=1ghz early-top THREADS="$LANE_THREADS"
  step grade_layout grade_reset_data  make GRADE=1ghz reset-data THREADS="$LANE_THREADS"
  step grade_layout grade_close_ring  make GRADE=1ghz close-ring
  step grade_layout grade_pf_reset    make GRADE=1ghz pf-reset
  step grade_layout grade_walk_budget make GRADE=1ghz walk-budget
  step grade_layout grade_replay_streams make GRADE=1ghz replay-streams
}

start=$(date +%s)
function_lane &
slice_lane &
top_lane &
grade_function_lane &
grade_layout_lane &
wait

passed=0
failed=0
failures=""
for lane in function slice top grade_function grade_layout; do
  echo "=== lane $lane"
  while read -r verdict name seconds unit; do
    echo "$verdict $name${seconds:+ in $seconds $unit}"
    case $verdict in
      PASS) passed=$((passed + 1)) ;;
      *)    failed=$((failed + 1)); failures="$failures $name"
            [ -e "build/ci/$name.log" ] && [ "$verdict" = FAIL ] && tail -25 "build/ci/$name.log" ;;
    esac
  done < "build/ci/$lane.steps"
done
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
