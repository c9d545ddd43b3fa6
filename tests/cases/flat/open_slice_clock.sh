#!/bin/sh
# Writes a copy of the top netlist in which the clock pin of u_slice2 is left open.
set -eu
sed -E '/^ *rsu_slice u_slice2 /,/\);/ s/\.clk\([^)]*\)/.clk()/' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "open_slice_clock: no clock pin of u_slice2 found in $1" >&2
  exit 1
fi
