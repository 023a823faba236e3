#!/bin/sh
set -e
awk '
/^\*D_NET / { block = $0 "\n"; inside = 1; drop = 0; next }
inside {
  block = block $0 "\n"
  if ($1 == "*P" && $2 == "res_idle") drop = 1
  if ($1 == "*END") {
    inside = 0
    if (drop) dropped = 1; else printf "%s", block
  }
  next
}
{ print }
END { if (!dropped) exit 1 }
' "$1" > "$2"
