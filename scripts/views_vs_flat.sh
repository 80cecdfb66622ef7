#!/bin/bash
# The top timed with the lanes' Liberty views beside flat timing, at the
# worst endpoints of each side
#
# Setup at the slow corner and hold at the fast one, in both modes. Each
# comparison takes three sessions: flat timing lists its worst endpoints, the
# session by the views times those and lists its own, and flat timing times
# the latter. A path that ends inside a lane is keyed by the lane pin that it
# enters, which is the endpoint of that path in the session by the views.

set -u
cd "$(dirname "$0")/.."

# FLAT_SECTIONS picks the comparisons: endpoints (the default), reset-pins
sections=${FLAT_SECTIONS:-endpoints}
reset_corners=${FLAT_RESET_CORNERS:-slow typ fast}
required="FLAT_TOOL FLAT_OUT FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST"
for section in $sections; do
  case $section in
    endpoints)
      required="$required FLAT_BLOCK_LEF FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_BLOCK_SPEF_SLOW FLAT_BLOCK_SPEF_FAST"
      required="$required FLAT_BLOCK_LIBERTY_SLOW FLAT_BLOCK_LIBERTY_FAST" ;;
    reset-pins)
      required="$required FLAT_TOP_VIEWS"
      for corner in $reset_corners; do
        required="$required FLAT_TOP_SPEF_${corner^^} FLAT_BLOCK_SPEF_${corner^^}"
      done ;;
    *)
      echo "views against flat: FAIL, no section $section"
      exit 1 ;;
  esac
done
for name in $required; do
  if [ -z "${!name:-}" ]; then
    echo "views against flat: FAIL, $name is not set"
    exit 1
  fi
done
export FLOW_ROOT=$PWD/flow FLAT_TOP=str_top FLAT_BLOCK=str_lane FLAT_SDC_DIR=constraints FLAT_TOP_NETLIST
mkdir -p "$FLAT_OUT"

# one session: NAME flat|views, then variables
session() {
  local name=$1 kind=$2
  shift 2
  local log="$FLAT_OUT/$name.log"
  if [ "$kind" = flat ]; then
    env "$@" FLAT_BLOCK_NETLIST="$FLAT_BLOCK_NETLIST" FLAT_BLOCK_SPEF="$block_spef" \
      FLAT_REPORT="$FLAT_OUT/$name.rpt" $FLAT_TOOL scripts/flat_timing.tcl > "$log" 2>&1
  else
    env "$@" FLAT_BLOCK_LIBERTY="$block_liberty" FLAT_BLOCK_LEF="$FLAT_BLOCK_LEF" \
      FLAT_REPORT="$FLAT_OUT/$name.rpt" $FLAT_TOOL scripts/flat_timing.tcl > "$log" 2>&1
  fi
  if ! grep -q "^flat timing: \(PASS\|FAIL\), $mode mode at the $corner corner: setup" "$log"; then
    echo "views against flat: FAIL, session $name ended without timing, see $log"
    return 1
  fi
  for keys in "$@"; do
    case $keys in
      FLAT_KEYS_OUT=*)
        if ! grep -q "^$side " "${keys#FLAT_KEYS_OUT=}" 2>/dev/null; then
          echo "views against flat: FAIL, session $name listed no $side endpoint"
          return 1
        fi ;;
    esac
  done
}

# slack of each key in a session's log
keyed() {
  grep "^flat timing: key $side " "$1" | awk '{print $5, ($6 == "no" ? "none" : $6)}'
}

# Worst endpoints of each side, timed by the other
compare_endpoints() {
  table="$FLAT_OUT/table.txt"
  : > "$table"
  failed=0
  for mode in func shift; do
    for pair in setup:slow hold:fast; do
      side=${pair%%:*} corner=${pair#*:}
      top_spef_name="FLAT_TOP_SPEF_${corner^^}" block_spef_name="FLAT_BLOCK_SPEF_${corner^^}"
      liberty_name="FLAT_BLOCK_LIBERTY_${corner^^}"
      block_spef=${!block_spef_name} block_liberty=${!liberty_name}
      base="$FLAT_OUT/${mode}_${side}"
      common=(FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_SPEF=${!top_spef_name})
      session "${mode}_${side}_flat" flat "${common[@]}" FLAT_KEYS_OUT=$base.flat_keys || { failed=1; continue; }
      grep "^$side " "$base.flat_keys" > "$base.flat_side"
      session "${mode}_${side}_views" views "${common[@]}" FLAT_KEYS_IN=$base.flat_side FLAT_KEYS_OUT=$base.views_keys || { failed=1; continue; }
      grep "^$side " "$base.views_keys" > "$base.views_side"
      session "${mode}_${side}_flat_again" flat "${common[@]}" FLAT_KEYS_IN=$base.views_side || { failed=1; continue; }

      # key, slack by the views, flat slack, views less flat
      {
        while read -r key flat; do
          views=$(keyed "$FLAT_OUT/${mode}_${side}_views.log" | awk -v k="$key" '$1 == k {print $2}')
          echo "$key ${views:-none} $flat worst-flat"
        done < <(awk '{print $2, $3}' "$base.flat_side")
        while read -r key views; do
          flat=$(keyed "$FLAT_OUT/${mode}_${side}_flat_again.log" | awk -v k="$key" '$1 == k {print $2}')
          echo "$key $views ${flat:-none} worst-views"
        done < <(awk '{print $2, $3}' "$base.views_side")
      } | while read -r key views flat origin; do
        if [ "$views" = none ] || [ "$flat" = none ]; then
          echo "views against flat: FAIL, $mode $side $key has no slack in one session"
          echo "$mode $side $key none none none $origin" >> "$table"
          continue
        fi
        difference=$(awk -v a="$views" -v b="$flat" 'BEGIN {printf "%+.4f", a - b}')
        echo "$mode $side $key $views $flat $difference $origin" >> "$table"
        echo "views against flat: $mode $side at $key: views $views ns, flat $flat ns, views less flat $difference ns ($origin)"
      done
    done
  done
  if grep -q ' none ' "$table" || [ ! -s "$table" ]; then
    failed=1
  fi
  if [ $failed -ne 0 ]; then
    echo "views against flat: FAIL, a session or a key gave no slack, see $FLAT_OUT"
    return 1
  fi
  largest=$(awk '{d = $6 < 0 ? -$6 : $6; if (d > m) {m = d; k = $1 " " $2 " " $3}} END {printf "%.4f ns at %s", m, k}' "$table")
  echo "views against flat: done, largest difference $largest; table in $table"
}

# The top's own views at its reset pins beside flat timing of the same bound
#
# Each corner's view is timed at every point of its reset tables, in a chip
# that gives the wire to the top's pin no time, so its slack is the part of
# the top's reset bound that the top leaves. Flat timing of the top with
# every lane reads the same points in each mode, from constraints without
# driving cells as the views were written. The view must give the least of
# the modes' slacks within 1 ps, which leaves room for a lane's arc read
# between the points of its table.
compare_reset_pins() {
  local out="$FLAT_OUT/reset_pins" corner mode sdc view points count status=0
  local tolerance=0.001
  mkdir -p "$out/constraints"
  for sdc in "$FLAT_SDC_DIR"/*.sdc; do
    sed '/^\s*set_driving_cell /d' "$sdc" > "$out/constraints/$(basename "$sdc")"
  done
  : > "$out/table.txt"
  for corner in $reset_corners; do
    view="$FLAT_TOP_VIEWS/${FLAT_TOP}_$corner.lib"
    points="$out/${corner}_view.txt"
    echo "views against flat: reset pins, $corner corner, $view"
    env RESET_VIEW="$view" RESET_LEF="$FLAT_TOP_VIEWS/$FLAT_TOP.lef" RESET_POINTS_OUT="$points" \
      $FLAT_TOOL scripts/top_reset_view.tcl > "$out/${corner}_view.log" 2>&1
    count=$(sed -n 's/^reset view: \([0-9]*\) points timed .*/\1/p' "$out/${corner}_view.log")
    if [ -z "$count" ] || [ "$count" -eq 0 ] || [ "$(wc -l < "$points")" -ne "$count" ]; then
      echo "views against flat: FAIL, the $corner view was not timed, see $out/${corner}_view.log"
      grep "^reset view: FAIL" "$out/${corner}_view.log"
      status=1
      continue
    fi
    cut -d' ' -f1-4 "$points" > "$out/${corner}_points.txt"

    # each mode flat, at the view's points
    for mode in func shift; do
      local top_spef_name="FLAT_TOP_SPEF_${corner^^}" block_spef_name="FLAT_BLOCK_SPEF_${corner^^}"
      local log="$out/${mode}_$corner.log"
      env FLAT_SDC_DIR="$out/constraints" FLAT_MODE=$mode FLAT_CORNER=$corner \
        FLAT_TOP_SPEF="${!top_spef_name}" FLAT_BLOCK_SPEF="${!block_spef_name}" FLAT_BLOCK_NETLIST="$FLAT_BLOCK_NETLIST" \
        FLAT_REPORT="$out/${mode}_$corner.rpt" FLAT_RESET_POINTS="$out/${corner}_points.txt" \
        $FLAT_TOOL scripts/flat_timing.tcl > "$log" 2>&1
      if ! grep -q "^flat timing: 0 loaded nets without parasitics" "$log"; then
        echo "views against flat: FAIL, flat $mode session at the $corner corner read no full parasitics, see $log"
        status=1
      fi
      grep "^flat timing: reset " "$log" | cut -d' ' -f4- | sed "s/^/$mode /" > "$out/${mode}_$corner.reset"
    done

    # point, slack by the view, least flat slack of the modes, views less flat
    awk -v corner=$corner -v count=$count -v tolerance=$tolerance '
      FILENAME ~ /_view.txt$/ { key = $1 " " $3 " " $4; view[key] = $5; order[++points] = key; next }
      {
        key = $2 " " $3 " " $4
        if ($5 !~ /^-?[0-9.]+$/) { missing[key] = $1; next }
        seen[key]++
        if (!(key in flat) || $5 + 0 < flat[key] + 0) { flat[key] = $5; mode[key] = $1; end[key] = $6 }
      }
      END {
        bad = 0
        for (number = 1; number <= points; number++) {
          key = order[number]
          if ((key in missing) || seen[key] != 2) {
            printf "%s %s none none none\n", corner, key
            bad++
            continue
          }
          difference = view[key] - flat[key]
          printf "%s %s %s %s %+.4f %s %s\n", corner, key, view[key], flat[key], difference, mode[key], end[key]
          if (difference > tolerance + 1e-9 || difference < -tolerance - 1e-9) bad++
        }
        exit (points != count || bad > 0)
      }' "$points" "$out/func_$corner.reset" "$out/shift_$corner.reset" > "$out/${corner}_table.txt" || status=1
    cat "$out/${corner}_table.txt" >> "$out/table.txt"

    # report zero slews and the largest difference of each pin
    for pin in rst_core_n rst_smp_n; do
      awk -v pin=$pin '$2 == pin && $3 == 0 && $4 == 0 {
          printf "views against flat: reset pins, %s corner, %s at zero slews: view %s ns, flat %s ns (%s mode, %s)\n", $1, pin, $5, $6, $8, $9 }' \
        "$out/${corner}_table.txt"
      awk -v corner=$corner -v pin=$pin -v tolerance=$tolerance '$2 == pin {
          points++
          if ($5 == "none") { missing++; next }
          d = $7 < 0 ? -$7 : $7
          if (at == "" || d > largest) { largest = d; signed = $7; at = $3 " and " $4 }
          if (d > tolerance + 1e-9) misses++ }
        END {
          verdict = (missing + misses > 0 || points == 0) ? "FAIL" : "pass"
          printf "views against flat: reset pins %s, %s corner, %s: %d points, %d without slack, %d beyond %.4f ns, largest difference %+.4f ns at slews %s\n",
            verdict, corner, pin, points, missing + 0, misses + 0, tolerance, signed, at }' "$out/${corner}_table.txt"
    done
  done
  if [ $status -ne 0 ]; then
    echo "views against flat: FAIL, reset pins of the top's views, table in $out/table.txt"
    return 1
  fi
  echo "views against flat: reset pins done, every point within $tolerance ns of flat timing; table in $out/table.txt"
}

failed_sections=""
for section in $sections; do
  case $section in
    endpoints) compare_endpoints || failed_sections="$failed_sections $section" ;;
    reset-pins) compare_reset_pins || failed_sections="$failed_sections $section" ;;
  esac
done
if [ -n "$failed_sections" ]; then
  exit 1
fi
