#!/bin/bash
# Utilization of each level

set -u
cd "$(dirname "$0")/.."

if [ -z "${UTIL_TOOL:-}" ]; then
  echo "utilization: FAIL, UTIL_TOOL is not set"
  exit 1
fi
export FLOW_ROOT=$PWD/flow
results=${UTIL_RESULTS:-build/pnr}

# A functional ECO changes only the routed database, so its final stage may
# lie apart from the start and placement that it was made on
final_results=${UTIL_FINAL_RESULTS:-$results}

# Judge the start of each level and report its placed and final layouts
failed=""
for level in str_lane str_top; do
  for stage in start:1_floorplan placed:3_place final:final; do
    name=${stage%%:*}
    database=$results/$level/${stage#*:}.odb
    if [ "$name" = final ]; then
      database=$final_results/$level/${stage#*:}.odb
    fi
    echo "utilization: $level $name from $database"
    output=$(UTIL_LEVEL=$level UTIL_STAGE=$name UTIL_DATABASE=$database $UTIL_TOOL scripts/utilization.tcl 2>&1)
    status=$?
    line=$(grep "^utilization: $level\|^utilization: \(PASS\|FAIL\)" <<< "$output")
    if [ -z "$line" ]; then
      line="utilization: FAIL, $level $name gave no figure (exit $status)"
      status=1
    fi
    echo "$line"
    if [ $status -ne 0 ] || grep -q "FAIL" <<< "$line"; then
      failed="$failed $level/$name"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "utilization: FAIL in$failed"
  exit 1
fi
echo "utilization: PASS, both levels start at the plan's 52%"
