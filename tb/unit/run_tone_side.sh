#!/bin/bash
# Tone side unit bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/unit/tone_side
mkdir -p "$work"

# build
echo "run_tone_side: building in $work"
verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tone_side_tb \
  -Mdir "$work/obj" -F "$here/tone_side.f" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "run_tone_side: build failed"
  exit 1
}

# run; any extra words are plusargs
echo "run_tone_side: running"
"$work/obj/Vtone_side_tb" "$@"
