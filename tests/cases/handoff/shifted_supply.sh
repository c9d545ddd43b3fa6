#!/bin/sh
# Writes a copy of the reference abstract table in which the first VDD shape lies 0.5 um further
# east, where no supply pin of the views covers it.
set -eu
awk -F, -v OFS=, '
  $1 == "pin" && $2 == "VDD" && !moved { $4 = sprintf("%.3f", $4 + 0.5); $6 = sprintf("%.3f", $6 + 0.5); moved++ }
  { print }
  END { if (moved != 1) exit 1 }
' "$1" > "$2" || { echo "shifted_supply: no VDD shape found in $1" >&2; exit 1; }
