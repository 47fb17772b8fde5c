#!/usr/bin/env bash
# Rebuilds and signs off each speed grade side by side, each at its pinned thread counts,
# and runs the project's own checks on the grade's sign-off netlists and parasitics. A
# grade stops at its first failure, never the other grade. GRADES picks the grades.
#
# The 850 MHz grade is release 1.1: the slice, release 1.0's top as the ECO's start, and
# the ECO's top (tpf_top_eco). Its builds must equal release 1.1's, which
# runs/release_1v1.sha1 records. The 1 GHz grade is tpf_slice_1ghz and tpf_top_1ghz.
set -uo pipefail
cd "$(dirname "$0")/.."

GRADES=${GRADES:-850 1ghz}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
THREADS=${THREADS:-4}
LOGS=build/make_signoff
mkdir -p "$LOGS"
rm -f "$LOGS"/*.steps "$LOGS"/*.verdict

# PINNED THREADS
# Layouts repeat exactly only at a fixed thread count: 8 for the 850 MHz grade, as
# released, and 6 for the 1 GHz grade.
declare -A FLOW_THREADS=([850]=8 [1ghz]=6)
declare -A SIGNOFF_THREADS=([850]=6 [1ghz]=6)

# Pending rows of a level (NAME:...) and own checks (a key without a colon).
pending_rows() {
  grep -v '^\s*#' signoff/pending 2>/dev/null | awk 'NF {print $1}' | grep -E "$1" || true
}

# $1 grade, $2 step, then the command. A failed own check whose name is a pending row
# leaves the grade open; any other failure ends the grade.
step() {
  grade=$1
  name=$2
  shift 2
  steps=$LOGS/$grade.steps
  [ -e "$LOGS/$grade.verdict" ] && { echo "SKIP $name" >> "$steps"; return 0; }
  start=$(date +%s)
  if "$@" > "$LOGS/${grade}_$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - start )) s" >> "$steps"
  elif [ -n "$(pending_rows "^$name\$")" ]; then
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

# RELEASE 1.1 UNCHANGED
# SHA-1 of the slice's DEF, GDS (dates zeroed), LEF and Liberty, 1.0's and the ECO's top
# DEFs, and each mode's SDC as sign-off reads it, against release 1.1's build.
release_unchanged() {
  make --no-print-directory release-1v1-check
}

grade_850() {
  local g=850
  local make_args=(--no-print-directory GRADE=850 FLOW_THREADS="${FLOW_THREADS[$g]}" THREADS="$THREADS")
  local slice_results=build/flow/tpf_slice/results/asap7/tpf_slice/base
  local eco_results=build/flow/tpf_top/results/asap7/tpf_top/eco
  local slice_signoff=build/signoff/tpf_slice
  local eco_signoff=build/signoff/tpf_top_eco

  # SLICE
  step $g synth_slice   make "${make_args[@]}" synth-slice
  step $g layout_slice  make "${make_args[@]}" views-slice
  step $g signoff_slice signoff_level tpf_slice "${SIGNOFF_THREADS[$g]}"

  # TOP, RELEASE 1.0
  step $g synth_top  make "${make_args[@]}" synth-top
  step $g layout_top make "${make_args[@]}" route-top

  # RELEASE 1.1 ECO
  step $g eco_src         make "${make_args[@]}" eco-src
  step $g eco_synth       make "${make_args[@]}" eco-synth
  step $g eco_top         make "${make_args[@]}" eco-top
  step $g eco_netlist     make "${make_args[@]}" eco-netlist
  step $g eco_equiv       make "${make_args[@]}" eco-equiv
  step $g eco_equiv_case  make "${make_args[@]}" eco-equiv-case
  step $g signoff_top_eco signoff_level tpf_top_eco "${SIGNOFF_THREADS[$g]}"
  step $g release_1v1_unchanged release_unchanged

  # OWN CHECKS, ON THE SLICE AND THE ECO'S TOP
  step $g scan_shift_slice make "${make_args[@]}" scan-shift-slice SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g scan_shift_top   make "${make_args[@]}" scan-shift-top SCAN_TOP_NETLIST=$eco_signoff/layout/final.v \
    SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g bist_netlist     make "${make_args[@]}" bist-netlist BIST_TOP_NETLIST=$eco_signoff/layout/final.v \
    BIST_DESIGN=build/eco/src/designs/tpf_top.json
  step $g reset_xcheck     make "${make_args[@]}" xcheck-eco
  step $g flat_timing      make "${make_args[@]}" flat-timing FLAT_TOP_NETLIST=$eco_signoff/layout/final.v \
    FLAT_TOP_SPEF=$eco_signoff/parasitics/@CORNER@.spef
  step $g targets_slice    make "${make_args[@]}" targets-slice TARGET_SLICE_DB=$slice_results/6_final.odb \
    TARGET_SLICE_SPEF=$slice_signoff/parasitics/SS.spef
  step $g targets_top      make "${make_args[@]}" targets-top TARGET_TOP_DB=$eco_results/6_final.odb \
    TARGET_TOP_SPEF=$eco_signoff/parasitics/SS.spef
  step $g feed_points      make "${make_args[@]}" feed-points-top FEED_DEF=$eco_results/6_final.def
  step $g drop_outside_column make "${make_args[@]}" drop-report-top DROP_IR=$eco_signoff/ir
}

grade_1ghz() {
  local g=1ghz
  local make_args=(--no-print-directory GRADE=1ghz FLOW_THREADS="${FLOW_THREADS[$g]}" THREADS="$THREADS")
  local slice_results=build/1ghz/flow/tpf_slice/results/asap7/tpf_slice/base
  local top_results=build/1ghz/flow/tpf_top/results/asap7/tpf_top/base
  local slice_signoff=build/signoff/tpf_slice_1ghz
  local top_signoff=build/signoff/tpf_top_1ghz

  # SLICE
  step $g eco_src       make "${make_args[@]}" eco-src
  step $g synth_slice   make "${make_args[@]}" synth-slice
  step $g layout_slice  make "${make_args[@]}" views-slice
  step $g signoff_slice signoff_level tpf_slice_1ghz "${SIGNOFF_THREADS[$g]}"

  # TOP
  step $g synth_top   make "${make_args[@]}" synth-top
  step $g layout_top  make "${make_args[@]}" route-top
  step $g signoff_top signoff_level tpf_top_1ghz "${SIGNOFF_THREADS[$g]}"

  # OWN CHECKS
  step $g scan_shift_slice make "${make_args[@]}" scan-shift-slice SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g scan_shift_top   make "${make_args[@]}" scan-shift-top SCAN_TOP_NETLIST=$top_signoff/layout/final.v \
    SCAN_SLICE_NETLIST=$slice_signoff/layout/final.v
  step $g bist_netlist     make "${make_args[@]}" bist-netlist BIST_TOP_NETLIST=$top_signoff/layout/final.v \
    BIST_SLICE_NETLIST=$slice_signoff/layout/final.v BIST_DESIGN=build/1ghz/eco/src/designs/tpf_top_1ghz.json
  step $g reset_xcheck     make "${make_args[@]}" xcheck-eco
  step $g flat_timing      make "${make_args[@]}" flat-timing FLAT_TOP_NETLIST=$top_signoff/layout/final.v \
    FLAT_SLICE_NETLIST=$slice_signoff/layout/final.v FLAT_TOP_SPEF=$top_signoff/parasitics/@CORNER@.spef \
    FLAT_SLICE_SPEF=$slice_signoff/parasitics/@CORNER@.spef
  step $g targets_slice    make "${make_args[@]}" targets-slice TARGET_SLICE_DB=$slice_results/6_final.odb \
    TARGET_SLICE_SPEF=$slice_signoff/parasitics/SS.spef
  step $g targets_top      make "${make_args[@]}" targets-top TARGET_TOP_DB=$top_results/6_final.odb \
    TARGET_TOP_SPEF=$top_signoff/parasitics/SS.spef
  step $g feed_points      make "${make_args[@]}" feed-points-top FEED_DEF=$top_results/6_final.def
  step $g drop_outside_column make "${make_args[@]}" drop-report-top DROP_IR=$top_signoff/ir
}

# GRADES SIDE BY SIDE
for grade in $GRADES; do
  case $grade in
    850|1ghz) "grade_$grade" & ;;
    *) echo "unknown grade $grade (850 or 1ghz)"; exit 2 ;;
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
  elif grep -q "^OPEN" "$LOGS/$grade.steps" || grep -q "verdict OPEN" "$LOGS/${grade}"_signoff_*.log; then
    verdict=OPEN
  else
    verdict=PASS
  fi
  grep -h "^SIGNOFF" "$LOGS/${grade}"_signoff_*.log 2>/dev/null | sed 's/^/  /'
  echo "GRADE $grade: $verdict"
done
exit $status
