#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift through every chain of the routed netlist
# ==============================================================================
# Usage: scan_shift.sh [--netlist FILE] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

make_var() {
  printf 'print-%%:\n\t@echo $($*)\n' |
    make -s --no-print-directory -f tools/tools.mk -f flow/kit.mk -f - "print-$1"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
build=${BUILD:-build}
netlist=$build/final/cocoon_rts.v
out=$build/checks/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

SIM=${SIM:-$(make_var SIM)}
SIM_THREADS=${SIM_THREADS:-$(make_var SIM_THREADS)}
SIM_RUN=${SIM_RUN:-$(make_var SIM_RUN)}
export SIM
[ -n "$SIM" ] || fail "no simulator command in tools/tools.mk"
[ -n "$SIM_RUN" ] || fail "no simulation recipe in tools/tools.mk"
PDK_ROOT=${PDK_ROOT:-$(make_var PDK_ROOT)}
[ -d "$PDK_ROOT" ] || fail "no PDK at '$PDK_ROOT'"
export PDK_ROOT
[ -r "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$out"

# The flow may rewrite its netlist during the run, so a copy is simulated.
cp "$netlist" "$out/netlist.v" || fail "cannot copy $netlist"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------
# The chain tracer reads kit cells alone, so the bond pads, which carry no
# logic, are left out of its copy.
grep -v -E '^\s*bondpad_\w+\s' "$out/netlist.v" > "$out/traced.v"
python3 tests/scan/chain_lengths.py "$out/traced.v" > "$out/chains.txt" 2>&1
status=$?
cat "$out/chains.txt"
[ $status -eq 0 ] || fail "the chains do not trace, see $out/chains.txt"
flops=$(awk '$1 == "chain" { printf "%s ", $3 }' "$out/chains.txt")
expected=$(awk '$1 == "chain" { printf "%s ", $4 }' "$out/chains.txt")
[ "$(wc -w <<< "$expected")" -eq 4 ] || fail "no length for every chain in $out/chains.txt"
lengths=()
index=0
for length in $expected; do
  lengths+=("+length$index=$length")
  index=$((index + 1))
done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/scan/scan_cells.v
  "$out/netlist.v"
  tests/scan/scan_shift_tb.sv
)
: > "$out/files.f"
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "missing file $file"
  echo "$file" >> "$out/files.f"
done

log=$out/scan_shift.log
timeout 600 $SIM_RUN scan_shift_tb 1 "$SIM_THREADS" +define+FUNCTIONAL -f "$out/files.f" "${lengths[@]}" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after 600 s, see $log"

grep -E "^(ERROR|checked)" "$log" | head -12
figure=$(grep -m1 -E "^FIGURE scan_chain_lengths( -?[0-9]+){4}$" "$log" | cut -d' ' -f3-)
if [ -z "$figure" ]; then
  tail -5 "$log"
  fail "no figure (exit $status), see $log"
fi
echo "FIGURE scan_chain_lengths $figure"
echo "flops per chain ${flops% }"
if [ "$figure" != "${expected% }" ]; then
  fail "shift lengths $figure against ${expected% }, see $log"
fi
if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" != "BENCH PASS" ]; then
  fail "the bench failed (exit $status), see $log"
fi
echo "PASS scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode"
