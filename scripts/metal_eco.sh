#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# metal_eco.sh : layout, route and timing of a metal-only change
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# Settings from make. BASE holds the routed level and its spare list and
# chain file, OUT the change with its patch.
for name in PNR_RUN BLOCK PLATFORM_DIR VTS GRADE BASE OUT SPARE_REACH INSERTION_CAP METAL_HOOKS TECH_LEF; do
  if [ -z "${!name:-}" ]; then
    echo "metal_eco: $name is not set" >&2
    exit 2
  fi
done
export BLOCK PLATFORM_DIR VTS GRADE BRANCH_DIR SPARE_REACH METAL_HOOKS RESULTS=$OUT
sdc_dir=constraints/$BLOCK
rounds=${ROUTE_ROUNDS:-4}

# NET_LAYERS=old lets each standing net use the layers that it ran on in
# the base; low keeps every net to the spare settings' layers
net_layers=${NET_LAYERS:-old}
case $net_layers in
  old|low) ;;
  *) echo "metal_eco: NET_LAYERS is old or low, not $net_layers" >&2; exit 2 ;;
esac

run() {
  local log=$1
  shift
  env "$@" $PNR_RUN "${script}" > "$OUT/$log" 2>&1
}

# ===========================================================================
# Layout, route and checks, once without repairs and once with them
# ===========================================================================

layout() {
  script=flow/common/metal_eco.tcl
  run metal_eco.log SDC_FILE=$sdc_dir/func.sdc PATCH_FILE=$OUT/patch.txt SPARES_IN=$BASE/spares.txt \
    CHAINS_IN=$BASE/scan_chains.txt REPAIRS=$OUT/repairs.txt || {
    grep -h 'metal_eco' "$OUT/metal_eco.log" | tail -3
    return 1
  }
  grep -h '^metal_eco: [0-9]' "$OUT/metal_eco.log"

  # Markers beside the routed nets bring their neighbours into the route
  for round in $(seq "$rounds"); do
    : > "$OUT/metal_layers_used.txt"
    if [ "$net_layers" = old ]; then
      python3 scripts/metal_eco_layers.py --lef "$TECH_LEF" used --def "$BASE/final.def" \
        --nets "$OUT/metal_nets.txt" > "$OUT/metal_layers_used.txt" || return 1
    fi
    script=flow/common/metal_eco_route.tcl
    run metal_route_$round.log SDC_FILE=$sdc_dir/func.sdc DEF_IN=$OUT/metal_placed.def \
      ROUTE_NETS=$OUT/metal_nets.txt LAYERS_USED=$OUT/metal_layers_used.txt RANGES_OUT=$OUT/metal_ranges.txt \
      DEF_OUT=$OUT/metal_routed.def || {
      tail -3 "$OUT/metal_route_$round.log"
      return 1
    }
    python3 scripts/def_splice.py --base "$OUT/metal_placed.def" --routed "$OUT/metal_routed.def" \
      --nets "$OUT/metal_nets.txt" --out "$OUT/metal_spliced.def" || return 1
    script=flow/common/metal_eco_final.tcl
    if run final.log SDC_FILE=$sdc_dir/func.sdc DEF_IN=$OUT/metal_spliced.def; then
      echo "metal_eco: routed clean in round $round, $(wc -l < "$OUT/metal_nets.txt") nets"
      python3 scripts/metal_eco_layers.py --lef "$TECH_LEF" check --base "$BASE/final.def" --def "$OUT/final.def" \
        --nets "$OUT/metal_nets.txt" --ranges "$OUT/metal_ranges.txt" --report "$OUT/metal_layers.rpt" \
        > /dev/null || { grep -h '^FAIL' "$OUT/metal_layers.rpt" | head -3; return 1; }
      grep -h '^masks changed\|^routed nets' "$OUT/metal_layers.rpt" | sed 's/^/metal_eco: /'
      return 0
    fi
    grep -q 'not clean' "$OUT/final.log" || { tail -3 "$OUT/final.log"; return 1; }
    python3 scripts/marker_nets.py --drc "$OUT/final_drc.rpt" --nets "$OUT/metal_nets.txt" || return 1
  done
  echo "metal_eco: markers are left after $rounds route rounds"
  return 1
}

timing() {
  script=flow/common/metal_eco_timing.tcl
  for mode in func shift capture; do
    for corner in SS FF; do
      run timing_${mode}_$corner.log SDC_FILE=$sdc_dir/$mode.sdc MODE=$mode CORNERS=$corner || {
        tail -3 "$OUT/timing_${mode}_$corner.log"
        return 1
      }
    done
  done
}

: > "$OUT/repairs.txt"
layout || exit 1
timing || exit 1

# Hold and slew repairs found in any mode are mapped onto spares, the
# longer delay cell where modes differ, and the change is laid out again
# from the base with them
grep -h '^repair ' "$OUT"/timing_*_*.txt | awk '{print $2, $3}' | sort -k1,1 -k2,2r \
  | sort -s -u -k1,1 > "$OUT/repairs.txt"
if [ -s "$OUT/repairs.txt" ]; then
  echo "metal_eco: $(wc -l < "$OUT/repairs.txt") repairs to map, laid out again"
  cp "$OUT/metal_nets.txt" "$OUT/metal_nets_before_repairs.txt"
  layout || exit 1
  timing || exit 1
fi

python3 scripts/metal_eco_report.py --folder "$OUT" --cap "$INSERTION_CAP" --reach "$SPARE_REACH" --grade "$GRADE"
