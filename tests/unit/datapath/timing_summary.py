#!/usr/bin/env python3
"""Summary of a unit synthesis and setup check; fails on a missing report section or negative slack."""

import re
import sys


def main():
    top, out = sys.argv[1], sys.argv[2]
    failures = []
    try:
        sta = open(f"{out}/sta.log").read()
        area = open(f"{out}/area.txt").read()
    except OSError as error:
        print(f"FAIL {top}: {error}")
        return 1

    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells$", area, re.M)
    chip_area = re.search(r"Chip area for module .*: ([0-9.]+)", area)
    flops = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+\S+\s+(DFF\w+)", area, re.M))
    sections = {}
    for name in ("register_to_register", "input_paths", "output_paths", "worst"):
        match = re.search(rf"^REPORT {name}\n(.*?)(?=^REPORT |\Z)", sta, re.M | re.S)
        if not match:
            failures.append(f"no {name} section in sta.log")
        else:
            sections[name] = match.group(1)
    if not cells or not chip_area:
        failures.append("no cell count or area in area.txt")
    if failures:
        for failure in failures:
            print(f"FAIL {top}: {failure}")
        return 1

    path = sections["register_to_register"]
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
    start = re.search(r"^Startpoint: (\S+)", path, re.M)
    end = re.search(r"^Endpoint: (\S+)", path, re.M)
    arrival = re.search(r"^\s*(-?[0-9.]+)\s+data arrival time", path, re.M)
    levels = len(re.findall(r"^\s+\d+\s+[0-9.]+\s+[0-9.]+ [\^v] \S+/Y ", path, re.M))
    io = {}
    for name in ("input_paths", "output_paths"):
        match = re.search(r"^(\S+) .*?\s(-?[0-9.]+) \((?:MET|VIOLATED)\)", sections[name], re.M)
        io[name] = (match.group(1), float(match.group(2))) if match else None
    if not (slack and start and end and arrival) or None in io.values():
        print(f"FAIL {top}: worst path not parsed")
        return 1

    def clean(name):
        return re.sub(r"_(DFF|INV|BUF|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|MAJ)\w*", "", name)

    worst = float(slack.group(1))
    print(f"FIGURE {top}_cells {cells.group(1)}")
    print(f"FIGURE {top}_area_um2 {float(chip_area.group(1)):.0f}")
    print(f"FIGURE {top}_flops {flops}")
    print(f"FIGURE {top}_register_slack_ps {worst:.1f}")
    print(f"{top}: worst register path {clean(start.group(1))} -> {clean(end.group(1))}, "
          f"arrival {float(arrival.group(1)):.0f} ps, {levels} cells")
    for name, (endpoint, io_slack) in io.items():
        print(f"{top}: worst {name.replace('_', ' ')} to {clean(endpoint)}, slack {io_slack:.1f} ps")
    if worst < 0:
        print(f"FAIL {top}: negative register-to-register slack")
        return 1
    print(f"PASS {top} timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
