#!/usr/bin/env bash
# ==============================================================================
# run.sh : coefficient copy cases on the RTL and its mutants
# ==============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
design=${DESIGN_JSON:-designs/cocoon_rts40.json}
build=${BUILD:-build/cocoon_rts40/copy_tests}
mutants=${COPY_MUTANTS:-tests/copy/mutants}
limit_s=${COPY_LIMIT_S:-120}
cases=(bank_write chip_reset dp_reset)
top=copy_tb
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# ------------------------------------------------------------------------------
# Simulator command, from the tool include unless the caller sets it
# ------------------------------------------------------------------------------
if [ -z "${SIM_VERILATE:-}" ]; then
  SIM_VERILATE=$(printf 'show:\n\t@echo $(SIM_VERILATE)\n' |
                 make --no-print-directory -s -f tools/tools.mk -f - show 2>/dev/null)
fi
threads=${SIM_THREADS:-4}

# ------------------------------------------------------------------------------
# Sources, defines and clock period from the design description
# ------------------------------------------------------------------------------
# The copy exists only with COCOON_LOW_POWER, and the cases need five banks.
read_design() {
  python3 - "$design" "$1" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
item = sys.argv[2]
if item == "files":
    print(" ".join(design["files"]))
elif item == "defines":
    defines = dict(design.get("defines") or {})
    defines["COCOON_ENGINES"] = "5"
    defines.setdefault("COCOON_LOW_POWER", "1")
    print(" ".join("+define+%s=%s" % pair for pair in defines.items()))
elif item == "period":
    print(design["clocks"][0]["period_ns"])
PYTHON
}

files=$(read_design files)
defines=$(read_design defines)
period=$(read_design period)

if [ -z "$SIM_VERILATE" ] || [ -z "$files" ] || [ -z "$period" ]; then
  echo "no simulator command, sources or clock period found in $design"
  echo "FAIL copy cases not run"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# build_bench FOLDER RTL_FOLDER: sources under rtl/ are taken from RTL_FOLDER
build_bench() {
  local folder=$1 rtl=$2 sources=() file
  for file in $files; do
    case $file in
      rtl/*) sources+=("$rtl/${file#rtl/}") ;;
      *)     sources+=("$file") ;;
    esac
  done
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  if ! $SIM_VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
         --top-module "$top" --Mdir "$folder/obj" -o "$top" $defines \
         -f tb/files.f "${sources[@]}" tests/copy/copy_tb.sv > "$folder/build.log" 2>&1 \
     || [ ! -x "$folder/obj/$top" ]; then
    tail -20 "$folder/build.log"
    return 1
  fi
}

# run_case FOLDER CASE: prints pass, mismatch (a coefficient check failed
# and the run ended normally) or broken, and the run time
run_case() {
  local folder=$1 name=$2 log=$1/$2.log status start seconds last
  start=$(date +%s.%N)
  timeout "$limit_s" "$folder/obj/$top" +case="$name" +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(printf '%.2f' "$(echo "$(date +%s.%N) - $start" | bc)")
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "pass $seconds"
  elif [ $status -eq 0 ] && [[ $last == "BENCH FAIL "* ]] && ! grep -q '%Error\|Assertion failed' "$log" \
       && grep -m 1 '^BENCH FAIL' "$log" | grep -Eq '^BENCH FAIL bank [0-9]+ profile [0-9]+ bin [0-9]+ sample [0-9]+ \(cycle [0-9]+, (hit|miss)\): engine multiplies'; then
    echo "mismatch $seconds"
  else
    echo "broken $seconds"
  fi
}

first_failure() {
  grep -m 1 '^BENCH FAIL' "$1" || echo "(no BENCH FAIL line, exit or time-out: $1)"
}

failed=0

# ------------------------------------------------------------------------------
# Cases on the RTL
# ------------------------------------------------------------------------------
if ! build_bench "$build/rtl" "$root/rtl"; then
  for name in "${cases[@]}"; do
    printf 'FAIL  rtl     %-11s build failed, %s\n' "$name" "$build/rtl/build.log"
  done
  failed=$((failed + ${#cases[@]}))
else
  for name in "${cases[@]}"; do
    read -r result seconds < <(run_case "$build/rtl" "$name")
    if [ "$result" = pass ]; then
      printf 'PASS  rtl     %-11s %6s s\n' "$name" "$seconds"
    else
      printf 'FAIL  rtl     %-11s %6s s  %s\n' "$name" "$seconds" "$(first_failure "$build/rtl/$name.log")"
      failed=$((failed + 1))
    fi
    grep -h '^chip reset:\|^datapath reset:\|^event:' "$build/rtl/$name.log" | sed 's/^/      /'
  done
fi

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# Each mutant removes one invalidation. Its own case must fail on the
# coefficient check, and the other two must still pass.
for mutant in "${cases[@]}"; do
  folder=$build/mutants/$mutant
  patch_file=$mutants/$mutant.patch
  [[ $patch_file == /* ]] || patch_file=$root/$patch_file
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ ! -f "$patch_file" ]; then
    printf 'FAIL  mutant  %-11s no patch %s\n' "$mutant" "$patch_file"
    failed=$((failed + 1))
    continue
  fi
  cp -r "$root/rtl" "$folder/rtl"
  if ! (cd "$folder" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
          < "$patch_file" > patch.log 2>&1); then
    printf 'FAIL  mutant  %-11s patch does not apply, %s\n' "$mutant" "$folder/patch.log"
    failed=$((failed + 1))
    continue
  fi
  if ! build_bench "$folder" "$folder/rtl"; then
    printf 'FAIL  mutant  %-11s build failed, %s\n' "$mutant" "$folder/build.log"
    failed=$((failed + 1))
    continue
  fi

  verdict=PASS
  notes=()
  for name in "${cases[@]}"; do
    read -r result seconds < <(run_case "$folder" "$name")
    if [ "$name" = "$mutant" ]; then
      [ "$result" = mismatch ] || verdict=FAIL
      notes+=("$name $result")
    else
      [ "$result" = pass ] || verdict=FAIL
      notes+=("$name $result")
    fi
  done
  printf '%s  mutant  %-11s %s\n' "$verdict" "$mutant" "$(IFS=,; echo "${notes[*]}" | sed 's/,/, /g')"
  echo "      $(first_failure "$folder/$mutant.log")"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done

echo "$((2 * ${#cases[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
copy_status=$?

# ------------------------------------------------------------------------------
# Lockstep runs against the released bank
# ------------------------------------------------------------------------------
BUILD=$build/lockstep SIM_VERILATE=$SIM_VERILATE SIM_THREADS=$threads \
  bash tests/copy/lockstep.sh || copy_status=1
exit $copy_status
