#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift through every chain of the routed netlist
# ==============================================================================
# Usage: scan_shift.sh [--netlist FILE] [--out DIR] [--show INSTANCE]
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
show=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --show)    show=$2; shift 2 ;;   # a flop whose bit is followed through its chain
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
show_options=()
[ -z "$show" ] || show_options=(--show "$show")
python3 tests/scan/chain_lengths.py "${show_options[@]}" "$out/traced.v" > "$out/chains.txt" 2>&1
status=$?
cat "$out/chains.txt"
if [ -n "$show" ]; then
  missing=$(grep -m1 -E "^chain_lengths: error: .* (is on no chain|is not in the netlist)$" "$out/chains.txt")
  [ -z "$missing" ] || fail "${missing#chain_lengths: error: }"
fi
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

# Shown flop
# The bench reaches the flop's Q pin by its escaped name, which no plusarg
# can carry, so an include written here names it.
show_args=()
if [ -n "$show" ]; then
  read -r show_chain show_stage < <(awk -v name="$show" '$1 == "show" && $2 == name { print $4, $10 }' "$out/chains.txt")
  [ -n "$show_stage" ] || fail "no chain and stage for $show in $out/chains.txt"
  printf 'wire shown = dut.\\%s .Q;\n' "$show" > "$out/show_flop.svh"
  show_args=(+define+SHOW_FLOP "+incdir+$out" "+show_chain=$show_chain" "+show_stage=$show_stage")
fi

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
timeout 600 $SIM_RUN scan_shift_tb 1 "$SIM_THREADS" +define+FUNCTIONAL -f "$out/files.f" "${lengths[@]}" "${show_args[@]}" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after 600 s, see $log"

grep -E "^(ERROR|checked|SHOW)" "$log" | head -12
figure=$(grep -m1 -E "^FIGURE scan_chain_lengths( -?[0-9]+){4}$" "$log" | cut -d' ' -f3-)
if [ -z "$figure" ]; then
  tail -5 "$log"
  fail "no figure (exit $status), see $log"
fi
echo "FIGURE scan_chain_lengths $figure"
echo "flops per chain ${flops% }"
if [ -n "$show" ]; then
  show_errors=$(grep -m1 -E "^FIGURE scan_show_errors [0-9]+$" "$log" | cut -d' ' -f3)
  [ -n "$show_errors" ] || fail "no result for $show (exit $status), see $log"
  echo "FIGURE scan_show_errors $show_errors"
  [ "$show_errors" -eq 0 ] || fail "$show does not carry its bit at stage $show_stage of chain $show_chain ($show_errors errors), see $log"
fi
if [ "$figure" != "${expected% }" ]; then
  fail "shift lengths $figure against ${expected% }, see $log"
fi
if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" != "BENCH PASS" ]; then
  fail "the bench failed (exit $status), see $log"
fi
shown_text=""
[ -z "$show" ] || shown_text=", $show carries its bit at stage $show_stage of chain $show_chain"
echo "PASS scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode$shown_text"
