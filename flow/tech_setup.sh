#!/bin/bash
set -euo pipefail

source_dir=$1
target_dir=$2
withdrawn=fakeram_256x128

if [ ! -f "$source_dir/config.mk" ]; then
  echo "tech_setup: no platform at $source_dir" >&2
  exit 1
fi

# COPY WITHOUT THE WITHDRAWN MACRO
rm -rf "$target_dir.partial"
mkdir -p "$target_dir.partial"
rsync -a --exclude "${withdrawn}.*" --exclude "${withdrawn}_*" "$source_dir/" "$target_dir.partial/"

# Config and file lists may name the macro too: drop those lines.
{ grep -rlw --binary-files=without-match "$withdrawn" "$target_dir.partial" || true; } | while read -r file; do
  echo "tech_setup: removing the lines that name $withdrawn from ${file#$target_dir.partial/}"
  sed -i "/\b${withdrawn}\b/d" "$file"
done

# PROOF OF REMOVAL
left=$(find "$target_dir.partial" -name "*${withdrawn}*"; grep -rlw "$withdrawn" "$target_dir.partial" || true; \
  find "$target_dir.partial" -name '*.gz' -print0 | xargs -0 -r zgrep -lw "$withdrawn" || true)
if [ -n "$left" ]; then
  echo "tech_setup: $withdrawn is still in the copy:" >&2
  echo "$left" >&2
  exit 1
fi
for view in lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib verilog/fakeram_256x64.v \
  lef/fakeregfile_128x64.lef lib/NLDM/fakeregfile_128x64.lib; do
  if [ ! -f "$target_dir.partial/$view" ]; then
    echo "tech_setup: replacement view $view missing" >&2
    exit 1
  fi
done

rm -rf "$target_dir"
mv "$target_dir.partial" "$target_dir"
echo "tech_setup: platform copy at $target_dir without $withdrawn"
