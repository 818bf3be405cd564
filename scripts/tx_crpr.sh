#!/bin/bash
# TX reconvergence credit of flat timing at each corner: tx_crpr.sh CORNER...
set -euo pipefail

scripts=$(dirname "$0")

for corner in "$@"; do
  libs=VIEW_LIBS_$corner
  log=$VIEW_DIR/compare/tx_crpr_$corner.log
  if ! VIEW_CORNER=$corner VIEW_LIBS=${!libs} \
    openroad -no_init -no_splash -threads 2 -exit "$scripts/tx_crpr.tcl" > "$log" 2>&1; then
    tail -5 "$log"
    exit 1
  fi
  grep '^TX CRPR' "$log"
done
