#!/bin/bash
set -euo pipefail

top=
flow=
out=
clocks=
blackbox=
stage=
netlist=
hint_dir=
pairs=
threads=4
wall=3600
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --flow) flow=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --blackbox) blackbox=$2; shift 2 ;;
    --stage) stage=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --hints) hint_dir=$2; shift 2 ;;
    --pairs) pairs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --) shift; break ;;
    -*) echo "equiv: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
rtl=("$@")
if [ -z "$top" ] || [ -z "$flow" ] || [ -z "$out" ] || [ -z "$clocks" ] || [ ${#rtl[@]} -eq 0 ]; then
  echo "equiv: --top, --flow, --out, --clocks and the RTL files are needed" >&2
  exit 2
fi
root=$(pwd)

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real build folder with every input one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# candidate netlist
if [ -n "$netlist" ]; then
  cp "$netlist" "$work/in/net.v"
  echo "equiv $top: netlist $netlist, given"
else
  [ -n "$stage" ] || stage=$(scripts/last_stage.sh "$flow")
  database="$flow/$stage.odb"
  [ -f "$database" ] || { echo "equiv $top: no $database" >&2; exit 1; }
  echo "equiv $top: netlist of stage $stage ($database)"
  NETLIST_DB="$database" NETLIST_OUT="$work/in/net.v" NETLIST_DROP_PORTS='scan_out*' \
    laypnr -threads "$threads" -exit scripts/netlist_from_db.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
fi

# a layout older than its RTL fails for that reason alone
stamp="$flow/stamps/synth"
if [ -z "$netlist" ] && [ -f "$stamp" ]; then
  if [ "$stamp" -nt "$database" ] || ! grep -E '^[0-9a-f]{64}  ' "$stamp" | sha256sum --check --quiet > /dev/null 2>&1; then
    echo "equiv $top: note: sources have changed since this layout was synthesized"
  fi
fi

# reference from the RTL
libraries=$(echo 'source flow/common/kit.tcl; puts [kit_liberty SS]' | tclsh)
options=(--top "$top" --remove-port scan_out --threads "$threads")
for library in $libraries; do
  options+=(--lib "$library")
done
if [ -n "$blackbox" ]; then
  options+=(--blackbox "$blackbox")
fi
gatesyn ref "${options[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Where the reference holds an x, such as a default branch or an undriven net, the x is taken as
# don't care. Otherwise the netlist would have to match every value that the x can take.
golden_x=free
unknowns=$(grep -c -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true)
if [ "$unknowns" -gt 0 ]; then
  golden_x=dont_care
  echo "equiv $top: note: the reference holds $unknowns x or undriven findings (in/findings.txt), taken as don't care"
fi

# Synthesis stages guide the search. After a metal-only ECO they come from the synthesis that the
# layout's cells came from, which --hints names.
[ -n "$hint_dir" ] || hint_dir="$flow/stages"
hints=
if [ -d "$hint_dir" ]; then
  cp -r "$hint_dir" "$work/in/stages"
  hints="'in/stages'"
fi

# A register that an ECO builds from a spare keeps the spare's name, which eqcheck can't pair with
# the RTL's. A copy of the netlist with each such register under its RTL name goes last in the
# chain of stages, so the search pairs it by name. The copy is a hint, and eqcheck believes none.
if [ -n "$pairs" ]; then
  [ -n "$hints" ] || { echo "equiv $top: --pairs needs the synthesis stages" >&2; exit 2; }
  cp "$work/in/net.v" "$work/in/stages/renamed.v"
  while read -r candidate golden; do
    [ -n "$candidate" ] || continue
    grep -q " $candidate (" "$work/in/stages/renamed.v" || { echo "equiv $top: no instance $candidate" >&2; exit 1; }
    sed -i "s| $candidate (| \\\\$golden  (|" "$work/in/stages/renamed.v"
    echo "equiv $top: $candidate taken as $golden in the last stage"
  done < "$pairs"
  sed -i -e "/^guide /i middle renamed renamed.v $top" -e "/^guide /s/\$/ renamed/" "$work/in/stages/hints.lec"
fi

# job
control=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control=off
fi
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(printf "'%s', " $libraries | sed 's/, $//')|" \
    -e "s|@CLOCKS@|$(printf "'%s', " $clocks | sed 's/, $//')|" \
    -e "s|@CONTROL_RULE@|$control|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# proof
cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
set +o pipefail
grep -E '\] diagnosis:' eqcheck.out | sed 's/^.*\[eqcheck\] //' | head -8
grep -E '\] Verdict:' eqcheck.out | sed 's/^.*\[eqcheck\] //'
grep -q -E '\] Verdict:' eqcheck.out || echo "equiv $top: no verdict in eqcheck.out"
echo "equiv $top: exit $status after $seconds s (job and log in $work)"
if [ $status -ne 0 ]; then
  exit 1
fi
