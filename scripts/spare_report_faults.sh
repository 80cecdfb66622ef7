#!/bin/bash
# Spare report on planted faults
set -u
cd "$(dirname "$0")/.."

level=${1:-}
folder=${2:-}
if [ -z "$level" ] || [ -z "$folder" ] || [ -z "${SPARE_TOOL:-}" ]; then
  echo "spare_report_faults: FAIL, give LEVEL and DATABASE_FOLDER, and the router's command in SPARE_TOOL"
  exit 1
fi
export FLOW_ROOT=${FLOW_ROOT:-$PWD/flow}
spef=${SPARE_FAULTS_SPEF:-$folder/${level}_slow.spef}
work=${SPARE_FAULTS_OUT:-build/spare_report_faults}/$level
rm -rf "$work"
mkdir -p "$work"
status=0

# Run the report on one database: report NAME DATABASE
report() {
  SPARE_LEVEL=$level SPARE_DB=$2 SPARE_SPEF=$spef SPARE_SDC=$folder/final_func.sdc \
    SPARE_OUTPUT=$work/$1.rpt $SPARE_TOOL scripts/spare_report.tcl > "$work/$1.log" 2>&1
}

# Check the good database first
echo "spare_report_faults: $level, good database $folder/final.odb"
report good "$folder/final.odb"
result=$?
verdict=$(grep '^spare report: \(PASS\|FAIL\)' "$work/good.log" | tail -1)
if [ $result -ne 0 ] || [[ "$verdict" != "spare report: PASS"* ]]; then
  echo "spare_report_faults: FAIL, the good database did not pass (exit $result), see $work/good.log"
  status=1
else
  echo "spare_report_faults: good database passed: ${verdict#spare report: }"
fi

# Plant each fault in a copy and see the report fail on it
# name, line that the report must print
while IFS='|' read -r name pattern; do
  SPARE_FAULT=$name SPARE_DB=$folder/final.odb SPARE_FAULT_DB=$work/$name.odb \
    $SPARE_TOOL scripts/spare_report_faults.tcl > "$work/$name.plant.log" 2>&1
  planted=$(grep "^spare faults: $name: " "$work/$name.plant.log")
  if [ -z "$planted" ] || [ ! -f "$work/$name.odb" ]; then
    echo "spare_report_faults: FAIL, $name planted nothing, see $work/$name.plant.log"
    status=1
    continue
  fi
  echo "spare_report_faults: planted ${planted#spare faults: }"
  cluster=$(echo "$planted" | grep -o -m 1 'spare_[a-z]*[0-9][0-9]*' | head -1)
  report "$name" "$work/$name.odb"
  result=$?
  caught=$(grep -E "^spare report: FAIL  .*($pattern)" "$work/$name.log" | grep -m 1 "$cluster")
  verdict=$(grep '^spare report: \(PASS\|FAIL\)' "$work/$name.log" | tail -1)
  if [ $result -ne 1 ] || [ -z "$cluster" ] || [ -z "$caught" ] || [[ "$verdict" != "spare report: FAIL"* ]]; then
    echo "spare_report_faults: FAIL, $name was not caught (exit $result), see $work/$name.log"
    status=1
  else
    echo "spare_report_faults: caught $name (exit $result): ${caught#spare report: FAIL  }"
    echo "spare_report_faults:   ${verdict#spare report: }"
  fi
done <<'FAULTS'
untied_input|_nand0/A is on no net
loaded_output|_nor0/Y drives
tie_fanout|tie cell spare_[^ ]+ drives
other_reset|reset root .*registers use|reset net .* off the reset tree
other_reset_leaf|reset net .* off the reset tree
FAULTS
if [ $status -eq 0 ]; then
  echo "spare_report_faults: PASS, $level: the good database passed and every planted fault was caught"
fi
exit $status
