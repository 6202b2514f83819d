"""Sums a global-route congestion report by square bin, horizontal and vertical.

Usage: python3 scripts/probes/congestion_bins.py REPORT [BIN_UM]

A diagnostic for run records, not a check. Each entry of the report that
global_route -congestion_report_file writes has a type, a comment with the
overflow and a bbox; an entry without them stops the script.
"""
import collections
import re
import sys

path = sys.argv[1]
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
totals = collections.Counter()
by_kind = collections.Counter()
entries = 0
kind = overflow = None
for number, line in enumerate(open(path), 1):
    if line.startswith("violation type:"):
        if kind is not None:
            sys.exit(f"line {number}: entry before it has no overflow and bbox")
        kind = line.split(":", 1)[1].strip().split()[0]
        continue
    match = re.search(r"overflow:(\d+)", line)
    if match:
        overflow = int(match.group(1))
        continue
    match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\)", line)
    if match:
        if kind is None or overflow is None:
            sys.exit(f"line {number}: bbox without type or overflow")
        key = (int(float(match.group(1)) // bin_um * bin_um), int(float(match.group(2)) // bin_um * bin_um))
        totals[key] += overflow
        by_kind[(key, kind)] += overflow
        entries += 1
        kind = overflow = None
if not entries:
    sys.exit(f"{path}: no congestion entries read")
print(f"entries {entries} overflow {sum(totals.values())}")
print(f"{'x_um':>6} {'y_um':>6} {'overflow':>9} {'horizontal':>11} {'vertical':>9}")
for (x, y), value in totals.most_common(12):
    print(f"{x:6d} {y:6d} {value:9d} {by_kind[((x, y), 'Horizontal')]:11d} {by_kind[((x, y), 'Vertical')]:9d}")
