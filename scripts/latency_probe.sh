#!/usr/bin/env bash
# ==============================================================================
# latency_probe.sh : capture read to transmit pads latency in simulation
# ==============================================================================
# Usage: latency_probe.sh [--out DIR] [--swap RTL_FILE=CASE_FILE]...
# A swap compiles CASE_FILE in place of RTL_FILE, for the bad cases.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL latency_probe: $*"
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
build=${BUILD:-build}/checks/latency
while [ $# -gt 0 ]; do
  case $1 in
    --out)  build=$2; shift 2 ;;
    --swap) swaps[${2%%=*}]=${2#*=}; shift 2 ;;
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
sources+=(tests/latency/latency_tb.sv)

: > "$build/files.f"
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "missing file $file"
  echo "$file" >> "$build/files.f"
done

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
log=$build/latency.log
period=$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"][0])' \
  "${DESIGN_JSON:-design.json}") || fail "no core clock period in ${DESIGN_JSON:-design.json}"
echo "core clock period $period ns"
timeout 1200 $SIM_RUN latency_tb 1 "$SIM_THREADS" "${defines[@]}" -f "$build/files.f" +period_ns="$period" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after 1200 s, see $log"

grep -E "^(ERROR|engines|impulse|from)" "$log" | head -20
figure=$(grep -m1 "^FIGURE capture_to_tx_cycles" "$log" | awk '{print $3}')
if [ -z "$figure" ]; then
  tail -5 "$log"
  fail "no figure (exit $status), see $log"
fi
echo "FIGURE capture_to_tx_cycles $figure"
[ "$figure" -le 40 ] || fail "capture_to_tx_cycles $figure > 40, see $log"
if [ $status -ne 0 ] || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
  fail "capture_to_tx_cycles $figure, but the bench failed (exit $status), see $log"
fi
echo "PASS latency_probe: capture_to_tx_cycles $figure, limit 40"
