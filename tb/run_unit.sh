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

run_bench engine_tb \
  rtl/common/bayamo_pkg.sv \
  rtl/common/sync_2ff.sv \
  rtl/common/clock_gate.sv \
  $(ls rtl/engine/*.sv) \
  tb/unit/engine_tb.sv

# The engine bench on the time-out flag that a reset leaves set (the grade
# top's seed-2 mutant 109, tb/mutants/adapt_engine_1229_seed2_109.patch),
# which the locked testbench does not catch. The bench must fail on it.
mutant_dir=$out/engine_tb_mutant109
mkdir -p "$mutant_dir"
if ! patch -s -o "$mutant_dir/adapt_engine.sv" rtl/engine/adapt_engine.sv \
    tb/mutants/adapt_engine_1229_seed2_109.patch; then
  echo "FAIL engine_tb_mutant109 the patch does not apply"
  failed=$((failed + 1))
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$mutant_dir/obj" --top-module engine_tb -o engine_tb \
    rtl/common/bayamo_pkg.sv rtl/common/sync_2ff.sv rtl/common/clock_gate.sv \
    $(ls rtl/engine/*.sv | grep -v adapt_engine.sv) "$mutant_dir/adapt_engine.sv" \
    tb/unit/engine_tb.sv > "$mutant_dir/build.log" 2>&1; then
  echo "FAIL engine_tb_mutant109 does not build, see $mutant_dir/build.log"
  failed=$((failed + 1))
else
  "$mutant_dir/obj/engine_tb" > "$mutant_dir/run.log" 2>&1
  if grep -q '^FAIL engine_tb orx_clk reset clears the command status' "$mutant_dir/run.log"; then
    echo "PASS engine_tb_mutant109 the bench fails on the time-out flag kept through reset"
    passed=$((passed + 1))
  else
    echo "FAIL engine_tb_mutant109 the bench passed the time-out flag kept through reset, see $mutant_dir/run.log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
