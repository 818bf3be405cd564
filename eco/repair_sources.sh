#!/bin/bash
# Repaired copy of the sources: the frozen rtl/, tb/ and design.json with ECO 1's patches and then the repair's
#
#   eco/repair_sources.sh OUT
#
# OUT/src holds the repaired RTL and bench, OUT/eco1-rtl the RTL with ECO 1's patch alone. Files are rewritten only
# when their content changes, so that later steps rebuild by content. The descriptions:
#   OUT/design.json     repaired RTL, repaired bench
#   OUT/eco1-rtl.json   ECO 1's RTL, repaired bench (the repair's tests must fail)
set -euo pipefail
out=$1
patches="eco/repair-rtl.patch eco/repair-tb.patch"

# Both copies, staged
stage=$out/src.new
base=$out/eco1-rtl.new
rm -rf "$stage" "$base"
mkdir -p "$stage" "$base"
cp -r rtl tb design.json "$stage"/
for patch in eco/eco1-*.patch; do
    patch -s -p1 --no-backup-if-mismatch -d "$stage" < "$patch"
done
cp -r "$stage/rtl" "$base"/
for patch in $patches; do
    patch -s -p1 --no-backup-if-mismatch -d "$stage" < "$patch"
done
if find "$stage" "$base" -name '*.orig' -o -name '*.rej' | grep .; then
    echo "repair_sources.sh: leftover patch files"
    exit 1
fi
mkdir -p "$out/src" "$out/eco1-rtl"
rsync -rc --delete "$stage"/ "$out/src"/
rsync -rc --delete "$base"/ "$out/eco1-rtl"/
rm -rf "$stage" "$base"

eco/design_json.py "$out/src/design.json" "$out/design.json" --rtl "$out/src" --tb "$out/src"
eco/design_json.py "$out/src/design.json" "$out/eco1-rtl.json" --rtl "$out/eco1-rtl" --tb "$out/src"
