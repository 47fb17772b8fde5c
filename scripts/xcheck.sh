#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 3 ] || [ -z "${SIM:-}" ]; then
  echo "usage: SIM=SIMULATOR XCHECK_PLUSARGS='+period_ns=P +hclk_period_ns=P' xcheck.sh WORK_DIR [PATCH] -- SOURCES..."
  exit 1
fi
work=$1
shift
patch_file=""
if [ "$1" != "--" ]; then
  patch_file=$1
  shift
fi
shift
sources=("$@")
timeout_s=${XCHECK_TIMEOUT:-900}

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

[ -n "${XCHECK_PLUSARGS:-}" ] || fail "no clock periods given (XCHECK_PLUSARGS)"

rm -rf "$work"
mkdir -p "$work"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no file $source"
done

# PATCHED COPY
# A bad case patches a copy of the RTL, never rtl/ itself.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  mkdir -p "$work/copy"
  for index in "${!sources[@]}"; do
    source=${sources[$index]}
    case $source in
      rtl/*|*/rtl/*)
        mkdir -p "$work/copy/rtl"
        cp "$source" "$work/copy/rtl/$(basename "$source")"
        sources[$index]=$work/copy/rtl/$(basename "$source")
        ;;
    esac
  done
  patch -p1 -F0 --forward --no-backup-if-mismatch -d "$work/copy" < "$patch_file" \
    || fail "$patch_file does not apply to the RTL"
fi

# GATED REGISTERS
# Listed from the elaborated RTL, patched or not, into an include for the stimulus.
rtl=()
models=()
for source in "${sources[@]}"; do
  case $source in
    *xcheck_tb.sv) ;;
    rtl/*|*/rtl/*) rtl+=("$source") ;;
    *) models+=("$source") ;;
  esac
done
python3 "$(dirname "$0")/gated_registers.py" --rtl "${rtl[@]}" --model "${models[@]}" --clock clk_core --clock hclk \
  --out "$work/gated_registers.svh" > "$work/gated_registers.log" 2>&1
status=$?
cat "$work/gated_registers.log"
[ $status -eq 0 ] || fail "the gated registers could not be listed"

# SIMULATION
timeout "$timeout_s" $SIM "${sources[@]}" "+incdir+$work" --top xcheck_tb $XCHECK_PLUSARGS > "$work/sim.log" 2>&1
status=$?
grep "^XCHECK" "$work/sim.log"
[ $status -eq 124 ] && fail "simulation ran past $timeout_s s"
grep -q "^FIGURE xcheck_unknown_samples" "$work/sim.log" \
  || { tail -15 "$work/sim.log"; fail "simulation ended early (exit $status), log $work/sim.log"; }
grep "^FIGURE" "$work/sim.log"
[ $status -eq 0 ] && grep -q "^XCHECK PASS" "$work/sim.log" \
  || fail "a control output, register read or gated register was unknown after reset (exit $status), log $work/sim.log"
echo "PASS xcheck: no control output, register read or gated register unknown after reset and initialization"
