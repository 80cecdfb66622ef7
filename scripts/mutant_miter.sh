#!/bin/bash
# Stand-in proof of a mutant by a sequential miter
#
# Usage: scripts/mutant_miter.sh CASE_FILE NAME
# Only for a case of CASE_FILE (block format of scripts/mutant_proofs.sh) that
# the equivalence checker left undecided. Yosys joins the unit as written and
# the mutated unit in a miter whose registers start at their reset values,
# which must all be zero, and whose resets act at the clock edge afterwards.
# ABC's dprove, then pdr with the time left, must show that no run from there
# makes the outputs differ. The verdict is a stand-in, never the checker's.
set -u
cd "$(dirname "$0")/.."

cases=${1:?case file}
name=${2:?case name}
design=designs/str_lane.json
work=${MUTANT_MITER_OUT:-build/mutant_miter}/$name
limit_s=${MUTANT_MITER_LIMIT_S:-900}

block=$(awk -v name="$name" '
  /^#/ { next }
  /^[[:space:]]*$/ { found = 0; next }
  $1 == "fault" { found = ($2 == name) }
  found { print }
' "$cases")
if [ -z "$block" ]; then
  echo "mutant_miter: FAIL, no case $name in $cases"
  exit 2
fi
field() { printf '%s\n' "$block" | awk -v key="$1" '$1 == key { sub(/^[a-z]+[[:space:]]+/, ""); print }'; }
target=$(field file)
edit=$(field edit)
unit=$(field unit)
parameters=$(field parameter | sed 's/^/-G /' | tr '\n' ' ')

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cp -r rtl "$work/rtl"
if ! sed -i -e "$edit" "$work/rtl/$target" || cmp -s "rtl/$target" "$work/rtl/$target"; then
  echo "mutant_miter: FAIL, $name: the edit does not apply to $target"
  exit 2
fi
read -r -a files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
original=$(printf "$PWD/%s " "${files[@]}")
mutated=$(printf "$work/%s " "${files[@]}")

# build the miter of both units
echo "mutant_miter: stand-in for $name, $unit"
cat > "$work/miter.ys" <<END
read_slang --top $unit $parameters $original
hierarchy -top $unit
proc
flatten
rename $unit gold
design -stash gold
read_slang --top $unit $parameters $mutated
hierarchy -top $unit
proc
flatten
rename $unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt_clean
write_rtlil $work/miter.il
write_json $work/miter.json
END
if ! yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1; then
  grep -m 5 -i error "$work/miter.log"
  echo "mutant_miter: UNDECIDED, $name: the miter was not built"
  exit 2
fi

# refuse a unit with a register that does not reset to zero, since the
# miter starts from the zero state
if ! python3 - "$work/miter.json" <<'END'
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["miter"]["cells"].values()
bad = 0
for cell in cells:
    kind = cell["type"]
    if kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$dffsr", "$dffsre"):
        bad += 1
    elif kind in ("$adff", "$adffe") and "1" in cell["parameters"]["ARST_VALUE"]:
        bad += 1
    elif kind in ("$aldff", "$aldffe") and any(bit != "0" for bit in cell["connections"]["AD"]):
        bad += 1
print(f"mutant_miter: {bad} register cells without a reset to zero")
sys.exit(1 if bad else 0)
END
then
  echo "mutant_miter: UNDECIDED, $name: the zero state is not the reset state"
  exit 2
fi

# write the miter as AIGER from the zero state
cat > "$work/aiger.ys" <<END
read_rtlil $work/miter.il
hierarchy -top miter
async2sync
dffunmap
memory_map
opt -fast
techmap
opt -fast
dffunmap
setundef -undriven -init -zero
aigmap
opt_clean
write_aiger -zinit $work/miter.aig
END
if ! yosys -q -l "$work/aiger.log" -s "$work/aiger.ys" > /dev/null 2>&1; then
  echo "mutant_miter: UNDECIDED, $name: the miter was not written as AIGER"
  exit 2
fi

# run sequential equivalence first, then reachability with the time left
echo "mutant_miter: running dprove, then pdr, limit $limit_s s"
started=$(date +%s)
# ABC writes an undecided miter into the current folder, so run it in the work folder
(cd "$work" && timeout "$limit_s" yosys-abc -c "read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; dprove -v" > dprove.log 2>&1)
left=$(( limit_s - ($(date +%s) - started) ))
verdict=undecided
if grep -q 'Networks are equivalent' "$work/dprove.log"; then
  verdict=proved
elif grep -q 'NOT EQUIVALENT\|was asserted in frame' "$work/dprove.log"; then
  verdict="not equivalent"
elif [ $left -gt 30 ]; then
  echo "mutant_miter: dprove undecided, pdr for $left s"
  (cd "$work" && timeout "$left" yosys-abc -c "read_aiger miter.aig; strash; &get; &scorr; &put; pdr -v -T $((left - 10))" > pdr.log 2>&1)
  if grep -q 'Property proved' "$work/pdr.log"; then
    verdict=proved
  elif grep -q 'was asserted in frame' "$work/pdr.log"; then
    verdict="not equivalent"
  fi
fi
seconds=$(( $(date +%s) - started ))
grep -h 'Networks are\|was asserted\|Property\|UNDECIDED\|undecided\|Reached' "$work/dprove.log" "$work/pdr.log" 2>/dev/null | tail -3 | sed 's/^/mutant_miter:   /'
case $verdict in
  proved)
    echo "mutant_miter: PROVED (stand-in, not the equivalence checker), $name ($seconds s)"
    exit 0
    ;;
  "not equivalent")
    echo "mutant_miter: NOT EQUIVALENT (stand-in), $name ($seconds s)"
    exit 1
    ;;
esac
echo "mutant_miter: UNDECIDED (stand-in), $name ($seconds s)"
exit 2
