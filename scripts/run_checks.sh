#!/usr/bin/env bash
# ==============================================================================
# run_checks.sh : the project's own checks on what exists
# ==============================================================================
# Usage: run_checks.sh [--layout] [--placed] [--selftest] [--noise REPORT] [--spares]
# SPARES_USED names the list of spare cells that a metal-only change wired
# in, and XCHECK_BENCH a four-state bench in place of the released one.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
checks=$build/checks
reports=$build/reports
signoff_out=${SIGNOFF_OUT:-$build/signoff/cocoon_rts}
placed_odb=$build/detail_place/detail_place.odb
final_odb=$build/final/cocoon_rts.odb
final_spef=$build/final/cocoon_rts.spef
final_netlist=$build/final/cocoon_rts.v
mkdir -p "$checks" "$reports"

need_layout=0
placed=0
selftest=0
noise_report=""
spares=0
while [ $# -gt 0 ]; do
  case $1 in
    --layout)   need_layout=1 ;;   # missing layout files fail
    --placed)   placed=1 ;;        # clock and Gray checks on the placed database too
    --selftest) selftest=1 ;;      # bad cases only, each must fail
    --noise)    noise_report=${2:-}; shift ;;   # the router's crosstalk report of reset nets
    --spares)   spares=1 ;;        # the part places spare cells
    *) echo "FAIL run_checks: unknown option $1"; exit 1 ;;
  esac
  shift
done

# ------------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------------
make_var() {
  printf 'print-%%:\n\t@echo $($*)\n' |
    make -s --no-print-directory -f tools/tools.mk -f flow/kit.mk -f - "print-$1"
}

# A timing script runs in the router through the flow's own recipe, with
# the kit views of flow/kit.mk in its environment. The time limit goes into
# the command, so that it stops the router itself.
pnr_script() {
  local script=$1 log=$2
  rm -f "$log"
  printf '%s\n' 'export TOP TECH_LEF STD_LEF IO_LEF SRAM_LEFS KIT_SETUP_RC' \
    'export STD_LIB_SLOW IO_LIB_SLOW SRAM_LIBS_SLOW STD_LIB_FAST IO_LIB_FAST SRAM_LIBS_FAST' \
    'check:' "	\$(call pnr_run,$script,$log)" |
    make -s --no-print-directory -f tools/tools.mk -f flow/kit.mk -f - check \
      PNR="timeout 1800 $pnr" PNR_THREADS=4 > /dev/null 2>&1
}

# Sign-off's configuration names the layout views and the corners.
toml_value() {
  python3 - "$1" <<'EOF'
import os, sys, tomllib
config = tomllib.load(open("signoff/cocoon_rts.common.toml", "rb"))
if sys.argv[1] == "lef":
    print(" ".join(os.path.expandvars(path) for path in config["platform"]["lef"]))
else:
    print(" ".join(corner["name"] for corner in config["corner"] if corner["role"] == sys.argv[1]))
EOF
}

pnr=$(make_var PNR)

# The clock and Gray scripts time the part's own functional constraints.
export CHECK_SDC=${CHECK_SDC:-$(make_var FLOW_SDC_FILE)}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tech_limits=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
results=()
failed=0

# A failing check whose name stands as a key of its own in signoff/pending is
# an open item and fails nothing. Such a row over a check that passes fails.
pending_keys=$(grep -E -v '^[[:space:]]*(#|$)' signoff/pending 2>/dev/null | awk '$1 !~ /:/ {print $1}')

record() {
  local state=$1 name=$2 text=$3
  if grep -qxF "$name" <<< "$pending_keys"; then
    case $state in
      FAIL) state=OPEN; text="$text (open in signoff/pending)" ;;
      PASS) state=FAIL; text="$text, but signoff/pending still lists it" ;;
    esac
  fi
  results+=("$(printf '%-8s %-26s %s' "$state" "$name" "$text")")
  case $state in
    FAIL) failed=1 ;;
    "NOT RUN") [ $need_layout -eq 0 ] || failed=1 ;;
  esac
}

# The verdict of a check is its last PASS or FAIL line.
verdict() {
  local name=$1 log=$2
  local line
  line=$(grep -E "^(PASS|FAIL) " "$log" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then
    record FAIL "$name" "no verdict (a crash or a time-out), see $log"
  else
    record "${line%% *}" "$name" "${line#* }"
  fi
}

# ------------------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------------------
simulation_checks() {
  local bench_options=()
  [ -z "${XCHECK_BENCH:-}" ] || bench_options=(--bench "$XCHECK_BENCH")
  echo "== reset from an all-X start"
  scripts/reset_x_check.sh "${bench_options[@]}" | tee "$checks/reset_x.txt"
  verdict reset_x_check "$checks/reset_x.txt"

  echo "== capture read to transmit pads"
  scripts/latency_probe.sh | tee "$checks/latency.txt"
  verdict latency_probe "$checks/latency.txt"
}

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------
# timing_checks LABEL CORNER: the clock and Gray scripts on the layout that the
# CHECK_ variables name.
timing_checks() {
  local label=$1 corner=$2
  for script in clock_report gray_skew; do
    local log=$checks/${script}_${label}_$corner.log
    local report=$reports/${script}_$corner.rpt
    [ "$label" = routed ] || report=$reports/${script}_${label}_$corner.rpt
    echo "== $script, $label layout, $corner corner"
    CHECK_CORNER=$corner CHECK_REPORT=$report pnr_script "scripts/$script.tcl" "$log"
    sed -n '/^\(Clock insertion\|Summary,\)/,$p' "$log" 2>/dev/null | grep -v -E '^\[(INFO|WARNING)' > "$log.txt"
    [ -s "$log.txt" ] || grep -E "^FAIL " "$log" > "$log.txt" 2>/dev/null
    cat "$log.txt"
    [ "$script" = gray_skew ] || cp "$log.txt" "$report"
    verdict "$script $label $corner" "$log"
  done
}

placed_checks() {
  if [ ! -r "$placed_odb" ]; then
    record "NOT RUN" "placed timing" "no placed database $placed_odb"
    return
  fi
  for corner in slow fast; do
    CHECK_ODB=$placed_odb timing_checks placed $corner
  done
}

# The routed layout is judged with sign-off's parasitics for each corner, or
# failing those with the flow's one extraction for both corners.
routed_checks() {
  local def=$signoff_out/layout/final.def
  local lefs
  lefs="$(toml_value lef) $(make_var SRAM_LEFS)"
  if [ -r "$def" ]; then
    for corner in slow fast; do
      local spef
      spef=$signoff_out/parasitics/$(toml_value $corner).spef
      if [ ! -r "$spef" ]; then
        record "NOT RUN" "routed timing $corner" "no sign-off parasitics $spef"
        continue
      fi
      CHECK_DEF=$def CHECK_SPEF=$spef CHECK_LEFS=$lefs timing_checks routed $corner
    done
  elif [ -r "$final_odb" ] && [ -r "$final_spef" ] && [ ! "$final_spef" -nt "$final_odb" ]; then
    record "NOT RUN" "routed timing" "$final_spef is older than $final_odb"
  elif [ -r "$final_odb" ] && [ -r "$final_spef" ]; then
    echo "== no sign-off layout, so the flow's final database and its one extraction are used"
    for corner in slow fast; do
      CHECK_ODB=$final_odb CHECK_SPEF=$final_spef timing_checks routed $corner
    done
  else
    record "NOT RUN" "routed timing" "no sign-off layout $def, and no $final_odb with $final_spef"
  fi

  # Nets that sign-off's extraction reads in pieces must be whole in the
  # router's extraction of the same layout.
  if [ -r "$signoff_out/report.json" ]; then
    echo "== nets in pieces in sign-off's extraction"
    python3 scripts/check_split_nets.py --report "$signoff_out/report.json" --spef "$final_spef" | tee "$checks/split_nets.txt"
    verdict split_nets "$checks/split_nets.txt"
  else
    record "NOT RUN" split_nets "no sign-off report $signoff_out/report.json"
  fi

  local currents=("$signoff_out"/ir/*.current.csv)
  if [ ! -r "$def" ] || [ ! -r "${currents[0]}" ]; then
    record "NOT RUN" check_em "no sign-off current files $signoff_out/ir/*.current.csv"
    return
  fi
  echo "== current density of the supply grid"
  local lef_options=()
  for lef in $lefs; do
    lef_options+=(--lef "$lef")
  done
  python3 scripts/check_em.py --def "$def" --tech-lef "$tech_limits" "${lef_options[@]}" "${currents[@]}" |
    tee "$checks/em.txt" "$reports/em.rpt"
  verdict check_em "$checks/em.txt"
}

# The router's report of nets ahead of set and reset pins that switching
# neighbours could flip, made on the layout by make
noise_checks() {
  echo "== reset nets on the router's crosstalk list"
  python3 scripts/check_reset_noise.py "$noise_report" | tee "$checks/reset_noise.txt"
  verdict reset_noise "$checks/reset_noise.txt"
  python3 scripts/check_reset_noise.py --uncoupled "$noise_report" | tee "$checks/reset_noise_uncoupled.txt"
  verdict reset_noise_uncoupled "$checks/reset_noise_uncoupled.txt"
}

scan_checks() {
  if [ ! -r "$final_netlist" ]; then
    record "NOT RUN" scan_shift "no routed netlist $final_netlist"
    return
  fi
  local show_options=()
  if [ -n "${SPARES_USED:-}" ]; then
    local flag
    flag=$(awk '$1 !~ /^#/ && $2 == "flag" { print $1 }' "$SPARES_USED" 2>/dev/null)
    if [ "$(wc -w <<< "$flag")" -ne 1 ]; then
      record FAIL scan_shift "no single cell of role flag in the used spares $SPARES_USED"
      return
    fi
    show_options=(--show "$flag")
  fi
  echo "== scan shift through every chain"
  scripts/scan_shift.sh --netlist "$final_netlist" --out "$checks/scan_shift" "${show_options[@]}" |
    tee "$checks/scan_shift.txt"
  verdict scan_shift "$checks/scan_shift.txt"
}

# Spare cells of the final layout, or of the placed one where no final layout
# exists and none is required
spare_checks() {
  local def=$build/final/cocoon_rts.def netlist=$final_netlist label=spares
  if [ ! -r "$def" ] && [ $need_layout -eq 0 ]; then
    def=$build/detail_place/detail_place.def
    netlist=$build/detail_place/cocoon_rts.v
    label="spares placed"
  fi
  if [ ! -r "$def" ] || [ ! -r "$netlist" ]; then
    record "NOT RUN" "$label" "no layout $def with its netlist $netlist"
    return
  fi
  local used_options=()
  [ -z "${SPARES_USED:-}" ] || used_options=(--used "$SPARES_USED")
  echo "== spare cells"
  python3 scripts/check_spares.py --def "$def" --netlist "$netlist" "${used_options[@]}" | tee "$checks/spares.txt"
  verdict "$label" "$checks/spares.txt"
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# expect_fail NAME PATTERN COMMAND...: the command must exit non-zero and print
# a line that matches PATTERN.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=$checks/selftest/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -E "$pattern" "$log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    record PASS "case $name" "failed as it must: $line"
  else
    record FAIL "case $name" "exit $status, no line matching '$pattern', see $log"
  fi
}

expect_pass() {
  local name=$1
  shift
  local log=$checks/selftest/$name.log
  if "$@" > "$log" 2>&1; then
    record PASS "case $name" "$(grep -E '^PASS ' "$log" | tail -1)"
  else
    record FAIL "case $name" "a good case failed, see $log"
  fi
}

timing_case() {
  local script=$1
  local log=$checks/selftest/${script}_case_run.log
  CHECK_CORNER=slow CHECK_DEF=tests/cases/checks_timing.def CHECK_SDC=tests/cases/checks_timing.sdc \
    CHECK_REPORT=$checks/selftest/${script}_case.rpt pnr_script "scripts/$script.tcl" "$log"
  local status=$?
  cat "$log" 2>/dev/null
  return $status
}

missing_layout() {
  local log=$checks/selftest/missing_layout_run.log
  CHECK_CORNER=slow CHECK_DEF=$build/no_such_layout.def pnr_script scripts/clock_report.tcl "$log"
  local status=$?
  cat "$log" 2>/dev/null
  return $status
}

gray_report_case() {
  python3 scripts/gray_report.py --slow "$1" --fast tests/cases/gray_report_fast.rpt \
    --source "a test case" --out "$checks/selftest/gray_report.rst"
}

em_case() {
  python3 scripts/check_em.py --def tests/cases/checks_em.def --tech-lef "$tech_limits" "$@"
}

# spares_case CASE [NETLIST_CASE]: the DEF and netlist of tests/cases/spares_*
spares_case() {
  python3 scripts/check_spares.py --def "tests/cases/spares_$1.def" --netlist "tests/cases/spares_${2:-$1}.v" --clusters 3
}

# spares_used_case CASE LIST: the layout of tests/cases/spares_used_CASE.* with
# the used list spares_used_LIST.txt
spares_used_case() {
  python3 scripts/check_spares.py --def "tests/cases/spares_used_$1.def" --netlist "tests/cases/spares_used_$1.v" \
    --clusters 3 --used "tests/cases/spares_used_$2.txt"
}

self_test() {
  mkdir -p "$checks/selftest"
  echo "== self-test on the bad cases"
  expect_fail clock_skew "^FAIL clock_report slow: .*CORE_CLK rise" timing_case clock_report
  expect_fail gray_skew "^FAIL gray_skew slow: .*lane0 write pointer skew" timing_case gray_skew
  expect_fail clock_no_layout "^FAIL clock_report: missing file" missing_layout
  expect_pass gray_report_good gray_report_case tests/cases/gray_report_slow.rpt
  expect_fail gray_report_missing_bus "^FAIL gray_report: .* has no lane3 read pointer bus" \
    gray_report_case tests/cases/gray_report_missing_bus.rpt
  expect_fail gray_report_over_skew "^FAIL gray_report: over a limit: lane2 write pointer at slow" \
    gray_report_case tests/cases/gray_report_over_skew.rpt
  expect_pass antenna_clean python3 scripts/antenna_strict.py judge tests/cases/antenna_strict_clean.lyrdb
  expect_fail antenna_marker "^FAIL antenna_strict: 1 markers" \
    python3 scripts/antenna_strict.py judge tests/cases/antenna_strict_marker.lyrdb
  expect_fail antenna_no_rule "^FAIL antenna_strict: .* lacks the rules Ant.b_Metal1" \
    python3 scripts/antenna_strict.py judge tests/cases/antenna_strict_no_rule.lyrdb
  expect_pass topmetal2_wide python3 tests/cases/topmetal2_wide_case.py "$checks/selftest/topmetal2_wide"
  expect_pass em_good em_case tests/cases/checks_em_good/VDD.current.csv
  expect_fail em_over "^FAIL check_em: VDD has 2 items over the limit" em_case tests/cases/checks_em_over/VDD.current.csv
  expect_fail em_stray "^FAIL check_em: VDD has 1 segments on no shape" em_case tests/cases/checks_em_stray/VDD.current.csv
  expect_fail em_header "^FAIL check_em: .*the header is not" em_case tests/cases/checks_em_header/VDD.current.csv
  expect_fail em_missing "^FAIL check_em: missing file" em_case tests/cases/checks_em_missing/VDD.current.csv
  expect_fail reset_never_asserted "^FAIL reset_x_check: [0-9]+ samples with an unknown output" \
    scripts/reset_x_check.sh --out "$checks/selftest/xcheck" --swap rtl/reset_sync.v=tests/cases/checks_xcheck_reset_sync.v
  expect_fail slow_transmit_lane "^FAIL latency_probe: capture_to_tx_cycles [0-9]+ > 40" \
    scripts/latency_probe.sh --out "$checks/selftest/latency" --swap rtl/tx_lane.v=tests/cases/checks_latency_tx_lane.v
  expect_fail no_simulator "^FAIL latency_probe: no figure" \
    env SIM=false scripts/latency_probe.sh --out "$checks/selftest/no_simulator"
  expect_pass reset_noise_clean python3 scripts/check_reset_noise.py tests/cases/reset_noise_clean.rpt
  expect_fail reset_noise_flagged "^FAIL reset_noise: 1 nets ahead of set or reset pins flagged" \
    python3 scripts/check_reset_noise.py tests/cases/reset_noise_flagged.rpt
  expect_fail reset_noise_coupled "^FAIL reset_noise_uncoupled: 1 flagged nets have coupled capacitance" \
    python3 scripts/check_reset_noise.py --uncoupled tests/cases/reset_noise_flagged.rpt
  expect_fail reset_noise_cut_short "^FAIL reset_noise: .* has no end line" \
    python3 scripts/check_reset_noise.py tests/cases/reset_noise_cut_short.rpt
  expect_fail reset_noise_missing "^FAIL reset_noise: missing file" \
    python3 scripts/check_reset_noise.py "$build/no_such_report.rpt"
  expect_fail scan_enable_low "^FAIL scan_shift: shift lengths 2 -1 3 3 against 2 3 3 3" \
    scripts/scan_shift.sh --netlist tests/cases/scan_shift_enable_low.v --out "$checks/selftest/scan_shift"
  expect_fail scan_no_simulator "^FAIL scan_shift: no figure" \
    env SIM=false scripts/scan_shift.sh --netlist tests/cases/scan_shift_enable_low.v --out "$checks/selftest/scan_no_simulator"
  expect_pass scan_chains_spare python3 scripts/check_scan.py tests/cases/scan_chains_spare.v
  expect_fail scan_chains_spare_unnamed "^check_scan: error: 1 scan flops are on no chain, such as u_spare.flop" \
    python3 scripts/check_scan.py tests/cases/scan_chains_spare_unnamed.v
  expect_fail slack_table_missing "^FAIL slack_table: cannot read" \
    python3 scripts/slack_table.py "$build/no_such_signoff" tests/cases/scan_chains_good.v
  expect_pass split_nets_whole python3 scripts/check_split_nets.py --report tests/cases/split_nets_report.json \
    --spef tests/cases/split_nets_whole.spef
  expect_fail split_nets_pieces "^FAIL split_nets: 1 of 1 nets are in pieces in the router's extraction too: tie_lo_0" \
    python3 scripts/check_split_nets.py --report tests/cases/split_nets_report.json --spef tests/cases/split_nets_pieces.spef
  expect_fail split_nets_open "^FAIL split_nets: sign-off's routing check did not pass" \
    python3 scripts/check_split_nets.py --report tests/cases/split_nets_open.json --spef tests/cases/split_nets_whole.spef
  expect_pass spares_good spares_case good
  expect_fail spares_missing_kind "^FAIL check_spares: count: cluster c01 has 0 sg13g2_xnor2_1, not 1" \
    spares_case missing_kind
  expect_fail spares_foreign_tie "^FAIL check_spares: ties: spare_c01_nand2_0 A is tied by spare_c00_tielo_3 of cluster c00" \
    spares_case foreign_tie
  expect_fail spares_loaded_output "^FAIL check_spares: outputs: spare_c00_nand2_1 Y drives net eco_spare_0" \
    spares_case loaded_output
  expect_fail spares_clock_net "^FAIL check_spares: clocks: spare_c01_sdfrbpq_0 CLK is on the clock tree" \
    spares_case clock_net
  expect_fail spares_tie_fanout "^FAIL check_spares: ties: tie net spare_c02_lo_0 has 9 loads, more than 8" \
    spares_case tie_fanout
  expect_fail spares_far "^FAIL check_spares: near: 2 sg13g2_sdfrbpq_1 within 150 um .*, fewer than 1 \+ 2" \
    spares_case far good
  expect_fail spares_missing "^FAIL check_spares: missing file" spares_case no_such_case
  expect_pass spare_map_good python3 scripts/spare_map.py tests/cases/spares_good.def \
    --out "$checks/selftest/spare_map.csv" --source "a test case"
  expect_pass spares_used_good spares_used_case good good
  expect_fail spares_used_unlisted "^FAIL check_spares: used: spare_c01_inv_0 is a used cell still counted as spare" \
    spares_used_case good unlisted
  expect_fail spares_used_untied "^FAIL check_spares: ties: spare_c01_inv_1 A is unconnected" spares_used_case untied good
  expect_fail spares_used_not_wired "^FAIL check_spares: used: spare_c01_inv_1 \(step\) is listed as used but not wired in" \
    spares_used_case good not_wired
  expect_fail spares_used_two_clusters "^FAIL check_spares: used: the used cells lie in 4 of cluster c01, 1 of cluster c02" \
    spares_used_case two_clusters two_clusters
  expect_fail spares_used_no_list "^FAIL check_spares: missing file" spares_used_case good no_such_list
  expect_pass spare_map_used python3 scripts/spare_map.py tests/cases/spares_used_good.def \
    --used tests/cases/spares_used_good.txt --out "$checks/selftest/spare_map_used.csv" --source "a test case"
  expect_fail scan_show_held '^FAIL scan_shift: u_core\.count\[1\]\$_DFF_P_ does not carry its bit at stage 2 of chain 1' \
    scripts/scan_shift.sh --netlist tests/cases/scan_shift_enable_low.v --out "$checks/selftest/scan_show_held" \
    --show 'u_core.count[1]$_DFF_P_'
  expect_fail scan_show_no_chain "^FAIL scan_shift: u_core_clock_inv is on no chain" \
    scripts/scan_shift.sh --netlist tests/cases/scan_shift_enable_low.v --out "$checks/selftest/scan_show_no_chain" \
    --show u_core_clock_inv
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
if [ $selftest -eq 1 ]; then
  self_test
else
  simulation_checks
  [ $placed -eq 0 ] || placed_checks
  routed_checks
  scan_checks
  [ $spares -eq 0 ] && [ -z "${SPARES_USED:-}" ] || spare_checks
  [ -z "$noise_report" ] || noise_checks
fi

echo
echo "== summary"
printf '%s\n' "${results[@]}" | tee "$checks/summary.txt"
if [ $failed -ne 0 ]; then
  echo "FAIL run_checks: see $checks/summary.txt"
  exit 1
fi
echo "PASS run_checks"
