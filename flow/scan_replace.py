# Scan flop replacement

import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

netlist, result = sys.argv[1:3]
FLOP = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_([RL])$")

# Synchronizer first stages stay plain flops, so that nothing but the second stage reads them
KEEP = re.compile(r"\.first(\[\d+\])?(\$|$)")

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/util.tcl; read_tech")
design.evalTclString(f"read_verilog {netlist}; link_design txe")
block = design.getBlock()
db = block.getDb()

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan: no scan_en net")
for bit in range(16):
    for port in ("scan_in", "scan_out"):
        if block.findBTerm(f"{port}[{bit}]") is None:
            sys.exit(f"scan: no port {port}[{bit}]")

# Swap every plain flop for its scan twin
swapped = Counter()
kept = Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster()
    found = FLOP.match(master.getName())
    if not found:
        continue
    name = inst.getName()
    if KEEP.search(name):
        kept[master.getName()] += 1
        continue
    edge, drive, flavour = found.groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavour}")
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)

    # Hold the flop on its own output in shift until the chains are stitched after placement
    output = nets.get("QN")
    if output is None:
        output = odb.dbNet_create(block, f"{name}_scan_qn")
        scan.findITerm("QN").connect(output)
    scan.findITerm("SI").connect(output)
    swapped[twin.getName()] += 1

# Report what remains without scan
plain = Counter(inst.getMaster().getName() for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and re.match(r"^(DFF|ASYNC|DHL|DLL)", inst.getMaster().getName()))
print(f"scan: swapped {sum(swapped.values())} flops: {dict(swapped)}")
print(f"scan: kept {sum(kept.values())} synchronizer first stages: {dict(kept)}")
print(f"scan: other flops and latches without scan: {dict(plain - kept)}")

design.writeDb(result)
print(f"scan: wrote {result}")
