#!/usr/bin/env python3
import argparse
import csv
import sys


def totals(path):
    with open(path) as handle:
        return {row["unit"]: float(row["total"]) for row in csv.DictReader(handle)}


def main():
    parser = argparse.ArgumentParser(description="holds the ECO's idle breakdown to its targets")
    parser.add_argument("--base-unit", help="unit.csv of the base at idle; without it the unit is not compared")
    parser.add_argument("--unit", required=True, help="unit.csv of the ECO'd unit at idle")
    parser.add_argument("--spine", required=True, help="spine.csv of the ECO'd unit at idle")
    parser.add_argument("--register-file-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        base = totals(args.base_unit)["total"] if args.base_unit else None
        unit = totals(args.unit)["total"]
        registers = totals(args.spine)["register file"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL unreadable: {type(error).__name__}: {error}")
        return 2
    checks = [(registers <= args.register_file_mw,
               f"register file at idle {registers:.3f} mW, at most {args.register_file_mw:.2f} mW")]
    if base is None:
        print(f"NOTE unit at idle {unit:.3f} mW, not compared: no base given")
    else:
        checks.append((unit < base, f"unit at idle {unit:.3f} mW, below the base's {base:.3f} mW"))
    failures = 0
    for ok, text in checks:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failures += not ok
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
