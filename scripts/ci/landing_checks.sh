#!/usr/bin/env bash
# ============================================================================
# landing_checks.sh   Checks run on every landing
# ============================================================================
set -u -o pipefail

cd "$(dirname "$0")/../.."

# ---------------------------------------------------------------- steps
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

signoff_ok() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step "approved cell list" make kit
step "cell checks seen to fail on bad inputs" make test-cells
step "equivalence check seen to fail on a bad netlist" make test-eq
step "view corner-order check seen to fail on bad views" make test-views
step "layout comparison seen to fail on bad builds" make test-compare-layouts
step "reference model unit tests" model/run_tests.sh
step "RTL unit benches" tests/unit/run_tests.sh

# The function checks of both levels take longest, so they run beside the
# flow and are judged at the end. The 1 GHz grade runs the bench at its own
# period from its design descriptions.
function_checks=lock,design,bench,coverage,mutants
for level in sfr_top sfr_pipe; do
  signoff_ok build/ci/$level.function.log signoff/$level.toml -j 4 \
    --only $function_checks --out build/ci/signoff_$level > /dev/null 2>&1 &
  eval "function_$level=$!"
done
step "design descriptions of the 1 GHz grade" make grade-designs
grade_checks=lock,design,bench
for level in sfr_top sfr_pipe; do
  signoff_ok build/ci/${level}_1ghz.function.log signoff/${level}_1ghz.toml -j 2 \
    --only $grade_checks --out build/ci/signoff_${level}_1ghz > /dev/null 2>&1 &
  eval "grade_$level=$!"
done

# The ECO stages stay ready for a revision of this base.
step "edit check seen to fail on a bad edit list" make test-eco

step "flow of sfr_pipe through placement at 1 GHz" make ci-place LEVEL=sfr_pipe
step "approved cells at every checkpoint of sfr_pipe" make check-cells LEVEL=sfr_pipe
step "placed sfr_pipe equal to its RTL" make eq LEVEL=sfr_pipe EQ_NETLIST=build/sfr_pipe/3_place.odb
step "early sign-off of sfr_pipe" make early LEVEL=sfr_pipe
# The partition is not laid out here, so the top is synthesized without its
# timing view (BLOCK_LIBS empty).
step "synthesis of sfr_top" make synth LEVEL=sfr_top BLOCK_LIBS=
step "approved cells in sfr_top" make check-cells LEVEL=sfr_top BLOCK_LIBS=
step "early sign-off of sfr_top" make early LEVEL=sfr_top BLOCK_LIBS=

for level in sfr_top sfr_pipe; do
  eval "job=\$function_$level"
  step "sign-off $function_checks of $level" wait "$job"
  tail -n 25 build/ci/$level.function.log
done

for level in sfr_top sfr_pipe; do
  eval "job=\$grade_$level"
  step "sign-off $grade_checks of ${level}_1ghz" wait "$job"
  tail -n 25 build/ci/${level}_1ghz.function.log
done

# ---------------------------------------------------------------- summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
