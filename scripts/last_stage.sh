#!/bin/sh
set -eu
flow=$1

# A stage reruns only when the content of its inputs changes, so a later database can be older than
# an earlier one and still be current. A database is stale when its stage's stamp, which changes
# with those inputs, is newer than the database itself.
stage=
for candidate in 3_place 4_cts 5_route final; do
  [ -f "$flow/$candidate.odb" ] || continue
  case $candidate in
    3_place) stamp=place ;;
    4_cts) stamp=cts ;;
    5_route) stamp=route ;;
    final) stamp=finish ;;
  esac
  if [ -f "$flow/stamps/$stamp" ] && [ "$flow/stamps/$stamp" -nt "$flow/$candidate.odb" ]; then
    echo "note: $flow/$candidate.odb is older than its inputs and is passed over" >&2
    continue
  fi
  stage=$candidate
done

if [ -z "$stage" ]; then
  echo "error: $flow holds no placed database" >&2
  exit 1
fi
echo "$stage"
