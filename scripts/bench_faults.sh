#!/bin/bash
# Planted faults against a level's bench
#
# Usage: scripts/bench_faults.sh LEVEL FAULT_FILE [NAME...]
# Each fault of FAULT_FILE is a block of lines:
#   fault NAME
#   file  FILE under rtl/
#   edit  a sed expression applied to that file in a copy of rtl/
#   run   the plusargs of one run of the level's bench
#   why   one line on what the run checks
# The run is first made on rtl/ and must pass there. A fault is caught when the
# same run on the edited copy fails: no BENCH PASS as the bench's last line
# (the simulator's closing report, whose lines begin with "- ", aside), a
# BENCH FAIL, an error, a crash or the time limit.
set -u
cd "$(dirname "$0")/.."

level=${1:?level}
faults=${2:?fault file}
shift 2
only="$*"
design=designs/$level.json
work=${BENCH_FAULTS_OUT:-build/bench_faults}/$level
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}
limit_s=${BENCH_FAULTS_LIMIT_S:-300}

if [ -z "${SIM_BENCH:-}" ]; then
  SIM_BENCH=$(make -s --no-print-directory -f tools/tools.mk --eval 'show-bench: ; @echo $(SIM_BENCH)' show-bench 2>/dev/null)
fi
if [ -z "$SIM_BENCH" ]; then
  echo "bench_faults: FAIL, no bench build command (SIM_BENCH) in the environment or tools/tools.mk"
  exit 2
fi
if [ ! -f "$faults" ] || [ ! -f "$design" ]; then
  echo "bench_faults: FAIL, cannot read $faults or $design"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# read the fault blocks into one line each: name, file, edit, run
awk -v keys="file edit run" -v tool=bench_faults -f scripts/fault_blocks.awk "$faults" > "$work/faults.tsv" \
  || { echo "bench_faults: FAIL, cannot parse $faults"; exit 2; }
if [ -n "$only" ]; then
  awk -F'\t' -v only=" $only " 'index(only, " " $1 " ")' "$work/faults.tsv" > "$work/faults.only" && mv "$work/faults.only" "$work/faults.tsv"
fi
count=$(wc -l < "$work/faults.tsv")
if [ "$count" -eq 0 ]; then
  echo "bench_faults: FAIL, no fault to plant from $faults"
  exit 2
fi
if awk -F'\t' 'NF != 4 || $2 == "-" || $3 == "-" || $4 == "-"' "$work/faults.tsv" | grep -q .; then
  awk -F'\t' 'NF != 4 || $2 == "-" || $3 == "-" || $4 == "-" { print "bench_faults: FAIL, fault " $1 " lacks a file, an edit or a run" }' "$work/faults.tsv"
  exit 2
fi

# list the bench's files with the RTL taken from a given folder; the kit's
# SRAM models stand for the macros, and a hardened lane is simulated as its RTL
list_files() {
  python3 - "$1" "$design" "$kit" <<'PY'
import json, os, sys
rtl_dir, design_file, kit = sys.argv[1:]
design = json.load(open(design_file))
macros = [macro for macro in design.get("macros") or [] if macro.startswith("RM_IHPSG13_")]
files = [f"{kit}/{macro}.v" for macro in macros]
files.append(f"{kit}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
if any(macro.startswith("RM_IHPSG13_2P") for macro in macros):
    files.append(f"{kit}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
files.append("tb/clock_watch/sg13g2_slgcp_1.sv")
for name in design["files"]:
    if name.startswith("rtl/"):
        name = os.path.join(rtl_dir, name[len("rtl/"):])
    files.append(name)
files += design["bench"]["files"]
print("\n".join(files))
PY
}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# build the bench in DIR from the RTL in RTL_DIR
build() {
  local dir=$1 rtl_dir=$2
  mkdir -p "$dir"
  list_files "$rtl_dir" > "$dir/files.txt"
  THREADS=$threads $SIM_BENCH "$dir/obj" "$top" $(cat "$dir/files.txt") > "$dir/build.log" 2>&1 && [ -x "$dir/obj/bench" ]
}

# run one set of plusargs; prints pass or the first failing line
run() {
  local dir=$1 args=$2 log=$3
  timeout "$limit_s" "$dir/obj/bench" $args +period_ns=$period > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo pass
  else
    local line
    line=$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed\|ERROR\|FAIL\|MISS' "$log")
    echo "exit $status: ${line:-$(tail -1 "$log")}"
  fi
}

# reference: every named run passes on rtl/
echo "bench_faults: $level, $count faults from $faults"
echo "bench_faults: building the reference bench on rtl/"
if ! build "$work/reference" rtl; then
  tail -20 "$work/reference/build.log"
  echo "bench_faults: FAIL, the reference bench did not build"
  exit 1
fi
status=0
cut -f4 "$work/faults.tsv" | sort -u > "$work/runs.txt"
number=0
while read -r args; do
  number=$((number + 1))
  verdict=$(run "$work/reference" "$args" "$work/reference/run$number.log")
  if [ "$verdict" = pass ]; then
    echo "bench_faults: reference run $args passes"
  else
    echo "bench_faults: FAIL, reference run $args fails on rtl/ ($verdict)"
    status=1
  fi
done < "$work/runs.txt"
if [ $status -ne 0 ]; then
  echo "bench_faults: FAIL, a run fails without a fault, so no fault can be judged"
  exit 1
fi

# each fault in a copy of rtl/
while IFS=$'\t' read -r name target edit args; do
  dir=$work/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! sed -i -e "$edit" "$dir/rtl/$target" 2> "$dir/sed.log"; then
    echo "bench_faults: FAIL, $name: the edit does not apply: $(head -1 "$dir/sed.log")"
    status=1
    continue
  fi
  if cmp -s "rtl/$target" "$dir/rtl/$target"; then
    echo "bench_faults: FAIL, $name: the edit changed nothing in $target"
    status=1
    continue
  fi
  if ! build "$dir" "$dir/rtl"; then
    echo "bench_faults: FAIL, $name: the bench did not build on the fault, see $dir/build.log"
    status=1
    continue
  fi
  verdict=$(run "$dir" "$args" "$dir/run.log")
  if [ "$verdict" = pass ]; then
    echo "bench_faults: FAIL, $name: run $args passes with the fault"
    status=1
  else
    echo "bench_faults: caught $name: run $args, $verdict"
  fi
done < "$work/faults.tsv"

if [ $status -eq 0 ]; then
  echo "bench_faults: PASS, $count of $count faults caught by the $level bench"
else
  echo "bench_faults: FAIL"
fi
exit $status
