#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Builds and runs the protocol models
# -----------------------------------------------------------------------------

set -u

MODEL_DIR=$(cd "$(dirname "$0")" && pwd)
REPOSITORY=$(cd "$MODEL_DIR/../.." && pwd)
WORK=${MODEL_BUILD:-$REPOSITORY/build/model}
THREADS=${MODEL_THREADS:-4}
LIMIT_S=300

# 0 is the design and must pass, the others are broken on purpose and must fail
MODELS="lane_buffer"
BROKEN_VARIANTS="1 2"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$WORK" || exit 1

# ==== one model variant =======================================================
# check NAME VARIANT EXPECTED, EXPECTED is pass or fail
check() {
  local name=$1 variant=$2 expected=$3
  local stem=$WORK/${name}_v$variant
  local start status outcome

  sed "s/^  VARIANT : 0;/  VARIANT : $variant;/" "$MODEL_DIR/$name.m" > "$stem.m"
  if ! grep -q "^  VARIANT : $variant;" "$stem.m"; then
    echo "FAIL: $name has no VARIANT constant"
    return 1
  fi
  rumur --threads "$THREADS" --output "$stem.c" "$stem.m" > "$stem.rumur.log" 2>&1 \
    || { cat "$stem.rumur.log"; echo "FAIL: $name variant $variant does not translate"; return 1; }
  gcc -O2 -mcx16 -o "$stem" "$stem.c" -lpthread > "$stem.gcc.log" 2>&1 \
    || { cat "$stem.gcc.log"; echo "FAIL: $name variant $variant does not compile"; return 1; }

  start=$(date +%s)
  timeout "$LIMIT_S" "$stem" > "$stem.log" 2>&1
  status=$?
  outcome="$(grep -E 'states, .* rules fired' "$stem.log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//')"

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name variant $variant ran past $LIMIT_S s"
    return 1
  fi

  if [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$stem.log"; then
      echo "pass: $name variant $variant, $outcome, $(( $(date +%s) - start )) s"
      return 0
    fi
    grep -E "Assertion failed|liveness|deadlock|Invariant" "$stem.log" | head -3
    echo "FAIL: $name variant $variant, trace in $stem.log"
    return 1
  fi

  # a broken variant must end on a property, never on a crash
  if [ "$status" -ne 0 ] && grep -q "error(s) found" "$stem.log"; then
    echo "pass: $name variant $variant fails as intended:" \
         "$(grep -m1 -E 'Assertion failed|liveness' "$stem.log" | sed 's/^[[:space:]]*//')"
    return 0
  fi
  echo "FAIL: $name variant $variant should fail a property, see $stem.log"
  return 1
}

# ==== all models ==============================================================
passed=0
failed=0
for name in $MODELS; do
  if check "$name" 0 pass; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  for variant in $BROKEN_VARIANTS; do
    if check "$name" "$variant" fail; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
