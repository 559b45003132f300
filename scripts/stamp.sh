#!/bin/sh
# Writes the checksums of the named files to OUT, touching OUT only when they changed.
set -eu
out=$1
shift
mkdir -p "$(dirname "$out")"
sha256sum "$@" > "$out.tmp"
if cmp -s "$out.tmp" "$out"; then
  rm -f "$out.tmp"
else
  mv "$out.tmp" "$out"
fi
