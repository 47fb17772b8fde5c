#!/usr/bin/env bash
# Rebuilds and signs off each speed grade side by side, each at its pinned thread counts,
# and runs the project's own checks on the grade's sign-off netlists and parasitics. A
# grade stops at its first failure, never the other grade. GRADES picks the grades.
# The 850 MHz grade is tpf_slice and tpf_top, the 1 GHz grade tpf_slice_1ghz and
# tpf_top_1ghz, and rect the rectangular top tpf_top_rect on the 850 MHz grade's slice.
set -uo pipefail
cd "$(dirname "$0")/.."

GRADES=${GRADES:-850 1ghz rect}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
THREADS=${THREADS:-4}
RESUME_FROM=${RESUME_FROM:-}
LOGS=build/make_signoff
mkdir -p "$LOGS"
rm -f "$LOGS"/*.steps "$LOGS"/*.verdict

# PINNED THREADS
# Layouts repeat exactly only at a fixed thread count: 8 for the 850 MHz grade, 6 for
# the 1 GHz grade and 4 for the rectangular top. Sign-off takes 5, 5 and 4, so that the
# three levels' sign-offs fit the machine's 15 cores together (a thread count that the
# layouts do not depend on).
declare -A FLOW_THREADS=([850]=8 [1ghz]=6 [rect]=4)
declare -A SIGNOFF_THREADS=([850]=5 [1ghz]=5 [rect]=4)

# CORES
# The grades run side by side, and a step starts only when its threads fit beside those
# of the steps running: synthesis and the own checks take THREADS, the layout steps the
# grade's flow threads, sign-off its sign-off threads, and a wait none. A step larger
# than the machine runs alone. The gate only delays a step; its thread count never changes.
CORES=${CORES:-$(nproc)}
echo 0 > "$LOGS/cores"
step_threads() {
  case $2 in
    layout_*) echo "${FLOW_THREADS[$1]}" ;;
    signoff_*) echo "${SIGNOFF_THREADS[$1]}" ;;
    slice_views|slice_signoff) echo 0 ;;
    port_transcripts) echo 6 ;;  # the simulator jobs of the port transcripts
    crossing_*|held_write_transfer) echo 4 ;;  # two simulations, each keeping two cores busy
    *) echo "$THREADS" ;;
  esac
}
# $1 threads to take (negative to give back); fails while they do not fit.
cores() {
  (
    flock 9
    used=$(cat "$LOGS/cores")
    if (( $1 > 0 && used > 0 && used + $1 > CORES )); then exit 1; fi
    echo $(( used + $1 )) > "$LOGS/cores"
  ) 9> "$LOGS/cores.lock"
}

# Pending rows of a level (NAME:...) and own checks (CHECK@OUTLINE-GRADE, without a
# colon), so that a row of one outline and grade never excuses another's failure.
declare -A TAGS=([850]=L-850 [1ghz]=L-1ghz [rect]=rect-850)
pending_rows() {
  grep -v '^\s*#' signoff/pending 2>/dev/null | awk 'NF {print $1}' | grep -E "$1" || true
}

# $1 grade, $2 step, then the command. A failed own check whose name is a pending row
# leaves the grade open; any other failure ends the grade. RESUME_FROM names a step to
# start from on a build whose earlier steps have passed; the verdict then says so.
step() {
  grade=$1
  name=$2
  shift 2
  steps=$LOGS/$grade.steps
  [ -e "$LOGS/$grade.verdict" ] && { echo "SKIP $name" >> "$steps"; return 0; }
  if [ -n "$RESUME_FROM" ] && ! grep -q "^RESUMED" "$steps" 2>/dev/null; then
    if [ "$name" != "$RESUME_FROM" ]; then
      echo "NOT RUN $name (resumed from $RESUME_FROM)" >> "$steps"
      return 0
    fi
    echo "RESUMED at $name" >> "$steps"
  fi
  need=$(step_threads "$grade" "$name")
  until cores "$need"; do sleep 15; done
  start=$(date +%s)
  "$@" > "$LOGS/${grade}_$name.log" 2>&1
  result=$?
  cores "-$need"
  if [ "$result" -eq 0 ]; then
    echo "PASS $name $(( $(date +%s) - start )) s" >> "$steps"
  elif [ -n "$(pending_rows "^$name@${TAGS[$grade]}\$")" ]; then
    echo "OPEN $name $(( $(date +%s) - start )) s (pending)" >> "$steps"
  else
    echo "FAIL $name $(( $(date +%s) - start )) s, log $LOGS/${grade}_$name.log" >> "$steps"
    echo FAIL > "$LOGS/$grade.verdict"
  fi
}

# Sign-off of one level. Without pending rows it runs the flags given, and must pass; with
# them it runs without the release bars and may end open.
signoff_level() {
  level=$1
  threads=$2
  flags=$SIGNOFF_FLAGS
  if [ -n "$(pending_rows "^$level:")" ]; then
    flags=${flags//--release/}
    echo "$level has pending rows; signed off without the release bars"
  fi
  signoff run "signoff/$level.toml" -j "$threads" $flags
  status=$?
  [ "$status" -eq 0 ] && python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print("report", sys.argv[1], "verdict", report["verdict"])
sys.exit(report["verdict"] not in ("PASS", "OPEN"))' "build/signoff/$level/report.json"
}

# ONE GRADE
# Synthesis to GDS and sign-off of each level, the project's own checks on the sign-off
# netlists and parasitics, then the hand-off views and their checks.
grade() {
  local g=$1
  local suffix=${2:-}
  local build=build${suffix:+/${suffix#_}}
  local make_args=(--no-print-directory GRADE="$g" FLOW_THREADS="${FLOW_THREADS[$g]}" THREADS="$THREADS")
  local slice_results=$build/flow/tpf_slice/results/asap7/tpf_slice/base
  local top_results=$build/flow/tpf_top/results/asap7/tpf_top/base
  local slice_signoff=build/signoff/tpf_slice$suffix
  local top_signoff=build/signoff/tpf_top$suffix

  # SLICE
  step $g synth_slice   make "${make_args[@]}" synth-slice
  step $g layout_slice  make "${make_args[@]}" views-slice
  step $g signoff_slice signoff_level tpf_slice$suffix "${SIGNOFF_THREADS[$g]}"

  # TOP
  step $g synth_top   make "${make_args[@]}" synth-top
  step $g layout_top  make "${make_args[@]}" route-top
  step $g signoff_top signoff_level tpf_top$suffix "${SIGNOFF_THREADS[$g]}"

  # OWN CHECKS
  step $g scan_shift_slice make "${make_args[@]}" scan-shift-slice SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g scan_shift_top   make "${make_args[@]}" scan-shift-top SCAN_TOP_NETLIST=$top_signoff/layout/final.v \
    SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g bist_netlist     make "${make_args[@]}" bist-netlist BIST_TOP_NETLIST=$top_signoff/layout/final.v \
    BIST_SLICE_NETLIST=$slice_signoff/layout/final.v BIST_DESIGN=designs/tpf_top$suffix.json
  step $g crossing_netlist make "${make_args[@]}" crossing-matrix-netlist \
    CROSSING_TOP_NETLIST=$top_signoff/layout/final.v CROSSING_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g reset_xcheck     make "${make_args[@]}" xcheck
  step $g port_transcripts make "${make_args[@]}" port-transcripts
  step $g crossing_matrix  make "${make_args[@]}" crossing-matrix CROSSING_JOBS=2
  step $g directed_cases   make "${make_args[@]}" directed-cases
  step $g mutant_kills     make "${make_args[@]}" -j "$THREADS" mutant-kills

  step $g pf_reset         make "${make_args[@]}" pf-reset
  step $g walk_budget      make "${make_args[@]}" walk-budget
  step $g replay_streams   make "${make_args[@]}" replay-streams
  step $g close_ring       make "${make_args[@]}" close-ring
  step $g held_write_transfer make "${make_args[@]}" crossing-held-write CROSSING_JOBS=2
  step $g reset_data       make "${make_args[@]}" reset-data
  step $g reset_split      make "${make_args[@]}" reset-split

  step $g flat_timing      make "${make_args[@]}" flat-timing FLAT_TOP_NETLIST=$top_signoff/layout/final.v \
    FLAT_SLICE_NETLIST=$slice_signoff/layout/final.v FLAT_TOP_SPEF=$top_signoff/parasitics/@CORNER@.spef \
    FLAT_SLICE_SPEF=$slice_signoff/parasitics/@CORNER@.spef
  step $g targets_slice    make "${make_args[@]}" targets-slice TARGET_SLICE_DB=$slice_results/6_final.odb \
    TARGET_SLICE_SPEF=$slice_signoff/parasitics/SS.spef
  step $g targets_top      make "${make_args[@]}" targets-top TARGET_TOP_DB=$top_results/6_final.odb \
    TARGET_TOP_SPEF=$top_signoff/parasitics/SS.spef
  step $g feed_points      make "${make_args[@]}" feed-points-top FEED_DEF=$top_results/6_final.def
  step $g drop_outside_column make "${make_args[@]}" drop-report-top DROP_IR=$top_signoff/ir
  step $g power_target     make "${make_args[@]}" power-target

  # HAND-OFF
  step $g handoff       make "${make_args[@]}" handoff
  step $g handoff_check make "${make_args[@]}" handoff-check
}

# THE 850 MHZ SLICE FOR THE RECTANGLE
# $1 step of the 850 MHz grade. Waits until that step has passed, and fails once it has
# failed or will not run. Without the 850 MHz grade in this run, the slice's views and a
# passed sign-off report of an earlier run must be there.
wait_for_850() {
  local name=$1
  if [[ " $GRADES " != *" 850 "* ]]; then
    case $name in
      layout_slice)  test -f build/flow/tpf_slice/abstract/tpf_slice_fast.lib ;;
      signoff_slice) python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
                       build/signoff/tpf_slice/report.json ;;
    esac
    return
  fi
  while true; do
    if grep -qE "^(PASS|NOT RUN) $name( |$)" "$LOGS/850.steps" 2>/dev/null; then
      echo "850 MHz $name passed"
      return 0
    fi
    if grep -qE "^(FAIL|OPEN|SKIP) $name( |$)" "$LOGS/850.steps" 2>/dev/null || [ -e "$LOGS/850.verdict" ]; then
      echo "850 MHz $name did not pass"
      return 1
    fi
    sleep 20
  done
}

# THE RECTANGULAR TOP
# Its top is laid out once the 850 MHz slice's views are written, and signed off only once
# that slice's sign-off has passed. Checks on the RTL alone are the L's.
rect() {
  local g=rect
  local make_args=(--no-print-directory OUTLINE=rect FLOW_THREADS="${FLOW_THREADS[$g]}" THREADS="$THREADS")
  local top_results=build/rect/flow/tpf_top/results/asap7/tpf_top/base
  local slice_signoff=build/signoff/tpf_slice
  local top_signoff=build/signoff/tpf_top_rect

  step $g slice_views   wait_for_850 layout_slice
  step $g synth_top     make "${make_args[@]}" synth-top
  step $g layout_top    make "${make_args[@]}" route-top
  step $g slice_signoff wait_for_850 signoff_slice
  step $g signoff_top   signoff_level tpf_top_rect "${SIGNOFF_THREADS[$g]}"

  step $g scan_shift_top make "${make_args[@]}" scan-shift-top SCAN_TOP_NETLIST=$top_signoff/layout/final.v \
    SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g bist_netlist   make "${make_args[@]}" bist-netlist BIST_TOP_NETLIST=$top_signoff/layout/final.v \
    BIST_SLICE_NETLIST=$slice_signoff/layout/final.v BIST_DESIGN=designs/tpf_top.json
  step $g reset_data     make "${make_args[@]}" reset-data
  step $g crossing_netlist make "${make_args[@]}" crossing-matrix-netlist \
    CROSSING_TOP_NETLIST=$top_signoff/layout/final.v CROSSING_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g flat_timing    make "${make_args[@]}" flat-timing FLAT_TOP_NETLIST=$top_signoff/layout/final.v \
    FLAT_SLICE_NETLIST=$slice_signoff/layout/final.v FLAT_TOP_SPEF=$top_signoff/parasitics/@CORNER@.spef \
    FLAT_SLICE_SPEF=$slice_signoff/parasitics/@CORNER@.spef
  step $g targets_top    make "${make_args[@]}" targets-top TARGET_TOP_DB=$top_results/6_final.odb \
    TARGET_TOP_SPEF=$top_signoff/parasitics/SS.spef
  step $g feed_points    make "${make_args[@]}" feed-points-top FEED_DEF=$top_results/6_final.def
  step $g drop_outside_column make "${make_args[@]}" drop-report-top DROP_IR=$top_signoff/ir
  step $g power_target   make "${make_args[@]}" power-target

  step $g handoff       make "${make_args[@]}" handoff
  step $g handoff_check make "${make_args[@]}" handoff-check
}

# GRADES SIDE BY SIDE
for grade in $GRADES; do
  case $grade in
    850)  grade 850 & ;;
    1ghz) grade 1ghz _1ghz & ;;
    rect) rect & ;;
    *) echo "unknown grade $grade (850, 1ghz or rect)"; exit 2 ;;
  esac
done
wait

# VERDICTS
# A grade passes when every step passed, and is open when the only misses are pending.
status=0
for grade in $GRADES; do
  echo "=== grade $grade"
  cat "$LOGS/$grade.steps"
  if [ -e "$LOGS/$grade.verdict" ]; then
    verdict=FAIL
    status=1
  elif grep -q "^NOT RUN" "$LOGS/$grade.steps"; then
    verdict="PARTIAL (resumed from $RESUME_FROM)"
  elif grep -q "^OPEN" "$LOGS/$grade.steps" || grep -q "verdict OPEN" "$LOGS/${grade}"_signoff_*.log; then
    verdict=OPEN
  else
    verdict=PASS
  fi
  grep -h "^SIGNOFF" "$LOGS/${grade}"_signoff_*.log 2>/dev/null | sed 's/^/  /'
  echo "GRADE $grade: $verdict"
done
exit $status
