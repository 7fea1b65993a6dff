#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_flush.sh : gate-level flush of every scan chain of a level
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: bash scripts/scan_flush.sh LEVEL NETLIST CHAINS SPARES" >&2
  exit 2
fi
level=$1
netlist=$2
chains=$3
spares=$4

# A speed grade other than the base grade has folders of its own
grade=${GRADE:-base}
suffix=
[ "$grade" = base ] || suffix=_$grade
out=${FLUSH_DIR:-build/flush/$level$suffix}
for file in "$netlist" "$chains" "$spares"; do
  if [ ! -f "$file" ]; then
    echo "scan_flush: no $file" >&2
    exit 2
  fi
done
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
start=$SECONDS

# Inputs are copied first, so that a flow run in the meantime cannot
# mix two layouts
rm -rf "$out/in"
mkdir -p "$out/in"
cp "$netlist" "$out/in/$level.v"
cp "$chains" "$out/in/scan_chains.txt"
cp "$spares" "$out/in/spares.txt"

# A top's hardened branch comes from BRANCH_NETLIST, with its spares
blocks=()
if grep -q '^ *dpd_branch ' "$netlist"; then
  cp "${BRANCH_NETLIST:-build/dpd_branch$suffix/final.v}" "$out/in/dpd_branch.v" || exit 2
  cp "${BRANCH_SPARES:-build/dpd_branch$suffix/spares.txt}" "$out/in/dpd_branch_spares.txt" || exit 2
  blocks+=(--block "$out/in/dpd_branch.v" --block-spares "$out/in/dpd_branch_spares.txt")
fi

# The controllers' free-running clocks at the grade's periods
periods=()
if [ "$grade" != base ]; then
  read -r tx_period orx_period _ < <(GRADE=$grade tclsh scripts/grade_periods.tcl) || exit 2
  periods=(--period "tx_clk=$(awk "BEGIN { print $tx_period / 1000 }")"
           --period "orx_clk=$(awk "BEGIN { print $orx_period / 1000 }")")
  echo "grade $grade: tx_clk $tx_period ps, orx_clk $orx_period ps"
fi

# Cell models and the level's part of the testbench
python3 tb/scan/cell_models.py --kit "$kit" --out "$out/cells.v" > "$out/bench.log" || exit 1
python3 tb/scan/flush_bench.py --netlist "$out/in/$level.v" "${blocks[@]}" \
  --chains "$out/in/scan_chains.txt" --spares "$out/in/spares.txt" "${periods[@]}" \
  --out "$out/flush_level.svh" >> "$out/bench.log" || {
  cat "$out/bench.log"
  exit 1
}

{
  echo "$out/cells.v"
  ls models/*.sv
  ls "$out"/in/*.v
  echo "+incdir+$out"
  echo tb/scan/flush_tb.sv
} > "$out/files.f"

# Run
bash tools/sim.sh "$out/files.f" flush_tb > "$out/sim.log" 2>&1
status=$?

# Verdict
grep -E '^(FILE|COVER)' "$out/bench.log"
grep -E '^(PASS|FAIL) |^       first' "$out/sim.log"
passed=$(grep -c '^PASS ' "$out/sim.log")
failed=$(grep -c '^FAIL ' "$out/sim.log")
if ! grep -q '^flush_tb: ' "$out/sim.log"; then
  echo "FAIL the simulation ended without a verdict (exit $status), see $out/sim.log"
  tail -5 "$out/sim.log"
  failed=$((failed + 1))
fi

# Every scan flop of the netlist must sit on exactly one chain
if grep -q '^COVER .* 0 on no chain, 0 listed cells not in the netlist, 0 listed twice' "$out/bench.log"; then
  echo "PASS every scan flop is on one chain"
  passed=$((passed + 1))
else
  echo "FAIL scan flops and chain file disagree"
  failed=$((failed + 1))
fi

echo "$level flushed in $((SECONDS - start)) s, log in $out/sim.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
