#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the metal-only ECO of the top writes one gate report, eco, in a folder of its own
STAGES = ["3_place", "3_1_spares", "4_cts", "5_1_global_route", "5_route", "5_2_eco", "5_3_vt", "6_final", "eco"]

# key, the stage from which it is judged, the test that fails it
RULES = [
    ("unconstrained_endpoints", "3_place", lambda v: v > 0),
    ("unmatched_constraints", "3_place", lambda v: v > 0),
    ("illegal_placement", "3_place", lambda v: v > 0),
    ("unconnected_supplies", "3_place", lambda v: v > 0),
    ("overflow", "5_1_global_route", lambda v: v > 0),
    ("unrouted_nets", "5_route", lambda v: v > 0),
    ("router_drc", "5_route", lambda v: v > 0),
    ("setup_wns_ps", "3_place", lambda v: v < 0),
    ("hold_wns_ps", "4_cts", lambda v: v < 0),
    ("electrical_violations", "6_final", lambda v: v > 0),
]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        rows[key] = line[len(key):].strip()
    return rows


def read_gate(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*([a-z_]+)\s+(-?[0-9.]+)\s*", line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("blocks", nargs="+")
    args = parser.parse_args()

    pending = read_pending(Path(args.pending))
    used = set()
    failures = 0

    for block in args.blocks:
        reports = Path(args.build) / block / "reports"
        reached = [stage for stage in STAGES if (reports / f"{stage}.gate").exists()]
        if not reached:
            print(f"FAIL {block}: no gate report under {reports}")
            failures += 1
            continue
        last = reached[-1]
        try:
            values = read_gate(reports / f"{last}.gate")
        except ValueError as error:
            print(f"FAIL {block}: {error}")
            failures += 1
            continue
        print(f"{block}: last stage {last}")

        # slew, capacitance and fanout misses on the extracted wires of the final stage
        if last in ("6_final", "eco"):
            electrical = reports / f"{last}.electrical.rpt"
            if electrical.exists():
                text = electrical.read_text()
                values["electrical_violations"] = float(text.count("(VIOLATED)"))

        for key, first_stage, fails in RULES:
            if STAGES.index(last) < STAGES.index(first_stage):
                continue
            row = f"flow.{block}.{key}"
            if key not in values:
                print(f"FAIL {row}: missing from {last}.gate")
                failures += 1
                continue
            value = values[key]
            if value == -1 and key in ("overflow", "unrouted_nets", "router_drc"):
                print(f"FAIL {row}: not measured at {last}")
                failures += 1
                continue
            if fails(value):
                if row in pending:
                    used.add(row)
                    print(f"open {row} = {value:g} (pending: {pending[row]})")
                else:
                    print(f"FAIL {row} = {value:g}")
                    failures += 1
            else:
                if row in pending:
                    used.add(row)
                    print(f"FAIL {row} = {value:g} passes: remove its pending row")
                    failures += 1
                else:
                    print(f"pass {row} = {value:g}")

    print("flow gate:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
