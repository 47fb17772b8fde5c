#!/usr/bin/env bash
set -uo pipefail
usage="usage: SIM=SIMULATOR SIM_START='OPTIONS' MUTANT_MODELS='CELL MODEL FOLDER' mutant_run.sh WORK_DIR RUN [--patch PATCH] [--checks FILE] [--stimulus FILE TOP] [--bench-patch PATCH] [--own-run] [--second-top FILE MODULE] [+PLUSARG ...]"
if [ $# -lt 2 ] || [ -z "${SIM:-}" ] || [ -z "${MUTANT_MODELS:-}" ]; then
  echo "$usage"
  exit 1
fi
work=$1
run=$2
shift 2
patch_file=""
checks=""
stimulus=""
top=""
bench_patch=""
own_run=""
second_file=""
second_top=""
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --checks) checks=$2; shift 2 ;;
    --stimulus) stimulus=$2; top=$3; shift 3 ;;
    --bench-patch) bench_patch=$2; shift 2 ;;
    --own-run) own_run=1; shift ;;
    --second-top) second_file=$2; second_top=$3; shift 3 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
design=${MUTANT_DESIGN:-designs/tpf_top.json}
timeout_s=${MUTANT_TIMEOUT:-300}

fail() {
  echo "FAIL mutant_run $run: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -f "$design" ] || fail "no design description $design"

# RUN FROM THE DESIGN DESCRIPTION
# The run's plusargs as the bench list gives them, and both clock periods. A stimulus of
# its own replaces the bench and its run list, and a run that a bench patch adds, or one of
# the project's own outside sign-off's list (--own-run), is named by its test alone.
read_design() {
  python3 - "$design" "$run" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
run, what = sys.argv[2], sys.argv[3]
if what == "files":
    print("\n".join(design["files"]))
elif what == "bench":
    print("\n".join(design["bench"]["files"]))
elif what == "top":
    print(design["bench"]["top"])
elif what == "plusargs":
    runs = [words for words in design["bench"]["plusargs"] if words.split()[0] == f"+test={run}"]
    if len(runs) != 1:
        sys.exit(f"{len(runs)} runs named {run}")
    print(runs[0])
else:
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    print(" ".join(f"+{name}={periods[port]}" for name, port in [("period_ns", "clk_core"), ("hclk_period_ns", "hclk")]
                   if port in periods))
EOF
}
mapfile -t rtl < <(read_design files) || fail "no RTL files in $design"
clock_words=$(read_design clocks) || fail "no clock periods in $design"
if [ -n "$stimulus" ]; then
  bench=("$stimulus")
  run_words=""
else
  mapfile -t bench < <(read_design bench) || fail "no bench files in $design"
  top=$(read_design top) || fail "no bench top in $design"
  if [ -n "$bench_patch" ] || [ -n "$own_run" ]; then
    run_words=+test=$run
  else
    run_words=$(read_design plusargs) || fail "no run $run in $design"
  fi
fi

# PATCHED COPY
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  mkdir -p "$work/copy/rtl"
  for index in "${!rtl[@]}"; do
    cp "${rtl[$index]}" "$work/copy/rtl/" || fail "no file ${rtl[$index]}"
    rtl[$index]=$work/copy/rtl/$(basename "${rtl[$index]}")
  done
  patch -p1 -F0 --forward --no-backup-if-mismatch -d "$work/copy" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "$patch_file does not apply to the RTL"; }
fi

if [ -n "$bench_patch" ]; then
  [ -f "$bench_patch" ] || fail "no patch $bench_patch"
  mkdir -p "$work/copy/tb"
  for index in "${!bench[@]}"; do
    cp "${bench[$index]}" "$work/copy/tb/" || fail "no file ${bench[$index]}"
    bench[$index]=$work/copy/tb/$(basename "${bench[$index]}")
  done
  patch -p1 -F0 --forward --no-backup-if-mismatch -d "$work/copy" < "$bench_patch" > "$work/bench_patch.log" 2>&1 \
    || { cat "$work/bench_patch.log"; fail "$bench_patch does not apply to the bench"; }
fi

# FILE LIST
sequential=("$MUTANT_MODELS"/asap7sc7p5t_SEQ_RVT_*.v)
[ -f "${sequential[0]}" ] || fail "no sequential cell models in $MUTANT_MODELS"
echo '`timescale 1ns/1ps' > "$work/timescale.v"
{
  echo "$work/timescale.v"
  printf '%s\n' "${sequential[@]}" tb/sram/fakeram7_2048x39.v tb/sram/fakeram7_256x34.v tb/sram/fakeram_256x64.v
  printf '%s\n' "${rtl[@]}" "${bench[@]}"
  [ -n "$checks" ] && echo "$checks"
  [ -n "$second_file" ] && echo "$second_file"
} > "$work/files.f"
while read -r source; do
  [ -f "$source" ] || fail "no file $source"
done < "$work/files.f"

# SIMULATION
# shellcheck disable=SC2086
timeout "$timeout_s" $SIM -f "$work/files.f" --top "$top" ${second_top:+--top "$second_top"} $run_words $clock_words ${SIM_START:-} "${plusargs[@]}" \
  > "$work/sim.log" 2>&1
status=$?
# Failures first, so that a long list of summaries never hides them.
grep -E "^(ERROR|FAIL)" "$work/sim.log" | head -40
grep -E "^CHECK" "$work/sim.log" | head -40
[ $status -eq 124 ] && fail "simulation ran past $timeout_s s, log $work/sim.log"
grep -q "^FAIL" "$work/sim.log" && fail "a check failed, log $work/sim.log"
if [ -n "$stimulus" ]; then
  [ $status -eq 0 ] && grep -q "^CHECK " "$work/sim.log" || fail "the stimulus ended early (exit $status), log $work/sim.log"
else
  grep -qE "^[0-9]+ errors, [0-9]+ core cycles" "$work/sim.log" || fail "the bench ended early (exit $status), log $work/sim.log"
  # The checks report after the bench's last line, from their final blocks.
  [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$work/sim.log" && ! grep -q "^BENCH FAIL" "$work/sim.log" \
    || fail "the bench failed (exit $status), log $work/sim.log"
fi

# Every check must have reported, and in BIST every engine must have marched.
if [ -n "$checks" ]; then
  for kind in "march" "slice BIST done" "coarse lookups" "trained counter" "gates in traffic" "close way"; do
    grep -q "^CHECK $kind " "$work/sim.log" || fail "the $kind check did not report, log $work/sim.log"
  done
  if [ "$run" = bist ] && grep -q "^CHECK march .*: 0 marches" "$work/sim.log"; then
    fail "an engine did not march, log $work/sim.log"
  fi
fi
echo "PASS mutant_run $run$([ -n "$patch_file" ] && echo " with $patch_file")$([ -n "$checks" ] && echo ", checks passed")"
