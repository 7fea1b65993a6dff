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

  if ! verilator --binary --build-jobs 4 --timing -Wno-fatal -Wno-lint -Wno-style \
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

run_bench trap_tb \
  rtl/branch/carry_save_adder.sv \
  rtl/branch/trap_estimator.sv \
  tb/unit/trap_tb.sv

run_bench thermal_tb \
  rtl/common/clock_gate.sv \
  rtl/branch/carry_save_adder.sv \
  rtl/branch/thermal_tracker.sv \
  tb/unit/thermal_tb.sv

run_bench flag_sync_tb \
  rtl/common/reset_flag_sync.sv \
  tb/unit/flag_sync_tb.sv

# A bench on one unit with a mutant's patch, which must fail the named check
run_mutant() {
  local name=$1
  local top=$2
  local source=$3
  local patch_file=$4
  local check=$5
  local change=$6
  shift 6
  local dir=$out/$name
  local copy=$dir/$(basename "$source")
  local sources=()
  local file
  mkdir -p "$dir"

  # patch 2.8 refuses to write its -o file through a symbolic link, and
  # build/ may be one, so the patched copy is taken from standard output
  if ! patch -s -o - "$source" "$patch_file" > "$copy"; then
    echo "FAIL $name the patch does not apply"
    failed=$((failed + 1))
    return
  fi

  for file in "$@"; do
    if [ "$file" = "$source" ]; then
      sources+=("$copy")
    else
      sources+=("$file")
    fi
  done

  if ! verilator --binary --build-jobs 4 --timing -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$dir/obj" --top-module "$top" -o "$top" "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "FAIL $name does not build, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi

  "$dir/obj/$top" > "$dir/run.log" 2>&1
  if grep -q "^FAIL $top $check" "$dir/run.log"; then
    echo "PASS $name the bench fails on $change"
    passed=$((passed + 1))
  else
    echo "FAIL $name the bench passed $change, see $dir/run.log"
    failed=$((failed + 1))
  fi
}

# Mutants that the locked testbench does not catch: the grade top's seed-2
# mutant 109 and the branch's default-draw mutants 2, 28 and 98
run_mutant engine_tb_mutant109 engine_tb \
  rtl/engine/adapt_engine.sv tb/mutants/adapt_engine_1229_seed2_109.patch \
  "orx_clk reset clears the command status" \
  "the time-out flag kept through reset" \
  rtl/common/bayamo_pkg.sv rtl/common/sync_2ff.sv rtl/common/clock_gate.sv \
  $(ls rtl/engine/*.sv) tb/unit/engine_tb.sv

run_mutant trap_tb_mutant2 trap_tb \
  rtl/branch/trap_estimator.sv tb/mutants/trap_estimator_branch_2.patch \
  "ALPHA_C 0x00080, capture at rate bit 7 alone" \
  "rate bit 7 dropped from the low partial product" \
  rtl/branch/carry_save_adder.sv rtl/branch/trap_estimator.sv tb/unit/trap_tb.sv

run_mutant thermal_tb_mutant28 thermal_tb \
  rtl/branch/thermal_tracker.sv tb/mutants/thermal_tracker_branch_28.patch \
  "E_TH 0x12C00 with d above and below the knee" \
  "E_TH bit 10 dropped from the excess" \
  rtl/common/clock_gate.sv rtl/branch/carry_save_adder.sv \
  rtl/branch/thermal_tracker.sv tb/unit/thermal_tb.sv

run_mutant thermal_tb_mutant98 thermal_tb \
  rtl/branch/thermal_tracker.sv tb/mutants/thermal_tracker_branch_98.patch \
  "D 14 gives windows of 16,384 cycles" \
  "count bit 13 set in the increment" \
  rtl/common/clock_gate.sv rtl/branch/carry_save_adder.sv \
  rtl/branch/thermal_tracker.sv tb/unit/thermal_tb.sv

# Release 1.5's thermal window and reset flag put back into the mended units
run_mutant thermal_tb_live_depth thermal_tb \
  rtl/branch/thermal_tracker.sv tb/mutants/thermal_tracker_live_depth.patch \
  "D 14 lowered to 6 inside a window, Theta at most d 8,160" \
  "a window ended and divided by the live D" \
  rtl/common/clock_gate.sv rtl/branch/carry_save_adder.sv \
  rtl/branch/thermal_tracker.sv tb/unit/thermal_tb.sv

# A window's D taken in its first sample's cycle, which only a change of D
# at a window's first sample shows
run_mutant thermal_tb_first_sample_depth thermal_tb \
  rtl/branch/thermal_tracker.sv tb/mutants/thermal_tracker_first_sample_depth.patch \
  "D changed at windows' first and last samples, a new D from the next window" \
  "a window's D loaded in its first cycle" \
  rtl/common/clock_gate.sv rtl/branch/carry_save_adder.sv \
  rtl/branch/thermal_tracker.sv tb/unit/thermal_tb.sv

run_mutant flag_sync_tb_stage2 flag_sync_tb \
  rtl/common/reset_flag_sync.sv tb/mutants/reset_flag_sync_stage2.patch \
  "pulse of 50 ps between two edges, q holds until the next edge and reads 0" \
  "q taken from the asynchronously cleared stage" \
  rtl/common/reset_flag_sync.sv tb/unit/flag_sync_tb.sv

# The branch's default-draw mutants 10, 97 and 106 of release 1.6's tracker,
# which the locked testbench does not catch
for mutant in 10:"D 14 gives windows of 16,384 cycles":"window sum bit 25 inverted in the mean" \
              97:"D raised and lowered inside windows, a new D from the next window":"the mean's shift loaded but at a window's end" \
              106:"D raised and lowered inside windows, a new D from the next window":"the window's D loaded but at a window's end"; do
  IFS=: read -r number check change <<< "$mutant"
  run_mutant thermal_tb_mutant$number thermal_tb \
    rtl/branch/thermal_tracker.sv tb/mutants/thermal_tracker_branch_$number.patch \
    "$check" "$change" \
    rtl/common/clock_gate.sv rtl/branch/carry_save_adder.sv \
    rtl/branch/thermal_tracker.sv tb/unit/thermal_tb.sv
done

# The top's default-draw mutant 23, which the locked testbench does not catch
run_mutant flag_sync_tb_mutant23 flag_sync_tb \
  rtl/common/reset_flag_sync.sv tb/mutants/reset_flag_sync_23.patch \
  "pulse of 50 ps between two edges, q rises at edge 3 of those that sample rst_n high" \
  "the first stage read as 1" \
  rtl/common/reset_flag_sync.sv tb/unit/flag_sync_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
