#!/bin/sh
set -eu
flow=$1

# A later database that is older than the one before it is left from an earlier run.
stage=
for candidate in 3_place 4_cts 5_route final; do
  [ -f "$flow/$candidate.odb" ] || continue
  if [ -n "$stage" ] && [ "$flow/$candidate.odb" -ot "$flow/$stage.odb" ]; then
    echo "note: $flow/$candidate.odb is older than $stage.odb and is passed over" >&2
    continue
  fi
  stage=$candidate
done

if [ -z "$stage" ]; then
  echo "error: $flow holds no placed database" >&2
  exit 1
fi
echo "$stage"
