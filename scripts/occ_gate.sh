#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# occ_gate.sh : clock controllers on the routed top, zero delay and timed
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

usage() {
  echo "usage: bash scripts/occ_gate.sh pulses|sweep [--fault order|count] [--cut]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
test=$1
shift
fault=
cut=0
while [ $# -gt 0 ]; do
  case $1 in
    --fault) [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
    --cut)   cut=1; shift ;;
    *)       usage ;;
  esac
done
case $test in
  pulses|sweep) ;;
  *) usage ;;
esac
case $fault in
  ''|order|count) ;;
  *) usage ;;
esac

# A speed grade other than the base grade has folders of its own
grade=${GRADE:-base}
suffix=
[ "$grade" = base ] || suffix=_$grade

run=$test
[ "$cut" -eq 1 ] && run=${run}_cut
[ -n "$fault" ] && run=${run}_$fault
out=${OCC_DIR:-build/occ_gate$suffix}/$run
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
kit=$platform/verilog/stdcell
top=${OCC_TOP:-build/bayamo_dpd$suffix}
branch=${OCC_BRANCH:-build/dpd_branch$suffix}
start=$SECONDS

# The testbench's tx_clk period, orx_clk at twice it
read -r tx_period _ bench_period < <(GRADE=$grade tclsh scripts/grade_periods.tcl)
if [ -z "${bench_period:-}" ]; then
  echo "occ_gate: no periods for grade $grade" >&2
  exit 2
fi
if [ "$grade" != base ]; then
  echo "grade $grade: tx_clk $bench_period ps in the testbench, for $tx_period ps"
fi

# ===========================================================================
# Inputs
# ===========================================================================

inputs=("$top/final.v" "$branch/final.v")
if [ "$test" = sweep ]; then
  inputs+=("$top/final.odb" "$branch/dpd_branch.lef" "$branch/dpd_branch_SS.lib" "$branch/dpd_branch_FF.lib")
fi
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "occ_gate: no $file, the routed top comes first (make final-top)" >&2
    exit 2
  fi
done

# Copied first, so that a layout run in the meantime cannot mix two layouts
rm -rf "$out"
mkdir -p "$out/in"
cp "$top/final.v" "$out/in/bayamo_dpd.v"
cp "$branch/final.v" "$out/in/dpd_branch.v"
if [ "$test" = sweep ]; then
  cp "$top/final.odb" "$branch/dpd_branch.lef" "$branch"/dpd_branch_{SS,FF}.lib "$out/in/"
fi
(cd "$out/in" && sha256sum -- *) > "$out/inputs.sha256"

# ===========================================================================
# Verdict of one simulation
# ===========================================================================

passed=0
failed=0

verdict() {
  local log=$1
  local status=$2
  local summary

  grep -m 10 '^ERROR ' "$log" | sed 's/^/  /'
  grep -E '^(PASS|FAIL|SWEEP|PHASE|DELAY) ' "$log" | sed 's/^/  /'
  summary=$(grep -E '^occ_gate_tb: [0-9]+ passed, [0-9]+ failed' "$log")
  if [ -z "$summary" ]; then
    echo "  FAIL the simulation ended without a verdict (exit $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | awk '{ print $2 }')))
  failed=$((failed + $(echo "$summary" | awk '{ print $4 }')))
}

plusargs=("+period_ns=$(awk "BEGIN { print $bench_period / 1000 }")")
[ -n "$fault" ] && plusargs+=("+fault=$fault")

# ===========================================================================
# Pulses at zero delay
# ===========================================================================

if [ "$test" = pulses ]; then
  python3 tb/scan/cell_models.py --kit "$kit" --out "$out/cells.v" > "$out/prepare.log" || exit 1
  {
    echo "$out/cells.v"
    ls models/*.sv
    echo "$out/in/bayamo_dpd.v"
    echo "$out/in/dpd_branch.v"
    echo tb/gate/occ_gate_tb.sv
  } > "$out/files.f"

  /usr/bin/time -f '%e s' -o "$out/sim.time" \
    bash tools/sim.sh "$out/files.f" occ_gate_tb +test=pulses "${plusargs[@]}" > "$out/sim.log" 2>&1
  status=$?
  echo "pulses, zero delay, routed top, simulated in $(cat "$out/sim.time"):"
  verdict "$out/sim.log" $status
fi

# ===========================================================================
# Sweep with routed delays
# ===========================================================================

if [ "$test" = sweep ]; then
  if [ -z "${PNR_RUN:-}" ]; then
    echo "occ_gate: PNR_RUN must hold the layout command (make occ-sweep sets it)" >&2
    exit 2
  fi

  # One layout session a corner, side by side
  for corner in SS FF; do
    CORNERS=$corner BLOCK=bayamo_dpd RESULTS=$out PLATFORM_DIR=$platform VTS="${VTS:-LVT RVT}" GRADE=$grade \
      BRANCH_DIR=$out/in ODB_FILE=$out/in/final.odb SDF_FILE=$out/routed_$corner.sdf \
      $PNR_RUN scripts/write_sdf.tcl > "$out/sdf_$corner.log" 2>&1 &
  done
  for job in $(jobs -p); do
    wait "$job" || { echo "occ_gate: an SDF session failed, see $out/sdf_*.log" >&2; exit 1; }
  done

  # Cell models and delays
  python3 tb/gate/timed_cells.py --kit "$kit" --out "$out/cells.v" > "$out/prepare.log" || exit 1
  design=("$out/in/bayamo_dpd.v" "$out/in/dpd_branch.v")
  cut_args=()
  if [ "$cut" -eq 1 ]; then
    design=("$out/occ_cut.v")
    cut_args=(--cut "$out/occ_cut.v")
  fi
  python3 tb/gate/occ_delays.py --netlist "$out/in/bayamo_dpd.v" --kit "$kit" "${cut_args[@]}" \
    --sdf "$out/routed_SS.sdf" "$out/occ_SS.sdf" --sdf "$out/routed_FF.sdf" "$out/occ_FF.sdf" \
    >> "$out/prepare.log" || { cat "$out/prepare.log"; exit 1; }
  {
    echo "$out/cells.v"
    ls models/*.sv
    printf '%s\n' "${design[@]}"
    echo tb/gate/occ_gate_tb.sv
  } > "$out/files.f"

  # One simulation a corner walks the edge through every step. SS takes
  # the larger of the writer's two values, FF the smaller.
  declare -A range=([SS]=MAXIMUM [FF]=MINIMUM)
  declare -A pid
  for corner in SS FF; do
    /usr/bin/time -f '%e s' -o "$out/sim_$corner.time" \
      bash tools/sim.sh "$out/files.f" occ_gate_tb +test=sweep "+sdf=$out/occ_$corner.sdf" \
      "+sdf_range=${range[$corner]}" "${plusargs[@]}" > "$out/sim_$corner.log" 2>&1 &
    pid[$corner]=$!
  done
  for corner in SS FF; do
    wait "${pid[$corner]}"
    status=$?
    scope="routed top"
    [ "$cut" -eq 1 ] && scope="controllers cut from the routed top"
    echo "sweep at $corner, routed delays, $scope, simulated in $(cat "$out/sim_$corner.time"):"
    verdict "$out/sim_$corner.log" $status
  done
  grep -h '^occ_delays' "$out/prepare.log"
fi

echo "$run in $((SECONDS - start)) s, logs in $out"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
