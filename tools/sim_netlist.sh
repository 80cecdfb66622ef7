#!/bin/bash
# Four-state netlist simulation

# Usage: tools/sim_netlist.sh FILE_LIST TOP, with SIM_THREADS threads
exec "${SIM_TOOL:-poppy}" sim -nospecify --threads "${SIM_THREADS:-4}" -f "$1" --top "$2"
