#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sim.sh : four-state simulation of a testbench with poppy
# ---------------------------------------------------------------------------
# Words: file list, top module, then plusargs for the run

set -euo pipefail

list=$1
top=$2
shift 2

# Registers start at X, and the seed is fixed so that a run repeats
exec poppy sim --timescale 1ns/1ps --seed 1 -f "$list" --top "$top" "$@"
