#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration checks and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "$out/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "$out/$name.log"
  fi
}

# Lane through global placement, with its floorplan and constraint checks
step lane_place     make lane-gplace lane-check
step top_synth      make top-synth

# Sign-off groups that need no layout, coverage since RTL freeze
step lane_function  signoff run signoff/hyx_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_lane
step top_function   signoff run signoff/hyx_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

# Four-state reset simulation of the RTL
step four_state     make four-state

# hresetn alone with one core-side synchronizer stage held for a clk edge
step host_split     make host-split

# Constraints on the placed lane and the synthesized top
step lane_early     signoff run signoff/hyx_lane.toml --early build/hyx_lane/3_1_gplace.odb --out build/signoff/ci_lane_early
step top_early      signoff run signoff/hyx_top.toml  --early build/hyx_top/1_synth.v       --out build/signoff/ci_top_early

for name in "${failures[@]}"; do
  echo "ci: failed $name (log in $out/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
