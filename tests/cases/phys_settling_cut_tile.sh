#!/bin/sh
set -e
sed '/^ tca_tile u_tile_5 (/,/);$/s/\.scan_en([^)]*)/.scan_en(1'"'"'b0)/' "$1" > "$2"
grep -A400 '^ tca_tile u_tile_5 (' "$2" | grep -q "\.scan_en(1'b0)"
