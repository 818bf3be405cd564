#!/bin/bash
# Models against flat timing at each corner: views_compare.sh [--old OLD_VIEWS] CORNER...
# With --old, an earlier release's single model per corner is timed with the top's derate and reported only.
# The models name VIEW_CELL (vireo_d2d unless renamed), an earlier release's vireo_d2d.
set -euo pipefail

scripts=$(dirname "$0")
dir=$VIEW_DIR/compare
cell=${VIEW_CELL:-vireo_d2d}
old=
if [ "${1:-}" = --old ]; then
  old=${2:?--old needs the earlier views}
  shift 2
fi

# Model timing
for corner in "$@"; do
  if [ -z "$old" ]; then
    VIEW_CELL=$cell "$scripts/model_timing.sh" "$corner" "$VIEW_DIR/${cell}_$corner.lib" \
      "$VIEW_DIR/${cell}_${corner}_early.lib" 1 "$dir/model_$corner.txt" "$VIEW_DIR/${cell}_func_$corner.sdc"
  else
    VIEW_CELL=vireo_d2d "$scripts/model_timing.sh" "$corner" "$old/vireo_d2d_$corner.lib" "" 0 \
      "$dir/old_model_$corner.txt" "$old/vireo_d2d_func_$corner.sdc"
  fi
done

# Comparison
# model_compare.py exits 3 where a model gives credit. That fails the current views after every corner is reported,
# but an earlier release's report is only a record, so there only an unreadable file stops it.
failed=0
for corner in "$@"; do
  if [ -z "$old" ]; then
    python3 "$scripts/model_compare.py" "$dir/flat_$corner.txt" "$dir/model_$corner.txt" "$corner" \
      > "$dir/$corner.rpt" || failed=1
    cat "$dir/$corner.rpt"
  else
    status=0
    python3 "$scripts/model_compare.py" "$dir/flat_$corner.txt" "$dir/old_model_$corner.txt" "$corner" \
      > "$dir/old_$corner.rpt" || status=$?
    cat "$dir/old_$corner.rpt"
    [ $status = 0 ] || [ $status = 3 ] || exit 1
  fi
done

if [ -n "$old" ]; then
  echo "views-compare-old: report only, $old"
fi
exit $failed
