#!/usr/bin/env bash
# ============================================================================
# tests/ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# make ci exports the defaults of one level, and each step picks its own
unset LEVEL BUILD_DIR NUM_THREADS RTL_DIR TILE_BUILD_DIR

passed=0
failed=0
failures=""

# Step runner
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# A sign-off verdict line counts only when it is PARTIAL, OPEN or PASS
verdict() {
  local out="$1"
  shift
  signoff run "$@" >"$out" 2>&1
  local status=$?
  tail -n 40 "$out"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$out" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

step lock signoff lock
step function_top verdict build/ci/function_top.txt signoff/sched_top.toml --only lock,design,bench,coverage,mutants
step coverage_tile verdict build/ci/coverage_tile.txt signoff/sched_tile.toml --only coverage --out build/ci/coverage_tile
step four_state tests/four_state_reset.sh
step four_state_fails_on_bad_input tests/four_state_negative.sh
step entries_range tests/entries_range.sh
step flow_tile make ci-flow
step scan_shift tests/scan_shift.sh build/sched_tile/4_place.odb build/ci/scan_shift
step scan_shift_fails_on_bad_input tests/scan_shift_negative.sh build/sched_tile/4_place.odb build/ci/scan_shift_negative
step check_fails_on_bad_input tests/check_targets_negative.sh
step early_tile verdict build/ci/early_tile.txt signoff/sched_tile.toml --early build/sched_tile/4_place.odb
step abstract_tile make abstract LEVEL=sched_tile
step synth_top make synth LEVEL=sched_top
step port_budgets tests/port_budgets.sh build/sched_top/1_synth.v build/sched_tile build/ci/port_budgets
step port_budgets_fails_on_bad_input tests/port_budgets_negative.sh build/sched_top/1_synth.v build/sched_tile build/ci/port_budgets_negative
step early_top verdict build/ci/early_top.txt signoff/sched_top.toml --early build/sched_top/1_synth.v -D tile_views=build/sched_tile

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
