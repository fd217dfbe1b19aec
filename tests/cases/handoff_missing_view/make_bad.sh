#!/bin/sh
# A copy of both levels' final files as links, with the partition's fast Liberty left out and
# the top's shift constraints empty, so that gathering the hand-off must fail.
set -eu
source=$(realpath "$1")
bad=$2
top=${3:-ledge_rip}
rm -rf "$bad"

for folder in ledge_band "$top"; do
    mkdir -p "$bad/$folder/views"
    for file in "$source/$folder"/final.* "$source/$folder"/views/*; do
        ln -s "$file" "$bad/$folder/${file#"$source/$folder/"}"
    done
done

rm "$bad/ledge_band/views/ledge_band_fast.lib"
rm "$bad/$top/views/ledge_rip.shift.sdc"
: > "$bad/$top/views/ledge_rip.shift.sdc"
echo "bad build in $bad: no ledge_band_fast.lib, an empty ledge_rip.shift.sdc"
