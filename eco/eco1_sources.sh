#!/bin/bash
# Patched copy of the sources for ECO 1, and the design descriptions that sign-off reads from it.
#
#   eco/eco1_sources.sh OUT
#
# OUT/src holds rtl/, tb/ and design.json with eco/eco1-*.patch applied. A file there is rewritten only when its
# content changes, so that later steps rebuild by content. The descriptions:
#   OUT/design.json      patched RTL, patched bench (the ECO's own)
#   OUT/frozen-tb.json   patched RTL, frozen bench and runs (must fail)
#   OUT/frozen-rtl.json  frozen RTL, patched bench (must fail)
#   OUT/frozen-rtl-id.json  the same, the bench told the frozen ID only, so that the threshold alone must fail it
#   OUT/baseline.json    frozen RTL, patched bench told the frozen threshold and ID (release 1.1's figures)
set -euo pipefail
out=$1
stage=$out/src.new
rm -rf "$stage"
mkdir -p "$stage"
cp -r rtl tb design.json "$stage"/
for patch in eco/eco1-*.patch; do
    patch -s -p1 --no-backup-if-mismatch -d "$stage" < "$patch"
done
find "$stage" -name '*.orig' -o -name '*.rej' | grep . && { echo "eco1_sources.sh: leftover patch files"; exit 1; }
mkdir -p "$out/src"
rsync -rc --delete "$stage"/ "$out/src"/
rm -rf "$stage"
eco/design_json.py "$out/src/design.json" "$out/design.json" --rtl "$out/src" --tb "$out/src"
eco/design_json.py design.json "$out/frozen-tb.json" --rtl "$out/src" --tb .
eco/design_json.py "$out/src/design.json" "$out/frozen-rtl.json" --rtl . --tb "$out/src"
eco/design_json.py "$out/src/design.json" "$out/frozen-rtl-id.json" --rtl . --tb "$out/src" --append "+expected_id=56440100"
eco/design_json.py "$out/src/design.json" "$out/baseline.json" --rtl . --tb "$out/src" \
    --append "+our_return_threshold=8 +expected_id=56440100"
