#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ahb_reset.sh : AHB transfers against an hclk reset, four-state
# ---------------------------------------------------------------------------
# SOURCE_ROOT=DIR takes design.json, rtl/ and models/ from DIR instead

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

if ! root=$(cd "${SOURCE_ROOT:-.}" 2>/dev/null && pwd); then
  echo "FAIL no source root ${SOURCE_ROOT:-.}"
  exit 1
fi
out=build/ahb_reset
mkdir -p "$out"
echo "design from $root"

# Design and memory models
if ! python3 -c 'import json, sys; root = sys.argv[1]
print("\n".join(root + "/" + name for name in json.load(open(root + "/design.json"))["files"]))' \
     "$root" > "$out/design.f"; then
  echo "FAIL no file list from $root/design.json"
  exit 1
fi
ls "$root"/models/*.sv >> "$out/design.f"

# One run per testbench
passed=0
failed=0
for top in ahb_reset_tb ahb_powerup_tb; do
  list=$out/$top.f
  log=$out/$top.log
  cp "$out/design.f" "$list"
  echo "$PWD/tb/ahb_reset/$top.sv" >> "$list"

  start=$SECONDS
  bash tools/sim.sh "$list" "$top" > "$log" 2>&1
  status=$?

  grep -E '^(PASS|FAIL|MISS) |^    |^bench time' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if ! grep -q "^$top: " "$log"; then
    echo "FAIL $top ended without a verdict (exit $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ]; then
    echo "FAIL the simulator exited with status $status, see $log"
    failed=$((failed + 1))
  fi
  echo "$top simulated in $((SECONDS - start)) s, log in $log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
