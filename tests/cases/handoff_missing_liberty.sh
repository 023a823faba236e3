#!/bin/sh
# Hand-off folder without the tile's SS Liberty: every other view is linked in from the real folder. The read-back
# must fail on the missing file before it reads anything.
set -e
rm -rf "$2"
for level in tca_tile tca_cluster; do
  mkdir -p "$2/$level/constraints"
  for file in "$1/$level"/* "$1/$level"/constraints/*; do
    if [ -f "$file" ]; then ln -s "$file" "$2/$level/${file#$1/$level/}"; fi
  done
done
rm "$2/tca_tile/tca_tile_ss.lib"
