#!/bin/sh
# Writes copies of the reference pin map and abstract table in which the pin apb_psel on the west
# edge lies 0.072 um further north.
set -eu
awk -F, -v OFS=, '
  $1 == "apb_psel" { $6 = sprintf("%.3f", $6 + 0.072); moved++ }
  { print }
  END { if (moved != 1) exit 1 }
' "$1" > "$3" || { echo "moved_pin: no single row of apb_psel found in $1" >&2; exit 1; }
awk -F, -v OFS=, '
  $1 == "pin" && $2 == "apb_psel" { $5 = sprintf("%.3f", $5 + 0.072); $7 = sprintf("%.3f", $7 + 0.072); moved++ }
  { print }
  END { if (moved != 1) exit 1 }
' "$2" > "$4" || { echo "moved_pin: no single shape of apb_psel found in $2" >&2; exit 1; }
