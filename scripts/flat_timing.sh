#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# flat_timing.sh : flat timing of bayamo_dpd, every mode at SS and FF
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# A speed grade other than the base grade has folders of its own, and its
# sessions read its periods from the constraints
grade=${GRADE:-base}
suffix=
[ "$grade" = base ] || suffix=_$grade

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
vts=${VTS:-LVT RVT}
out=${FLAT_DIR:-build/flat$suffix}
top=${TOP_RESULTS:-build/bayamo_dpd$suffix}
branch=${BRANCH_RESULTS:-build/dpd_branch$suffix}
jobs=${FLAT_JOBS:-9}
threads=${FLAT_THREADS:-1}
period_scale=${PERIOD_SCALE:-1.0}
modes="func shift capture"
corners="SS FF"
start=$SECONDS

# ===========================================================================
# Inputs
# ===========================================================================

# Copied first, so that a flow run in the meantime cannot mix two layouts
rm -rf "$out/in" "$out/spef" "$out/lib" "$out/flat" "$out/views" "$out/report.txt"
mkdir -p "$out/in" "$out/spef" "$out/lib"

# A missing input or a failed extraction leaves every session unrun, and
# the summary fails them all
ready=1
for kind in def v; do
  cp "$branch/final.$kind" "$out/in/dpd_branch.$kind" || ready=0
  cp "$top/final.$kind" "$out/in/bayamo_dpd.$kind" || ready=0
done
for view in dpd_branch.lef dpd_branch_SS.lib dpd_branch_FF.lib; do
  cp "$branch/$view" "$out/in/$view" || ready=0
done
if [ "$branch/final.def" -nt "$top/final.def" ]; then
  echo "flat_timing: note: the branch was routed after the top"
fi

# The kit's clock gate conditions its clock arcs on ENA and SE. Once case
# analysis holds the enable, OpenSTA passes no rising edge through it, and
# the generated clocks behind the gates lose their source latency. The
# sequential libraries are read from copies without the condition.
for vt in $vts; do
  for corner in $corners; do
    lib=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    sed '/when : "(ENA) + (!ENA \* SE)";/d' "$platform/lib/NLDM/$lib" > "$out/lib/$lib"
    if cmp -s "$platform/lib/NLDM/$lib" "$out/lib/$lib"; then
      echo "flat_timing: $lib has no clock gate condition to remove" >&2
      ready=0
    fi
  done
done

# The grade's periods, as the sessions must find them. EXPECT_GRADE names
# another grade, to see the comparison fail.
read -r tx_period orx_period _ < <(GRADE=${EXPECT_GRADE:-$grade} tclsh scripts/grade_periods.tcl)
if [ -z "${orx_period:-}" ]; then
  echo "flat_timing: no periods for grade ${EXPECT_GRADE:-$grade}" >&2
  ready=0
fi

export PLATFORM_DIR=$platform VTS=$vts INPUTS=$out/in SPEF_DIR=$out/spef SEQ_DIR=$out/lib \
       PERIOD_SCALE=$period_scale GRADE=$grade

# ===========================================================================
# Parasitics
# ===========================================================================

extract() {
  STEP=extract LEVEL=$1 /usr/bin/time -f '%e s, %M kB' -o "$out/spef/$1.time" \
    openroad -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$out/spef/$1.log" 2>&1
  echo $? > "$out/spef/$1.status"
}

if [ $ready = 1 ]; then
  for level in dpd_branch bayamo_dpd; do
    extract $level &
  done
  wait
  for level in dpd_branch bayamo_dpd; do
    if [ "$(cat "$out/spef/$level.status")" != 0 ] || [ ! -s "$out/spef/$level.spef" ]; then
      echo "flat_timing: extraction of $level failed, see $out/spef/$level.log" >&2
      ready=0
    fi
  done
fi

# ===========================================================================
# Timing
# ===========================================================================

# One sta session a mode and corner: with both corners loaded, the
# generated clocks' latencies mix them
session() {
  local levels=$1 mode=$2 corner=$3
  local results=$out/$levels/${mode}_$corner
  mkdir -p "$results"
  STEP=timing LEVELS=$levels MODE=$mode CORNER=$corner RESULTS=$results \
    /usr/bin/time -f '%e s, %M kB' -o "$results/time" \
    sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$results/sta.log" 2>&1
  echo $? > "$results/status"
}

for levels in flat views; do
  for mode in $modes; do
    for corner in $corners; do
      [ $ready = 1 ] || continue
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session $levels $mode $corner &
    done
  done
done
wait

# ===========================================================================
# Summary
# ===========================================================================

python3 - "$out" "$modes" "$corners" "$period_scale" "$((SECONDS - start))" "${TOP_NAME:-bayamo_dpd$suffix}" \
  "tx_clk=${tx_period:-0} orx_clk=${orx_period:-0}" <<'EOF'
import os
import sys

out, modes, corners, scale, seconds, top = sys.argv[1], sys.argv[2].split(), sys.argv[3].split(), sys.argv[4], \
    sys.argv[5], sys.argv[6]
periods = {clock: float(value) * float(scale) for clock, value in (word.split("=") for word in sys.argv[7].split())}
checks = {"max": "setup", "min": "hold"}


def session(levels, mode, corner):
    folder = os.path.join(out, levels, f"{mode}_{corner}")
    try:
        status = open(os.path.join(folder, "status")).read().strip()
        lines = open(os.path.join(folder, "result.tsv")).read().splitlines()
    except OSError:
        return None
    found = {"groups": [], "total": {}, "edge": {}, "paths": [], "periods": {}}
    for line in lines:
        kind, side, *words = line.split("\t")
        if kind == "period":
            found["periods"][side] = float(words[0])
        elif kind == "group":
            found["groups"].append([checks[side]] + words)
        elif kind == "total":
            found["total"][checks[side]] = (float(words[1]), float(words[2]), int(words[3]))
        elif kind == "edge":
            found["edge"][checks[side]] = (float(words[0]), words[1], words[2])
        elif kind == "path":
            found["paths"].append([checks[side]] + words)
    if status != "0" or set(found["total"]) != {"setup", "hold"}:
        return None
    return found


def slack(found, key, check):
    if found is None or check not in found[key]:
        return f"{'--':>8}"
    return f"{found[key][check][0]:8.1f}"


flat = {(mode, corner): session("flat", mode, corner) for mode in modes for corner in corners}
views = {(mode, corner): session("views", mode, corner) for mode in modes for corner in corners}

# Path groups, the ten worst paths and the edge paths go to the report alone
report = [f"Flat timing of {top} by path group, ps (period scale {scale})", ""]
report.append(f"{'mode':8} {'corner':6} {'check':6} {'group':14} {'worst':>9} {'tns':>10} {'failing':>8}")
for (mode, corner), found in flat.items():
    if found is None:
        report.append(f"{mode:8} {corner:6} did not run")
        continue
    for check, group, worst, tns, count in found["groups"]:
        report.append(f"{mode:8} {corner:6} {check:6} {group:14} {float(worst):9.1f} {float(tns):10.1f} {int(count):8d}")

report += ["", "Ten worst paths, setup at SS and hold at FF"]
for (mode, corner), found in flat.items():
    for check, rank, value, clock, place, begin, end in [] if found is None else found["paths"]:
        report.append(f"{mode:8} {check:6} {rank:>2} {float(value):8.1f} {clock:13} {place:28} {begin} -> {end}")

report += ["", "Worst path across a branch port"]
for levels, table in (("flat", flat), ("views", views)):
    for (mode, corner), found in table.items():
        for check, (value, begin, end) in [] if found is None else found["edge"].items():
            report.append(f"{levels:6} {mode:8} {corner:6} {check:6} {value:8.1f} {begin} -> {end}")

summary = ["", f"Flat timing of {top}, worst slack and TNS in ps (period scale {scale})", ""]
summary.append(f"{'mode':8} {'corner':6} {'setup':>8} {'tns':>9} {'failing':>7} {'hold':>8} {'tns':>9} {'failing':>7}")
items = []
for (mode, corner), found in flat.items():
    if found is None:
        summary.append(f"{mode:8} {corner:6} did not run")
        for check in checks.values():
            items.append((False, f"{mode} {corner} {check}: did not run, see {out}/flat/{mode}_{corner}/sta.log"))
        continue
    for clock, period in periods.items():
        timed = found["periods"].get(clock)
        if timed is None or abs(timed - period) > 0.01:
            items.append((False, f"{mode} {corner}: {clock} timed at {timed} ps, not the grade's {period:.2f} ps"))
    setup, hold = found["total"]["setup"], found["total"]["hold"]
    summary.append(f"{mode:8} {corner:6} {setup[0]:8.1f} {setup[1]:9.1f} {setup[2]:7d} "
                   f"{hold[0]:8.1f} {hold[1]:9.1f} {hold[2]:7d}")
    for check, (worst, tns, count) in found["total"].items():
        items.append((worst >= 0, f"{mode} {corner} {check}: worst {worst:.1f} ps, {count} failing endpoints"))

summary += ["", "Flat against the top with the branch's Liberty views, worst slack in ps",
            "(edge: paths through a branch port)", ""]
summary.append(f"{'mode':8} {'corner':6} {'setup':>8} {'views':>8} {'edge':>8} {'views':>8} "
               f"{'hold':>8} {'views':>8} {'edge':>8} {'views':>8}")
for (mode, corner), found in flat.items():
    seen = views[(mode, corner)]
    row = [f"{mode:8} {corner:6}"]
    for check in checks.values():
        row += [slack(found, "total", check), slack(seen, "total", check),
                slack(found, "edge", check), slack(seen, "edge", check)]
    summary.append(" ".join(row))

summary += ["", "Worst path of each mode, setup at SS and hold at FF"]
for (mode, corner), found in flat.items():
    if found is not None and found["paths"]:
        check, rank, value, clock, place, begin, end = found["paths"][0]
        summary.append(f"{mode:8} {check:6} {float(value):8.1f} {clock:13} {place:28} {begin} -> {end}")

summary.append("")
summary += [("PASS " if passed else "FAIL ") + text for passed, text in items]
failed = sum(1 for passed, _ in items if not passed)
summary.append(f"runtime {seconds} s, report in {out}/report.txt")
summary.append(f"{len(items) - failed} passed, {failed} failed")

with open(os.path.join(out, "report.txt"), "w") as handle:
    handle.write("\n".join(report + summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failed else 0)
EOF
