#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_ci.sh : the checks of every landing, in order
# ----------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Model
step model python3 -m pytest -q tests/test_model.py

# Function
step signoff_function signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/signoff_function

# The testbench's runs beyond sign-off's twelve, at four and eight queues
step bench_extra make bench_extra

# Proof that the status unit's held record always finds room, and its bad case
step status_proof make prove_status
step status_proof_bad make prove_status_bad

# clk_sys reset into clk_tx through one synchronizer
step sys_reset_check make sys_reset_check

# Function against release 1.0
step lockstep make lockstep
step lockstep_bad make lockstep_bad

# Layout through placement
step flow make place
step floorplan_check make check
step equivalence make equiv_place
step signoff_early make early

# Timing triage and power table on their bad cases
step timing_triage_bad make triage_bad
step power_units_bad make power_units_bad
step merge_copies_bad make merge_copies_bad

echo
if ((failed)); then
  echo "failed steps: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
