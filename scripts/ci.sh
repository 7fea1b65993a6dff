#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : the project's test command, run by CI on every landing
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

verdict() {
  local log=$1
  local want=$2
  tail -1 "$log" | grep -E "$want"
}

# Model and unit benches
step model_selftest python3 model/test_model.py
step unit_benches bash tb/run_unit.sh

# Sign-off's function checks on the RTL, with mutants at the top
step signoff_top_function signoff run signoff/bayamo_dpd.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function
step signoff_branch_function signoff run signoff/dpd_branch.toml --only lock,design,bench --out build/ci/signoff_branch_function

# dpd_branch through placement, its checks and its equivalence to the RTL
step branch_place make ci-place
step branch_checks make ci-checks
step branch_equivalence make equiv-branch

# Early sign-off of both levels' constraints on their placed databases
step branch_early signoff run signoff/dpd_branch.toml --early build/dpd_branch/place.def --out build/ci/branch_early
step top_place make place-top check-top
step top_early signoff run signoff/bayamo_dpd.toml --early build/bayamo_dpd/place.def --out build/ci/top_early

# Four-state reset simulation
step xprop_reset bash scripts/xprop_reset.sh
step ahb_reset bash scripts/ahb_reset.sh
# The tx_clk reset check on the release RTL and its four variants
step reset_tx_variants make -j4 reset-tx-variants

# The 1228.8 MHz grade: the lock, the bench at 808 ps with every run
# passing, the grade's constraints on its placed levels and the floorplan
# check of both
step grade_top_function signoff run signoff/bayamo_dpd_1229.toml --only lock,design,bench --out build/ci/signoff_top_1229_function
step grade_branch_function signoff run signoff/dpd_branch_1229.toml --only lock,design,bench --out build/ci/signoff_branch_1229_function
step grade_branch_place make place-branch-1229 check-dpd_branch_1229
step grade_branch_early signoff run signoff/dpd_branch_1229.toml --early build/dpd_branch_1229/place.def --out build/ci/branch_1229_early
step grade_top_place make place-top-1229 check-bayamo_dpd_1229
step grade_top_early signoff run signoff/bayamo_dpd_1229.toml --early build/bayamo_dpd_1229/place.def --out build/ci/top_1229_early

# Outline B: the top on outline A's netlist placed in the 1.2:1 slot, its
# floorplan check and that check's fault (a die 0.1 um too wide), and its
# constraints on the placed database
step outline_b_place make place-top-b check-top-b check-top-b-fault
step outline_b_early signoff run signoff/bayamo_dpd_b.toml --early build/bayamo_dpd_b/place.def --out build/ci/top_b_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
