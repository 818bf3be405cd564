#!/bin/bash
# The 8.5 Gb/s grade's constraints against those of REF: each mode file of both trees read on the same database,
# and what the timer writes back (write_sdc) compared statement by statement.
#
#   scripts/sdc_compare.sh REF ODB OUT [FAULT]
#
# Needs SDC_LIBS. REF is a commit whose constraints/ holds the earlier files. In shift mode the resets are timed on
# scan_clk now, so there their delays and exceptions are left out of the comparison, and the current ones must be
# exactly the four input delays. FAULT is a sed edit applied to the current constraints/vireo_d2d.sdc before
# reading, for the fault case, which must then differ.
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
timing_of_resets='^set_(input_delay|max_delay|min_delay|false_path|multicycle_path) .*\{(core|cfg)_rst_n\}'
status=0
for mode in func shift; do
  for tree in frozen current; do
    SDC_ODB=$odb SDC_ROOT=$(realpath "$out/$tree") SDC_MODE=constraints/$mode.sdc SDC_OUT=$(realpath "$out")/$tree-$mode.sdc \
      env -u VIREO_GRADE openroad -no_init -no_splash -threads 1 -exit scripts/sdc_writeback.tcl > "$out/$tree-$mode.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$out/$tree-$mode.sdc" ]; then
      tail -5 "$out/$tree-$mode.log"; echo "FAIL sdc-compare: $tree $mode was not written back"; exit 1
    fi
  done
  for tree in frozen current; do
    sed -e ':a' -e '/\\$/{N;s/\\\n *//;ba' -e '}' "$out/$tree-$mode.sdc" > "$out/$tree-$mode.statements"
    if [ $mode = shift ]; then
      grep -v -E "$timing_of_resets" "$out/$tree-$mode.statements" > "$out/$tree-$mode.compared"
    else
      cp "$out/$tree-$mode.statements" "$out/$tree-$mode.compared"
    fi
  done
  if [ $mode = shift ]; then
    grep -E "$timing_of_resets" "$out/current-shift.statements" | sed 's/-reference_pin \[get_pins {[^}]*}\] //' \
      | sort > "$out/resets.txt"
    printf '%s\n' "set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {cfg_rst_n}]" \
      "set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {core_rst_n}]" \
      "set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {cfg_rst_n}]" \
      "set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {core_rst_n}]" \
      | sort > "$out/resets.expected"
    if diff "$out/resets.expected" "$out/resets.txt" > "$out/resets.diff"; then
      echo "PASS sdc-compare: shift: the resets are timed on scan_clk with 0 and 4000 ps, and nothing else names them"
    else
      echo "FAIL sdc-compare: shift: the statements that name the resets are not the four scan_clk input delays:"
      head -6 "$out/resets.diff"
      status=1
    fi
  fi
  lines=$(grep -c . "$out/current-$mode.compared")
  if diff "$out/frozen-$mode.compared" "$out/current-$mode.compared" > "$out/$mode.diff"; then
    echo "PASS sdc-compare: $mode: $lines statements written back, equal to $ref's"
  else
    echo "FAIL sdc-compare: $mode: $(grep -c '^[<>]' "$out/$mode.diff") statements differ from $ref's, first:"
    grep -m4 '^[<>]' "$out/$mode.diff"
    status=1
  fi
done
exit $status
