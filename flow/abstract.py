# Abstract LEF and pin map of the final block

import re
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

database, lef_path, pin_map_path = sys.argv[1:4]
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
EXPECTED = {"west": "M4", "east": "M4", "south": "M5"}
GROUPS = [(r"wqe_done", "wqe_done"), (r"wqe_", "wqe"), (r"dma_req", "dma_req"), (r"dma_rsp", "dma_rsp"), (r"tx_", "tx"),
          (r"fc_", "fc"), (r"scan_in", "scan_in"), (r"scan_out", "scan_out"),
          (r"(psel|penable|pwrite|paddr|pwdata|pstrb|pprot|prdata|pready|pslverr)\b", "apb")]

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/util.tcl; read_tech")
design.readDb(database)
block = design.getBlock()
technology = block.getDb().getTech()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return f"RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"


def side_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return None


def clip(box, area):
    left, bottom = max(box[0], area[0]), max(box[1], area[1])
    right, top = min(box[2], area[2]), min(box[3], area[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


def net_shapes(net, layer):
    # Wires and via landings of one net on one layer
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                boxes = via.getBoxes() if via is not None else []
                center_x = (shape.xMin() + shape.xMax()) // 2
                center_y = (shape.yMin() + shape.yMax()) // 2
                for box in boxes:
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        found.append((center_x + box.xMin(), center_y + box.yMin(),
                                      center_x + box.xMax(), center_y + box.yMax()))
            elif shape.getTechLayer().getName() == layer:
                found.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


# Signal pins with their side and layer
signals = []
supplies = []
problems = []
for port in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if port.getSigType() in ("POWER", "GROUND"):
        supplies.append(port)
        continue
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        problems.append(f"{port.getName()} has {len(boxes)} pin shapes")
        continue
    box = boxes[0]
    side = side_of(box)
    layer = box.getTechLayer().getName()
    if EXPECTED.get(side) != layer:
        problems.append(f"{port.getName()} is on {layer} at the {side or 'inside'} edge")
    signals.append((port, side, layer, box))
if problems:
    for problem in problems[:10]:
        print(f"abstract: {problem}")
    sys.exit(f"abstract: {len(problems)} pins off their side or layer")

# Keep each pin edge open on its own layer to two pitches beyond the pin, so that the top reaches the pin from
# outside. The block's own wiring of the pin's net in that strip becomes part of the pin, so nothing in it is hidden.
strips = {}
for side, layer in EXPECTED.items():
    depths = [box.getDX() if side in ("west", "east") else box.getDY()
              for _, pin_side, _, box in signals if pin_side == side]
    if not depths:
        continue
    depth = max(depths) + 2 * technology.findLayer(layer).getPitch()
    strips[side] = {
        "west": (die.xMin(), die.yMin(), die.xMin() + depth, die.yMax()),
        "east": (die.xMax() - depth, die.yMin(), die.xMax(), die.yMax()),
        "south": (die.xMin(), die.yMin(), die.xMax(), die.yMin() + depth),
    }[side]

pin_shapes = {}
for port, side, layer, box in signals:
    shapes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    if port.getNet() is not None:
        for shape in net_shapes(port.getNet(), layer):
            part = clip(shape, strips[side])
            if part is not None:
                shapes.append(part)
    pin_shapes[port.getName()] = (layer, shapes)

# Other wiring of the pin layers inside the strips, which stays obstructed
strip_obstructions = defaultdict(list)
pin_nets = {port.getNet().getName() for port, *_ in signals if port.getNet() is not None}
for net in block.getNets():
    shapes = []
    if net.getName() not in pin_nets:
        for side in strips:
            shapes += [(side, shape) for shape in net_shapes(net, EXPECTED[side])]
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            for side in strips:
                if box.getTechLayer().getName() == EXPECTED[side]:
                    shapes.append((side, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for side, shape in shapes:
        part = clip(shape, strips[side])
        if part is not None:
            strip_obstructions[EXPECTED[side]].append(part)

# Supply pins on M8 and M9, from the straps of each supply net
supply_shapes = {}
for port in supplies:
    layers = defaultdict(list)
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layers[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for wire in port.getNet().getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M8":
                layers["M8"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not layers.get(SUPPLY_PIN_LAYER) or not layers.get("M8"):
        sys.exit(f"abstract: {port.getName()} has no straps on M8 and {SUPPLY_PIN_LAYER}")
    supply_shapes[port.getName()] = (port, {layer: sorted(set(layers[layer])) for layer in SUPPLY_LAYERS})

# Obstruct M1 to M7 over the whole outline, less the pin strips of each layer
obstructions = {}
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
for layer in OBSTRUCTED:
    left, bottom, right, top = outline
    for side, strip in strips.items():
        if EXPECTED[side] != layer:
            continue
        if side == "west":
            left = strip[2]
        elif side == "east":
            right = strip[0]
        elif side == "south":
            bottom = strip[3]
    obstructions[layer] = [(left, bottom, right, top)] + sorted(set(strip_obstructions[layer]))

# Write the LEF
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO txe", "  CLASS BLOCK ;",
         "  ORIGIN 0 0 ;", "  FOREIGN txe 0 0 ;", f"  SIZE {um(die.dx())} BY {um(die.dy())} ;", "  SYMMETRY X Y ;"]
for port, side, layer, box in signals:
    direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(port.getIoType(), "INOUT")
    use = "CLOCK" if port.getName() in ("clk", "pclk") else "SIGNAL"
    layer, shapes = pin_shapes[port.getName()]
    lines += [f"  PIN {port.getName()}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
              f"      LAYER {layer} ;"]
    lines += [f"        {rect(shape)}" for shape in shapes]
    lines += ["    END", f"  END {port.getName()}"]
for name, (port, layers) in sorted(supply_shapes.items()):
    use = "POWER" if port.getSigType() == "POWER" else "GROUND"
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        {rect(shape)}" for shape in layers[layer]]
    lines += ["    END", f"  END {name}"]
lines.append("  OBS")
for layer in OBSTRUCTED:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      {rect(shape)}" for shape in obstructions[layer]]
lines += ["  END", "END txe", "", "END LIBRARY"]
with open(lef_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"abstract: {len(signals)} signal pins, {len(supply_shapes)} supply pins on {' and '.join(SUPPLY_LAYERS)}, "
      f"obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}, {sum(map(len, strip_obstructions.values()))} of them "
      "other wiring in the pin strips")
for side, strip in sorted(strips.items()):
    depth = (strip[2] - strip[0]) if side in ("west", "east") else (strip[3] - strip[1])
    print(f"abstract: {side} edge open on {EXPECTED[side]} to {um(depth)} um")

# Pin map: every pin with its side, layer and centre, then each side and interface with its span and pitch
rows = []
for port, side, layer, box in signals:
    along = (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2
    rows.append((side, along, port.getName(), port.getIoType().lower(), layer,
                 (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
rows.sort()
out = ["Pins of txe, centres in um from the lower left corner of the die", "",
       f"{'pin':24} {'dir':6} {'side':5} {'layer':5} {'x':>9} {'y':>9}"]
for side, along, name, direction, layer, x, y in rows:
    out.append(f"{name:24} {direction:6} {side:5} {layer:5} {x / units:9.3f} {y / units:9.3f}")

out += ["", f"{'side':5} {'group':14} {'pins':>5} {'layer':5} {'from':>9} {'to':>9} {'pitch':>7}"]
groups = defaultdict(list)
for side, along, name, direction, layer, x, y in rows:
    group = next((label for pattern, label in GROUPS if re.match(pattern, name)), name)
    groups[(side, group)].append(along)
summary = []
for (side, group), positions in groups.items():
    positions.sort()
    gaps = Counter(round((b - a) / units, 3) for a, b in zip(positions, positions[1:]))
    pitch = gaps.most_common(1)[0][0] if gaps else 0.0
    summary.append((side, positions[0], group, len(positions), positions[-1], pitch))
for side, start, group, count, end, pitch in sorted(summary):
    out.append(f"{side:5} {group:14} {count:5d} {EXPECTED[side]:5} {start / units:9.3f} {end / units:9.3f} "
               f"{pitch:7.3f}")
for side in EXPECTED:
    positions = sorted(along for pin_side, along, *_ in rows if pin_side == side)
    gaps = [(b - a) / units for a, b in zip(positions, positions[1:])]
    out.append(f"{side:5} {'all':14} {len(positions):5d} {EXPECTED[side]:5} {positions[0] / units:9.3f} "
               f"{positions[-1] / units:9.3f} {min(gaps):7.3f}")
out += ["", "Supply straps, centres in um"]
for name, (port, layers) in sorted(supply_shapes.items()):
    for layer in SUPPLY_LAYERS:
        shapes = layers[layer]
        vertical = shapes[0][2] - shapes[0][0] < shapes[0][3] - shapes[0][1]
        centres = sorted((a + c) / 2 if vertical else (b + d) / 2 for a, b, c, d in shapes)
        width = (shapes[0][2] - shapes[0][0]) if vertical else (shapes[0][3] - shapes[0][1])
        span = (min(s[1] for s in shapes), max(s[3] for s in shapes)) if vertical else \
            (min(s[0] for s in shapes), max(s[2] for s in shapes))
        pitch = (centres[1] - centres[0]) / units
        out.append(f"{name} {layer}: {len(shapes)} {'vertical' if vertical else 'horizontal'} straps "
                   f"{um(width)} um wide, first at {centres[0] / units:.3f}, pitch {pitch:.3f}, "
                   f"from {um(span[0])} to {um(span[1])}")
with open(pin_map_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"abstract: wrote {lef_path} and {pin_map_path}")
