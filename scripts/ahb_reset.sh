#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ahb_reset.sh : AHB transfers against an hclk reset, four-state
# ---------------------------------------------------------------------------
# SOURCE_ROOT=DIR takes design.json, rtl/ and models/ from DIR instead

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

bench=$PWD/tb/ahb_reset/ahb_reset_tb.sv
if ! root=$(cd "${SOURCE_ROOT:-.}" 2>/dev/null && pwd); then
  echo "FAIL no source root ${SOURCE_ROOT:-.}"
  exit 1
fi
out=build/ahb_reset
mkdir -p "$out"
echo "design from $root"

# Design, memory models and testbench
if ! python3 -c 'import json, sys; root = sys.argv[1]
print("\n".join(root + "/" + name for name in json.load(open(root + "/design.json"))["files"]))' \
     "$root" > "$out/files.f"; then
  echo "FAIL no file list from $root/design.json"
  exit 1
fi
ls "$root"/models/*.sv >> "$out/files.f"
echo "$bench" >> "$out/files.f"

# Run
start=$SECONDS
bash tools/sim.sh "$out/files.f" ahb_reset_tb > "$out/sim.log" 2>&1
status=$?

# Verdict
grep -E '^(PASS|FAIL|MISS) |^    |^bench time' "$out/sim.log"
passed=$(grep -c '^PASS ' "$out/sim.log")
failed=$(grep -c '^FAIL ' "$out/sim.log")
if ! grep -q '^ahb_reset_tb: ' "$out/sim.log"; then
  echo "FAIL the simulation ended without a verdict (exit $status), see $out/sim.log"
  tail -5 "$out/sim.log"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ]; then
  echo "FAIL the simulator exited with status $status, see $out/sim.log"
  failed=$((failed + 1))
fi
echo "simulated in $((SECONDS - start)) s, log in $out/sim.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
