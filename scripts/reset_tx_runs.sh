#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_tx_runs.sh : run reset_tx on the release RTL and its variants
# ---------------------------------------------------------------------------
# Arguments: folder of the builds, list of periods in ps, then the builds.
# The build named release must pass at every period and every other build
# must fail at every period. Prints one row a period.

set -u

folder=$1
periods=$2
shift 2
builds=("$@")

printf '%-8s' "ps"
for build in "${builds[@]}"; do
  printf '  %-22s' "$build"
done
printf '\n'

wrong=0
for ps in $periods; do
  period_ns=$(python3 -c "print($ps / 1000)")
  printf '%-8s' "$ps"
  for build in "${builds[@]}"; do
    log=$folder/$build/reset_tx_$ps.log
    "$folder/$build/obj/bench" +test=reset_tx +period_ns="$period_ns" > "$log" 2>&1
    verdict=$(grep '^BENCH' "$log" | tail -1 | awk '{print $2}')
    counters=$(sed -n 's/^tx_clk ready: .*counter \([0-9-]*\), window \([0-9-]*\) to \([0-9-]*\)$/\1(\2-\3)/p' "$log" | paste -sd ' ' -)

    # Release ready counters, or the first failure's kind
    if [ "$build" = release ]; then
      cell="${verdict:-NONE} $counters"
      [ "$verdict" = PASS ] || wrong=1
    else
      cell="${verdict:-NONE}"
      [ "$verdict" = FAIL ] || wrong=1
    fi
    printf '  %-22s' "$cell"
  done
  printf '\n'
done

if [ $wrong -ne 0 ]; then
  echo "reset_tx: a run gave the wrong verdict (release must pass, variants must fail)"
  exit 1
fi
echo "reset_tx: release passes and every variant fails at every period"
