#!/usr/bin/env python3
"""Cell count of a mapped netlist, as sign-off counts logic cells (buffers and ties aside)."""
import re
import sys
from collections import Counter

netlist, stat_file = sys.argv[1], sys.argv[2]
text = open(netlist).read()
masters = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL)|fakeram\w+|fakeregfile\w+)\s+\S+\s*\(", text, re.M))
if not masters:
    sys.exit(f"error: no ASAP7 cell found in {netlist}")

total = sum(masters.values())
macros = sum(n for m, n in masters.items() if m.startswith("fake"))
cells = total - macros
buffers = sum(n for m, n in masters.items() if re.match(r"(BUF|HB|TIE)", m))
flops = sum(n for m, n in masters.items() if re.match(r"(DFF|SDF|DHL|DLL)", m))
slvt = sum(n for m, n in masters.items() if m.endswith("_SL"))
by_vt = Counter(m.rsplit("_", 1)[1] for m in masters.elements() if not m.startswith("fake"))

# Yosys' own area figure, as a cross-check that both read the same netlist
area = None
for line in open(stat_file):
    match = re.search(r"Chip area for (?:top )?module .*?:\s*([0-9.]+)", line)
    if match:
        area = float(match.group(1))
if area is None:
    sys.exit(f"error: no chip area line in {stat_file}")

print(f"synth_cells {cells}")
print(f"logic_cells {cells - buffers}")
print(f"flops {flops}")
print(f"macros {macros}")
print(f"slvt_pct {100.0 * slvt / cells:.1f}")
print("cells_by_vt " + " ".join(f"{vt}={n}" for vt, n in sorted(by_vt.items())))
print(f"yosys_area_um2 {area:.1f}")
