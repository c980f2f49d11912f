#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_signoff.sh : the level from RTL to GDS, and every sign-off check
# ----------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-6}
out=build/signoff/txe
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

# Only a verdict of PASS signs the level off. OPEN, where every miss is
# listed as pending, is reported but still fails the step.
signoff_run() {
  signoff run signoff/txe.toml -j "$threads" --out "$out" "$@" | tee build/signoff.log
  grep -q '^SIGNOFF PASS' build/signoff.log
}

# Layout
step layout make final picture_final
step feed_points make "$PWD/build/signoff_views/txe.sources.toml"

# Sign-off command, every check
step signoff signoff_run "$@"

# The testbench's runs beyond sign-off's twelve, at four and eight queues
step bench_extra make bench_extra

# Proof that the status unit's held record always finds room, and its bad case
step status_proof make prove_status
step status_proof_bad make prove_status_bad

# Function against release 1.0, and its bad case
step lockstep make lockstep
step lockstep_bad make lockstep_bad

# Own checks of the routed level
step equivalence make equiv_final
step scan_shift make scan_shift SCAN_NETLIST="$PWD/build/flow/results/sky130hd/txe/base/6_final_logic.v"
step clock_controllers make occ_sim
step clock_controllers_timed make occ_timed_sim
# Gated banks with delays and their bad case, 10 to 12 minutes
step gate_banks_timed make gate_bank_timed_sim
step four_state make four_state_sim
step clock_trees make clock_trees
step clock_trees_bad make clock_trees_bad
step timing_triage make triage
step timing_triage_bad make triage_bad

# Hand-off views, read back against this sign-off's slack
step handoff make handoff_check
step handoff_bad make handoff_check_bad

# Bank clock gates' enables, func and capture at both corners
step gate_checks make gate_checks
step gate_checks_bad make gate_checks_bad

echo
if ((failed)); then
  echo "failed steps: ${names[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
