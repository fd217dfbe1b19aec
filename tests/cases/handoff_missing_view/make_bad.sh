#!/bin/sh
# A copy of both levels' final files as links, with the partition's fast Liberty left out and
# the top's shift constraints empty, so that gathering the hand-off must fail.
set -eu
source=$(realpath "$1")
bad=$2
rm -rf "$bad"

for level in ledge_band ledge_rip; do
    mkdir -p "$bad/$level/views"
    for file in "$source/$level"/final.* "$source/$level"/views/*; do
        ln -s "$file" "$bad/$level/${file#"$source/$level/"}"
    done
done

rm "$bad/ledge_band/views/ledge_band_fast.lib"
rm "$bad/ledge_rip/views/ledge_rip.shift.sdc"
: > "$bad/ledge_rip/views/ledge_rip.shift.sdc"
echo "bad build in $bad: no ledge_band_fast.lib, an empty ledge_rip.shift.sdc"
