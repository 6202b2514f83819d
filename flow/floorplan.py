"""Floorplan: outline, keep-out, macros by the data flow, pins by interface side, tracks and taps."""
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import odb
from common import FLOW_DIR, Settings, fail, is_macro, load, tcl

tech, design = load(verilog=f"{FLOW_DIR}/1_synth.v", libs_corner="SS")
settings = Settings(design, "floorplan")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = next(s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == settings.site)
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def snap(value, step, up=False):
    count = math.ceil(value / step - 1e-9) if up else math.floor(value / step + 1e-9)
    return round(count * step, 6)


# Outline from the synthesized area
cell_area = 0.0
macro_area = 0.0
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if is_macro(inst):
        macro_area += area
        macros.setdefault(master.getName(), []).append(inst)
    else:
        cell_area += area

utilization = settings.real("core_utilization")
aspect = settings.real("aspect_ratio")
margin = settings.real("core_margin")
keep_w = settings.real("keepout_width_fraction")
keep_h = settings.real("keepout_height_fraction")


def free_core_area(height):
    width = aspect * height
    keepout = (keep_w * width - margin) * (keep_h * height - margin)
    return (width - 2 * margin) * (height - 2 * margin) - keepout


# Bisection on the outline height for the starting utilization
needed = (cell_area + macro_area) / utilization
low, high = 10.0, 2000.0
for _ in range(60):
    middle = (low + high) / 2
    if free_core_area(middle) < needed:
        low = middle
    else:
        high = middle
die_h = snap(high - 2 * margin, row_height, up=True) + 2 * margin
die_w = snap(aspect * die_h - 2 * margin, site_width, up=True) + 2 * margin
core = (margin, margin, die_w - margin, die_h - margin)
keep_x = snap(keep_w * die_w, site_width, up=True)
# The first full row above the keep-out keeps its bottom rail clear of the keep-out's obstructions
rail_clearance = 0.05
keep_y = margin + snap(keep_h * die_h - margin + rail_clearance, row_height, up=True)

print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
print(f"outline {die_w:.3f} x {die_h:.3f} um, keep-out {keep_x:.3f} x {keep_y:.3f} um")

tcl(design,
    f"initialize_floorplan -die_area {{0 0 {die_w} {die_h}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site {settings.site}")


def box(x0, y0, x1, y1):
    return [int(round(v * dbu)) for v in (x0, y0, x1, y1)]


# Keep-out: hard placement blockage to the next whole site and row, and an
# obstruction on every routing layer. The obstructions end exactly at the
# keep-out, or they would cut the supply rail of the first row above it.
odb.dbBlockage_create(block, *box(0, 0, keep_x, keep_y))
exact_x = math.ceil(keep_w * die_w * 1000) / 1000
exact_y = math.ceil(keep_h * die_h * 1000) / 1000
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *box(0, 0, exact_x, exact_y))

# Rows beside the keep-out start at its east edge
for row in list(block.getRows()):
    origin_x, origin_y = row.getOrigin()
    if origin_y / dbu < keep_y - 1e-6:
        name, orient = row.getName(), row.getOrient()
        first_site = int(round((keep_x - margin) / site_width))
        sites = row.getSiteCount() - first_site
        odb.dbRow.destroy(row)
        odb.dbRow_create(block, name, site, int(round(keep_x * dbu)), origin_y, orient,
                         "HORIZONTAL", sites, site.getWidth())

tcl(design, f"source {settings.platform}/openRoad/make_tracks.tcl")
m4_offset, _, m4_pitch = block.findTrackGrid(tech.getDB().getTech().findLayer("M4")).getGridPatternY(0)

# Macros by the data flow. The kit's macros have every pin on their west edge:
# R0 faces the pins west, MY faces them east.
channel = settings.real("macro_channel")
expected = {"fakeram7_64x256": 1, "fakeram_256x128": 3, "fakeregfile_128x64": 4, "fakeregfile_64x64": 4}
for name, count in expected.items():
    if len(macros.get(name, [])) != count:
        fail(f"expected {count} x {name}, found {len(macros.get(name, []))}")


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def place(inst, x, y, orient, east=True, north=True):
    """Places a macro on the site and row grid, rounding away from the
    neighbour it was spaced from, so that no channel shrinks."""
    x = core[0] + snap(x - core[0], site_width, up=east)
    y = core[1] + snap(y - core[1], row_height, up=north)

    # The pins are 24 nm squares at the M4 pitch, so a pin between two tracks
    # has no access, and the router stops on it (DRT-0255 in run b3). The macro
    # moves off the row grid by less than one pitch to put them on the tracks.
    pin = next(mterm for mterm in inst.getMaster().getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    box = pin.getBBox()
    y_dbu = int(round(y * dbu))
    shift = (m4_offset - y_dbu - (box.yMin() + box.yMax()) // 2) % m4_pitch
    y = (y_dbu + (shift if north or shift == 0 else shift - m4_pitch)) / dbu
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
    bbox = inst.getBBox()
    print(f"  {inst.getName():50s} {orient:3s} at ({bbox.xMin() / dbu:.3f}, {bbox.yMin() / dbu:.3f})")


def by_name(insts):
    return sorted(insts, key=lambda inst: inst.getName())


print("macros:")

# Connection contexts on the west edge above the keep-out, pins facing the logic (east)
conn = macros["fakeram7_64x256"][0]
place(conn, core[0], keep_y + channel / 3, "MY", east=False)

# Command contexts and inline segments A and B standing on the south edge,
# pins east. The command context's back faces the keep-out.
x = max(settings.real("cmd_context_x_min"), keep_x + channel / 3)
contexts = by_name(macros["fakeram_256x128"])
for inst in contexts:
    width, height = size(inst)
    place(inst, x, core[1], "MY")
    x = inst.getBBox().xMax() / dbu + channel

# Landing FIFO and PDU FIFO in one row along the north edge, landing first,
# pins west, one channel apart and ending one channel from the east edge. The
# data crosses the top from the host pins to the net pins beneath the row, and
# every macro's pins face a channel of logic. In run e1 the PDU FIFO stood as a
# 2 x 2 block 15 um in from the east edge: the nets of the eastern column's
# pins and of the net pins behind it crossed the western column, where only M6
# runs east-west over a macro (M1 to M4 are obstructed), and global routing
# left 13,000 of its 24,786 overflow over and beside the two columns.
landing = by_name(macros["fakeregfile_128x64"])
pdu = by_name(macros["fakeregfile_64x64"])
row = landing + pdu
row_width = sum(size(inst)[0] for inst in row) + (len(row) - 1) * channel
x = core[2] - channel - row_width
for inst in row:
    width, height = size(inst)
    place(inst, x, core[3] - height, "R0", north=False)
    x = inst.getBBox().xMax() / dbu + channel

# Halos keep standard cells off the macro edges
halo = settings.real("macro_halo")
for inst in block.getInsts():
    if is_macro(inst):
        bbox = inst.getBBox()
        odb.dbBlockage_create(block, bbox.xMin() - int(halo * dbu), bbox.yMin() - int(halo * dbu),
                              bbox.xMax() + int(halo * dbu), bbox.yMax() + int(halo * dbu))


tcl(design, "suppress_message PPL 70")


# Pins by interface side, found by port name. East and west pins are on M4,
# which the macros block, so the west pins start above the connection context.
def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


sides = {"north": [], "east": [], "west": [], "south": []}
side_of = [
    (r"host_", "north"),
    (r"net_", "east"),
    (r"reg_", "west"),
    (r"(core_clk|core_rst_n|scan_|test_mode)", "south"),
]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for pattern, side in side_of if re.match(pattern, name)), None)
    if side is None:
        fail(f"port {name} has no interface side")
    sides[side].append(name)

gap = settings.real("pin_corner_gap")
spans = {
    "north": (gap, die_w - gap),
    "east": (gap, die_h - gap),
    "west": (conn.getBBox().yMax() / dbu + gap, die_h - gap),
    "south": (keep_x + gap, die_w - gap),
}
vertical = settings.pin_layer_vertical
horizontal = settings.pin_layer_horizontal
print("pins:")
for side, names in sides.items():
    # Clock and reset pins go to the middle of their side, where the domain's
    # tree can start from its clock mux
    # East pins run from the south in reverse name order: window credits
    # and R2Ts low, beside the scheduler, and the PDU stream high, beside the
    # PDU FIFO. In name order the PDU stream stood in the south-east, 150 um
    # from its FIFO, and the credits behind the FIFO (run e1).
    names.sort(key=port_key, reverse=side == "east")
    central = [name for name in names if re.search(r"_(clk|rst_n)$", name)]
    names[:] = [name for name in names if name not in central]
    names[len(names) // 2:len(names) // 2] = central
    start, end = spans[side]
    pitch = (end - start) / len(names)
    print(f"  {side}: {len(names)} pins over {end - start:.1f} um, pitch {pitch:.3f} um")
    for index, name in enumerate(names):
        offset = start + (index + 0.5) * pitch
        location = {
            "north": (offset, die_h), "south": (offset, 0.0),
            "east": (die_w, offset), "west": (0.0, offset),
        }[side]
        layer = vertical if side in ("north", "south") else horizontal
        tcl(design,
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
            f"-force_to_die_boundary -placed_status")

tcl(design,
    f"tapcell -distance 25 -tapcell_master {settings.tap_cell} -endcap_master {settings.tap_cell} "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# Clock muxes beside their clock ports. Each functional clock port feeds one
# ntw_clock_mux, found by connectivity; its output cell goes on the nearest
# free sites inside the core, fixed, so that the tree starts at the port.
taken = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
         for inst in block.getInsts() if inst.isPlaced()]


def occupied(x0, x1, y0):
    return any(box[1] <= y0 < box[3] and box[0] < x1 and x0 < box[2] for box in taken)


def row_distance(row, px, py):
    box = row.getBBox()
    dx = max(box.xMin() - px, 0, px - box.xMax())
    dy = max(box.yMin() - py, 0, py - box.yMax())
    return math.hypot(dx, dy)


for port in ("core_clk", "host_clk", "net_clk", "reg_clk"):
    bterm = block.findBTerm(port)
    loads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    if len(loads) != 1:
        fail(f"{port} should feed exactly one clock mux cell, feeds {len(loads)}")
    mux = loads[0]
    pin = bterm.getBBox()
    px, py = (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2
    rows = sorted(block.getRows(), key=lambda row: row_distance(row, px, py))
    width = mux.getMaster().getWidth()
    placed = False
    for row in rows[:20]:
        box = row.getBBox()
        step = site.getWidth()
        target = min(max(px, box.xMin() + 4 * step), box.xMax() - width - 4 * step)
        for shift in range(0, 200):
            for sign in (1, -1):
                x = box.xMin() + int(round((target - box.xMin()) / step + sign * shift)) * step
                if box.xMin() <= x and x + width <= box.xMax() and not occupied(x, x + width, box.yMin()):
                    mux.setOrient(row.getOrient())
                    mux.setLocation(x, box.yMin())
                    mux.setPlacementStatus("FIRM")
                    taken.append((x, box.yMin(), x + width, box.yMax()))
                    placed = True
                    break
            if placed:
                break
        if placed:
            break
    if not placed:
        fail(f"no free site for the clock mux of {port}")
    print(f"clock mux {mux.getName()} at ({mux.getBBox().xMin() / dbu:.3f}, {mux.getBBox().yMin() / dbu:.3f})")

design.writeDb(f"{FLOW_DIR}/2_1_floorplan.odb.tmp")
