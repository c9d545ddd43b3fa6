#!/bin/sh
# Writes a copy of the reference abstract table whose outline and blockages reach 0.432 um further east.
set -eu
awk -F, -v OFS=, '
  $1 == "outline" || $1 == "obstruction" { $6 = sprintf("%.3f", $6 + 0.432); widened++ }
  { print }
  END { if (widened < 2) exit 1 }
' "$1" > "$2" || { echo "wide_outline: no outline and blockage rows found in $1" >&2; exit 1; }
