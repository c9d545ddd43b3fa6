#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0


def expected_items(modes, corners, slices):
    items = []
    for mode in modes:
        for corner in corners:
            items.append((f"unconstrained/{mode}/{corner}", "<=", 0.0))
            items.append((f"setup/{mode}/{corner}", ">=", 0.0))
            items.append((f"hold/{mode}/{corner}", ">=", 0.0))
            for check in ("setup", "hold"):
                for direction in ("input", "output"):
                    items.append((f"boundary_{check}/{direction}/{mode}/{corner}", ">=", 0.0))
    if "func" in modes:
        for corner in corners:
            for suffix in [""] + [f"/{group}" for group in ["spine"] + slices]:
                items.append((f"insertion/{corner}{suffix}", "<=", INSERTION_LIMIT))
                items.append((f"skew/{corner}{suffix}", "<=", SKEW_LIMIT))
    for mode in modes:
        for corner in corners:
            for instance in slices:
                for side in ("max", "min"):
                    for direction in ("input", "output"):
                        items.append((f"budget_{side}/{direction}/{mode}/{corner}/{instance}", ">=", 0.0))
    return items


def read_figures(folder, modes, corners):
    figures = {}
    problems = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, f"{mode}_{corner}", "figures.txt")
            if not os.path.isfile(path):
                problems.append(f"{path} is missing")
                continue
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    words = line.split()
                    if not words:
                        continue
                    try:
                        figures[words[0]] = float(words[1])
                    except (IndexError, ValueError):
                        problems.append(f"{path}:{number} can't be read: {line.strip()}")
    return figures, problems


def read_pending(path):
    rows = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and words[0].startswith("flat."):
                    rows[words[0][len("flat."):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing figures against their limits.")
    parser.add_argument("--dir", default="build/flat")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--slices", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    figures, problems = read_figures(args.dir, args.modes, args.corners)
    pending = read_pending(args.pending)
    items = expected_items(args.modes, args.corners, args.slices)

    # each item's measured value and whether it meets its limit
    results = []
    for name, relation, limit in items:
        value = figures.get(name)
        if value is None:
            met = None
        elif relation == ">=":
            met = value >= limit
        else:
            met = value <= limit
        results.append([name, value, f"{relation}{limit:g}", met])

    # A miss under a pending row stays open. A row under which every item passes must be removed.
    rows_in_use = {}
    for row in pending:
        matched = [result for result in results if fnmatch.fnmatchcase(result[0], row)]
        rows_in_use[row] = matched
        if not matched:
            problems.append(f"{args.pending} row flat.{row} matches no item")

    lines = []
    tally = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    for name, value, limit, met in results:
        rows = [row for row, matched in rows_in_use.items() if any(result[0] == name for result in matched)]
        note = ""
        if met is None:
            status = "FAIL"
            note = "not measured"
        elif met and rows and all(all(result[3] for result in rows_in_use[row]) for row in rows):
            status = "FAIL"
            note = "remove the row " + " ".join(f"flat.{row}" for row in rows)
        elif met:
            status = "PASS"
        elif rows:
            status = "OPEN"
            note = f"flat.{rows[0]}: {pending[rows[0]]}"
        else:
            status = "FAIL"
        tally[status] += 1
        shown = "-" if value is None else f"{value:.1f}"
        lines.append((status, f"{name} {shown} {limit} {status}" + (f" {note}" if note else "")))

    text = "".join(line + "\n" for status, line in lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    for status, line in lines:
        if status != "PASS":
            print(line)
    for problem in problems:
        print(f"error: {problem}")
    print(f"flat: {len(lines)} items, {tally['PASS']} pass, {tally['OPEN']} open, {tally['FAIL']} fail")
    return 1 if tally["FAIL"] or problems else 0


if __name__ == "__main__":
    sys.exit(main())
