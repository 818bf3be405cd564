#!/bin/bash
# The 8.5 Gb/s grade's constraints against those frozen at REF: each mode file of both trees read on the same
# database, and what the timer writes back (write_sdc) compared line by line.
#
#   scripts/sdc_compare.sh REF ODB OUT [FAULT]
#
# Needs SDC_LIBS. REF is a commit whose constraints/ holds the frozen files. FAULT is a sed edit applied to the
# current constraints/vireo_d2d.sdc before reading, for the fault case, which must then differ.
set -uo pipefail
ref=$1 odb=$2 out=$3 fault=${4:-}
rm -rf "$out"
mkdir -p "$out/frozen" "$out/current"
git archive "$ref" constraints | tar -x -C "$out/frozen" || { echo "FAIL sdc-compare: no constraints at $ref"; exit 1; }
cp -r constraints "$out/current/"
if [ -n "$fault" ]; then
  sed -i -e "$fault" "$out/current/constraints/vireo_d2d.sdc"
  cmp -s constraints/vireo_d2d.sdc "$out/current/constraints/vireo_d2d.sdc" \
    && { echo "FAIL sdc-compare: the fault left the SDC unchanged: $fault"; exit 1; }
fi
status=0
for mode in func shift; do
  for tree in frozen current; do
    SDC_ODB=$odb SDC_ROOT=$(realpath "$out/$tree") SDC_MODE=constraints/$mode.sdc SDC_OUT=$(realpath "$out")/$tree-$mode.sdc \
      env -u VIREO_GRADE openroad -no_init -no_splash -threads 1 -exit scripts/sdc_writeback.tcl > "$out/$tree-$mode.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$out/$tree-$mode.sdc" ]; then
      tail -5 "$out/$tree-$mode.log"; echo "FAIL sdc-compare: $tree $mode was not written back"; exit 1
    fi
  done
  lines=$(grep -c . "$out/current-$mode.sdc")
  if diff "$out/frozen-$mode.sdc" "$out/current-$mode.sdc" > "$out/$mode.diff"; then
    echo "PASS sdc-compare: $mode: $lines lines written back, equal to $ref's"
  else
    echo "FAIL sdc-compare: $mode: $(grep -c '^[<>]' "$out/$mode.diff") lines differ from $ref's, first:"
    grep -m4 '^[<>]' "$out/$mode.diff"
    status=1
  fi
done
exit $status
