# Layout picture

import struct
import sys
import zlib

import odb

source, picture = sys.argv[1:3]
options = sys.argv[3:]
congestion = options[options.index("--congestion") + 1] if "--congestion" in options else None
clock_tree = "--clock" in options
WIDTH = 1600

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (WIDTH * height * 3))


def fill(box, colour, outline=None):
    x1 = max(0, int((box[0] - die.xMin()) * scale))
    x2 = min(WIDTH - 1, int((box[2] - die.xMin()) * scale))
    y1 = max(0, int((die.yMax() - box[3]) * scale))
    y2 = min(height - 1, int((die.yMax() - box[1]) * scale))
    for y in range(y1, y2 + 1):
        for x in range(x1, x2 + 1):
            edge = outline and (x in (x1, x2) or y in (y1, y2))
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = outline if edge else colour


def corners(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


# Draw the core, the channel blockages, then cells by kind, macros and pins
fill(corners(block.getCoreArea()), b"\xf4\xf4\xf4", b"\x90\x90\x90")
for blockage in block.getBlockages():
    fill(corners(blockage.getBBox()), b"\xe4\xe4\xd0")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        colour = b"\xc8\xc8\xc8"
    elif master.isSequential() or name.startswith(("SDF", "DFF", "ICG")):
        colour = b"\x2a\x6f\xb8"
    elif name.startswith(("BUF", "HB", "INV")):
        colour = b"\xe0\x9a\x30"
    else:
        colour = b"\x6f\xa8\x5a"
    fill(corners(inst.getBBox()), colour)
# Shade each routing cell of the global router's congestion map, from green at half use to red at full
if congestion:
    units = block.getDbUnitsPerMicron()
    for line in open(congestion):
        try:
            x1, y1, x2, y2, value = (float(field) for field in line.split(",")[:5])
        except ValueError:
            continue
        if value < 50.0:
            continue
        level = min(1.0, (value - 50.0) / 50.0)
        colour = bytes((int(80 + 175 * level), int(200 - 170 * level), 40)) if value <= 100.0 else b"\x70\x00\x00"
        fill((int(x1 * units), int(y1 * units), int(x2 * units), int(y2 * units)), colour)


# Draw each clock net as lines from its driver to the buffers, gates and macros that it feeds
def line(start, end, colour):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * scale) + 1
    for step in range(steps + 1):
        x = start[0] + (end[0] - start[0]) * step // steps
        y = start[1] + (end[1] - start[1]) * step // steps
        fill((x, y, x, y), colour)


if clock_tree:
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        terms = list(net.getITerms())
        drivers = [term for term in terms if term.isOutputSignal()]
        if not drivers:
            continue
        found, dx, dy = drivers[0].getAvgXY()
        if not found:
            continue
        # Leave out the lines to the flops, which would hide the tree
        for term in terms:
            if term.isOutputSignal() or term.getInst().getMaster().isSequential():
                continue
            found, x, y = term.getAvgXY()
            if found:
                line((dx, dy), (x, y), b"\xc0\x10\xc0")
        fill(corners(drivers[0].getInst().getBBox()), b"\x80\x00\x80")

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(corners(inst.getBBox()), b"\xb8\xb0\xd8", b"\x40\x30\x80")
        box = inst.getBBox()
        fill((box.xMin(), box.yMin(), box.xMin() + int(0.6 / scale), box.yMax()), b"\xd0\x20\x20")
for term in [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]:
    for pin in term.getBPins():
        for box in pin.getBoxes():
            middle = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            fill((middle[0] - int(1 / scale), middle[1] - int(1 / scale), middle[0] + int(1 / scale), middle[1] + int(1 / scale)), b"\xd0\x20\x20")

# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[3 * WIDTH * y:3 * WIDTH * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture: wrote {picture}")
