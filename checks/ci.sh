#!/usr/bin/env bash
# Landing checks: sign-off's function checks, the flow through global
# placement with its own checks, equivalence of the placed netlist and the
# early sign-off of the placed layout
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}

# A step whose key stands in signoff/pending is an open item: its failure is
# printed and listed, and it does not stop the landing. Each step writes its
# output and its outcome to files of its own, so that steps can run side by
# side and be read in order afterwards.
RESULTS="$BUILD/ci/steps"
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

step() {
  local key=$1
  local name=$2
  shift 2
  local start=$SECONDS
  {
    echo "=== $name"
    if "$@"; then
      echo "=== $name: pass ($((SECONDS - start)) s)"
      echo pass > "$RESULTS/$key.outcome"
    elif grep -q "^$key " signoff/pending 2>/dev/null; then
      echo "=== $name: FAIL, listed in signoff/pending as $key ($((SECONDS - start)) s)"
      echo "listed $name ($(grep "^$key " signoff/pending | cut -d' ' -f2- | sed 's/^ *//'))" > "$RESULTS/$key.outcome"
    else
      echo "=== $name: FAIL ($((SECONDS - start)) s)"
      echo "fail $name" > "$RESULTS/$key.outcome"
    fi
  } > "$RESULTS/$key.log" 2>&1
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

# The lock, the flow through placement and the check of the damaged
# floorplan first, one after the other, since they share the make stages.
# Then the function checks (6 cores), the early sign-off of the placed
# layout (4 cores) and the equivalence proof (4 threads) side by side.
step lock "lock" signoff lock
step placement "placement flow" make ci-place
step floorplan_bad "floorplan check on a damaged layout" make check-floorplan-bad
step function "function" signoff_step "$BUILD/ci/function.log" --only lock,design,bench,coverage,mutants \
  -j 6 --out "$BUILD/signoff/ci_function" &
step early "early sign-off" signoff_step "$BUILD/ci/early.log" --early "$BUILD/pnr/3_place.def" \
  -j 4 --out "$BUILD/signoff/ci_early" &
step equivalence_placed "equivalence of the placed netlist" make equivalence EQ_NETLIST="$BUILD/pnr/3_place.v" \
  EQ_DIR="$BUILD/ci/equivalence" EQ_WALL_S="${EQ_WALL_S:-900}" &
wait

passed=0
failed=0
names=()
listed=()
for key in lock placement floorplan_bad function early equivalence_placed; do
  cat "$RESULTS/$key.log"
  if [ ! -f "$RESULTS/$key.outcome" ]; then
    failed=$((failed + 1))
    names+=("$key (no outcome written)")
    continue
  fi
  read -r outcome rest < "$RESULTS/$key.outcome"
  case $outcome in
    pass) passed=$((passed + 1)) ;;
    listed) listed+=("$rest") ;;
    *) failed=$((failed + 1)); names+=("$rest") ;;
  esac
done

for name in "${names[@]}"; do
  echo "failed: $name"
done
for name in "${listed[@]}"; do
  echo "listed miss: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
