#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fault_targets.sh : every fault target of the own checks, on built layouts
# ---------------------------------------------------------------------------
# Usage: scripts/fault_targets.sh REPORT [LOGS]
#
# Runs, one at a time in this tree, each fault target that feeds an own
# check, the hand-off checks or the equivalence jobs a bad input. A fault
# target passes (exit 0) only when its check fails on that input. The
# layouts, views and the build of release 1.3.1 must already be in build/
# (make signoff, make handoff and make release-1.3.1-check). Each target's
# grade, exit status and time go to REPORT, its output to LOGS/TARGET.log.
# The script exits 1 if any target did not pass.
#
# metal-eco-fault is left out: it reads a metal-only patch (make
# metal-eco), which only the trial on TE8's spares makes.
set -uo pipefail
report=${1:?report file}
logs=${2:-$(dirname "$report")/fault_logs}
cd "$(dirname "$0")/.."
mkdir -p "$logs"

# Own checks that take a grade
graded="chains-fault chains-spare-fault chains-used-spare-fault flush-branch-fault
  scan-gates-fault occ-gate-fault occ-sweep-fault occ-pulse-fault flat-timing-fault
  scan-en-timing-fault scan-en-timing-cts-fault spare-distance-fault ir-drop-sum-fault
  clocks-fault vt-fault feed-points-fault xprop-fault check-top-fault
  equiv-branch-fault ci-checks-spare-fault"
# The grade's own, outline B's, and those with no grade
grade_only="spares-list-fault-1229 spare-distance-fault-1229 flat-timing-grade-fault
  handoff-faults-1229"
single="handoff-faults check-top-b-fault handoff-rename-fault scan-en-summary-fault
  scale-fault timeout-bound-fault added-checks-fault window-return-fault
  unit-mutant-gate-fault unit-mutant-proofs-fault mutant-proofs-fault
  equiv-units-fault unit-mutant-assumptions-fault constraints-base-check-fault
  release-1.3.1-check-fault release-1.3.1-pins-fault trial-bench-fault"

status=0
run() {
  local grade=$1 target=$2
  local log=$logs/$target${grade:+_$grade}.log
  local start=$SECONDS
  make --no-print-directory ${grade:+GRADE=$grade} "$target" > "$log" 2>&1
  local rc=$?
  printf '%-32s %-5s exit %d  %5d s\n' "$target" "${grade:--}" "$rc" $((SECONDS - start)) >> "$report"
  [ "$rc" -eq 0 ] || status=1
}

echo "fault targets at $(git rev-parse --short HEAD), started $(date -u +%FT%TZ)" > "$report"
for grade in base 1229; do
  for target in $graded; do
    run "$grade" "$target"
  done
done
for target in $grade_only; do
  run 1229 "$target"
done
for target in $single; do
  run "" "$target"
done
echo "ended $(date -u +%FT%TZ), $(grep -c ' exit 0 ' "$report") passed, $(grep -Ec ' exit [1-9]' "$report") failed" >> "$report"
exit $status
