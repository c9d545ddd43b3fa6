#!/bin/sh
# Writes a copy of the abstract whose obstructions end at the outline, for a trial that tells the
# router markers at the unit's edges apart from the rest.
set -eu
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$1")
awk -v size="$size" '
  BEGIN { split(size, outline, " ") }
  $1 == "OBS" { inside = 1 }
  inside && $1 == "RECT" {
    if ($2 < 0) $2 = 0
    if ($3 < 0) $3 = 0
    if ($4 + 0 > outline[1] + 0) $4 = outline[1]
    if ($5 + 0 > outline[2] + 0) $5 = outline[2]
    $0 = "     " $0
    clipped++
  }
  inside && $1 == "END" { inside = 0 }
  { print }
  END { if (!clipped) exit 1 }
' "$1" > "$2" || { echo "clipped_obstructions: no obstruction found in $1" >&2; exit 1; }
