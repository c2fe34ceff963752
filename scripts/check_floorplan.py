# Floorplan and scan targets

import re
import sys

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
TARGET_ASPECT = 2.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SIDES = {
    "west": ["wqe_", "dma_"],
    "east": ["tx_", "fc_"],
    "south": ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr",
              "pclk", "presetn", "clk", "rst_n", "rst_active", "scan_"],
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_[RL]$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")

floorplan_path, placed_path = sys.argv[1:3]
pending_path = sys.argv[3] if len(sys.argv) > 3 else "signoff/pending"
passed = 0
failed = 0
listed = 0


def pending_keys(path):
    keys = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# A miss listed in the pending file under floorplan_NAME is reported and does not fail the check,
# and a listed item that passes fails it, so that the list stays true
pending = pending_keys(pending_path)


def check(name, ok, detail):
    global passed, failed, listed
    key = "floorplan_" + name.replace(" ", "_")
    if key in pending and ok:
        print(f"check_floorplan: FAIL {name}: {detail}, but listed as a miss under {key} in {pending_path}")
        failed += 1
    elif key in pending:
        print(f"check_floorplan: MISS {name}: {detail}, listed under {key} in {pending_path}")
        listed += 1
    elif ok:
        print(f"check_floorplan: PASS {name}: {detail}")
        passed += 1
    else:
        print(f"check_floorplan: FAIL {name}: {detail}")
        failed += 1


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def area(box):
    return box.dx() * box.dy()


config = settings("flow/config.mk")
start = read(floorplan_path)
block = read(placed_path)
dbu = block.getDbUnitsPerMicron()

# Flow settings against the targets
check("settings", float(config["CORE_UTILIZATION"]) == TARGET_UTILIZATION and float(config["CORE_ASPECT"]) == TARGET_ASPECT,
      f"CORE_UTILIZATION {config['CORE_UTILIZATION']}, CORE_ASPECT {config['CORE_ASPECT']}")
top_signal = config["SIGNAL_LAYERS"].split("-")[-1]
check("routing layers", layer_number(top_signal) <= layer_number(TOP_SIGNAL_LAYER)
      and layer_number(config["CLOCK_LAYERS"].split("-")[-1]) <= layer_number(TOP_SIGNAL_LAYER)
      and config["SUPPLY_PIN_LAYER"] in SUPPLY_LAYERS,
      f"signals {config['SIGNAL_LAYERS']}, clocks {config['CLOCK_LAYERS']}, supply pins {config['SUPPLY_PIN_LAYER']}")

# Outline: a 2:1 rectangle with the long axis west to east
die = block.getDieArea()
core = block.getCoreArea()
aspect = die.dx() / die.dy()
check("outline", abs(aspect - TARGET_ASPECT) < 0.01 and die.dx() > die.dy()
      and [start.getDieArea().dx(), start.getDieArea().dy()] == [die.dx(), die.dy()],
      f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect {aspect:.3f}, "
      f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")

# Utilization at the floorplan, taps left out
cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts()
            if not PHYSICAL.match(inst.getMaster().getName()))
utilization = 100 * cells / area(start.getCoreArea())
check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{utilization:.1f}% at the floorplan, target {TARGET_UTILIZATION}%")

# Macros: inside the core, on the grid, apart, with a halo and a blocked pin channel
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = round(float(config["MACRO_HALO"]) * dbu)
channel = round(float(config["MACRO_CHANNEL"]) * dbu)
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
problems = []
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if not inst.isFixed():
        problems.append(f"{name} is not fixed")
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        problems.append(f"{name} is outside the core")
    if (box.yMin() - core.yMin()) % round(0.048 * dbu) or (box.xMin() - core.xMin()) % round(0.054 * dbu):
        problems.append(f"{name} is off the track and site grid")
    keepout = inst.getHalo()
    if keepout is None or min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) < halo:
        problems.append(f"{name} has no halo of {config['MACRO_HALO']} um")
    for other in macros:
        frame = other.getBBox()
        if other != inst and box.xMin() - channel < frame.xMax() and frame.xMin() < box.xMax() + halo \
                and box.yMin() - halo < frame.yMax() and frame.yMin() < box.yMax() + halo:
            problems.append(f"{other.getName()} lies in the channel or halo of {name}")
    if not any(blockage.xMin() <= box.xMin() - channel and blockage.xMax() >= box.xMin() - halo
               and blockage.yMin() <= box.yMin() and blockage.yMax() >= box.yMax() for blockage in soft):
        problems.append(f"{name} has no blockage over its pin channel")
check("macros", not problems and len(macros) == 18, f"{len(macros)} macros" + (", " + "; ".join(problems[:5]) if problems else ""))

# Cells stay out of macros and their halos
inside = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    for macro in macros:
        box = macro.getBBox()
        if cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax() and cell.yMin() < box.yMax() + halo \
                and box.yMin() - halo < cell.yMax():
            inside += 1
            break
check("keep-outs", inside == 0, f"{inside} cells inside a macro or its halo")

# Each macro's pin edge faces the logic that it connects to
def logic_cells(net, macro):
    # Look through the buffers that repair adds, since the placer puts them wherever there is room on the wire
    cells = []
    seen_nets = set()
    seen_cells = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getId() in seen_nets:
            continue
        seen_nets.add(net.getId())
        for term in net.getITerms():
            cell = term.getInst()
            if cell == macro or cell.getMaster().isBlock() or cell.getId() in seen_cells:
                continue
            seen_cells.add(cell.getId())
            if not re.match(r"^(BUF|HB)", cell.getMaster().getName()):
                cells.append(cell)
                continue
            for other in cell.getITerms():
                if other.getSigType() not in ("POWER", "GROUND") and other.getNet() is not None \
                        and len(other.getNet().getITerms()) <= 10:
                    pending.append(other.getNet())
    return cells


turned = []
for inst in macros:
    box = inst.getBBox()
    pins = []
    neighbours = []
    for term in inst.getITerms():
        # Judge by the data and address nets alone, since the clock and scan nets reach the whole block
        if term.getSigType() in ("POWER", "GROUND", "CLOCK") or term.getNet() is None or len(term.getNet().getITerms()) > 10:
            continue
        found, x, y = term.getAvgXY()
        if found:
            pins.append(x)
        neighbours += [cell.getLocation()[0] for cell in logic_cells(term.getNet(), inst)]
    pin_x = sum(pins) / len(pins)
    cell_x = sum(neighbours) / len(neighbours) if neighbours else pin_x
    middle = (box.xMin() + box.xMax()) / 2
    # Cells under the macro suit either orientation, so only cells behind its back edge count against it
    if (pin_x < middle and cell_x > box.xMax()) or (pin_x > middle and cell_x < box.xMin()):
        turned.append(inst.getName())
check("macro orientation", not turned, f"{len(macros) - len(turned)} of {len(macros)} macros face their logic"
      + (", not " + ", ".join(turned) if turned else ""))

# Pins by side, fc_* at the north end of the east edge, clk at the middle of the south edge
die = block.getDieArea()
wrong = []
positions = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        wrong.append(f"{name} unplaced")
        continue
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    positions[name] = (x, y)
    side = min((("west", x - die.xMin()), ("east", die.xMax() - x), ("south", y - die.yMin()), ("north", die.yMax() - y)),
               key=lambda pair: pair[1])[0]
    expected = next((edge for edge, prefixes in SIDES.items()
                     if any(name.split("[")[0] == prefix or (prefix.endswith("_") and name.startswith(prefix))
                            for prefix in prefixes)), None)
    if side != expected:
        wrong.append(f"{name} on the {side} edge")
    if layer_number(box.getTechLayer().getName()) > layer_number(TOP_SIGNAL_LAYER):
        wrong.append(f"{name} on {box.getTechLayer().getName()}")
credit = [y for name, (x, y) in positions.items() if name.startswith("fc_")]
packet = [y for name, (x, y) in positions.items() if name.startswith("tx_")]
if credit and packet and min(credit) < max(packet):
    wrong.append("fc_* not at the north end of the east edge")
if "clk" in positions and abs(positions["clk"][0] - (die.xMin() + die.xMax()) / 2) > 0.02 * die.dx():
    wrong.append("clk not at the middle of the south edge")
check("pin sides", not wrong, f"{len(positions)} pins" + (", " + "; ".join(wrong[:5]) if wrong else ""))

# Supply pins and straps on the supply layers, signal wiring no higher than M7
supply_pins = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
               for pin in term.getBPins() for box in pin.getBoxes()}
signal_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            signal_wires.add(decoder.getLayer().getName())
check("supply layers", supply_pins and supply_pins <= SUPPLY_LAYERS
      and all(layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER) for layer in signal_wires),
      f"supply pins on {sorted(supply_pins)}, signal wires on {sorted(signal_wires) or 'none yet'}")

# Scan ports, and every flop a scan flop whose enable comes from scan_en
ports = {term.getName() for term in block.getBTerms()}
missing = [name for name in ["scan_en"] + [f"scan_{kind}[{bit}]" for kind in ("in", "out") for bit in range(16)]
           if name not in ports]
check("scan ports", not missing, "scan_en, scan_in[15:0], scan_out[15:0]" + (f", missing {missing}" if missing else ""))


def source_port(net):
    # Follow the buffer tree that repair builds back to its port
    for _ in range(1000):
        if net is None:
            return None
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [term for term in net.getITerms()
                   if term.isOutputSignal() and re.match(r"^BUF", term.getInst().getMaster().getName())]
        if not drivers:
            return None
        net = next(term for term in drivers[0].getInst().getITerms() if term.isInputSignal()).getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if PLAIN_FLOP.match(inst.getMaster().getName())]
unsynchronized = [name for name in plain if not re.search(r"\.first(\[\d+\])?(\$|$)", name)]
enables = {}
for inst in scan:
    net = inst.findITerm("SE").getNet()
    key = net.getName() if net else ""
    if key not in enables:
        enables[key] = source_port(net)
loose = [name for name, port in enables.items() if port != "scan_en"]
check("scan flops", scan and not unsynchronized and not loose,
      f"{len(scan)} scan flops, {len(plain)} plain synchronizer first stages"
      + (f", plain flops {unsynchronized[:3]}" if unsynchronized else "")
      + (f", enables not from scan_en {loose[:3]}" if loose else ""))

print(f"check_floorplan: {passed} passed, {failed} failed, {listed} listed misses")
sys.exit(1 if failed else 0)
