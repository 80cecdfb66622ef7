#!/bin/bash
# The gated-clock check on planted faults: each fault forces one clock gate's
# enable high in a copy of the RTL, and the check must fail on it. The
# correlator gate is forced both while the lane is enabled and always; the
# second of these, reorder_gate_on and bank_clock_inverted (every bank's
# write clock inverted) are the changes of the sign-off mutant check's
# survivors on gated clocks, which no port shows.
set -u
cd "$(dirname "$0")/.."

work=build/clock_watch_faults
rm -rf "$work"
mkdir -p "$work"
status=0

# name, level, file, text, replacement
while IFS='|' read -r name level file text replacement; do
  copy=$work/$name
  cp -r rtl "$copy"
  sed -i "s/$text/$replacement/" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "clock_watch_faults: FAIL, $name planted nothing in $file"
    status=1
    continue
  fi
  CLOCK_WATCH_OUT=$work/$name.run scripts/clock_watch.sh "$level" "$copy" > "$work/$name.log" 2>&1
  if grep -q '^clock_watch: PASS' "$work/$name.log" || ! grep -q '^clock_watch: FAIL' "$work/$name.log"; then
    echo "clock_watch_faults: FAIL, $name was not caught, see $work/$name.log"
    status=1
  else
    echo "clock_watch_faults: caught $name: $(grep -m 1 'MISS\|ERROR' "$work/$name.log" | sed 's/^clock_watch: *//')"
  fi
done <<'FAULTS'
reorder_gate_on|str_top|tone_reorder.sv|\.enable    (gate_enable)|.enable    (1'b1)
entry_gate_on|str_lane|str_lane.sv|\.enable    (cfg_lane_en),|.enable    (1'b1),
corr_gate_on|str_lane|str_lane.sv|\.enable    (corr_clock_enable \& cfg_lane_en)|.enable    (cfg_lane_en)
corr_gate_one|str_lane|str_lane.sv|\.enable    (corr_clock_enable \& cfg_lane_en)|.enable    (1'b1)
bank_clock_inverted|str_top|sram_2p_256x32.sv|\.A_CLK       (clk),|.A_CLK       (~clk),
FAULTS
if [ $status -eq 0 ]; then
  echo "clock_watch_faults: PASS, every planted fault was caught"
fi
exit $status
