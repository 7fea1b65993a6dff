#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release_runs.sh : the release runs of a commit, from a clean clone
# ---------------------------------------------------------------------------
# Usage: scripts/release_runs.sh COMMIT WORK
#
# Clones this repository's COMMIT into WORK/src, with an empty cache folder
# WORK/build as its build/ and an empty HOME (WORK/home), and runs there,
# make THREADS=8 signoff, beside make release-1.3.1-check (release 1.3.1's
# layouts rebuilt from its own commit, with its own release checks); then
# the hashes of the five levels' final DEF and GDS files, written to
# WORK/release.sha256 and, when the commit holds HASHES (default
# runs/release_1_6.sha256), checked against it; then make -j4 handoff
# beside the five sign-off runs with --release, one level at a time; last,
# the pin check of both grades' abstracts against release 1.3.1's, with its
# fault target. make signoff's runs compare their figures with
# runs/signoff.csv (the record check), so a clone whose layouts differ from
# the runs of record fails there.
# Each step's exit status and time go to WORK/steps.txt, its output to
# WORK/NAME.log. The script exits 1 if any step failed.
set -uo pipefail
commit=${1:?commit}
work=${2:?work folder}
repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

[ -e "$work" ] && { echo "release_runs: $work exists; give an empty place"; exit 1; }
mkdir -p "$work/build" "$work/home"
git clone -q --no-local "$repo" "$work/src"
git -C "$work/src" checkout -q "$commit"
ln -s "$work/build" "$work/src/build"
cd "$work/src"

status=0
step() {
  local name=$1; shift
  local start=$SECONDS
  env -i PATH="$PATH" HOME="$work/home" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
      PDK_ROOT="${PDK_ROOT:-/opt/pdk}" TMPDIR=/tmp "$@" > "$work/$name.log" 2>&1
  local rc=$?
  printf '%-22s exit %d  %6d s  %s\n' "$name" "$rc" $((SECONDS - start)) "$(tail -1 "$work/$name.log")" >> "$work/steps.txt"
  return $rc
}

echo "commit $(git rev-parse --short HEAD), started $(date -u +%FT%TZ)" > "$work/steps.txt"
# Release 1.3.1's tree is built in a folder of its own (build/release_1_3_1),
# beside this tree's sign-off
step release131 make THREADS=8 release-1.3.1-check &
release131=$!
if ! step signoff make THREADS=8 signoff; then
  # The later steps read the signed-off layouts
  wait $release131
  echo "ended $(date -u +%FT%TZ), make signoff failed" >> "$work/steps.txt"
  exit 1
fi
hashes=${HASHES:-runs/release_1_6.sha256}
levels="dpd_branch bayamo_dpd dpd_branch_1229 bayamo_dpd_1229 bayamo_dpd_b"
files=$(for level in $levels; do printf '%s/final.def %s/final.gds ' $level $level; done)
step hashes bash -c "cd '$work/build' && sha256sum $files > '$work/release.sha256'" || status=1
if [ -e "$hashes" ]; then
  step hashes_check bash -c "cd '$work/build' && sha256sum --strict -c '$work/src/$hashes'" || status=1
else
  echo "hashes_check           not run: $hashes is not in this commit" >> "$work/steps.txt"
fi
step handoff make -j4 handoff &
handoff=$!
for level in $levels; do
  step release_$level signoff run signoff/$level.toml --release --out "$work/release_$level" || status=1
done
wait $handoff || status=1
wait $release131 || status=1
# Both trees' abstracts are built by now
step pins131 make release-1.3.1-pins release-1.3.1-pins-fault || status=1
echo "ended $(date -u +%FT%TZ), status $status" >> "$work/steps.txt"
exit $status
