#!/bin/sh
# Read every hand-off view back, each in a fresh session: read_views.sh VIEW_DIR [VIEW]
# Needs VIEW_TECH_LEF, VIEW_LEFS, VIEW_LIBS_SS, VIEW_LIBS_TT, VIEW_LIBS_FF, VIEW_PARASITICS, PLATFORM_DIR, DIE_AREA and
# NOTCH_AREA. VIEW_CELL names the block's cell, vireo_d2d unless the views were renamed (scripts/rename_views.py).

dir=$1
only=$2
scripts=$(dirname "$0")
cell=${VIEW_CELL:-vireo_d2d}
work=$dir-read
mkdir -p "$work"
failed=0

file_of() {
  case $1 in
    gds) echo "$dir/6_final.gds" ;;
    lef) echo "$dir/$cell.lef" ;;
    lib_*) echo "$dir/${cell}_${1#lib_}.lib" ;;
    netlist) echo "$dir/6_final.v" ;;
    spef) echo "$dir/6_final.spef" ;;
    sdc_*) echo "$dir/${cell}_${1#sdc_}.sdc" ;;
  esac
}

for view in gds lef lib_SS lib_SS_early lib_TT lib_TT_early lib_FF lib_FF_early netlist spef sdc_func_SS sdc_func_TT \
  sdc_func_FF sdc_shift_SS sdc_shift_TT sdc_shift_FF; do
  [ -n "$only" ] && [ "$view" != "$only" ] && continue
  file=$(file_of $view)
  log=$work/$view.log

  # A hand-off SDC names no file of this machine
  if [ "${view#sdc_}" != "$view" ] && [ -f "$file" ] && grep -nE '^\s*source\b|/opt/|/work/|/var/|/home/|/tmp/' "$file" > "$log"; then
    echo "READ $view FAIL names a file: $(head -1 "$log")"
    failed=1
    continue
  fi

  if [ "$view" = gds ]; then
    $PYTHON_EXE "$scripts/read_gds.py" "$file" "$cell" "$DIE_AREA" > "$log" 2>&1
  elif [ "${view#lib_}" != "$view" ]; then
    READ_VIEW=$view READ_FILE=$file READ_WORK=$work \
      timeout 600 sta -no_init -no_splash -threads 2 -exit "$scripts/read_views.tcl" > "$log" 2>&1
  else
    READ_VIEW=$view READ_FILE=$file READ_WORK=$work READ_NETLIST=$dir/6_final.v \
      timeout 1200 openroad -no_init -no_splash -threads 2 -exit "$scripts/read_views.tcl" > "$log" 2>&1
  fi
  status=$?
  result=$(grep "^READ $view " "$log" | tail -1)

  # The kit's own Liberty files carry timing groups on output ports (STA-1212); any other warning or error fails.
  problems=$(grep -E '\[(ERROR|WARNING) |^Error|^Warning' "$log" | grep -vE '1212\]? ?:? ?/opt/orfs/flow/platforms/')
  if [ $status -ne 0 ] || [ -z "$result" ] || [ -n "$problems" ] || [ "${result#READ $view ok}" = "$result" ]; then
    reason=${result#READ $view FAIL }
    [ -z "$result" ] && reason="no result, exit status $status: $(grep -m1 -E 'ERROR|Error' "$log" || tail -1 "$log")"
    [ -n "$problems" ] && [ "${result#READ $view ok}" != "$result" ] &&
      reason="$(echo "$problems" | head -1) ($(echo "$problems" | wc -l) warnings or errors, $log)"
    echo "READ $view FAIL $reason"
    failed=1
  else
    echo "$result"
  fi
done
exit $failed
