#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_unit.sh : build and run the unit testbenches in Verilator
# ---------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/.."
out=${UNIT_BUILD_DIR:-build/bench/unit}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

passed=0
failed=0

# Each bench prints one PASS or FAIL line per check and a closing summary
run_bench() {
  local top=$1
  shift
  local log=$out/$top.log

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$out/$top" --top-module "$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL $top does not build, see $out/$top.build.log"
    failed=$((failed + 1))
    return
  fi

  "$out/$top/$top" > "$log" 2>&1
  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if ! grep -q "^$top: .* passed, 0 failed" "$log"; then
    if ! grep -q "^$top: " "$log"; then
      echo "FAIL $top ended without its summary, see $log"
      failed=$((failed + 1))
    fi
  fi
}

run_bench mem_tb \
  models/fakeram7_128x64.sv \
  models/fakeram_256x64.sv \
  models/fakeregfile_128x64.sv \
  tb/unit/mem_tb.sv

run_bench occ_tb \
  rtl/common/sync_2ff.sv \
  rtl/common/clock_gate.sv \
  rtl/common/clock_mux.sv \
  rtl/top/occ.sv \
  rtl/top/hclk_root.sv \
  tb/unit/occ_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
