#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# xprop_reset.sh : four-state reset simulation of bayamo_dpd
# ---------------------------------------------------------------------------
# Extra words go to the testbench as plusargs (+skip_reset=h)

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# A speed grade other than the base grade has a folder of its own. The RTL
# is the same in every grade, and only the testbench's tx_clk period moves.
grade=${GRADE:-base}
suffix=
[ "$grade" = base ] || suffix=_$grade
out=build/xprop$suffix
mkdir -p "$out"
read -r tx_period _ bench_period < <(GRADE=$grade tclsh scripts/grade_periods.tcl)
if [ -z "${bench_period:-}" ]; then
  echo "FAIL no periods for grade $grade"
  exit 1
fi
if [ "$grade" != base ]; then
  echo "grade $grade: tx_clk $bench_period ps in the testbench, for $tx_period ps"
fi

# Design, memory models and testbench
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
ls models/*.sv >> "$out/files.f"
echo tb/xprop/xprop_tb.sv >> "$out/files.f"

# Run
start=$SECONDS
bash tools/sim.sh "$out/files.f" xprop_tb "+tx_period_ps=$bench_period" "$@" > "$out/sim.log" 2>&1
status=$?

# Verdict
grep -E '^(PASS|FAIL) ' "$out/sim.log"
passed=$(grep -c '^PASS ' "$out/sim.log")
failed=$(grep -c '^FAIL ' "$out/sim.log")
if ! grep -q '^xprop_tb: ' "$out/sim.log"; then
  echo "FAIL the simulation ended without a verdict (exit $status), see $out/sim.log"
  tail -5 "$out/sim.log"
  failed=$((failed + 1))
fi
echo "simulated in $((SECONDS - start)) s, log in $out/sim.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
