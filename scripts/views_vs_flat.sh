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
for name in FLAT_TOOL FLAT_OUT FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_BLOCK_LEF \
            FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_BLOCK_SPEF_SLOW FLAT_BLOCK_SPEF_FAST \
            FLAT_BLOCK_LIBERTY_SLOW FLAT_BLOCK_LIBERTY_FAST; do
  if [ -z "${!name:-}" ]; then
    echo "views against flat: FAIL, $name is not set"
    exit 1
  fi
done
export FLOW_ROOT=$PWD/flow FLAT_TOP=str_top FLAT_BLOCK=str_lane FLAT_SDC_DIR=constraints FLAT_TOP_NETLIST
mkdir -p "$FLAT_OUT"
table="$FLAT_OUT/table.txt"
: > "$table"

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
  exit 1
fi
largest=$(awk '{d = $6 < 0 ? -$6 : $6; if (d > m) {m = d; k = $1 " " $2 " " $3}} END {printf "%.4f ns at %s", m, k}' "$table")
echo "views against flat: done, largest difference $largest; table in $table"
