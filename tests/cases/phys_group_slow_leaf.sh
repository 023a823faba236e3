#!/bin/sh
# Slows one clock leaf of group 3 at the top: every capacitance of its net is
# made 40 times larger, so its registers arrive well after the rest of the group.
set -e
awk '
/^\*NAME_MAP/ { names = 1 }
names && $2 ~ /^clknet_leaf_0_g_scan\\\[3\\\]/ && !index_found { index_found = $1 }
/^\*D_NET / { inside = ($2 == index_found) }
inside && /^\*CAP/ { caps = 1 }
inside && /^\*RES/ { caps = 0 }
inside && /^\*END/ { inside = 0; caps = 0; spoiled = 1 }
inside && caps && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = $NF * 40 }
{ print }
END { if (!spoiled) exit 1 }
' "$1" > "$2"
