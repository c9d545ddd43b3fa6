"""Puts the routed entries of some nets from one DEF into another, whose other nets stay as they are."""
import argparse
import sys


def net_entries(lines):
    """The NETS section's entries by net name, and where the section lies."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        else:
            raise ValueError(f"a line outside every net entry: {line.strip()[:60]}")
        if line.rstrip().endswith(";"):
            name = current[0].split()[1].replace("\\", "")
            entries[name] = current
            order.append(name)
            current = None
    if current is not None:
        raise ValueError("the last net entry has no end")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF whose nets are kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the new routes")
    parser.add_argument("--nets", required=True, help="file of the nets to take, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.into) as handle:
        into = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    start, end, kept, order = net_entries(into)
    _, _, new, _ = net_entries(routed)

    problems = [name for name in names if name not in kept or name not in new]
    problems += [name for name in names if name in new and not any("ROUTED" in line for line in new[name])]
    if problems:
        print(f"splice: missing or unrouted nets: {', '.join(problems[:5])}")
        sys.exit(1)
    for name in names:
        kept[name] = new[name]

    body = [line for name in order for line in kept[name]]
    with open(args.out, "w") as handle:
        handle.writelines(into[:start + 1] + body + into[end:])
    print(f"splice: {len(names)} nets taken from {args.routed}, {len(order) - len(names)} kept")


main()
