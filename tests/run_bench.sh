#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh : build the top-level testbench and run every entry
# ==============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
design=${DESIGN_JSON:-design.json}
build=${BUILD:-build}/tb
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Simulator command, from the tool include unless the caller sets it
# ------------------------------------------------------------------------------
if [ -z "${SIM_VERILATE:-}" ]; then
  SIM_VERILATE=$(printf 'show:\n\t@echo $(SIM_VERILATE)\n' |
                 make --no-print-directory -s -f tools/tools.mk -f - show 2>/dev/null)
fi
threads=${SIM_THREADS:-4}

# ------------------------------------------------------------------------------
# Sources, defines, runs and clock period from the design description
# ------------------------------------------------------------------------------
read_design() {
  python3 - "$design" "$1" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
item = sys.argv[2]
if item == "files":
    print(" ".join(design["files"] + bench["files"]))
elif item == "defines":
    defines = dict(design.get("defines") or {})
    defines.update(bench.get("defines") or {})
    print(" ".join("+define+%s=%s" % pair for pair in defines.items()))
elif item == "top":
    print(bench["top"])
elif item == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for entry in bench["plusargs"]:
        print(entry)
PYTHON
}

files=$(read_design files)
defines=$(read_design defines)
top=$(read_design top)
period=$(read_design period)
mapfile -t runs < <(read_design runs)

if [ -z "$SIM_VERILATE" ] || [ -z "$files" ] || [ ${#runs[@]} -eq 0 ]; then
  echo "no simulator command, sources or runs found in $design"
  echo "0 passed, 1 failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
rm -rf "$build/obj"
if ! $SIM_VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
       --top-module "$top" --Mdir "$build/obj" -o "$top" $defines \
       -f tb/files.f $files > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# A run passes only when its last own line is BENCH PASS and nothing failed.
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' =' ',=' | tr '=' '_')
  log=$build/$name.log
  start=$(date +%s.%N)
  "$build/obj/$top" $entry +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %5.2f s\n' "$entry" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %5.2f s  %s\n' "$entry" "$seconds" "$log"
    grep -m 5 'BENCH FAIL\|%Error' "$log"
  fi
  grep -h '^FIGURE' "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
