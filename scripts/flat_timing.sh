#!/bin/bash
# Flat timing of both levels

set -u
cd "$(dirname "$0")/.."

# The router's command comes from make, with the files of each level
for name in FLAT_TOOL FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_OUT; do
  if [ -z "${!name:-}" ]; then
    echo "flat timing: FAIL, $name is not set"
    exit 1
  fi
done
export FLOW_ROOT=$PWD/flow FLAT_TOP=str_top FLAT_BLOCK=str_lane FLAT_SDC_DIR=constraints
export FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST
mkdir -p "$FLAT_OUT"

# Time each mode at each corner in a session of its own
failed=""
for mode in func shift; do
  for corner in slow fast; do
    top_spef_name="FLAT_TOP_SPEF_${corner^^}"
    block_spef_name="FLAT_BLOCK_SPEF_${corner^^}"
    if [ -z "${!top_spef_name:-}" ] || [ -z "${!block_spef_name:-}" ]; then
      echo "flat timing: FAIL, $top_spef_name or $block_spef_name is not set"
      failed="$failed $mode/$corner"
      continue
    fi
    echo "flat timing: $mode mode, $corner corner"
    log="$FLAT_OUT/${mode}_$corner.log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_SPEF=${!top_spef_name} FLAT_BLOCK_SPEF=${!block_spef_name} \
      FLAT_REPORT="$FLAT_OUT/${mode}_$corner.rpt" $FLAT_TOOL scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep "^flat timing: \(PASS\|FAIL\)" "$log" || echo "flat timing: FAIL, $mode mode at the $corner corner ended without a verdict, see $log"
    if [ $status -ne 0 ] || ! grep -q "^flat timing: PASS" "$log"; then
      failed="$failed $mode/$corner"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "flat timing: FAIL in$failed, reports in $FLAT_OUT"
  exit 1
fi
echo "flat timing: PASS, setup and hold met in both modes at the slow and fast corners"
