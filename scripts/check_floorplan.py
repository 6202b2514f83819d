#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python:
  openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
      [placed.odb [floorplan.odb [scan_chains.txt]]]
Defaults are the flow's build/flow/3_place.odb, 2_1_floorplan.odb and scan_chains.txt.
"""
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import odb
from common import FLOW_DIR, Settings, clock_domains, load, synchronizer_first_stages, tcl

# Targets from the block owner's requirements and the plan
UTILIZATION = 0.54
ASPECT = 1.4
KEEPOUT = (0.2, 0.25)
CHANNEL_UM = 15.0
CMD_CONTEXT_X_UM = 48.0
CHAINS = 8
BALANCE = 0.10
ROUTING_LAYERS = [f"M{n}" for n in range(1, 8)]
SIDES = [(r"host_", "north"), (r"net_", "east"), (r"reg_", "west"), (r"(core_clk|core_rst_n|scan_|test_mode)", "south")]
ROLES = {
    "fakeregfile_128x64": ("north", {"R0", "MY"}),
    "fakeregfile_64x64": ("east", {"R0"}),
    "fakeram_256x128": ("south", {"MY", "R0"}),
    "fakeram7_64x256": ("west", {"MY"}),
}
COUNTS = {"fakeregfile_128x64": 4, "fakeregfile_64x64": 4, "fakeram_256x128": 3, "fakeram7_64x256": 1}

arguments = sys.argv[1:]
placed_file = arguments[0] if len(arguments) > 0 else f"{FLOW_DIR}/3_place.odb"
floorplan_file = arguments[1] if len(arguments) > 1 else f"{FLOW_DIR}/2_1_floorplan.odb"
chain_file = arguments[2] if len(arguments) > 2 else f"{FLOW_DIR}/scan_chains.txt"
for path in (placed_file, floorplan_file, chain_file):
    if not os.path.isfile(path):
        print(f"FAIL missing input {path}")
        print("check_floorplan: FAIL")
        sys.exit(1)

failures = []
figures = {}


def check(condition, message):
    if not condition:
        failures.append(message)


# Boxes lie on the database grid and the keep-out is a fraction of the die, so a
# shared edge can differ by rounding (a row at 60.102 um, 0.2 x 300.510 = 60.102000000000004)
def overlaps(a, b, rounding=1e-6):
    return (a[0] < b[2] - rounding and b[0] < a[2] - rounding and
            a[1] < b[3] - rounding and b[1] < a[3] - rounding)


def rect(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# Starting utilization and outline, from the floorplan before any cell was added
tech, start = load(db_file=floorplan_file, libs_corner="SS")
block = start.getBlock()
dbu = block.getDbUnitsPerMicron()
die = rect(block.getDieArea(), dbu)
core = rect(block.getCoreArea(), dbu)
width, height = die[2] - die[0], die[3] - die[1]
keepout = (0.0, 0.0, KEEPOUT[0] * width, KEEPOUT[1] * height)
cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
            if not i.getMaster().isBlock() and not i.getMaster().isEndCap()
            and i.getMaster().getType() != "CORE_WELLTAP") / dbu**2
macros = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
             if i.getMaster().isBlock()) / dbu**2
core_area = (core[2] - core[0]) * (core[3] - core[1])
keep_in_core = max(0, keepout[2] - core[0]) * max(0, keepout[3] - core[1])
utilization = (cells + macros) / (core_area - keep_in_core)
figures["start_utilization_pct"] = 100 * utilization
figures["aspect"] = width / height
check(abs(utilization - UTILIZATION) <= 0.005, f"starting utilization {100 * utilization:.2f}%, target {100 * UTILIZATION}%")
check(abs(width / height - ASPECT) <= 0.01, f"outline {width:.1f} x {height:.1f} um is {width / height:.3f}:1, target {ASPECT}:1")

# The placed design
tech, design = load(db_file=placed_file, libs_corner="SS")
settings = Settings(design, "floorplan", "place")
block = design.getBlock()
check(rect(block.getDieArea(), dbu) == die, "placed outline differs from the floorplan's")
placed_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()) / dbu**2
figures["placed_utilization_pct"] = 100 * placed_area / (core_area - keep_in_core)

# Flow settings against the targets
check(abs(settings.real("core_utilization") - UTILIZATION) < 1e-9, "flow setting core_utilization is not 0.54")
check(abs(settings.real("aspect_ratio") - ASPECT) < 1e-9, "flow setting aspect_ratio is not 1.4")
check((settings.real("keepout_width_fraction"), settings.real("keepout_height_fraction")) == KEEPOUT,
      "flow keep-out fractions differ from 0.2 x 0.25")
check(settings.real("macro_channel") >= CHANNEL_UM, "flow macro channel under 15 um")
check(int(settings.scan_chains) == CHAINS, "flow scan chain count is not 8")
check(float(settings.scan_balance_pct) <= 100 * BALANCE, "flow scan balance looser than 10%")
for name in ("signal_layers", "clock_layers"):
    layers = settings.list(name)
    check(len(layers) == 2 and all(layer in ROUTING_LAYERS for layer in layers),
          f"flow {name} {layers} reach outside M1 to M7")

# Keep-out: hard placement blockage, an obstruction on every routing layer, and
# no cell, pin or wire inside it
routing = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]


def covers(box):
    return box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3 and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3


check(any(covers(rect(b.getBBox(), dbu)) and not b.isSoft() for b in block.getBlockages()),
      "no hard placement blockage covers the keep-out")
obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if covers(rect(o.getBBox(), dbu))}
check(set(routing) <= obstructed, f"keep-out lacks routing obstructions on {sorted(set(routing) - obstructed)}")
inside = [i.getName() for i in block.getInsts() if i.isPlaced() and overlaps(rect(i.getBBox(), dbu), keepout)]
check(not inside, f"{len(inside)} instances in the keep-out, first {inside[:3]}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            check(not overlaps(rect(box, dbu), keepout), f"pin {bterm.getName()} in the keep-out")
wires_inside = 0
top_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                top_layers.add(layer.getName())
            if overlaps(rect(box, dbu), keepout):
                wires_inside += 1
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if overlaps(rect(shape.shape.getBox(), dbu), keepout):
                    wires_inside += 1
check(wires_inside == 0, f"{wires_inside} wire shapes in the keep-out")
check(top_layers <= set(ROUTING_LAYERS), f"supply wires on {sorted(top_layers - set(ROUTING_LAYERS))}")

# Pins by interface side
side_tolerance = 0.5
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((s for pattern, s in SIDES if re.match(pattern, name)), None)
    boxes = [rect(box, dbu) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if side is None or not boxes:
        failures.append(f"pin {name} has {'no side' if side is None else 'no shape'}")
        continue
    for box in boxes:
        on = {"north": box[3] >= die[3] - side_tolerance, "south": box[1] <= die[1] + side_tolerance,
              "east": box[2] >= die[2] - side_tolerance, "west": box[0] <= die[0] + side_tolerance}
        check(on[side], f"pin {name} is not on the {side} edge")
        layers = {b.getTechLayer().getName() for bpin in bterm.getBPins() for b in bpin.getBoxes()}
        check(layers <= set(ROUTING_LAYERS), f"pin {name} on {layers}")

# Each functional clock enters its clock mux beside its own port
for port in ("core_clk", "host_clk", "net_clk", "reg_clk"):
    bterm = block.findBTerm(port)
    pin = rect(bterm.getBBox(), dbu)
    for iterm in bterm.getNet().getITerms():
        box = rect(iterm.getInst().getBBox(), dbu)
        distance = math.hypot((box[0] + box[2] - pin[0] - pin[2]) / 2, (box[1] + box[3] - pin[1] - pin[3]) / 2)
        check(distance <= 10.0, f"{port} load {iterm.getInst().getName()} is {distance:.1f} um from its port")

# Macros: count, orientation, side, grid, channels
found = Counter()
boxes = []
grid = tech.getDB().getTech().getManufacturingGrid()
m4_tracks = set(block.findTrackGrid(tech.getDB().getTech().findLayer("M4")).getGridY())
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    master = inst.getMaster().getName()
    found[master] += 1
    box = rect(inst.getBBox(), dbu)
    boxes.append((inst.getName(), box))
    side, orients = ROLES.get(master, (None, set()))
    check(inst.getOrient() in orients, f"macro {inst.getName()} is {inst.getOrient()}, allowed {sorted(orients)}")
    x, y = inst.getLocation()
    check(x % grid == 0 and y % grid == 0, f"macro {inst.getName()} is off the manufacturing grid")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macro {inst.getName()} is not fixed")
    off_track = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
                 and (iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 not in m4_tracks]
    check(not off_track, f"macro {inst.getName()} has {len(off_track)} signal pins between M4 tracks")
    if side == "north":
        check(core[3] - box[3] < 1.0, f"landing FIFO macro {inst.getName()} is not on the north edge")
    elif side == "east":
        # In one row with the landing FIFO along the north edge, east of it
        check(core[3] - box[3] < 1.0, f"PDU FIFO macro {inst.getName()} is not on the north edge")
        check(box[0] >= core[0] + 0.6 * (core[2] - core[0]), f"PDU FIFO macro {inst.getName()} is not in the east 40%")
    elif side == "south":
        check(box[1] - core[1] < 1.0 and box[0] >= CMD_CONTEXT_X_UM,
              f"context macro {inst.getName()} is not on the south edge from x = 48 um")
    elif side == "west":
        check(box[0] - core[0] < 1.0 and box[1] >= keepout[3],
              f"connection context {inst.getName()} is not on the west edge above the keep-out")
check(dict(found) == COUNTS, f"macros {dict(found)}, expected {COUNTS}")
for index, (name, box) in enumerate(boxes):
    for other, other_box in boxes[index + 1:]:
        gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
        gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
        check(max(gap_x, gap_y) >= CHANNEL_UM - 1e-3, f"macros {name} and {other} are {max(gap_x, gap_y):.2f} um apart")

# Scan chains: the list against the database
domain_of = clock_domains(block)
first_stages = synchronizer_first_stages(block, domain_of)
scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("DFF")]
check(not plain, f"{len(plain)} flops without scan, first {plain[:3]}")
chains = []
for number, line in enumerate(open(chain_file), 1):
    match_chain = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) domains (\S+)$", line.rstrip())
    match_element = re.match(r"  (core|host|net|reg|lockup) (\S+)$", line.rstrip())
    if match_chain:
        chains.append({"index": int(match_chain.group(1)), "flops": int(match_chain.group(4)), "elements": []})
    elif match_element and chains:
        chains[-1]["elements"].append((match_element.group(1), match_element.group(2)))
    else:
        failures.append(f"{chain_file}:{number}: unparsed line")
check(len(chains) == CHAINS, f"{len(chains)} chains, target {CHAINS}")


def follow(net, seen):
    """The loads of a net, through buffers that repair inserted."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"(BUF|HB)", inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = next(o for o in inst.getITerms() if o.isOutputSignal())
            if out.getNet() is not None:
                loads += follow(out.getNet(), seen)
        else:
            loads.append(iterm)
    loads += [bterm for bterm in net.getBTerms()]
    return loads


in_chains = set()
lengths = []
for chain in chains:
    index = chain["index"]
    flops = [name for kind, name in chain["elements"] if kind != "lockup"]
    lengths.append(len(flops))
    check(len(flops) == chain["flops"], f"chain {index} lists {len(flops)} flops, header says {chain['flops']}")
    in_chains.update(flops)
    domains = [domain_of.get((name, "CLK")) for name in flops]
    changes = [k for k in range(1, len(domains)) if domains[k] != domains[k - 1]]
    check(len(changes) <= 1, f"chain {index} crosses domains {len(changes)} times")
    lockups = [name for kind, name in chain["elements"] if kind == "lockup"]
    check(len(lockups) == len(changes), f"chain {index} has {len(changes)} crossings and {len(lockups)} lockup latches")
    for k in changes:
        check(flops[k - 1] not in first_stages, f"chain {index} leaves a domain on synchronizer first stage {flops[k - 1]}")
    check(flops and flops[-1] not in first_stages, f"chain {index} ends on synchronizer first stage {flops[-1] if flops else ''}")

    # Trace the chain in the database from scan_in to scan_out
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    traced = []
    for kind, name in chain["elements"]:
        inst = block.findInst(name)
        pin = "D" if kind == "lockup" else "SI"
        if net is None or inst is None:
            failures.append(f"chain {index} breaks before {name}")
            break
        loads = follow(net, set())
        if not any(hasattr(load, "getInst") and load.getInst().getName() == name and load.getMTerm().getName() == pin
                   for load in loads):
            failures.append(f"chain {index}: {name}/{pin} is not fed by the previous element")
            break
        if kind == "lockup":
            check(inst.getMaster().getName().startswith("DLL"), f"lockup {name} is {inst.getMaster().getName()}")
            net = inst.findITerm("Q").getNet()
        else:
            net = inst.findITerm("QN").getNet()
        traced.append(name)
    else:
        out = block.findBTerm(f"scan_out[{index}]")
        check(net is not None and out is not None and any(load == out or (hasattr(load, "getName") and load.getName() == out.getName())
                                                           for load in follow(net, set()) if not hasattr(load, "getInst")),
              f"chain {index} does not reach scan_out[{index}]")

check(in_chains == scan_flops, f"{len(scan_flops - in_chains)} scan flops in no chain, {len(in_chains - scan_flops)} listed but absent")
if lengths:
    figures["chain_min"], figures["chain_max"] = min(lengths), max(lengths)
    check(max(lengths) - min(lengths) <= BALANCE * max(lengths), f"chains {min(lengths)} to {max(lengths)} flops, over 10% apart")

for name, value in figures.items():
    print(f"{name} {value:.2f}" if isinstance(value, float) else f"{name} {value}")
for failure in failures[:60]:
    print(f"FAIL {failure}")
if failures:
    print(f"check_floorplan: FAIL ({len(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")
