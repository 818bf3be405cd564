#!/bin/bash
# Model side of the comparison at one corner: model_timing.sh CORNER LATE EARLY DERATE OUT SDC
# An empty EARLY reads LATE for both analyses, and DERATE 1 keeps the top's derate off the instance.
set -euo pipefail

corner=$1
late=$2
early=$3
derate=$4
out=$5
sdc=$6
libs=VIEW_LIBS_$corner
log=${out%.*}.log
if [ -z "${!libs:-}" ]; then
  echo "model timing at $corner: $libs is empty"
  exit 1
fi

if ! VIEW_LIBS=${!libs} COMPARE_SIDE=model COMPARE_LATE=$late COMPARE_EARLY=$early COMPARE_SDC=$sdc \
  COMPARE_MODEL_DERATE=$derate COMPARE_OUT=$out \
  sta -no_init -no_splash -threads 2 -exit "$(dirname "$0")/model_compare.tcl" > "$log" 2>&1; then
  echo "model timing at $corner failed ($log):"
  tail -20 "$log"
  exit 1
fi
