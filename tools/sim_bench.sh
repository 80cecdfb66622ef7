#!/bin/bash
# Build a testbench with the cycle-based simulator, as sign-off's bench check
# builds one: two-state with unique random starts, timing controls on.

# Usage: tools/sim_bench.sh OBJ_DIR TOP FILE... ; writes OBJ_DIR/bench
set -u
obj=$1; top=$2; shift 2
mkdir -p "$obj"
exec "${SIM_TOOL:-poppy}" verilate --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j "${SIM_THREADS:-4}" --Mdir "$obj" --top-module "$top" -o bench \
  -Imodel -Itb -Irtl "$@"
