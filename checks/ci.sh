#!/usr/bin/env bash
# Landing checks: sign-off's function checks, the flow through global
# placement with its own checks, equivalence of the placed netlist and the
# early sign-off of the placed layout
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
JOBS=${JOBS:-8}
passed=0
failed=0
names=()
listed=()

# A step whose key stands in signoff/pending is an open item: its failure is
# printed and listed, and it does not stop the landing.
step() {
  local key=$1
  local name=$2
  shift 2
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    listed+=("$name ($(grep "^$key " signoff/pending | cut -d' ' -f2- | sed 's/^ *//'))")
    echo "=== $name: FAIL, listed in signoff/pending as $key ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A verdict of FAIL or ERROR fails; OPEN and PARTIAL leave only listed items
signoff_step() {
  local log=$1
  shift
  signoff run signoff/ksb.toml "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p "$BUILD/ci"

step lock "lock" signoff lock
step function "function" signoff_step "$BUILD/ci/function.log" --only lock,design,bench,coverage,mutants \
  -j "$JOBS" --out "$BUILD/signoff/ci_function"
step placement "placement flow" make ci-place
step floorplan_bad "floorplan check on a damaged layout" make check-floorplan-bad
step equivalence_placed "equivalence of the placed netlist" make equivalence EQ_NETLIST="$BUILD/pnr/3_place.v" \
  EQ_DIR="$BUILD/ci/equivalence" EQ_WALL_S=1800
step early "early sign-off" signoff_step "$BUILD/ci/early.log" --early "$BUILD/pnr/3_place.def" \
  -j "$JOBS" --out "$BUILD/signoff/ci_early"

for name in "${names[@]}"; do
  echo "failed: $name"
done
for name in "${listed[@]}"; do
  echo "listed miss: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
