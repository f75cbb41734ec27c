#!/usr/bin/env bash
# ==============================================================================
# reset_x_check.sh : chip outputs known after reset in four-state simulation
# ==============================================================================
# Usage: reset_x_check.sh [--out DIR] [--bench FILE] [--swap RTL_FILE=CASE_FILE]...
# A swap compiles CASE_FILE in place of RTL_FILE, for the bad cases.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL reset_x_check: $*"
  exit 1
}

make_var() {
  printf 'print-%%:\n\t@echo $($*)\n' |
    make -s --no-print-directory -f tools/tools.mk -f flow/kit.mk -f - "print-$1"
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
declare -A swaps=()
build=${BUILD:-build}/checks/xcheck
bench=tests/xcheck/xcheck_tb.sv
while [ $# -gt 0 ]; do
  case $1 in
    --out)   build=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --swap)  swaps[${2%%=*}]=${2#*=}; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

SIM=${SIM:-$(make_var SIM)}
SIM_THREADS=${SIM_THREADS:-$(make_var SIM_THREADS)}
SIM_RUN=${SIM_RUN:-$(make_var SIM_RUN)}
export SIM
rtl_files=$(make_var RTL_FILES)
[ -n "$SIM" ] || fail "no simulator command in tools/tools.mk"
[ -n "$rtl_files" ] || fail "no RTL files in ${DESIGN_JSON:-design.json}"
defines=(+define+FUNCTIONAL)
for define in $(make_var RTL_DEFINES); do
  defines+=("+define+$define")
done
PDK_ROOT=${PDK_ROOT:-$(make_var PDK_ROOT)}
[ -d "$PDK_ROOT" ] || fail "no PDK at '$PDK_ROOT'"
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in $rtl_files; do
  sources+=("${swaps[$file]:-$file}")
  unset "swaps[$file]"
done
[ ${#swaps[@]} -eq 0 ] || fail "no RTL file to swap: ${!swaps[*]}"
sources+=("$bench")

: > "$build/files.f"
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "missing file $file"
  echo "$file" >> "$build/files.f"
done

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# Registers start unknown in the simulator's four-state mode, which is the
# default, so no start value is given.
log=$build/xcheck.log
timeout 1200 $SIM_RUN xcheck_tb 1 "$SIM_THREADS" "${defines[@]}" -f "$build/files.f" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after 1200 s, see $log"

grep -E "^(ERROR|checked)" "$log" | head -12
figure=$(grep -m1 "^FIGURE reset_x_unknown_samples" "$log" | awk '{print $3}')
if [ -z "$figure" ]; then
  tail -5 "$log"
  fail "no figure (exit $status), see $log"
fi
echo "FIGURE reset_x_unknown_samples $figure"
[ "$figure" -eq 0 ] || fail "$figure samples with an unknown output after reset, see $log"

# A bench may also watch registers inside the chip, each with a figure
# named after it, which must then be in the log.
watched=""
for name in $(grep -o -E "FIGURE reset_x_unknown_[a-z_]+" "$bench" | cut -d' ' -f2 | sort -u); do
  [ "$name" != reset_x_unknown_samples ] || continue
  count=$(grep -m1 -E "^FIGURE $name [0-9]+$" "$log" | cut -d' ' -f3)
  [ -n "$count" ] || fail "no figure $name (exit $status), see $log"
  echo "FIGURE $name $count"
  [ "$count" -eq 0 ] || fail "$count samples with ${name#reset_x_unknown_} unknown after the reset release, see $log"
  watched="$watched, ${name#reset_x_unknown_} known from the reset release"
done
if [ $status -ne 0 ] || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
  fail "the bench failed (exit $status), see $log"
fi
echo "PASS reset_x_check: no unknown output from reset to the end of the run$watched"
