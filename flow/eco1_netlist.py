# Functional ECO netlist edit

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FLOP = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_([RL])$")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ANONYMOUS = re.compile(r"^_\d+_$")
FAMILY = re.compile(r"(x\d+\w*|xp\d+\w*)?_ASAP7_75t_[RLS]$")

# Synchronizer first stages stay plain flops and out of the chains, as in flow/scan_replace.py
KEEP = re.compile(r"\.first(\[\d+\])?(\$|$)")

TIE_CELLS = {"1": "TIEHIx1_ASAP7_75t_R", "0": "TIELOx1_ASAP7_75t_R"}
TIE_PINS = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


def log(message):
    print(f"eco1: {message}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def register_key(name):
    return SUFFIX.sub("", plain(name))


def odb_name(name):
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


def family(master):
    return FAMILY.sub("", master)


# Flat gate-level netlist as written by yosys
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.parent = {}
        self.alias = {}
        self.read()
        self.index()

    def tokens(self, text):
        for found in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = found.groups()
            if escaped:
                yield ("id", escaped[1:])
            elif word:
                yield ("id", word)
            elif constant:
                yield ("const", constant)
            elif number:
                yield ("num", int(number))
            elif symbol:
                yield ("sym", symbol)

    def read(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        found = re.search(r"\bmodule\s+txe\b.*?;(.*?)\bendmodule\b", text, re.S)
        if not found:
            sys.exit(f"eco1: no module txe in {self.path}")
        statement = []
        for token in self.tokens(found.group(1)):
            if token == ("sym", ";"):
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            bounds = None
            if rest and rest[0] == ("sym", "["):
                bounds = (rest[1][1], rest[3][1])
                rest = rest[5:]
            for kind, value in rest:
                if kind == "id":
                    if bounds:
                        self.ranges[value] = bounds
                    if head != "wire":
                        self.ports[value] = head
        elif head == "assign":
            equals = tokens.index(("sym", "="))
            left = self.expression(tokens[1:equals])
            right = self.expression(tokens[equals + 1:])
            for a, b in zip(left, right):
                self.union(a, b)
        else:
            master, name = tokens[0][1], tokens[1][1]
            pins = {}
            body = tokens[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ("sym", "."):
                    pin = body[index + 1][1]
                    depth = 0
                    start = index + 3
                    end = start
                    while not (depth == 0 and body[end] == ("sym", ")")):
                        if body[end] == ("sym", "("):
                            depth += 1
                        elif body[end] == ("sym", ")"):
                            depth -= 1
                        end += 1
                    bits = self.expression(body[start:end])
                    if len(bits) == 1 and not self.is_bus(master, pin):
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    index = end + 1
                else:
                    index += 1
            self.cells[name] = (master, pins)

    def is_bus(self, master, pin):
        return (master, pin) not in self.directions and (master, f"{pin}[0]") in self.directions

    # Expand an expression to bit names, most significant first
    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "const":
                width, text = value.split("'")
                base, digits = text[0].lower(), text[1:].replace("_", "").lower()
                if base == "b":
                    bits.extend(f"1'b{digit}" for digit in digits.rjust(int(width), "0"))
                else:
                    number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                    bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width))))
                index += 1
            elif kind == "id":
                following = tokens[index + 1] if index + 1 < len(tokens) else None
                if following == ("sym", "["):
                    high = tokens[index + 2][1]
                    if tokens[index + 3] == ("sym", ":"):
                        low = tokens[index + 4][1]
                        step = -1 if high >= low else 1
                        bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                        index += 6
                    else:
                        bits.append(f"{value}[{high}]")
                        index += 4
                elif value in self.ranges:
                    high, low = self.ranges[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                    index += 1
                else:
                    bits.append(value)
                    index += 1
            else:
                index += 1
        return bits

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Keep constants and ports as the representative
        if b.startswith("1'b") or (b.split("[")[0] in self.ports and not a.startswith("1'b")):
            a, b = b, a
        self.parent[b] = a

    def index(self):
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.expression([("id", port)]):
                    self.driver[self.find(bit)] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                direction = self.directions.get((master, pin))
                if direction is None:
                    sys.exit(f"eco1: {self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[self.find(bit)] = (name, pin)
        self.memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if self.directions.get((master, "@block")):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def key(self, name):
        key = register_key(name) if self.kind(name) == "register" else plain(name)
        return self.alias.get(key, key)

    def anonymous(self):
        names = [name for name in self.cells if self.kind(name) == "register" and ANONYMOUS.match(plain(name))]
        return sorted(names, key=lambda name: int(plain(name).strip("_")))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, self.find(bit)) for pin, bit in pins.items() if self.directions[(master, pin)] != "OUTPUT")

    # Structural signature of a net's cone, cut at registers, macros, ports and constants
    def signature(self, net):
        net = self.find(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = digest(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            missing = [bit for _, bit in self.inputs(name) if bit not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if self.kind(name) == "buffer":
                self.memo[top] = self.memo[self.inputs(name)[0][1]]
            else:
                parts = [self.cells[name][0], pin] + [f"{p}={self.memo[bit]}" for p, bit in self.inputs(name)]
                self.memo[top] = digest(parts)
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        if net.startswith("1'b"):
            return ["const", net[-1] if net[-1] in "01" else "0"]
        source = self.driver.get(net)
        if source is None:
            return ["undriven", net]
        name, pin = source
        if name == "port":
            return ["port", pin]
        kind = self.kind(name)
        if kind == "tie":
            return ["const", "1" if self.cells[name][0].startswith("TIEHI") else "0"]
        if kind in ("register", "macro"):
            return [kind, self.key(name), pin]
        return None

    # Every point whose cone is compared: register and macro inputs, output ports
    def compare_points(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.kind(name) in ("register", "macro"):
                for pin, bit in pins.items():
                    if self.directions[(master, pin)] != "OUTPUT":
                        points[(self.kind(name), self.key(name), pin)] = self.find(bit)
        for port, direction in self.ports.items():
            if direction == "output":
                for bit in self.expression([("id", port)]):
                    points[("output", bit, "")] = self.find(bit)
        return points


def units(points):
    return Counter(point[1].split(".")[0] if "." in point[1] else "top" for point in points)


def digest(parts):
    return hashlib.blake2b("|".join(parts).encode(), digest_size=12).hexdigest()


# Registers that synthesis left unnamed are matched in netlist order, which the patch leaves alone
def match_anonymous(released, patched):
    old = released.anonymous()
    new = patched.anonymous()
    shapes = [(netlist.cells[name][0], netlist.signature(netlist.cells[name][1]["CLK"]))
              for netlist, names in ((released, old), (patched, new)) for name in names]
    if len(old) != len(new) or shapes[:len(old)] != shapes[len(old):]:
        sys.exit(f"eco1: {len(old)} unnamed registers in the released netlist and {len(new)} in the patched one do not pair up")
    for a, b in zip(old, new):
        patched.alias[plain(b)] = plain(a)
    patched.memo = {}
    return len(old)


# Write each point's two cones side by side, with their difference as an output
def write_miter(path, sides, points):
    inputs = set()
    wires = set()
    body = []
    roots = []
    for prefix, netlist, nets in sides:
        emitted = set()
        names = {}

        def expression(net):
            net = netlist.find(net)
            if net in names:
                return names[net]
            leaf = netlist.leaf(net)
            if leaf is None:
                names[net] = f"\\{prefix}:{net} "
                wires.add(names[net])
            elif leaf[0] == "const":
                names[net] = f"1'b{leaf[1]}"
            else:
                names[net] = "\\in:" + ":".join(leaf[:1] + [prefix] * (leaf[0] == "undriven") + leaf[1:]) + " "
                inputs.add(names[net])
            return names[net]

        side_roots = []
        for point in points:
            side_roots.append(expression(nets[point]))
            stack = [netlist.find(nets[point])]
            while stack:
                net = stack.pop()
                if netlist.leaf(net) is not None:
                    continue
                name = netlist.driver[net][0]
                if name in emitted:
                    continue
                emitted.add(name)
                master, pins = netlist.cells[name]
                connections = ", ".join(f".{pin}({expression(bit)})" for pin, bit in sorted(pins.items()))
                body.append(f"  {master} \\{prefix}.cell:{name}  ({connections});")
                stack.extend(bit for _, bit in netlist.inputs(name))
        roots.append(side_roots)
    with open(path, "w") as handle:
        ports = sorted(inputs) + [f"diff_{index}" for index in range(len(points))]
        handle.write("module eco1_miter (\n  " + ",\n  ".join(ports) + "\n);\n")
        for name in sorted(inputs):
            handle.write(f"  input {name};\n")
        for index in range(len(points)):
            handle.write(f"  output diff_{index};\n")
        for name in sorted(wires):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\n")
        for index, (a, b) in enumerate(zip(*roots)):
            handle.write(f"  assign diff_{index} = {a} ^ {b};\n")
        handle.write("endmodule\n")


# Prove the points equal by SAT sweeping, and return those that are not proven
def unproven(work, sides, points, liberties):
    work.mkdir(parents=True, exist_ok=True)
    if not points:
        return []
    write_miter(work / "miter.v", sides, points)
    script = [f"read_liberty -overwrite -ignore_miss_func {lib}" for lib in liberties]
    script += [f"read_verilog {work / 'miter.v'}", "hierarchy -top eco1_miter", "flatten", "opt_clean",
               "techmap", "aigmap", "opt_clean", f"write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "miter_yosys.log"), "-s", str(work / "miter.ys")], "yosys")
    abc = f"read_aiger {work / 'miter.aig'}; strash; print_stats; fraig -C 100000; print_stats; write_aiger {work / 'swept.aig'}"
    run(["yosys-abc", "-c", abc], "yosys-abc", work / "miter_abc.log")
    outputs = {}
    for line in (work / "miter.map").read_text().splitlines():
        fields = line.split()
        if fields[0] == "output":
            outputs[int(fields[1])] = int(fields[3].split("_")[1])
    with open(work / "swept.aig", "rb") as handle:
        header = handle.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline().split()[0]) for _ in range(count)]
    return [points[outputs[index]] for index, literal in enumerate(literals) if literal != 0]


def run(command, label, log_path=None):
    result = subprocess.run(command, capture_output=True, text=True)
    if log_path is not None:
        log_path.write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"eco1: {label} failed with exit {result.returncode}")


def parse_arguments():
    parser = argparse.ArgumentParser(prog="eco1_netlist")
    parser.add_argument("start", help="final database")
    parser.add_argument("released", help="released synthesized netlist")
    parser.add_argument("patched", help="patched synthesized netlist")
    parser.add_argument("chains", help="released scan chains")
    parser.add_argument("result", help="edited database")
    parser.add_argument("chains_out", help="updated scan chains")
    parser.add_argument("record", help="record of the edits")
    return parser.parse_args()


class Edit:
    def __init__(self, block, released, patched):
        self.block = block
        self.db = block.getDb()
        self.released = released
        self.patched = patched
        self.units = block.getDbUnitsPerMicron()
        self.count = 0
        self.copies = {}
        self.cells = {}
        self.added = []
        self.created = []
        self.changed = set()
        self.seeds = []
        self.claimed = {}
        self.rewired = {}
        self.registers = {}
        self.named = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            self.named[plain(inst.getName())] = inst
            if SEQUENTIAL.match(master.getName()):
                self.registers[register_key(inst.getName())] = inst
        self.reusable = defaultdict(list)
        for net, source in released.driver.items():
            if source[0] != "port" and released.kind(source[0]) in ("logic", "buffer"):
                self.reusable[released.signature(net)].append(net)

    def name(self, prefix):
        self.count += 1
        return f"eco1_{prefix}{self.count}"

    def new_net(self):
        net = odb.dbNet_create(self.block, self.name("net_"))
        self.created.append(net.getName())
        return net

    def new_inst(self, master_name, name=None):
        master = self.db.findMaster(master_name)
        if master is None:
            sys.exit(f"eco1: no master {master_name}")
        inst = odb.dbInst_create(self.block, master, name or self.name(""))
        self.added.append(inst)
        return inst

    def touch(self, net):
        if net is not None:
            self.changed.add(net.getName())

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None and old.getName() == net.getName():
            return False
        if old is not None:
            self.touch(old)
            source = driver(old)
            if source is not None:
                self.seeds.append(source.getInst().getName())
            iterm.disconnect()
        iterm.connect(net)
        self.touch(net)
        return True

    # The net of a port as the logic sees it, past its input buffer and any hold buffer in front of it
    def port_net(self, port):
        bterm = self.block.findBTerm(port)
        if bterm is None:
            sys.exit(f"eco1: no port {port}")
        net = bterm.getNet()
        while True:
            loads = [term for term in net.getITerms() if term.isInputSignal()]
            if len(loads) != 1 or not BUFFER.match(loads[0].getInst().getMaster().getName()):
                return net
            outputs = [term for term in loads[0].getInst().getITerms() if term.isOutputSignal()]
            if not outputs or outputs[0].getNet() is None:
                return net
            net = outputs[0].getNet()

    def output_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"eco1: {inst.getName()} has no pin {pin}")
        if iterm.getNet() is None:
            net = self.new_net()
            iterm.connect(net)
        return iterm.getNet()

    def leaf_net(self, leaf):
        kind = leaf[0]
        if kind == "port":
            return self.port_net(leaf[1])
        if kind == "register":
            inst = self.registers.get(leaf[1])
            if inst is None:
                sys.exit(f"eco1: no register {leaf[1]} in the database")
            return self.output_net(inst, leaf[2])
        if kind == "macro":
            inst = self.named.get(leaf[1])
            if inst is None:
                sys.exit(f"eco1: no macro {leaf[1]} in the database")
            return self.output_net(inst, leaf[2])
        sys.exit(f"eco1: cannot map leaf {leaf}")

    # A database net with the same cone in the released netlist, driven by the same instance and pin
    def reuse(self, signature):
        for net in self.reusable.get(signature, []):
            name, pin = self.released.driver[net]
            inst = self.named.get(plain(name))
            if inst is None or inst.getName() in self.claimed:
                continue
            if family(inst.getMaster().getName()) != family(self.released.cells[name][0]):
                continue
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    # The database net for a patched net: a leaf, a reused net, or a copy of its driver
    def net_for(self, net):
        net = self.patched.find(net)
        if net in self.copies:
            return self.copies[net]
        leaf = self.patched.leaf(net)
        if leaf is not None and leaf[0] == "const":
            return ("const", leaf[1])
        if leaf is not None:
            result = self.leaf_net(leaf)
        else:
            result = self.reuse(self.patched.signature(net))
            if result is None:
                name, pin = self.patched.driver[net]
                if self.patched.kind(name) == "buffer":
                    result = self.net_for(self.patched.inputs(name)[0][1])
                else:
                    result = self.copy_cell(name, pin)
        self.copies[net] = result
        return result

    # Rewire the gate that alone drives a changed pin when the patch keeps its kind, rather than copy it,
    # and work back through its inputs the same way
    def root_net(self, net, iterm):
        net = self.patched.find(net)
        old = iterm.getNet()
        if net in self.copies or self.patched.leaf(net) is not None or old is None:
            return self.net_for(net)
        source = driver(old)
        name, pin = self.patched.driver[net]
        if (source is None or protected(source.getInst()) or self.patched.kind(name) != "logic"
                or len(loads(old)) != 1
                or family(source.getInst().getMaster().getName()) != family(self.patched.cells[name][0])
                or self.reuse(self.patched.signature(net)) is not None):
            return self.net_for(net)
        inst = source.getInst()
        if source.getMTerm().getName() != pin or len([term for term in inst.getITerms() if term.isOutputSignal()]) != 1:
            return self.net_for(net)
        self.claimed[inst.getName()] = inst.getMaster().getName()
        self.copies[net] = old
        for input_pin, bit in self.patched.inputs(name):
            term = inst.findITerm(input_pin)
            if self.attach(term, self.root_net(bit, term)):
                self.rewired[inst.getName()] = inst.getMaster().getName()
        return old

    def copy_cell(self, name, pin):
        if name not in self.cells:
            master, pins = self.patched.cells[name]
            inst = self.new_inst(master)
            self.cells[name] = inst
            for input_pin, bit in self.patched.inputs(name):
                self.attach(inst.findITerm(input_pin), self.net_for(bit))
        inst = self.cells[name]
        return self.output_net(inst, pin)

    # Connect a pin to a database net, or to a tie cell of its own for a constant
    def attach(self, iterm, net):
        if isinstance(net, tuple):
            tie = self.new_inst(TIE_CELLS[net[1]])
            tie_net = self.new_net()
            tie.findITerm(TIE_PINS[tie.getMaster().getName()]).connect(tie_net)
            net = tie_net
        return self.connect(iterm, net)


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Put each new cell at the centroid of the placed pins on its nets, working out from the placed design
def place(edit):
    block = edit.block
    core = block.getCoreArea()
    pending = [inst for inst in edit.added if not inst.isPlaced()]
    placed = {}
    while pending:
        progress = False
        waiting = {inst.getName() for inst in pending}
        for inst in list(pending):
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL":
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getName() == inst.getName() or other_inst.getName() in waiting:
                        continue
                    points.append(center(other_inst))
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            if not points:
                continue
            master = inst.getMaster()
            x = sum(point[0] for point in points) / len(points) - master.getWidth() / 2
            y = sum(point[1] for point in points) / len(points) - master.getHeight() / 2
            x = min(max(int(x), core.xMin()), core.xMax() - master.getWidth())
            y = min(max(int(y), core.yMin()), core.yMax() - master.getHeight())
            inst.setOrient("R0")
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            placed[inst.getName()] = (x / edit.units, y / edit.units)
            pending.remove(inst)
            waiting.discard(inst.getName())
            progress = True
        if not progress:
            sys.exit(f"eco1: {len(pending)} new cells reach no placed pin, first {pending[0].getName()}")
    return placed


def protected(inst):
    master = inst.getMaster()
    if master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") or SEQUENTIAL.match(master.getName()):
        return True
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    if not outputs:
        return True
    return any(term.getNet() is not None and term.getNet().getSigType() == "CLOCK" for term in inst.getITerms())


def loads(net):
    return [term for term in net.getITerms() if not term.isOutputSignal()] + list(net.getBTerms())


# Remove cells that the edits left without loads, and the nets that they leave empty
def sweep(edit):
    removed = []
    nets_removed = []
    queue = list(edit.seeds)
    seen = set()
    while queue:
        name = queue.pop()
        inst = edit.block.findInst(name)
        if name in seen or inst is None or protected(inst):
            continue
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        if any(loads(net) for net in outputs):
            continue
        seen.add(name)
        inputs = [term.getNet() for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None and term.getNet().getSigType() == "SIGNAL"]
        input_names = {net.getName() for net in inputs}
        removed.append({"name": name, "master": inst.getMaster().getName()})
        odb.dbInst_destroy(inst)
        for net in outputs + inputs:
            edit.touch(net)
            if not list(net.getITerms()) and not list(net.getBTerms()):
                nets_removed.append(net.getName())
                odb.dbNet_destroy(net)
            elif net.getName() in input_names:
                source = driver(net)
                if source is not None:
                    queue.append(source.getInst().getName())
    return removed, nets_removed


def main():
    args = parse_arguments()
    sys.setrecursionlimit(100000)

    # Read the released database
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/util.tcl; read_tech")
    design.readDb(args.start)
    block = design.getBlock()
    db = block.getDb()
    log(f"read {args.start}: {sum(1 for _ in block.getInsts())} instances")

    # Take pin directions from the libraries
    directions = {}
    for library in db.getLibs():
        for master in library.getMasters():
            if master.getType() == "BLOCK":
                directions[(master.getName(), "@block")] = True
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("SIGNAL", "CLOCK"):
                    directions[(master.getName(), mterm.getName())] = mterm.getIoType()

    # Parse both netlists and compare every cone
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    for netlist in (released, patched):
        registers = sum(1 for name in netlist.cells if netlist.kind(name) == "register")
        log(f"read {netlist.path}: {len(netlist.cells)} cells, {registers} registers and clock gates")
    paired = match_anonymous(released, patched)
    log(f"paired {paired} unnamed registers by netlist order")
    old_points = released.compare_points()
    new_points = patched.compare_points()
    dropped = sorted(set(old_points) - set(new_points))
    if dropped:
        sys.exit(f"eco1: {len(dropped)} points of the released netlist are gone, first {dropped[0]}")
    added = sorted(set(new_points) - set(old_points))
    different = sorted(point for point in set(new_points) & set(old_points)
                       if released.signature(old_points[point]) != patched.signature(new_points[point]))
    log(f"{len(new_points)} compare points, {len(added)} new, {len(different)} with a different structure")
    log(f"structure differs by unit: {dict(units(different))}")

    # Keep only the points that differ in function, since synthesis restructures logic far from the patch
    liberties = design.evalTclString("set libs(slow)").split()
    work = Path(args.result).parent / "eco1_miter"
    log(f"proving {len(different)} points equal in {work}")
    changed = sorted(set(unproven(work, [("r", released, old_points), ("p", patched, new_points)], different, liberties))
                     | set(added))
    log(f"{len(changed)} points differ in function: {dict(units(changed))}")

    edit = Edit(block, released, patched)
    misnamed = [register_key(name) for name in released.cells
                if released.kind(name) == "register" and register_key(name) not in edit.registers]
    if misnamed:
        sys.exit(f"eco1: {len(misnamed)} released registers are missing from the database, first {misnamed[0]}")

    # Create the new registers as scan flops
    new_registers = {}
    for name, (master, pins) in patched.cells.items():
        if patched.kind(name) != "register" or patched.key(name) in edit.registers:
            continue
        found = FLOP.match(master)
        if not found:
            sys.exit(f"eco1: new register {name} is a {master}, which has no scan twin")
        edge, drive, flavour = found.groups()
        keep = KEEP.search(plain(name)) is not None
        twin = master if keep else f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"
        inst = edit.new_inst(twin, odb_name(name))
        edit.registers[patched.key(name)] = inst
        edit.output_net(inst, "QN")
        new_registers[patched.key(name)] = (name, inst, keep)
        log(f"new register {patched.key(name)} as {twin}")

    # Rewire each differing input to a copy of its patched cone
    rewired = []
    for kind, key, pin in changed:
        if kind == "output":
            bterm = block.findBTerm(key)
            source = driver(bterm.getNet())
            if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
                sys.exit(f"eco1: output {key} has no port buffer to rewire")
            inst, pin = source.getInst(), "A"
        elif kind == "register":
            inst = edit.registers[key]
        else:
            inst = edit.named[key]
        if pin == "CLK" and key not in new_registers:
            sys.exit(f"eco1: the clock of {key} changes, which needs the clock tree built again")
        if pin == "CLK":
            continue
        iterm = inst.findITerm(pin)
        before = iterm.getNet().getName() if iterm.getNet() is not None else None
        edit.attach(iterm, edit.root_net(new_points[(kind, key, pin)], iterm))
        after = iterm.getNet().getName()
        rewired.append({"point": kind, "name": key, "instance": inst.getName(), "pin": pin,
                        "net_before": before, "net_after": after})
        if before == after:
            log(f"{inst.getName()}/{pin}: its gates rewired in place on {after}")
        else:
            log(f"{inst.getName()}/{pin}: moved from {before} to {after}")
    copied = Counter(inst.getMaster().getName() for inst in edit.added)
    log(f"copied cone cells: {dict(copied)}")

    # Place the new cells, leaving the clock and scan pins to follow from their neighbours
    placed = place(edit)

    # Clock each new register from the nearest scan flop of its clock in its own unit
    stitched = []
    chains = json.load(open(args.chains))
    chain_of = {name.replace("\\", ""): chain for chain in chains["chains"] for name in chain["cells"]}
    for key, (name, inst, keep) in new_registers.items():
        clock = patched.signature(patched.cells[name][1]["CLK"])
        unit = key.split(".")[0]
        candidates = [edit.registers[register_key(other)] for other in released.cells
                      if released.kind(other) == "register"
                      and released.cells[other][0].startswith("DFF")
                      and released.signature(released.cells[other][1]["CLK"]) == clock
                      and edit.registers[register_key(other)].getMaster().getName().startswith("SDF")]
        if not candidates:
            sys.exit(f"eco1: no scan flop shares the clock of {key}")
        same_unit = [other for other in candidates if register_key(other.getName()).split(".")[0] == unit]
        x, y = center(inst)
        nearest = min(same_unit or candidates, key=lambda other: abs(center(other)[0] - x) + abs(center(other)[1] - y))
        edit.connect(inst.findITerm("CLK"), nearest.findITerm("CLK").getNet())
        log(f"{key}: clock {nearest.findITerm('CLK').getNet().getName()} from {nearest.getName()}")
        if keep:
            continue
        edit.connect(inst.findITerm("SE"), nearest.findITerm("SE").getNet())

        # Link it where it adds the least chain length, never right after a synchronizer first stage
        chain = chain_of[nearest.getName().replace("\\", "")]
        cells = [block.findInst(cell) for cell in chain["cells"]]
        best = None
        for index in range(1, len(cells)):
            if KEEP.search(plain(cells[index - 1].getName())):
                continue
            a, b = center(cells[index - 1]), center(cells[index])
            cost = (abs(a[0] - x) + abs(a[1] - y) + abs(b[0] - x) + abs(b[1] - y)
                    - abs(a[0] - b[0]) - abs(a[1] - b[1]))
            if best is None or cost < best[0]:
                best = (cost, index)
        index = best[1]
        following = cells[index].findITerm("SI")
        edit.connect(inst.findITerm("SI"), following.getNet())
        edit.connect(following, inst.findITerm("QN").getNet())
        chain["cells"].insert(index, inst.getName())
        chain_of[inst.getName().replace("\\", "")] = chain
        stitched.append({"chain": chain["name"], "register": inst.getName(),
                         "after": chain["cells"][index - 1], "before": chain["cells"][index + 1],
                         "added_um": round(best[0] / edit.units, 2)})
        log(f"{key}: stitched into {chain['name']} between {chain['cells'][index - 1]} and {chain['cells'][index + 1]}")

    # Sweep the gates left without loads
    removed, nets_removed = sweep(edit)
    log(f"swept {len(removed)} cells: {dict(Counter(cell['master'] for cell in removed))}")

    # Join the new cells to the supplies
    supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    for inst in edit.added:
        for iterm in inst.getITerms():
            net = supplies.get(iterm.getMTerm().getSigType())
            if net is not None:
                iterm.connect(net)

    # Write the database, the chains and the record
    design.writeDb(args.result)
    with open(args.chains_out, "w") as handle:
        json.dump(chains, handle, indent=1)
    created = [name for name in edit.created if block.findNet(name) is not None]
    record = {
        "start": args.start,
        "released_netlist": args.released,
        "patched_netlist": args.patched,
        "compare_points": len(new_points),
        "points_changed": [list(point) for point in changed],
        "registers_changed": sorted({point[1] for point in changed if point[0] == "register"}),
        "registers_added": sorted(new_registers),
        "rewired": rewired,
        "cells_added": [{"name": inst.getName(), "master": inst.getMaster().getName(),
                         "location_um": placed.get(inst.getName())} for inst in edit.added],
        "cells_removed": removed,
        "cells_rewired": [{"name": name, "master": master} for name, master in sorted(edit.rewired.items())
                          if block.findInst(name) is not None],
        "nets_created": created,
        "nets_removed": nets_removed,
        "nets_changed": sorted(name for name in edit.changed
                               if block.findNet(name) is not None and name not in created),
        "chains": stitched,
    }
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    log(f"registers changed: {len(record['registers_changed'])}, added: {len(new_registers)}")
    log(f"cells added: {len(edit.added)}, removed: {len(removed)}, rewired in place: {len(record['cells_rewired'])}")
    log(f"nets created: {len(created)}, removed: {len(nets_removed)}, with changed pins: {len(record['nets_changed'])}")
    log(f"wrote {args.result}, {args.chains_out} and {args.record}")


if __name__ == "__main__":
    main()
