#!/usr/bin/env python3
"""Splits the register data power of one unit between registers that load and registers whose data pins toggle while they hold."""
import argparse
import re
import sys
from collections import defaultdict


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def read_activity(path):
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        raise ValueError(f"no activity in {path}")
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--unit", required=True, help="instance prefix of the unit, such as u_backend.u_file.")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    try:
        cells = read_table(args.cells)
        pins = defaultdict(dict)
        for row in read_table(args.pins):
            pins[row["instance"]][row["port"]] = row["net"]
        toggles = read_activity(args.activity)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL unreadable: {error}")
        return 2

    loading = holding = 0.0
    counts = defaultdict(int)
    by_group = defaultdict(float)
    by_rate = {}
    missing = 0
    for row in cells:
        name = row["instance"]
        if not name.startswith(args.unit) or not row["cell"].startswith(("SDFH", "DFFH")):
            continue
        power = (float(row["internal_w"]) - float(row["clock_pin_w"]) + float(row["switching_w"])) * 1e3
        ports = pins[name]
        if "D" not in ports or "QN" not in ports:
            missing += 1
            continue
        # the activity names a register's pins, or else its nets
        data = toggles.get(f"{name}.D", toggles.get(ports["D"]))
        output = toggles.get(f"{name}.QN", toggles.get(ports["QN"]))
        if data is None or output is None:
            missing += 1
            continue
        if output > 0:
            loading += power
            counts["loading"] += 1
        else:
            holding += power
            counts["holding"] += 1
            if data > 0:
                counts["holding, data toggles"] += 1
                by_group[re.sub(r"\[\d+\]", "[*]", name)] += power
                by_rate[name] = data
    if missing:
        print(f"FAIL {missing} registers of {args.unit} without activity on D or QN")
        return 1
    print(f"register data of {args.unit}: {loading + holding:.3f} mW")
    print(f"  registers whose output toggles: {counts['loading']}, {loading:.3f} mW")
    print(f"  registers that hold: {counts['holding']}, {holding:.3f} mW, "
          f"{counts['holding, data toggles']} of them with toggling data pins")
    rates = sorted(by_rate.values())
    if rates:
        print(f"  data pin toggles at holding registers: median {rates[len(rates) // 2]:.3g}/s, most {rates[-1]:.3g}/s")
    for group, power in sorted(by_group.items(), key=lambda item: -item[1])[:args.top]:
        print(f"    {power:.4f} mW at holding registers of {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
