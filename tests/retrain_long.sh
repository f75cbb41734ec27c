#!/usr/bin/env bash
# ==============================================================================
# retrain_long.sh : long retrain run over many seeds
# ==============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
design=${DESIGN_JSON:-design.json}
build=${BUILD:-build}/retrain_long

seeds=${RETRAIN_SEEDS:-16}
first_seed=${RETRAIN_FIRST_SEED:-11}
retrains=${RETRAIN_COUNT:-1000}
jobs=${RETRAIN_JOBS:-4}
seed_limit_s=${RETRAIN_SEED_LIMIT_S:-900}
top=cocoon_tb

# ------------------------------------------------------------------------------
# Summary of a set of logs
# ------------------------------------------------------------------------------
# Every log must end in the exit status of its run, as the runs below write it.
summarize() {
  python3 - "$@" <<'EOF'
import re, sys

retrains = int(sys.argv[1])
logs = sys.argv[2:]
problems = []
locks = []
pad_figures = {}
lock_pattern = re.compile(
    r"^LOCK round (-?\d+) lanes ([01]{4}) inverted ([01]{4}) clocks ([01]{4}) "
    r"delays (\S+) (\S+) (\S+) (\S+) markers (-?\d+) (-?\d+) (-?\d+) (-?\d+) pad_to_pad (-?\d+)$")

for log in logs:
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        problems.append(f"{log}: cannot be read ({error.strerror})")
        continue
    own = [line for line in lines if not line.startswith("- ")]
    if not own or own[-1] != "exit 0":
        problems.append(f"{log}: run ended with {own[-1] if own else 'no output'}")
    elif len(own) < 2 or own[-2] != "BENCH PASS":
        problems.append(f"{log}: last bench line is not BENCH PASS")
    for line in lines:
        if re.search(r"BENCH FAIL|%Error|Assertion failed", line):
            problems.append(f"{log}: {line}")
            break

    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures.setdefault(match.group(1), []).append(int(match.group(2)))
    for name in ("pad_to_pad_cycles", "latency_spread_cycles"):
        if len(figures.get(name, [])) != 1:
            problems.append(f"{log}: FIGURE {name} found {len(figures.get(name, []))} times")
    if figures.get("latency_spread_cycles", [0]) != [0]:
        problems.append(f"{log}: FIGURE latency_spread_cycles {figures['latency_spread_cycles'][0]}")
    if len(figures.get("pad_to_pad_cycles", [])) == 1:
        pad_figures[log] = figures["pad_to_pad_cycles"][0]

    seen = []
    for line in lines:
        if line.startswith("LOCK"):
            match = lock_pattern.match(line)
            if not match:
                problems.append(f"{log}: unreadable line {line}")
                continue
            fields = match.groups()
            seen.append({
                "log": log,
                "round": int(fields[0]),
                "lanes": fields[1][::-1],
                "inverted": fields[2][::-1],
                "clocks": fields[3][::-1],
                "delays": [float(value) for value in fields[4:8]],
                "markers": [int(value) for value in fields[8:12]],
                "pad": int(fields[12]),
            })
    if [lock["round"] for lock in seen] != list(range(-1, retrains)):
        problems.append(f"{log}: {len(seen)} locks reported, expected {retrains + 1} in order")
    for lock in seen:
        if lock["pad"] < 0:
            problems.append(f"{log}: no pad-to-pad delay after lock {lock['round']}")
    if log in pad_figures and seen and pad_figures[log] != min(lock["pad"] for lock in seen):
        problems.append(f"{log}: FIGURE pad_to_pad_cycles {pad_figures[log]} is not the lowest lock")
    locks += seen

# lanes locked at each lock: all four at the first, the retrained ones after
retrained = [lock for lock in locks if lock["round"] >= 0]
inverting = [lock for lock in retrained if "1" in lock["inverted"]]
lane_locks = [(lock, lane) for lock in locks for lane in range(4) if lock["lanes"][lane] == "1"]
delays = [lock["delays"][lane] for lock, lane in lane_locks]
on_inverted = sum(1 for lock, lane in lane_locks if lock["clocks"][lane] == "1")
markers = [lock["markers"][lane] for lock, lane in lane_locks]
offsets = {}
for lock, lane in lane_locks:
    offset = lock["markers"][lane] - int(lock["delays"][lane] // 1)
    offsets[offset] = offsets.get(offset, 0) + 1
pads = [lock["pad"] for lock in locks if lock["pad"] >= 0]
spread = max(pads) - min(pads) if pads else None
if not pads:
    problems.append("no pad-to-pad delay measured")
elif spread != 0:
    problems.append(f"pad-to-pad delay spread over {min(pads)} to {max(pads)} cycles")

print(f"seeds                 {len(logs)}")
print(f"retrains              {len(retrained)}, {sum(1 for lock in retrained if lock['lanes'] == '1111')} of all four lanes")
print(f"locks measured        {len(pads)} of {len(locks)}")
if delays:
    whole = sorted(set(int(delay // 1) for delay in delays))
    print(f"lane delays           {min(delays):.2f} to {max(delays):.2f} cycles over {len(delays)} lane locks, "
          f"{len(whole)} of the whole cycles 0 to 30 met")
    print(f"inverting retrains    {len(inverting)}, {on_inverted} of {len(lane_locks)} lane locks on an inverted clock")
    print(f"marker positions      E0 + {min(markers)} to E0 + {max(markers)}, minus the whole cycles of the lane delay: "
          + ", ".join(f"{offset:+d} in {count}" for offset, count in sorted(offsets.items())))
if pads:
    print(f"pad-to-pad delay      {min(pads)} to {max(pads)} cycles, spread {spread}")
for problem in problems[:20]:
    print(f"FAIL {problem}")
if len(problems) > 20:
    print(f"FAIL {len(problems) - 20} more")
print("FAIL" if problems else "PASS")
sys.exit(1 if problems else 0)
EOF
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Each case is the log of a seven-retrain run. The good one must pass, and
# every other one must fail on its own reason.
rm -rf "$build"
mkdir -p "$build"
declare -A reasons=(
  [good]=""
  [figure]="FIGURE latency_spread_cycles found 0 times"
  [spread]="pad-to-pad delay spread over 115 to 116"
  [timeout]="run ended with exit 124"
)
for name in "${!reasons[@]}"; do
  case=tests/cases/retrain_long_$name.txt
  summarize 7 "$case" > "$build/case_$name.txt" 2>&1
  status=$?
  if [ "$name" = good ]; then
    if [ $status -ne 0 ]; then
      grep '^FAIL' "$build/case_$name.txt"
      echo "FAIL case $case: the summary failed it"
      exit 1
    fi
    echo "case $case passes"
  elif [ $status -eq 0 ] || ! grep -q "^FAIL .*${reasons[$name]}" "$build/case_$name.txt"; then
    echo "FAIL case $case: the summary did not fail it on: ${reasons[$name]}"
    exit 1
  else
    echo "case $case fails: $(grep -m1 "^FAIL .*${reasons[$name]}" "$build/case_$name.txt")"
  fi
done

# ------------------------------------------------------------------------------
# Simulator command, from the tool include unless the caller sets it
# ------------------------------------------------------------------------------
if [ -z "${SIM_VERILATE:-}" ]; then
  SIM_VERILATE=$(printf 'show:\n\t@echo $(SIM_VERILATE)\n' |
                 make --no-print-directory -s -f tools/tools.mk -f - show 2>/dev/null)
fi
threads=${SIM_THREADS:-4}
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); defines = dict(d.get("defines") or {}); defines.update(d["bench"].get("defines") or {}); print(" ".join("+define+%s=%s" % pair for pair in defines.items()))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ -z "$SIM_VERILATE" ] || [ -z "$files" ] || [ -z "$period" ]; then
  echo "FAIL no simulator command, sources or clock period"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
start=$(date +%s)
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- tb rtl "$design" tests/retrain_long.sh 2>/dev/null || commit="$commit with changes"
if ! $SIM_VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
       --top-module "$top" --Mdir "$build/obj" -o "$top" $defines \
       -f tb/files.f $files > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
run_seed() {
  local seed=$1
  local log=$build/seed_$seed.log
  local begin
  begin=$(date +%s)
  timeout "$seed_limit_s" "$build/obj/$top" +test=retrain +seed="$seed" +retrains="$retrains" \
    +period_ns="$period" > "$log" 2>&1
  local status=$?

  # a run cut off by the limit can leave its last line open
  [ -n "$(tail -c 1 "$log")" ] && echo >> "$log"
  echo "exit $status" >> "$log"
  printf 'seed %-4s exit %-3s %4d s\n' "$seed" "$status" $(( $(date +%s) - begin ))
}

logs=()
for (( seed = first_seed; seed < first_seed + seeds; seed++ )); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_seed "$seed" &
  logs+=("$build/seed_$seed.log")
done
wait

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
seconds=$(( $(date +%s) - start ))
{
  echo "commit                $commit"
  echo "design                $design"
  echo "settings              seeds $first_seed to $((first_seed + seeds - 1)), $retrains retrains each, $jobs at a time"
  echo "run time              $seconds s for the build and the runs"
  summarize "$retrains" "${logs[@]}"
} > "$build/summary.txt"
status=$?
cat "$build/summary.txt"
exit $status
