#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_en_timing.sh : scan_en timed as a signal at both levels and flat
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
vts=${VTS:-LVT RVT}
out=${SCAN_EN_DIR:-build/scan_en}
top=${TOP_RESULTS:-build/bayamo_dpd}
branch=${BRANCH_RESULTS:-build/dpd_branch}
jobs=${SCAN_EN_JOBS:-3}
levels=${SCAN_EN_LEVELS:-dpd_branch bayamo_dpd flat}
corners=${SCAN_EN_CORNERS:-SS TT FF}
sides="shift capture"
start=$SECONDS

# ===========================================================================
# Inputs
# ===========================================================================

# Copied first, so that a flow run in the meantime cannot mix two layouts
rm -rf "$out/in" "$out/spef" "$out/lib" "$out/sessions" "$out/report.txt"
mkdir -p "$out/in" "$out/spef" "$out/lib" "$out/sessions"

ready=1
for kind in def v; do
  cp "$branch/final.$kind" "$out/in/dpd_branch.$kind" || ready=0
  cp "$top/final.$kind" "$out/in/bayamo_dpd.$kind" || ready=0
done
cp "$branch/dpd_branch.lef" "$out/in/dpd_branch.lef" || ready=0
cp "$branch/spares.txt" "$out/in/dpd_branch_spares.txt" || ready=0
cp "$top/spares.txt" "$out/in/bayamo_dpd_spares.txt" || ready=0
for corner in $corners; do
  cp "$branch/dpd_branch_$corner.lib" "$out/in/dpd_branch_$corner.lib" || ready=0
done

# The clock gate's arcs lose their condition on ENA and SE, as in the flat
# timing, so that the generated clocks keep their source latency
for vt in $vts; do
  for corner in $corners; do
    lib=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    sed '/when : "(ENA) + (!ENA \* SE)";/d' "$platform/lib/NLDM/$lib" > "$out/lib/$lib"
    if cmp -s "$platform/lib/NLDM/$lib" "$out/lib/$lib"; then
      echo "scan_en_timing: $lib has no clock gate condition to remove" >&2
      ready=0
    fi
  done
done

export PLATFORM_DIR=$platform VTS=$vts INPUTS=$out/in SPEF_DIR=$out/spef SEQ_DIR=$out/lib

# ===========================================================================
# Parasitics
# ===========================================================================

# The flat timing's extraction, one SPEF a level for every corner
if [ $ready = 1 ]; then
  for level in dpd_branch bayamo_dpd; do
    STEP=extract LEVEL=$level openroad -no_splash -threads 1 -exit scripts/flat_timing.tcl \
      > "$out/spef/$level.log" 2>&1 &
  done
  wait
  for level in dpd_branch bayamo_dpd; do
    if [ ! -s "$out/spef/$level.spef" ]; then
      echo "scan_en_timing: extraction of $level failed, see $out/spef/$level.log" >&2
      ready=0
    fi
  done
fi

# ===========================================================================
# Timing
# ===========================================================================

session() {
  local level=$1 side=$2 corner=$3
  local results=$out/sessions/${level}_${side}_$corner
  mkdir -p "$results"
  LEVEL=$level SIDE=$side CORNER=$corner RESULTS=$results \
    /usr/bin/time -f '%e s, %M kB' -o "$results/time" \
    sta -no_splash -threads 1 -exit scripts/scan_en_timing.tcl > "$results/sta.log" 2>&1
  echo $? > "$results/status"
}

# Flat sessions first, since they take longest
for level in $(printf '%s\n' $levels | sort -r); do
  for side in $sides; do
    for corner in $corners; do
      [ $ready = 1 ] || continue
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session $level $side $corner &
    done
  done
done
wait

# ===========================================================================
# Summary
# ===========================================================================

python3 scripts/scan_en_summary.py "$out" "$levels" "$corners" "$((SECONDS - start))"
