# Scan chain stitching by location

import json
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

placed, result, chain_file = sys.argv[1:4]
CORE_CHAINS = 15
BAND = 5.4

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/util.tcl; read_tech")
design.readDb(placed)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


# Trace a clock pin back through buffers, inverters and clock gates to its port
def clock_root(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "HB", "CKINV")):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            return None
    return None


# Collect the scan flops by clock
domains = defaultdict(list)
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    root = clock_root(inst.findITerm("CLK").getNet())
    if root not in ("clk", "pclk"):
        sys.exit(f"scan: {inst.getName()} is clocked from {root}, not clk or pclk")
    domains[root].append(inst)
print(f"scan: {len(domains['clk'])} flops on clk, {len(domains['pclk'])} on pclk")


def location(inst):
    x, y = inst.getLocation()
    return x / units, y / units


# Order one stripe up its west half and down its east half, in bands of rows, so that it starts and ends at the south edge
def order_stripe(cells):
    cells = sorted(cells, key=lambda inst: location(inst)[0])
    half = len(cells) // 2
    west = sorted(cells[:half], key=lambda inst: (int(location(inst)[1] // BAND), location(inst)[0]))
    east = sorted(cells[half:], key=lambda inst: (-int(location(inst)[1] // BAND), -location(inst)[0]))
    ordered = []
    for band_cells in (west, east):
        rows = defaultdict(list)
        for inst in band_cells:
            rows[int(location(inst)[1] // BAND)].append(inst)
        keys = sorted(rows, reverse=band_cells is east)
        for number, key in enumerate(keys):
            row = sorted(rows[key], key=lambda inst: location(inst)[0], reverse=number % 2 == 1)
            ordered.extend(row)
    return ordered


# Cut the core flops into stripes of equal count from west to east
core = sorted(domains["clk"], key=lambda inst: location(inst)[0])
chains = []
for index in range(CORE_CHAINS):
    start = index * len(core) // CORE_CHAINS
    end = (index + 1) * len(core) // CORE_CHAINS
    chains.append(("clk", index, order_stripe(core[start:end])))
chains.append(("pclk", CORE_CHAINS, order_stripe(domains["pclk"])))


# Find the net that reaches the chain from a scan input, past its port buffer
def scan_input_net(port):
    net = block.findBTerm(port).getNet()
    if net is None:
        net = odb.dbNet_create(block, port)
        block.findBTerm(port).connect(net)
    for term in net.getITerms():
        master = term.getInst().getMaster().getName()
        if term.isInputSignal() and master.startswith("BUF"):
            out = [t for t in term.getInst().getITerms() if t.isOutputSignal()][0]
            if out.getNet() is None:
                buffered = odb.dbNet_create(block, f"{port}_buffered")
                out.connect(buffered)
            return out.getNet()
    return net


# Find the input pin that drives a scan output, past its port buffer, and free it from its tie cell
def scan_output_pin(port):
    net = block.findBTerm(port).getNet()
    source = driver(net) if net is not None else None
    if source is None:
        return None, net
    inst = source.getInst()
    if inst.getMaster().getName().startswith("BUF"):
        pin = [term for term in inst.getITerms() if term.isInputSignal()][0]
        return pin, net
    return None, net


removed_ties = 0
added_buffers = 0
lengths = []
description = []
for clock, index, cells in chains:
    # Link each flop's output to the next flop's scan input
    previous = scan_input_net(f"scan_in[{index}]")
    for inst in cells:
        inst.findITerm("SI").connect(previous)
        output = inst.findITerm("QN").getNet()
        if output is None:
            output = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
            inst.findITerm("QN").connect(output)
        previous = output

    # Drive the scan output from the last flop
    port = f"scan_out[{index}]"
    pin, net = scan_output_pin(port)
    old = pin.getNet() if pin is not None else net
    tie = driver(old) if old is not None else None
    if pin is not None:
        pin.connect(previous)
    else:
        # Give the port a buffer of its own beside its pin, as every other output has
        term = block.findBTerm(port)
        if old is not None:
            term.disconnect()
        buffer = odb.dbInst_create(block, block.getDb().findMaster("BUFx2_ASAP7_75t_R"), f"{port.replace('[', '_').rstrip(']')}_buffer")
        box = term.getBBox()
        buffer.setLocation(box.xMin(), box.yMax() + round(1.0 * units))
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(previous)
        port_net = odb.dbNet_create(block, f"{port}_port")
        buffer.findITerm("Y").connect(port_net)
        term.connect(port_net)
        added_buffers += 1
    if tie is not None and tie.getInst().getMaster().getName().startswith("TIE"):
        tie_inst = tie.getInst()
        loads = [term for term in old.getITerms() if term.isInputSignal()] + list(old.getBTerms())
        if not loads:
            odb.dbInst_destroy(tie_inst)
            odb.dbNet_destroy(old)
            removed_ties += 1
    lengths.append(len(cells))
    description.append({"name": f"chain_{index}", "clock": clock, "scan_in": f"scan_in[{index}]",
                        "scan_out": port, "cells": [inst.getName() for inst in cells]})

# Drop the loops that held each flop on its own output before stitching
dropped = 0
for net in list(block.getNets()):
    if net.getName().endswith("_scan_qn") and len(list(net.getITerms())) == 0:
        odb.dbNet_destroy(net)
        dropped += 1

wire = 0.0
for chain in description:
    points = [location(block.findInst(name)) for name in chain["cells"]]
    wire += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
print(f"scan: {len(description)} chains, lengths {lengths}")
print(f"scan: {sum(lengths)} flops stitched, {removed_ties} tie cells removed, {added_buffers} port buffers added, {dropped} empty nets dropped")
print(f"scan: {wire:.0f} um of flop-to-flop distance, {wire / max(1, sum(lengths)):.2f} um a link")

counts = Counter(len(chain["cells"]) for chain in description)
if len(description) != 16 or 0 in counts:
    sys.exit("scan: expected 16 chains, none empty")

with open(chain_file, "w") as handle:
    json.dump({"chains": description}, handle, indent=1)
design.writeDb(result)
print(f"scan: wrote {result} and {chain_file}")
