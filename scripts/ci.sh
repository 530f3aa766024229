#!/bin/bash
# Landing checks: function and coverage of both levels, the four-state run, the slice through
# global placement, early constraint checks, latency and floorplan targets. Two lanes run side
# by side.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: name, then the command; a step that can't run fails
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$LOGS/results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $LOGS/$name.log" >> "$LOGS/results"
    tail -25 "$LOGS/$name.log" | sed "s/^/  $name: /" >> "$LOGS/failures"
  fi
}

# signoff prints SIGNOFF PARTIAL when all that ran passed
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c "signoff run $* --out $LOGS/$name | tee /dev/stderr | tail -1 | grep -q 'SIGNOFF PARTIAL'"
}

# Lane 1: physical flow of the slice, then the early checks of both levels
physical() {
  step flow_slice_place_global make ci-place
  step floorplan_check python3 scripts/check_floorplan.py tmu_slice --layout build/tmu_slice/layout_global.json
  signoff_step early_slice signoff/tmu_slice.toml --early build/tmu_slice/place_global.odb
  step synth_top make tmu_top-synth
  signoff_step early_top signoff/tmu_top.toml --early build/tmu_top/synth.v
}

# Lane 2: function of both levels, then latency
function_checks() {
  signoff_step function_top signoff/tmu_top.toml --only lock,design,bench,coverage,mutants
  signoff_step function_slice signoff/tmu_slice.toml --only lock,design,bench,coverage,mutants
  step four_state python3 scripts/four_state.py --build build/ci/four_state
  step latency python3 scripts/latency.py --jobs 4
  step unit make unit
  step reference_model python3 -m unittest -q model.test_model
  step cases python3 -m model tests/cases/clamp tests/cases/descriptors tests/cases/footprints tests/cases/formats tests/cases/misses tests/cases/mixed tests/cases/reset_after tests/cases/reset_before tests/cases/same_set tests/cases/workload
}

physical &
function_checks &
wait

cat "$LOGS/results"
if [ -f "$LOGS/failures" ]; then
  cat "$LOGS/failures"
fi
passed=$(grep -c '^PASS' "$LOGS/results")
failed=$(grep -c '^FAIL' "$LOGS/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
