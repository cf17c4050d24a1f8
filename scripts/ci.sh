#!/usr/bin/env bash
# Landing checks, one line of verdict each
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
mkdir -p build/ci

run_step() {
  local name="$1"
  shift
  echo "=== step: $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Report a step that ran in the background, once it has ended
report_step() {
  local name="$1"
  local verdict seconds
  read -r verdict seconds < "build/ci/$name.status"
  echo "=== step: $name"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($seconds s)"
  else
    failed=$((failed + 1))
    echo "--- $name: FAIL ($seconds s), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Run a step in the background, with its verdict in a file of its own
start_step() {
  local name="$1"
  shift
  echo "FAIL 0" > "build/ci/$name.status"
  (
    start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
      echo "PASS $((SECONDS - start))" > "build/ci/$name.status"
    else
      echo "FAIL $((SECONDS - start))" > "build/ci/$name.status"
    fi
  ) &
}

# Make the patched copies of the sources
run_step eco_source make eco-src
run_step wou64_source make wou64-src

# Check lock, design and bench of release 1.1 and of the patched copy of
# release 1.2 on four threads each, beside the derivative's checks
side_threads=4
start_step signoff_function signoff run signoff/wou.toml --only lock,design,bench -j "$side_threads" \
  --out build/ci/signoff_function
start_step signoff_function_eco signoff run signoff/wou_eco.toml --only lock,design,bench -j "$side_threads" \
  --out build/ci/signoff_function_eco

# Prove that the derivative's active slots and free lines change together only in reset
start_step proofs_reset make wou64-proofs-reset

# Check the derivative's sources: lock, design, bench, coverage and mutants
run_step signoff_function_wou64 signoff run signoff/wou64.toml --only lock,design,bench,coverage,mutants \
  -j "$threads" --out build/ci/signoff_function_wou64
wait
report_step signoff_function
report_step signoff_function_eco
report_step proofs_reset

# Run the derivative's flow through global placement and its legalization
run_step flow_place make wou64-place THREADS="$threads"

# Prove the placed netlist equal to the derivative's RTL
run_step equivalence make wou64-equiv-place W64_PLACE_NETLIST=build/wou64/layout/3_2_stitch.v THREADS="$threads"

# Judge constraints and taps on the placed design
run_step signoff_early signoff run signoff/wou64.toml --early build/wou64/layout/3_2_stitch.def -j "$threads" \
  --out build/ci/signoff_early

# Hold the legal placement to the floorplan and scan targets
# Global placement leaves cells in the blocked channels, which the legalizer moves out.
run_step floorplan_check make wou64-layout-check W64_CHECK_DEF=build/wou64/layout/3_4_place.def

echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
