#!/bin/bash
# Broken copies of the timing models must fail the comparison: views_compare_fault.sh CASES
# Each case line is CORNER | FILE | words that the failure must list | filter that breaks a copy of FILE.
set -euo pipefail

scripts=$(dirname "$0")
fault=$VIEW_DIR-fault
cell=${VIEW_CELL:-vireo_d2d}

trim() {
  local text=$1
  text=${text#"${text%%[![:space:]]*}"}
  printf '%s\n' "${text%"${text##*[![:space:]]}"}"
}

rm -rf "$fault"
mkdir -p "$fault"
count=0

# The case file is read on its own descriptor, so that no tool in the loop takes its lines.
while IFS='|' read -r -u 3 corner file expect filter || [ -n "$corner" ]; do
  corner=$(trim "$corner")
  file=$(trim "$file")
  expect=$(trim "$expect")
  case $corner in ''|'#'*) continue ;; esac

  # Break the copy
  if ! sh -c "$filter" < "$VIEW_DIR/$file" > "$fault/$file"; then
    echo "fault filter failed on $file: $filter"
    exit 1
  fi
  if cmp -s "$VIEW_DIR/$file" "$fault/$file"; then
    echo "fault left $file unchanged: $filter"
    exit 1
  fi
  for model in "${cell}_$corner.lib" "${cell}_${corner}_early.lib"; do
    [ -f "$fault/$model" ] || ln -s "$VIEW_DIR/$model" "$fault/$model"
  done

  # Time it and compare
  VIEW_CELL=$cell "$scripts/model_timing.sh" "$corner" "$fault/${cell}_$corner.lib" \
    "$fault/${cell}_${corner}_early.lib" 1 "$fault/model_$corner.txt" "$VIEW_DIR/${cell}_func_$corner.sdc"
  if python3 "$scripts/model_compare.py" "$VIEW_DIR/compare/flat_$corner.txt" "$fault/model_$corner.txt" "$corner" \
    > "$fault/result"; then
    echo "comparison passed a broken model: $file, $filter"
    exit 1
  fi
  if ! grep -qF "$expect" "$fault/result"; then
    echo "the comparison did not list '$expect':"
    cat "$fault/result"
    exit 1
  fi
  grep -A3 FAIL "$fault/result"
  count=$((count + 1))
  rm -f "$fault"/*
done 3< "$1"

if [ $count = 0 ]; then
  echo "views-compare-fault: no fault case"
  exit 1
fi
echo "views-compare-fault: $count faults caught"
