#!/bin/bash
# Broken copies of the hand-off views must fail the read check: views_read_fault.sh CASES
# Each case line is VIEW | FILE | words of its FAIL line | filter that breaks a copy of FILE.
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

  if "$scripts/read_views.sh" "$fault" "$view" > "$fault/result"; then
    echo "read check passed a broken view: $view, $filter"
    exit 1
  fi
  if ! grep -q "^READ $view FAIL.*$expect" "$fault/result"; then
    echo "$view did not fail with '$expect':"
    cat "$fault/result"
    exit 1
  fi
  cat "$fault/result"
  count=$((count + 1))
done 3< "$1"

if [ $count = 0 ]; then
  echo "views-read-fault: no fault case"
  exit 1
fi
echo "views-read-fault: $count faults caught"
