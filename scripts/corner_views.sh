#!/bin/sh
# Timing views of one corner, each step a session of its own: corner_views.sh CORNER
# Needs VIEW_RESULTS, VIEW_DIR, VIEW_TECH_LEF, VIEW_LEFS, VIEW_PARASITICS, PLATFORM_DIR, VIEW_LIBS (the corner's
# cell and macro Liberty), VIEW_SDC_MODES (hand-off SDC modes written at this corner, may be empty) and
# VIEW_THREADS.
# Writes vireo_d2d_CORNER.lib (late) and vireo_d2d_CORNER_early.lib, the hand-off SDCs, and the model comparison
# of scripts/model_compare.tcl in VIEW_DIR/compare.

corner=$1
scripts=$(dirname "$0")
dir=$VIEW_DIR
mkdir -p "$dir/compare"

step() {
  name=$1
  shift
  if ! "$@" > "$dir/${name}.log" 2>&1; then
    echo "views $corner: $name failed ($dir/${name}.log):"
    tail -20 "$dir/${name}.log"
    exit 1
  fi
}

# Flat timing of the routed block, for the comparison, beside the model's own measurement
COMPARE_SIDE=flat COMPARE_OUT=$dir/compare/flat_$corner.txt \
  openroad -no_init -no_splash -threads 2 -exit "$scripts/model_compare.tcl" > "$dir/compare/flat_$corner.log" 2>&1 &
flat=$!

step "$corner" env VIEW_CORNER="$corner" openroad -no_init -no_splash -threads "$VIEW_THREADS" -exit "$scripts/views.tcl"
step "drive_$corner" env VIEW_RAW="$dir/vireo_d2d_$corner.raw" VIEW_DRIVE="$dir/vireo_d2d_$corner.drive" \
  sta -no_init -no_splash -threads 1 -exit "$scripts/pin_drive.tcl"
step "finish_$corner" python3 "$scripts/finish_timing_model.py" "$dir/vireo_d2d_$corner.raw" \
  "$dir/vireo_d2d_$corner.measured" "$dir/vireo_d2d_$corner.drive" "$dir/vireo_d2d_$corner.lib" \
  "$dir/vireo_d2d_${corner}_early.lib"
cat "$dir/finish_$corner.log"

for mode in $VIEW_SDC_MODES; do
  step "sdc_${mode}_$corner" env VIEW_CORNER="$corner" VIEW_MODE="$mode" \
    openroad -no_init -no_splash -threads "$VIEW_THREADS" -exit "$scripts/handoff_sdc.tcl"
  grep '^reference' "$dir/sdc_${mode}_$corner.log"
done

if ! wait $flat; then
  echo "views $corner: flat timing failed ($dir/compare/flat_$corner.log):"
  tail -20 "$dir/compare/flat_$corner.log"
  exit 1
fi
