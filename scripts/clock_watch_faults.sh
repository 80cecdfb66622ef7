#!/bin/bash
# The gated-clock check on planted faults
#
# Usage: scripts/clock_watch_faults.sh [FAULT_FILE...]
# Each fault (a block of lines fault, file, edit and why, as in
# tests/cases/clock_watch_faults_LEVEL.txt) is a sed edit of one file in a
# copy of rtl/, and the clock watch of LEVEL, taken from the file's name, must
# fail on it. Faults that no port shows, such as a gate's enable forced high,
# are caught only here.
set -u
cd "$(dirname "$0")/.."

work=build/clock_watch_faults
rm -rf "$work"
mkdir -p "$work"
status=0
lists=${*:-tests/cases/clock_watch_faults_str_lane.txt tests/cases/clock_watch_faults_str_top.txt}

# one line a fault: level, name, file, edit
for list in $lists; do
  level=$(basename "$list" .txt)
  level=${level#clock_watch_faults_}
  if [ ! -f "$list" ] || [ ! -f "designs/$level.json" ]; then
    echo "clock_watch_faults: FAIL, cannot read $list for a level $level"
    exit 2
  fi
  awk -v keys="file edit" -v tool=clock_watch_faults -f scripts/fault_blocks.awk "$list" > "$work/list.tsv" \
    || { echo "clock_watch_faults: FAIL, cannot parse $list"; exit 2; }
  sed "s/^/$level\t/" "$work/list.tsv" >> "$work/faults.tsv"
done
count=$(wc -l < "$work/faults.tsv")
if [ "$count" -eq 0 ] || awk -F'\t' 'NF != 4 || $3 == "-" || $4 == "-"' "$work/faults.tsv" | grep -q .; then
  echo "clock_watch_faults: FAIL, no faults, or a fault without a file or an edit"
  exit 2
fi

while IFS=$'\t' read -r level name target edit; do
  copy=$work/$name
  cp -r rtl "$copy"
  if ! sed -i -e "$edit" "$copy/$target" 2> "$work/$name.sed.log" || cmp -s "rtl/$target" "$copy/$target"; then
    echo "clock_watch_faults: FAIL, $name planted nothing in $target"
    status=1
    continue
  fi
  CLOCK_WATCH_OUT=$work/$name.run scripts/clock_watch.sh "$level" "$copy" > "$work/$name.log" 2>&1
  if grep -q '^clock_watch: PASS' "$work/$name.log" || ! grep -q '^clock_watch: FAIL' "$work/$name.log"; then
    echo "clock_watch_faults: FAIL, $name was not caught, see $work/$name.log"
    status=1
  else
    echo "clock_watch_faults: caught $name ($level): $(grep -m 1 'MISS\|ERROR' "$work/$name.log" | sed 's/^clock_watch: *//')"
  fi
done < "$work/faults.tsv"
if [ $status -eq 0 ]; then
  echo "clock_watch_faults: PASS, $count of $count planted faults caught"
fi
exit $status
