#!/bin/bash
# Hand-off views from the routed block, each read back, then the model comparison: make_views.sh CORNER...
# Needs what corner_views.sh and read_views.sh need, with VIEW_LIBS_CORNER for each corner in place of VIEW_LIBS.
# A VIEW_CELL other than vireo_d2d renames the views to that cell (scripts/rename_views.py) before they are read.
set -euo pipefail

scripts=$(dirname "$0")
dir=$VIEW_DIR

rm -rf "$dir" "$dir-read" "$dir-fault"
mkdir -p "$dir"
cp "$VIEW_RESULTS/6_final.gds" "$VIEW_RESULTS/6_final.v" "$VIEW_RESULTS/6_final.spef" "$dir/"

# Abstract
if ! VIEW_CORNER=abstract openroad -no_init -no_splash -exit "$scripts/views.tcl" > "$dir/abstract.log" 2>&1; then
  tail -20 "$dir/abstract.log"
  exit 1
fi
python3 "$scripts/lef_outline.py" "$dir/vireo_d2d.lef" "$DIE_AREA" "$NOTCH_AREA"

# Corners side by side
for corner in "$@"; do
  libs=VIEW_LIBS_$corner
  if [ -z "${!libs:-}" ]; then
    echo "views $corner: $libs is empty"
    exit 1
  fi
done
declare -A jobs
for corner in "$@"; do
  libs=VIEW_LIBS_$corner
  VIEW_LIBS=${!libs} "$scripts/corner_views.sh" "$corner" > "$dir/views_$corner.txt" 2>&1 &
  jobs[$corner]=$!
done
failed=0
for corner in "$@"; do
  wait "${jobs[$corner]}" || failed=1
  cat "$dir/views_$corner.txt"
done
[ $failed = 0 ]
rm -f "$dir"/*.raw

# Cell name
if [ "${VIEW_CELL:-vireo_d2d}" != vireo_d2d ]; then
  python3 "$scripts/rename_views.py" "$dir" "$VIEW_CELL"
fi
ls -l "$dir"

# Read back and compare
"$scripts/read_views.sh" "$dir"
"$scripts/views_compare.sh" "$@"
