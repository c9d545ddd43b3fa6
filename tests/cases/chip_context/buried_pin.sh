#!/bin/sh
# Writes a copy of the abstract in which the pin apb_psel lies 5 um inside the west edge, under the
# obstructions.
set -eu
awk '
  $1 == "PIN" && $2 == "apb_psel" { inside = 1 }
  inside && $1 == "RECT" { $2 += 5; $4 += 5; $0 = "        " $0; moved++ }
  $1 == "END" && $2 == "apb_psel" { inside = 0 }
  { print }
  END { if (moved != 1) exit 1 }
' "$1" > "$2" || { echo "buried_pin: no single shape of apb_psel found in $1" >&2; exit 1; }
