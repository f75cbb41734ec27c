#!/usr/bin/env bash
# ==============================================================================
# lockstep.sh : coefficient bank against the released bank
# ==============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${BUILD:-build/cocoon_rts40/copy_tests/lockstep}
mutants=${LOCKSTEP_MUTANTS:-${COPY_MUTANTS:-tests/copy/mutants}}
limit_s=${LOCKSTEP_LIMIT_S:-60}
parallel=${LOCKSTEP_JOBS:-4}
top=bank_lockstep_tb
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# ------------------------------------------------------------------------------
# Settings and mutants
# ------------------------------------------------------------------------------
# seed, jitter and stress of each run
settings=(
  "1 0 0" "1 1 0" "1 0 1" "1 1 1"
  "2 0 0" "2 1 0" "2 0 1" "2 1 1"
  "3 0 0" "3 1 0" "3 0 1" "3 1 1"
  "4 0 0" "4 1 0" "4 0 1" "4 1 1"
)

# The datapath reset mutant is the one of the copy cases. A mutant that
# changes no coefficient, only the reuse, must end on the demand for copy
# hits instead of a comparison.
patches=(lockstep_refill_other lockstep_write_cancel lockstep_eighth_read lockstep_refill_cut dp_reset
         lockstep_row_gate lockstep_refill_open lockstep_valid_set)
declare -A expected=([lockstep_valid_set]=noreuse)

bank_files=(coef_bank.v coef_copy.v latch_row.v clock_gate.v coef_memory.v)

# ------------------------------------------------------------------------------
# Simulator command, from the tool include unless the caller sets it
# ------------------------------------------------------------------------------
if [ -z "${SIM_VERILATE:-}" ]; then
  SIM_VERILATE=$(printf 'show:\n\t@echo $(SIM_VERILATE)\n' |
                 make --no-print-directory -s -f tools/tools.mk -f - show 2>/dev/null)
fi
threads=${SIM_THREADS:-4}

if [ -z "$SIM_VERILATE" ]; then
  echo "no simulator command found in tools/tools.mk"
  echo "FAIL lockstep runs not run"
  exit 1
fi

# ------------------------------------------------------------------------------
# Released bank
# ------------------------------------------------------------------------------
# The released bank is rtl/coef_bank.v without its COCOON_LOW_POWER branches,
# renamed so that both banks build into one bench.
released=$build/released/coef_bank_released.v
mkdir -p "$build/released"
if ! python3 - rtl/coef_bank.v "$released" 2>&1 <<'PYTHON'
import re, sys

source, target = sys.argv[1:]

def fail(text):
    sys.exit("%s: %s" % (source, text))

kept = []
branch = None
removed = 0
for number, line in enumerate(open(source), 1):
    word = line.strip()
    if word == "`ifdef COCOON_LOW_POWER":
        if branch:
            fail("nested `ifdef at line %d" % number)
        branch = "low power"
        removed += 1
    elif branch and word.startswith("`else"):
        branch = "released"
    elif branch and word.startswith("`endif"):
        branch = None
    elif branch != "low power":
        kept.append(line)
if branch:
    fail("`ifdef COCOON_LOW_POWER without `endif")
if removed == 0:
    fail("no `ifdef COCOON_LOW_POWER branch")

text = "".join(kept)
header = re.compile(r"^module\s+coef_bank\b", re.M)
if len(header.findall(text)) != 1:
    fail("module coef_bank not found exactly once")
text = header.sub("module coef_bank_released", text)
if "COCOON_LOW_POWER" in text:
    fail("COCOON_LOW_POWER still appears after the branches are removed")
if re.search(r"`(ifdef|ifndef|elsif|else|endif)\b", text):
    fail("a conditional directive is left after the branches are removed")

open(target, "w").write(text)
print("released bank: %d COCOON_LOW_POWER branches removed from %s" % (removed, source))
PYTHON
then
  echo "FAIL  released bank not generated from rtl/coef_bank.v"
  echo "0 passed, 1 failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# build_bench FOLDER RTL_FOLDER
build_bench() {
  local folder=$1 rtl=$2 sources=() file
  for file in "${bank_files[@]}"; do
    sources+=("$rtl/$file")
  done
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  if ! $SIM_VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
         --top-module "$top" --Mdir "$folder/obj" -o "$top" +define+COCOON_LOW_POWER=1 \
         -f tb/files.f "${sources[@]}" "$released" tests/copy/bank_lockstep_tb.sv \
         > "$folder/build.log" 2>&1 \
     || [ ! -x "$folder/obj/$top" ]; then
    tail -20 "$folder/build.log"
    return 1
  fi
}

# run_setting FOLDER SEED JITTER STRESS: writes pass, mismatch (a comparison
# failed and the run ended normally) or broken, and the run time, to the
# result file beside the log
run_setting() {
  local folder=$1 log=$1/seed$2_jitter$3_stress$4.log status start seconds last result
  start=$(date +%s.%N)
  timeout "$limit_s" "$folder/obj/$top" +seed="$2" +jitter="$3" +stress="$4" > "$log" 2>&1
  status=$?
  seconds=$(printf '%.2f' "$(echo "$(date +%s.%N) - $start" | bc)")
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    result=pass
  elif [ $status -eq 0 ] && [[ $last =~ ^BENCH\ FAIL\ [0-9]+\ mismatches, ]] \
       && ! grep -q '%Error\|Assertion failed' "$log" \
       && grep -m 1 '^BENCH FAIL' "$log" \
          | grep -Eq '^BENCH FAIL (engine coefficient|access done|ring read) mismatch at cycle [0-9]+: '; then
    result=mismatch
  elif [ $status -eq 0 ] && [[ $last =~ ^BENCH\ FAIL\ no\ copy\ hit\ in\ [0-9]+\ samples$ ]] \
       && ! grep -q '%Error\|Assertion failed' "$log" \
       && [ "$(grep -c '^BENCH FAIL' "$log")" -eq 1 ]; then
    result=noreuse
  else
    result=broken
  fi
  echo "$result $seconds" > "$log.result"
}

# run_settings FOLDER: every setting, up to $parallel at a time
run_settings() {
  local folder=$1 setting
  rm -f "$folder"/seed*.log "$folder"/seed*.log.result
  for setting in "${settings[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    run_setting "$folder" $setting &
  done
  wait
}

# setting_log FOLDER SETTING
setting_log() {
  local folder=$1
  set -- $2
  echo "$folder/seed$1_jitter$2_stress$3.log"
}

first_failure() {
  grep -m 1 '^BENCH FAIL' "$1" || echo "(no BENCH FAIL line, exit or time-out: $1)"
}

passed=0
failed=0
declare -A rtl_passed

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
if ! build_bench "$build/rtl" "$root/rtl"; then
  printf 'FAIL  rtl     build failed, %s\n' "$build/rtl/build.log"
  failed=$((failed + 1))
else
  run_settings "$build/rtl"
  for setting in "${settings[@]}"; do
    log=$(setting_log "$build/rtl" "$setting")
    result=broken seconds=-
    [ -f "$log.result" ] && read -r result seconds < "$log.result"
    set -- $setting
    if [ "$result" = pass ]; then
      rtl_passed[$setting]=1
      printf 'PASS  rtl     seed %s jitter %s stress %s  %6s s  %s\n' "$1" "$2" "$3" "$seconds" \
        "$(grep -m 1 ' samples, ' "$log")"
      passed=$((passed + 1))
    else
      printf 'FAIL  rtl     seed %s jitter %s stress %s  %6s s  %s\n' "$1" "$2" "$3" "$seconds" \
        "$(first_failure "$log")"
      failed=$((failed + 1))
    fi
  done
fi

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# Each mutant must end on a comparison at least one run that passes on the
# RTL, and none of its runs may end otherwise (crash, time-out, too few
# comparisons). A setting that fails on the RTL proves nothing of a mutant.
for patch_name in "${patches[@]}"; do
  mutant=${patch_name#lockstep_}
  folder=$build/mutants/$mutant
  patch_file=$mutants/$patch_name.patch
  [[ $patch_file == /* ]] || patch_file=$root/$patch_file
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ ! -f "$patch_file" ]; then
    printf 'FAIL  mutant  %-12s no patch %s\n' "$mutant" "$patch_file"
    failed=$((failed + 1))
    continue
  fi
  cp -r "$root/rtl" "$folder/rtl"
  if ! (cd "$folder" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
          < "$patch_file" > patch.log 2>&1); then
    printf 'FAIL  mutant  %-12s patch does not apply, %s\n' "$mutant" "$folder/patch.log"
    failed=$((failed + 1))
    continue
  fi
  if ! build_bench "$folder" "$folder/rtl"; then
    printf 'FAIL  mutant  %-12s build failed, %s\n' "$mutant" "$folder/build.log"
    failed=$((failed + 1))
    continue
  fi

  run_settings "$folder"
  class=${expected[$patch_name]:-mismatch}
  mismatches=0
  caught=0
  broken=0
  first_mismatch=
  first_broken=
  for setting in "${settings[@]}"; do
    log=$(setting_log "$folder" "$setting")
    result=broken
    [ -f "$log.result" ] && read -r result seconds < "$log.result"
    case $result in
      "$class")
        mismatches=$((mismatches + 1))
        if [ -n "${rtl_passed[$setting]:-}" ]; then
          caught=$((caught + 1))
          [ -n "$first_mismatch" ] || first_mismatch=$log
        fi ;;
      pass)
        ;;
      *)
        broken=$((broken + 1))
        [ -n "$first_broken" ] || first_broken=$log ;;
    esac
  done
  if [ $caught -gt 0 ] && [ $broken -eq 0 ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%s  mutant  %-12s %d of %d runs %s, %d of them pass on the RTL, %d broken\n' \
    "$verdict" "$mutant" $mismatches ${#settings[@]} "$class" $caught $broken
  if [ -n "$first_broken" ]; then
    echo "      $(first_failure "$first_broken")"
  elif [ -n "$first_mismatch" ]; then
    echo "      $(first_failure "$first_mismatch")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
