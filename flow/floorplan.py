# Floorplan, macros and pins

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

source, result = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/util.tcl")
design.readDb(source)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# Take the outline fixed at RTL freeze, and report the utilization that the cells give it
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                if not inst.getMaster().isBlock()) / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
print(f"floorplan: {len(insts) - len(macros)} cells of {cell_area:.0f} um2, {len(macros)} macros of {macro_area:.0f} um2")
margin = float(os.environ["CORE_MARGIN"])
die_width, die_height = (float(value) for value in os.environ["DIE_SIZE"].split())
die = (0, 0, die_width, die_height)
core = (margin, margin, die_width - margin, die_height - margin)
width = core[2] - core[0]
height = core[3] - core[1]
print(f"floorplan: core {width:.2f} x {height:.2f} um, {100 * (cell_area + macro_area) / (width * height):.1f}% utilization")
print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, {die[2] * die[3]:.1f} um2, aspect {die[2] / die[3]:.4f}")
design.evalTclString(f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
                     f"-core_area {{{' '.join(map(str, core))}}} -site $place_site")
design.evalTclString("source $tracks_script")

# Floorplan table, from west to east along the north edge.
# A row puts its macros side by side, hanging from the north edge. The center group puts the descriptor
# SRAMs side by side at the north edge and stacks the staging SRAMs below them in columns of two, so that
# no group reaches the band along the south edge that carries the west-east buses.
TABLE = [
    ("gather lists", "row", [r"u_gather_mem\d"]),
    ("packet descriptors and payload staging", "center", [r"u_desc_mem\d", r"u_stage_mem\d"]),
    ("QP contexts and address vectors", "row", [r"u_qpc_mem\d", r"u_av_mem\d"]),
]
STAGING_STACK = 2
channel = float(os.environ["MACRO_CHANNEL"])
halo = float(os.environ["MACRO_HALO"])
# Macros sit on whole groups of sites, and on the M4 tracks so that their pins do too
macro_grid = 8 * 0.054
stack_grid = 0.048

groups = []
placed = set()
for title, shape, patterns in TABLE:
    members = []
    for pattern in patterns:
        found = sorted((inst for inst in macros if re.search(rf"(^|\.){pattern}(\.|$)", inst.getName())),
                       key=lambda inst: inst.getName())
        members += found
    if not members:
        sys.exit(f"floorplan: no macro for {title}")
    placed.update(inst.getName() for inst in members)
    groups.append((title, shape, members))
unplanned = [inst.getName() for inst in macros if inst.getName() not in placed]
if unplanned:
    sys.exit(f"floorplan: macros missing from the table: {unplanned}")


def size(inst):
    return inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu


def split(members):
    # Put u_desc_mem1 west of u_desc_mem0. The descriptor is 67 bits wide, so u_desc_mem0 takes nearly every field
    # and u_desc_mem1 three bits, and global placement puts the VL15 flop queue, which takes the same words, east
    # of the pair. With u_desc_mem0 west, its logic came out on average just behind its back edge.
    descriptors = sorted((inst for inst in members if "desc_mem" in inst.getName()), key=lambda inst: inst.getName(),
                         reverse=True)
    return descriptors, [inst for inst in members if inst not in descriptors]


# Share the width that the macros and their pin channels leave between the west and east port strips
def span(shape, members):
    if shape == "row":
        return sum(size(inst)[0] + channel for inst in members)
    descriptors, staging = split(members)
    columns = math.ceil(len(staging) / STAGING_STACK)
    return max(sum(size(inst)[0] + channel for inst in descriptors),
               columns * (max(size(inst)[0] for inst in staging) + channel))


spare = width - sum(span(shape, members) for _, shape, members in groups)
if spare < channel:
    sys.exit(f"floorplan: the macros leave {spare:.1f} um for the port strips, less than {channel} um")
cursor = core[0] + spare / 2
top = core[3]


def put(inst, x, y):
    inst.setOrient("R0")
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, *[to_dbu(halo)] * 4)

    # Block the halo outright, since global placement does not read halos
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo), box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))

    # Keep cells out of the pin channel in global placement, but let buffers in later
    blockage = odb.dbBlockage_create(block, box.xMin() - to_dbu(channel), box.yMin(), box.xMin() - to_dbu(halo), box.yMax())
    blockage.setSoft()


# Place each macro with its pins (the west edge in R0) facing the logic to its west
for title, shape, members in groups:
    if shape == "row":
        for inst in members:
            x = snap_up(cursor + channel, macro_grid)
            put(inst, x, snap(top - size(inst)[1], stack_grid))
            cursor = x + size(inst)[0]
    else:
        descriptors, staging = split(members)
        group_left = cursor
        for inst in descriptors:
            x = snap_up(cursor + channel, macro_grid)
            put(inst, x, snap(top - size(inst)[1], stack_grid))
            cursor = x + size(inst)[0]
        stack_top = top - max(size(inst)[1] for inst in descriptors) - 2 * halo
        column_width = max(size(inst)[0] for inst in staging)
        cursor = group_left
        for first in range(0, len(staging), STAGING_STACK):
            x = snap_up(cursor + channel, macro_grid)
            next_top = stack_top
            for inst in staging[first:first + STAGING_STACK]:
                y = snap(next_top - size(inst)[1], stack_grid)
                put(inst, x, y)
                next_top = y - 2 * halo
            cursor = x + column_width
        cursor = max(cursor, group_left + span(shape, members))
    print(f"floorplan: {title}: {len(members)} macros, east edge at {cursor:.2f} um")

# Keep the band under the lowest macro free of macros
band_top = min(inst.getBBox().yMin() for inst in macros) / dbu - halo
print(f"floorplan: west-east band {core[1]:.2f} to {band_top:.2f} um, {band_top - core[1]:.2f} um tall")

# Check that every macro lies inside the core, on the site and track grid, and clear of the others' keep-outs
def keepout(inst):
    box = inst.getBBox()
    return (box.xMin() - to_dbu(channel), box.yMin() - to_dbu(halo), box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))


for inst in macros:
    box = inst.getBBox()
    if box.xMin() < to_dbu(core[0]) or box.yMin() < to_dbu(core[1]) or box.xMax() > to_dbu(core[2]) or box.yMax() > to_dbu(core[3]):
        sys.exit(f"floorplan: {inst.getName()} lies outside the core")
    if (box.xMin() - to_dbu(core[0])) % to_dbu(macro_grid) or (box.yMin() - to_dbu(core[1])) % to_dbu(stack_grid):
        sys.exit(f"floorplan: {inst.getName()} is off the site and track grid")
    left, bottom, right, upper = keepout(inst)
    for other in macros:
        frame = other.getBBox()
        if other != inst and left < frame.xMax() and frame.xMin() < right and bottom < frame.yMax() and frame.yMin() < upper:
            sys.exit(f"floorplan: {other.getName()} lies in the keep-out of {inst.getName()}")

# Pin table: each side lists its ports by prefix, in order along the edge
SIDES = {
    "west": ["wqe_", "dma_req_", "dma_rsp_"],
    "east": ["fc_", "tx_"],
    "south": ["scan_in", "scan_en", "pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb",
              "pprot", "prdata", "pready", "pslverr", "clk", "rst_n", "rst_active", "scan_out"],
}
# The payload buses enter and leave in the band, and the rest of each edge lies beside the macros
BAND_PORTS = ("dma_rsp_", "tx_")


def pin_order(name, prefixes):
    base, _, bit = name.partition("[")
    rank = next((index for index, prefix in enumerate(prefixes)
                 if base == prefix or (prefix.endswith("_") and base.startswith(prefix))), None)
    return rank, "[" in name, base, int(bit.rstrip("]") or 0)


ports = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
sides = {side: [] for side in SIDES}
for port in ports:
    for side, prefixes in SIDES.items():
        if pin_order(port, prefixes)[0] is not None:
            sides[side].append(port)
            break
    else:
        sys.exit(f"floorplan: port {port} has no side")
for side, prefixes in SIDES.items():
    sides[side].sort(key=lambda port: pin_order(port, prefixes))
    print(f"floorplan: {side} edge, {len(sides[side])} pins")


# Silence the note for every pin that place_pin moves onto a track
design.evalTclString("suppress_message PPL 70")


def place(port, layer, x, y, size):
    design.evalTclString(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


# Spread the band pins of the west and east edges over the band, and the others over the rest, from the north down
for side, x in (("west", die[0]), ("east", die[2])):
    upper = [port for port in sides[side] if not port.startswith(BAND_PORTS)]
    lower = [port for port in sides[side] if port.startswith(BAND_PORTS)]
    for group, high, low in ((upper, core[3], band_top), (lower, band_top, core[1])):
        step = (high - low) / len(group)
        for index, port in enumerate(group):
            place(port, "M4", x, high - step * (index + 0.5), (0.096, 0.024))
    print(f"floorplan: {side} edge, {len(upper)} pins beside the macros, {len(lower)} in the band")

# Put clk at the middle of the south edge, with the pins before it to its west and the rest to its east
south = sides["south"]
middle = south.index("clk")
pitch = 0.96
for index, port in enumerate(south):
    place(port, "M5", (die[0] + die[2]) / 2 + (index - middle) * pitch, die[1], (0.024, 0.096))

design.writeDb(result)
print(f"floorplan: wrote {result}")
