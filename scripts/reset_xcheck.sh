#!/bin/bash
# Four-state reset check of str_top

set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
design=${RESET_XCHECK_DESIGN:-designs/str_top.json}
bench=${RESET_XCHECK_BENCH:-tb/reset_xcheck_tb.sv}
work=${RESET_XCHECK_OUT:-build/reset_xcheck}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# take the simulator command from the tool settings when make has not passed it
if [ -z "${SIM_FOUR_STATE:-}" ]; then
  SIM_FOUR_STATE=$(make -s --no-print-directory -f tools/tools.mk --eval 'show-four-state: ; @echo $(SIM_FOUR_STATE)' show-four-state 2>/dev/null)
fi
if [ -z "$SIM_FOUR_STATE" ]; then
  echo "reset_xcheck: FAIL, no four-state simulator command (SIM_FOUR_STATE) in the environment or tools/tools.mk"
  exit 2
fi

# list the design's files, with the RTL taken from rtl_dir
echo "reset_xcheck: RTL from $rtl_dir, files as $design lists them"
python3 - "$rtl_dir" "$design" > "$work/files.f" <<'EOF' || { echo "reset_xcheck: FAIL, cannot read $design"; exit 2; }
import json, os, sys
design = json.load(open(sys.argv[2]))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = os.path.join(sys.argv[1], name[len("rtl/"):])
    print(name)
EOF

# add the kit's models of the SRAMs and of the clock gate cell
{
  for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$bench"
} >> "$work/files.f"
for file in $(cat "$work/files.f"); do
  if [ ! -f "$file" ]; then
    echo "reset_xcheck: FAIL, $file is missing"
    exit 2
  fi
done

# run the testbench in four states and judge its own verdict line
echo "reset_xcheck: simulating $(wc -l < "$work/files.f") files"
$SIM_FOUR_STATE -f "$work/files.f" --top-module reset_xcheck_tb > "$work/sim.log" 2>&1
status=$?
grep '^reset_xcheck:' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^reset_xcheck: PASS' "$work/sim.log"; then
  echo "reset_xcheck: FAIL (simulator exit $status), see $work/sim.log"
  exit 1
fi
echo "reset_xcheck: PASS"
