#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench.sh : main testbench runs on a patched copy of the tree
# ---------------------------------------------------------------------------
# Words: [--only] source tree, output folder, runs. The runs are added to
# design.json's, or with --only run alone. Exit 0 when every run passes,
# 1 when one fails, 2 when the bench can't be built or has no run list.

set -u

only=0
if [ "${1:-}" = "--only" ]; then
  only=1
  shift
fi
src=$(realpath "$1")
out=$(realpath -m "$2")
shift 2
threads=${TRIAL_THREADS:-2}
export TMPDIR=${TMPDIR:-/tmp}

rm -rf "$out"
mkdir -p "$out"

seconds_since() {
  awk -v from="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - from }'
}

# Run list
if ! runs=$(python3 - "$src/design.json" "$only" "$@" <<'EOF'
import json
import sys

bench = json.load(open(sys.argv[1]))["bench"]
names = [arg.split("=", 1)[1] for arg in bench["plusargs"] if arg.startswith("+test=")]
if sys.argv[2] == "1":
    names = []
for extra in sys.argv[3:]:
    if extra not in names:
        names.append(extra)
if not names:
    sys.exit("no run to make")
print(" ".join(names))
EOF
); then
  echo "FAIL run list of $src/design.json can't be read"
  exit 2
fi

# Build, with the sign-off bench check's options
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$src/design.json")
start=$EPOCHREALTIME
if ! (cd "$src" && verilator --binary --timing --timescale 1ns/1ps --build-jobs "$threads" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
      -Mdir "$out/obj" --top-module bayamo_tb -o bench models/*.sv $files) > "$out/build.log" 2>&1; then
  echo "FAIL bench does not build, see $out/build.log"
  exit 2
fi
echo "build $(seconds_since "$start") s"

# Runs
passed=0
failed=0
for name in $runs; do
  log=$out/$name.log
  start=$EPOCHREALTIME
  (cd "$src" && timeout 600 "$out/obj/bench" +verilator+seed+1 +test="$name" +period_ns=0.90422) > "$log" 2>&1
  code=$?
  seconds=$(seconds_since "$start")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf "PASS %-12s %6s s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-12s %6s s, exit %d, see %s\n" "$name" "$seconds" "$code" "$log"
    grep -m 8 '^BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
