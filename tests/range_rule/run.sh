#!/usr/bin/env bash
# ==============================================================================
# run.sh : both profile-step rules on both RTLs
# ==============================================================================
# Usage: run.sh [--out DIR]
# Needs the patched copy of release 2.3 (make eco-source PART=cocoon_rts40-eco).
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/cocoon_rts40-eco/range_rule
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    *) echo "FAIL range_rule: unknown argument $1"; exit 1 ;;
  esac
done
released=designs/cocoon_rts40.json
patched=designs/cocoon_rts40-eco.json
mkdir -p "$out"

fail() {
  echo "FAIL range_rule: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Design descriptions
# ------------------------------------------------------------------------------
# describe NAME RTL_FROM BENCH_FROM PLUSARGS...: the RTL of one description
# with the bench of the other and the given runs
describe() {
  local name=$1 rtl_from=$2 bench_from=$3
  shift 3
  python3 - "$rtl_from" "$bench_from" "$out/$name.json" "$@" <<'EOF'
import json, os, sys
rtl, bench, path = (json.load(open(sys.argv[1])), json.load(open(sys.argv[2])), sys.argv[3])
for file in rtl["files"] + bench["bench"]["files"]:
    if not os.path.exists(file):
        sys.exit(f"FAIL range_rule: missing file {file}")
rtl["bench"] = bench["bench"]
rtl["bench"]["plusargs"] = sys.argv[4:]
json.dump(rtl, open(path, "w"), indent=2)
EOF
}

describe patched_bench_released_rtl "$released" "$patched" "+test=profile" "+test=profile +range_rule=released" || exit 1
describe patched_bench_patched_rtl "$patched" "$patched" "+test=profile +range_rule=released" || exit 1
describe locked_bench_patched_rtl "$patched" "$released" "+test=profile" "+test=workload" "+test=ring" || exit 1

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# run NAME: every entry of the description through the bench runner, whose
# lines give each entry's pass or FAIL
for name in patched_bench_released_rtl patched_bench_patched_rtl locked_bench_patched_rtl; do
  DESIGN_JSON=$out/$name.json BUILD=$out/$name SIM_THREADS=${SIM_THREADS:-4} bash tests/run_bench.sh > "$out/$name.txt" 2>&1
  grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.txt" || { tail -5 "$out/$name.txt"; fail "no result from $name, see $out/$name.txt"; }
done

# outcome NAME ENTRY: pass or FAIL of one entry, whose words come before it
outcome() {
  awk -v entry="$2" '{
    for (i = 2; i <= NF; i++) if ($i == "pass" || $i == "FAIL") {
      words = $1
      for (j = 2; j < i; j++) words = words " " $j
      if (words == entry) { print $i; exit }
      break
    }
  }' "$out/$1.txt"
}

pending_keys=$(grep -E -v '^[[:space:]]*(#|$)' signoff/pending 2>/dev/null | awk '$1 !~ /:/ {print $1}')
failed=0

# expect NAME ENTRY OUTCOME TEXT
expect() {
  local seen
  seen=$(outcome "$1" "$2")
  [ -n "$seen" ] || { echo "FAIL range_rule: no outcome of $2 in $out/$1.txt"; failed=1; return; }
  if [ "$seen" = "$3" ]; then
    printf 'PASS     %-52s %s\n' "$1 $2" "$4"
  else
    printf 'FAIL     %-52s %s, but it gave %s\n' "$1 $2" "$4" "$seen"
    failed=1
  fi
}

expect patched_bench_released_rtl "+test=profile" FAIL "the rule of release 2.3 fails on release 2.2's RTL"
grep -m 2 -h "BENCH FAIL" "$out/patched_bench_released_rtl/tb/test_profile.log" | sed 's/^/         /'
expect patched_bench_released_rtl "+test=profile +range_rule=released" pass "the released rule passes on release 2.2's RTL"
expect patched_bench_patched_rtl "+test=profile +range_rule=released" FAIL "the released rule fails on release 2.3's RTL"

# The locked bench cannot tell the rules apart: none of its runs steps the
# profile after a PROFILE_RANGE write without a PROFILE write between.
for entry in "+test=profile" "+test=workload" "+test=ring"; do
  seen=$(outcome locked_bench_patched_rtl "$entry")
  if [ "$seen" = pass ] && grep -qxF range_rule_locked_bench <<< "$pending_keys"; then
    printf 'OPEN     %-52s %s\n' "locked_bench_patched_rtl $entry" \
      "passes on release 2.3's RTL, so the locked bench cannot tell the rules apart (open in signoff/pending)"
  elif [ "$seen" = pass ]; then
    printf 'FAIL     %-52s %s\n' "locked_bench_patched_rtl $entry" "passes on release 2.3's RTL and no row in signoff/pending says so"
    failed=1
  else
    printf 'FAIL     %-52s %s\n' "locked_bench_patched_rtl $entry" "gave '$seen' on release 2.3's RTL: a change that the locked bench sees, or a stale row in signoff/pending"
    failed=1
  fi
done

[ $failed -eq 0 ] || fail "see the lines above and $out"
echo "PASS range_rule: each rule's bench fails on the other rule's RTL; the locked bench passes on both"
