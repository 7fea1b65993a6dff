#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_en_timing.sh : scan_en timed as a signal at both levels and flat
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# A speed grade other than the base grade has folders of its own, and its
# sessions read its periods from the constraints. SCAN_EN_STAGE=cts times
# the clock-tree databases in place of the final layouts.
grade=${GRADE:-base}
suffix=
[ "$grade" = base ] || suffix=_$grade
stage=${SCAN_EN_STAGE:-final}
case $stage in
  final) folder=scan_en ;;
  cts)   folder=scan_en_cts ;;
  *)     echo "scan_en_timing: no stage $stage, final or cts" >&2; exit 2 ;;
esac

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
vts=${VTS:-LVT RVT}
out=${SCAN_EN_DIR:-build/$folder$suffix}
top=${TOP_RESULTS:-build/bayamo_dpd$suffix}
branch=${BRANCH_RESULTS:-build/dpd_branch$suffix}
jobs=${SCAN_EN_JOBS:-3}
levels=${SCAN_EN_LEVELS:-dpd_branch bayamo_dpd flat}
corners=${SCAN_EN_CORNERS:-SS TT FF}
sides="shift capture"
start=$SECONDS

# ===========================================================================
# Inputs
# ===========================================================================

# Copied first, so that a flow run in the meantime cannot mix two layouts
rm -rf "$out/in" "$out/spef" "$out/lib" "$out/sessions" "$out/report.txt" "$out/sources.txt"
mkdir -p "$out/in" "$out/spef" "$out/lib" "$out/sessions"

ready=1
if [ "$stage" = final ]; then
  for kind in def v; do
    cp "$branch/final.$kind" "$out/in/dpd_branch.$kind" || ready=0
    cp "$top/final.$kind" "$out/in/bayamo_dpd.$kind" || ready=0
  done
else
  for level in dpd_branch bayamo_dpd; do
    results=$branch
    [ $level = bayamo_dpd ] && results=$top
    mkdir -p "$out/in/$level"
    cp "$results/cts.def" "$out/in/$level.def" || ready=0
    cp "$results/cts.odb" "$out/in/$level/cts.odb" || ready=0
    for kind in v spef; do
      if [ -f "$results/cts.$kind" ]; then
        cp "$results/cts.$kind" "$out/in/$level/cts.$kind" || ready=0
      fi
    done
  done
  cp "$branch/dpd_branch_SS.lib" "$out/in/dpd_branch_SS.lib" || ready=0
fi
cp "$branch/dpd_branch.lef" "$out/in/dpd_branch.lef" || ready=0

# The spare lists are written at the finish. A clock-tree database without
# spare cells (the base grade's spares come after the finish) is timed with
# an empty list, and one with spares with its level's final list.
for level in dpd_branch bayamo_dpd; do
  results=$branch
  [ $level = bayamo_dpd ] && results=$top
  if [ "$stage" = cts ] && [ -f "$out/in/$level.def" ] && ! grep -qE '^ *- spare_' "$out/in/$level.def"; then
    echo "# no spare cells in cts.def" > "$out/in/${level}_spares.txt"
    echo "$level spares: none in cts.def" >> "$out/sources.txt"
  else
    cp "$results/spares.txt" "$out/in/${level}_spares.txt" || ready=0
    [ "$stage" = cts ] && echo "$level spares: the final spare list" >> "$out/sources.txt"
  fi
done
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

# The grade's periods, as the sessions must find them. EXPECT_GRADE names
# another grade, to see the comparison fail.
read -r tx_period orx_period _ < <(GRADE=${EXPECT_GRADE:-$grade} tclsh scripts/grade_periods.tcl)
if [ -z "${orx_period:-}" ]; then
  echo "scan_en_timing: no periods for grade ${EXPECT_GRADE:-$grade}" >&2
  ready=0
fi
gap=${SCAN_EN_GAP:-$(awk "BEGIN { printf \"%.2f\", 3 * ${orx_period:-0} }")}

export PLATFORM_DIR=$platform VTS=$vts INPUTS=$out/in SPEF_DIR=$out/spef SEQ_DIR=$out/lib GRADE=$grade

# ===========================================================================
# Parasitics
# ===========================================================================

# The clock-tree databases have no routes. The netlist is written from the
# database where the stage wrote none, and the parasitics are the layout
# tool's placement estimates, with the stage's own wire values, where it
# wrote no SPEF. ASAP7 has one rule set, so SS serves every corner.
if [ $ready = 1 ] && [ "$stage" = cts ]; then
  if [ -z "${PNR_RUN:-}" ]; then
    echo "scan_en_timing: PNR_RUN must hold the layout command (make scan-en-timing-cts sets it)" >&2
    ready=0
  fi
  pids=()
  for level in dpd_branch bayamo_dpd; do
    [ $ready = 1 ] || break
    sdc=constraints/$level/func.sdc
    extra=()
    [ $level = bayamo_dpd ] && extra=(BRANCH_DIR=$out/in)
    env BLOCK=$level RESULTS=$out/in/$level CORNERS=SS SDC_FILE=$sdc "${extra[@]}" \
      NETLIST_OUT=$out/in/$level/estimated.v SPEF_OUT=$out/in/$level/estimated.spef \
      $PNR_RUN scripts/scan_en_cts.tcl > "$out/spef/${level}_cts.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "scan_en_timing: a clock-tree session failed, see $out/spef/*_cts.log" >&2; ready=0; }
  done
  declare -A names=([v]=netlist [spef]=parasitics)
  declare -A estimates=([v]="written from cts.odb"
                        [spef]="placement estimates of cts.odb (estimate_parasitics -placement, the stage's wire values, no coupling, tie nets left out)")
  for level in dpd_branch bayamo_dpd; do
    [ $ready = 1 ] || break
    for kind in v spef; do
      if [ -f "$out/in/$level/cts.$kind" ]; then
        source_file=$out/in/$level/cts.$kind
        echo "$level ${names[$kind]}: the clock-tree stage's own cts.$kind" >> "$out/sources.txt"
      else
        source_file=$out/in/$level/estimated.$kind
        echo "$level ${names[$kind]}: ${estimates[$kind]}" >> "$out/sources.txt"
      fi
      if [ ! -s "$source_file" ]; then
        echo "scan_en_timing: no $source_file, see $out/spef/${level}_cts.log" >&2
        ready=0
        continue
      fi
      if [ $kind = v ]; then
        cp "$source_file" "$out/in/$level.v"
      else
        cp "$source_file" "$out/spef/$level.spef"
        [ "$source_file" = "$out/in/$level/estimated.spef" ] && export SCAN_EN_ESTIMATED=1
      fi
    done
  done
fi

# The flat timing's extraction, one SPEF a level for every corner
if [ $ready = 1 ] && [ "$stage" = final ]; then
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

python3 scripts/scan_en_summary.py "$out" "$levels" "$corners" "$((SECONDS - start))" \
  "${tx_period:-0} ${orx_period:-0} $gap"
