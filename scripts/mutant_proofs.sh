#!/bin/bash
# Equivalence proofs of mutated lane units
#
# Usage: scripts/mutant_proofs.sh CASE_FILE proved|differs [NAME...]
# Each case of CASE_FILE is a block of lines:
#   fault     NAME
#   file      FILE under rtl/
#   edit      a sed expression applied to that file in a copy of rtl/
#   unit      the module whose ports are compared
#   parameter NAME=VALUE of the unit, as the lane places it (optional, repeatable)
#   budget    seconds of the equivalence checker (optional)
#   why       one line on the case
# The mutated unit is compared with the unit as written, at its ports, from
# reset. Each case ends proved, not equivalent or undecided. With "proved"
# the run passes only if every case is proved; with "differs" (planted
# faults) only if every case ends not equivalent.
set -u
cd "$(dirname "$0")/.."

cases=${1:?case file}
expect=${2:?proved or differs}
shift 2
only="$*"
design=designs/str_lane.json
work=${MUTANT_PROOFS_OUT:-build/mutant_proofs}/$(basename "$cases" .txt)
threads=${THREADS:-4}
default_budget=${MUTANT_PROOF_BUDGET_S:-600}

if [ -z "${MUTANT_EQUIV:-}" ]; then
  MUTANT_EQUIV=$(make -s --no-print-directory -f tools/tools.mk --eval 'show-equiv: ; @echo $(MUTANT_EQUIV)' show-equiv 2>/dev/null)
fi
if [ -z "$MUTANT_EQUIV" ]; then
  echo "mutant_proofs: FAIL, no equivalence command (MUTANT_EQUIV) in the environment or tools/tools.mk"
  exit 2
fi
if [ "$expect" != proved ] && [ "$expect" != differs ]; then
  echo "mutant_proofs: FAIL, expect proved or differs, not $expect"
  exit 2
fi
if [ ! -f "$cases" ] || [ ! -f "$design" ]; then
  echo "mutant_proofs: FAIL, cannot read $cases or $design"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# read the case blocks into one line each: name, file, edit, unit, parameters, budget
awk -v keys="file edit unit parameter budget" -v tool=mutant_proofs -f scripts/fault_blocks.awk "$cases" > "$work/blocks.tsv" \
  && awk -F'\t' -v OFS='\t' -v budget="$default_budget" '$6 == "-" { $6 = budget } { print }' "$work/blocks.tsv" > "$work/cases.tsv" \
  || { echo "mutant_proofs: FAIL, cannot parse $cases"; exit 2; }
if [ -n "$only" ]; then
  awk -F'\t' -v only=" $only " 'index(only, " " $1 " ")' "$work/cases.tsv" > "$work/cases.only" && mv "$work/cases.only" "$work/cases.tsv"
fi
count=$(wc -l < "$work/cases.tsv")
if [ "$count" -eq 0 ]; then
  echo "mutant_proofs: FAIL, no case in $cases"
  exit 2
fi
if awk -F'\t' 'NF != 6 || $2 == "-" || $3 == "-" || $4 == "-" || $6 !~ /^[0-9]+$/' "$work/cases.tsv" | grep -q .; then
  awk -F'\t' 'NF != 6 || $2 == "-" || $3 == "-" || $4 == "-" || $6 !~ /^[0-9]+$/ { print "mutant_proofs: FAIL, case " $1 " lacks a file, an edit, a unit or a whole budget" }' "$work/cases.tsv"
  exit 2
fi
read -r -a files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

echo "mutant_proofs: $count cases from $cases, each must end $expect"
status=0
summary=$work/summary.txt
: > "$summary"

# each case in a copy of rtl/
while IFS=$'\t' read -r name target edit unit parameters budget; do
  dir=$work/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! sed -i -e "$edit" "$dir/rtl/$target" 2> "$dir/sed.log"; then
    echo "mutant_proofs: FAIL, $name: the edit does not apply: $(head -1 "$dir/sed.log")"
    printf '%s\t%s\t%s\t%s\n' "$name" "$unit" "error" "-" >> "$summary"
    status=1
    continue
  fi
  if cmp -s "rtl/$target" "$dir/rtl/$target"; then
    echo "mutant_proofs: FAIL, $name: the edit changed nothing in $target"
    printf '%s\t%s\t%s\t%s\n' "$name" "$unit" "error" "-" >> "$summary"
    status=1
    continue
  fi
  diff "rtl/$target" "$dir/rtl/$target" > "$dir/edit.diff"
  echo "mutant_proofs: $name: $unit with $(grep -c '^>' "$dir/edit.diff") lines of $target changed, budget $budget s"

  started=$(date +%s)
  # shellcheck disable=SC2086
  $MUTANT_EQUIV "$unit" "$dir/proof" "$threads" "$budget" "$parameters" "$dir/rtl" "${files[@]}" 2>&1 | tee "$dir/proof.log"
  code=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - started ))
  case $code in
    0) verdict=proved ;;
    1) verdict="not equivalent" ;;
    *) verdict=undecided ;;
  esac
  printf '%s\t%s\t%s\t%s\n' "$name" "$unit" "$verdict" "$seconds" >> "$summary"
  if { [ "$expect" = proved ] && [ $code -eq 0 ]; } || { [ "$expect" = differs ] && [ $code -eq 1 ]; }; then
    echo "mutant_proofs: $name: $verdict, as required ($seconds s)"
  else
    echo "mutant_proofs: FAIL, $name: $verdict ($seconds s), where $expect is required"
    status=1
  fi
done < "$work/cases.tsv"

echo "mutant_proofs: case, unit, verdict, seconds"
column -t -s $'\t' "$summary" | sed 's/^/mutant_proofs:   /'
if [ $status -eq 0 ]; then
  echo "mutant_proofs: PASS, $count of $count cases $expect"
else
  echo "mutant_proofs: FAIL"
fi
exit $status
