#!/bin/bash
# Renamed views with a name left as it was must fail the rename check: views_rename_fault.sh CASES
# Each case line is VIEW | FILE | words of its FAIL line | filter that breaks a copy of FILE. Needs VIEW_DIR and
# VIEW_CELL, the name that the views carry.
set -euo pipefail

scripts=$(dirname "$0")
fault=$VIEW_DIR-fault

trim() {
  local text=$1
  text=${text#"${text%%[![:space:]]*}"}
  printf '%s\n' "${text%"${text##*[![:space:]]}"}"
}

rm -rf "$fault"
mkdir -p "$fault"
count=0

# The case file is read on its own descriptor, so that no tool in the loop takes its lines.
while IFS='|' read -r -u 3 view file expect filter || [ -n "$view" ]; do
  view=$(trim "$view")
  file=$(trim "$file")
  expect=$(trim "$expect")
  case $view in ''|'#'*) continue ;; esac

  # Every view linked, and a broken copy of one
  for each in "$VIEW_DIR"/*; do
    ln -sfn "$each" "$fault/"
  done
  rm -f "$fault/$file"
  if ! sh -c "$filter" < "$VIEW_DIR/$file" > "$fault/$file"; then
    echo "fault filter failed on $file: $filter"
    exit 1
  fi
  if cmp -s "$VIEW_DIR/$file" "$fault/$file"; then
    echo "fault left $file unchanged: $filter"
    exit 1
  fi

  if python3 "$scripts/rename_views.py" --check "$fault" "$VIEW_CELL" "$view" > "$fault/result" 2>&1; then
    echo "rename check passed a broken view: $view, $filter"
    exit 1
  fi
  if ! grep -qF "RENAME $view FAIL $file: $expect" "$fault/result"; then
    echo "$view did not fail with '$expect':"
    cat "$fault/result"
    exit 1
  fi
  grep "^RENAME $view FAIL" "$fault/result"
  count=$((count + 1))
done 3< "$1"

if [ $count = 0 ]; then
  echo "views-rename-fault: no fault case"
  exit 1
fi
echo "views-rename-fault: $count faults caught"
