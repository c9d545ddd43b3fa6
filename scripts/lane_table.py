#!/usr/bin/env python3
import re
import sys


def figure(path, pattern):
    with open(path) as handle:
        for line in handle:
            match = re.match(pattern, line)
            if match:
                return match.group(1)
    sys.exit(f"lane_table: no '{pattern}' in {path}")


rows = []
for folder in sys.argv[1:]:
    mix = f"{folder}/reports/synth_mix.rpt"
    lanes = int(figure(f"{folder}/workload.log", r"FIGURE lanes (\d+)"))
    bench_cycles = float(figure(f"{folder}/workload.log", r"FIGURE cycles_per_point ([\d.]+)"))
    backend_cycles = float(figure(f"{folder}/throughput.log", r"FIGURE cycles_per_point ([\d.]+)"))
    backend_lanes = int(figure(f"{folder}/throughput.log", r"FIGURE lanes (\d+)"))
    if backend_lanes != lanes:
        sys.exit(f"lane_table: {folder} ran {lanes} lanes in the bench and {backend_lanes} in the back end")
    rows.append((
        lanes,
        int(figure(mix, r"cells (\d+)")),
        int(figure(mix, r"flops (\d+)")),
        float(figure(f"{folder}/reports/synth_wns.rpt", r"wns (-?[\d.]+)")),
        bench_cycles * lanes,
        backend_cycles * lanes,
    ))

if not rows:
    sys.exit("lane_table: no trial folders given")

print(f"{'lanes':>5} {'cells':>8} {'flops':>7} {'wns_ps':>8} {'from_68000':>10} {'bench_lane_cycles':>17} {'backend_lane_cycles':>19}")
for lanes, cells, flops, wns, bench, backend in rows:
    print(f"{lanes:>5} {cells:>8} {flops:>7} {wns:>8.1f} {cells - 68000:>+10} {bench:>17.1f} {backend:>19.1f}")
