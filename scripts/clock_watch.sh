#!/bin/bash
# Gated-clock check: the level's bench with the clock watches bound in
#
# Usage: scripts/clock_watch.sh LEVEL [RTL_DIR]
# Builds the bench of designs/LEVEL.json as sign-off's bench check builds it,
# adding tb/clock_watch/LEVEL_watch.sv and a model of the clock gate cell, and
# runs every one of its runs with +clock_watch, under which the bench requires
# its watches and checks each rise of the gated clocks against the interface
# specification's section on clocks. Passes only if every run prints BENCH PASS and no failure.
set -u
cd "$(dirname "$0")/.."

level=${1:?level}
rtl_dir=${2:-rtl}
design=${CLOCK_WATCH_DESIGNS:-designs}/$level.json
watches=${CLOCK_WATCH_TB:-tb/clock_watch}
work=${CLOCK_WATCH_OUT:-${CLOCK_WATCH_DIR:-build/clock_watch}/$level}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}
limit_s=${CLOCK_WATCH_LIMIT_S:-900}
rm -rf "$work"
mkdir -p "$work/runs"

if [ -z "${SIM_BENCH:-}" ]; then
  SIM_BENCH=$(make -s --no-print-directory -f tools/tools.mk --eval 'show-bench: ; @echo $(SIM_BENCH)' show-bench 2>/dev/null)
fi
if [ -z "$SIM_BENCH" ]; then
  echo "clock_watch: FAIL, no bench build command (SIM_BENCH) in the environment or tools/tools.mk"
  exit 2
fi

# files and runs of the level's bench, the RTL taken from rtl_dir
python3 - "$level" "$rtl_dir" "$work" "$kit" "$design" "$watches" <<'PY' || { echo "clock_watch: FAIL, cannot read $design"; exit 2; }
import json, os, sys
level, rtl_dir, work, kit, design_file, watches = sys.argv[1:]
design = json.load(open(design_file))
files = []
for macro in ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist"]:
    files.append(f"{kit}/{macro}.v")
if level == "str_top":
    files += [f"{kit}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{kit}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
files.append(f"{watches}/sg13g2_slgcp_1.sv")
for name in design["files"]:
    if name.startswith("rtl/"):
        name = os.path.join(rtl_dir, name[len("rtl/"):])
    files.append(name)
files += design["bench"]["files"]
files.append(f"{watches}/{level}_watch.sv")
open(f"{work}/files.txt", "w").write("\n".join(files) + "\n")
period = design["clocks"][0]["period_ns"]
with open(f"{work}/runs.txt", "w") as runs:
    for args in design["bench"]["plusargs"]:
        runs.write(f"{args} +clock_watch +period_ns={period}\n")
open(f"{work}/top.txt", "w").write(design["bench"]["top"] + "\n")
PY
for file in $(cat "$work/files.txt"); do
  if [ ! -f "$file" ]; then
    echo "clock_watch: FAIL, $file is missing"
    exit 2
  fi
done

top=$(cat "$work/top.txt")
echo "clock_watch: building $top from $(wc -l < "$work/files.txt") files"
if ! THREADS=$threads $SIM_BENCH "$work/obj" "$top" $(cat "$work/files.txt") > "$work/build.log" 2>&1 || [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "clock_watch: FAIL, the bench did not build, see $work/build.log"
  exit 1
fi

# every run, $threads at a time; a run passes when it exits 0, printed the
# line BENCH PASS and printed no failure
run_one() {
  local work=$1 limit=$2 number=$3 args=$4
  local log="$work/runs/$number.log"
  timeout "$limit" "$work/obj/bench" $args > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error\|MISS\|^ERROR' "$log"; then
    echo "clock_watch: pass  $args"
  else
    echo "clock_watch: FAIL  $args (exit $status), see $log"
    grep -m 3 'MISS\|^ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/clock_watch:         /'
  fi
  grep -h 'gated clocks:\|bank clocks:' "$log" | sed 's/^/clock_watch:         /'
}
export -f run_one
nl -w1 -s'|' "$work/runs.txt" | while IFS='|' read -r number args; do
  printf '%s\0' "$number|$args"
done | xargs -0 -P "$threads" -I{} bash -c 'line="{}"; run_one "'"$work"'" "'"$limit_s"'" "${line%%|*}" "${line#*|}"' > "$work/summary.txt"
sort "$work/summary.txt" | grep -v '^clock_watch:         ' ; grep '^clock_watch:         ' "$work/summary.txt" | sort | uniq | head -40

runs=$(wc -l < "$work/runs.txt")
passed=$(grep -c '^clock_watch: pass' "$work/summary.txt")
if [ "$runs" -eq 0 ] || [ "$passed" -ne "$runs" ]; then
  echo "clock_watch: FAIL, $passed of $runs runs of $level passed"
  exit 1
fi
echo "clock_watch: PASS, $passed of $runs runs of $level passed with the gated clocks watched"
