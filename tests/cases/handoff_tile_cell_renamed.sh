#!/bin/sh
# Hand-off folder whose tile Liberty files name their cell tca_tile_old, so every file is present and the tile
# instances still find their abstract, but no timing view. The read-back must fail on the tile's missing views.
set -e
rm -rf "$2"
for level in tca_tile tca_cluster; do
  mkdir -p "$2/$level/constraints"
  for file in "$1/$level"/* "$1/$level"/constraints/*; do
    if [ -f "$file" ]; then ln -s "$file" "$2/$level/${file#$1/$level/}"; fi
  done
done
for corner in ss tt ff; do
  rm "$2/tca_tile/tca_tile_$corner.lib"
  sed 's/^  cell ("tca_tile") {/  cell ("tca_tile_old") {/' "$1/tca_tile/tca_tile_$corner.lib" > "$2/tca_tile/tca_tile_$corner.lib"
  grep -q '^  cell ("tca_tile_old") {' "$2/tca_tile/tca_tile_$corner.lib"
done
