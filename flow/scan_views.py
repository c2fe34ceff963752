#!/usr/bin/env python3
# Scan chain description for test pattern generation

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_[RL]$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[RL]$")
SCAN_CELL = re.compile(r"^SDF[HL]x\d_ASAP7_75t_[RL]$")
CLOCKS = ("clk", "pclk")
SCAN_ENABLE = "scan_en"

# Shift timing: both clocks at 100 MHz, rising at 0 ns. Inputs change at 2 ns and outputs are strobed at 8 ns,
# which keeps both inside the 4 ns port budgets of the shift mode, counted from the clock arrival at the registers.
PERIOD_NS = 10
CLOCK_FALL_NS = 5
INPUT_NS = 2
STROBE_NS = 8


def plain(name):
    # Compare names without Verilog escapes and the database's escaped brackets
    return name.strip().lstrip("\\").replace("\\", "").strip()


def parse_arguments():
    parser = argparse.ArgumentParser(prog="scan_views")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--top", default="txe")
    return parser.parse_args()


class Netlist:
    def __init__(self, text, top):
        found = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise ValueError(f"no module {top}")
        body = found.group(1)
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(connections):
                net = plain(net)
                self.pins[name][pin] = net
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.aliases = defaultdict(list)
        self.assigned = {}
        for target, source in ASSIGN.findall(body):
            self.aliases[plain(source)].append(plain(target))
            self.assigned[plain(target)] = plain(source)

    def forward(self, net, inverted=0, seen=None):
        # Scan inputs and output ports reached through buffers, inverters and assignments, with their polarity
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        reached = []
        if self.ports.get(net) == "output":
            reached.append(("port", net, inverted))
        for target in self.aliases.get(net, []):
            reached += self.forward(target, inverted, seen)
        for inst, pin in self.loads.get(net, []):
            master = self.masters[inst]
            if pin == "SI" and SCAN_CELL.match(master):
                reached.append(("cell", inst, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pins[inst].get("Y")
                if output:
                    reached += self.forward(output, inverted ^ bool(INVERTER.match(master)), seen)
        return reached

    def backward(self, net, through_gates=False):
        # The port behind a net, through buffers and inverters (and clock gates for a clock), with the polarity
        inverted = 0
        for _ in range(200):
            if self.ports.get(net) == "input":
                return net, inverted
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.driver:
                return None, inverted
            inst, pin = self.driver[net]
            master = self.masters[inst]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pins[inst]["A"]
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pins[inst]["CLK"]
            else:
                return None, inverted
        return None, inverted


def trace(netlist, chain, scan_outputs):
    # Follow the chain from its scan input through every cell to its scan output, as the netlist wires it.
    # A cell may drive functional ports as well, since port registers are on the chains.
    problems = []
    links = []
    reached = netlist.forward(chain["scan_in"])
    expected = [plain(name) for name in chain["cells"]]
    for position, cell in enumerate(expected + [None]):
        cells = [item for item in reached if item[0] == "cell"]
        ports = [item for item in reached if item[0] == "port" and item[1] in scan_outputs]
        source = chain["scan_in"] if position == 0 else expected[position - 1]
        if cell is None:
            if len(ports) != 1 or ports[0][1] != chain["scan_out"] or cells:
                problems.append(f"{chain['name']}: the last cell {source} reaches "
                                f"{[item[1] for item in cells + ports][:3]}, not {chain['scan_out']} alone")
                return links, problems
            links.append(ports[0][2])
            break
        if len(cells) != 1 or cells[0][1] != cell or ports:
            problems.append(f"{chain['name']}: {source} reaches {[item[1] for item in cells + ports][:3]}, "
                            f"not {cell} alone")
            return links, problems
        links.append(cells[0][2])
        enable, enable_inverted = netlist.backward(netlist.pins[cell].get("SE", ""))
        if enable != SCAN_ENABLE or enable_inverted:
            problems.append(f"{chain['name']}: {cell} has its scan enable from {enable or 'no port'}"
                            f"{' inverted' if enable_inverted else ''}")
        clock, clock_inverted = netlist.backward(netlist.pins[cell].get("CLK", ""), through_gates=True)
        if clock != chain["clock"] or clock_inverted:
            problems.append(f"{chain['name']}: {cell} is clocked from {clock or 'no port'}"
                            f"{' inverted' if clock_inverted else ''}, not {chain['clock']}")
        # The scan flops of this kit store the scan input and drive only QN, so each hop inverts once more
        output = netlist.pins[cell].get("QN") or netlist.pins[cell].get("Q")
        reached = netlist.forward(output, 1 if "QN" in netlist.pins[cell] else 0) if output else []
    return links, problems


def quoted(name):
    return '"' + name.replace('"', "") + '"'


def stil(netlist, chains, source):
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    outputs = [name for name, direction in netlist.ports.items() if direction == "output"]
    data_inputs = [name for name in inputs if name not in CLOCKS]

    def group(names):
        return "'" + " + ".join(quoted(name) for name in names) + "'"

    lines = ["STIL 1.0;", "", "Header {", '  Title "txe scan chains";', f'  Source "{source}";', "}", "", "Signals {"]
    lines += [f"  {quoted(name)} In;" for name in inputs]
    lines += [f"  {quoted(name)} Out;" for name in outputs]
    lines += ["}", "", "SignalGroups {",
              f'  "_pi" = {group(data_inputs)};',
              f'  "_clocks" = {group(CLOCKS)};',
              f'  "_po" = {group(outputs)};',
              f'  "_si" = {group([chain["scan_in"] for chain in chains])} {{ ScanIn; }}',
              f'  "_so" = {group([chain["scan_out"] for chain in chains])} {{ ScanOut; }}',
              "}", "",
              "Timing {", '  WaveformTable "_shift_" {', f"    Period '{PERIOD_NS}ns';", "    Waveforms {",
              f"      \"_pi\" {{ 0 {{ '{INPUT_NS}ns' D; }} 1 {{ '{INPUT_NS}ns' U; }} N {{ '{INPUT_NS}ns' N; }} }}",
              f"      \"_clocks\" {{ 0 {{ '0ns' D; }} P {{ '0ns' U; '{CLOCK_FALL_NS}ns' D; }} }}",
              f"      \"_po\" {{ X {{ '0ns' X; }} L {{ '0ns' X; '{STROBE_NS}ns' L; }} "
              f"H {{ '0ns' X; '{STROBE_NS}ns' H; }} T {{ '0ns' X; '{STROBE_NS}ns' T; }} }}",
              "    }", "  }", "}", "", "ScanStructures {"]
    for chain in chains:
        lines += [f"  ScanChain {quoted(chain['name'])} {{",
                  f"    ScanLength {len(chain['cells'])};",
                  f"    ScanIn {quoted(chain['scan_in'])};",
                  f"    ScanOut {quoted(chain['scan_out'])};",
                  f"    ScanInversion {chain['inversion']};",
                  f"    ScanMasterClock {quoted(chain['clock'])};",
                  "    ScanCells"]
        for cell, inverted in zip(chain["cells"], chain["links"]):
            lines.append(f"      {'! ' if inverted else ''}{quoted(plain(cell))}")
        lines[-1] += ";"
        lines.append("  }")
    chain_count = len(chains)
    lines += ["}", "", "Procedures {", '  "load_unload" {', '    W "_shift_";',
              f'    V {{ "_clocks" = 00; "{SCAN_ENABLE}" = 1; }}',
              f'    Shift {{ V {{ "_si" = \\r{chain_count} #; "_so" = \\r{chain_count} #; "_clocks" = PP; }} }}',
              "  }", "}", "", "MacroDefs {", '  "test_setup" {', '    W "_shift_";',
              f'    V {{ "_clocks" = 00; "{SCAN_ENABLE}" = 0; "rst_n" = 1; "presetn" = 1; }}', "  }", "}"]
    return "\n".join(lines) + "\n"


def table(chains):
    lines = [f"Scan chains of txe, scan_en active high, shifted at {1000 // PERIOD_NS} MHz on the rising edge",
             "Inverted: the link into the cell inverts the data (each cell drives the next from QN)", "",
             f"{'chain':9} {'clock':5} {'scan_in':12} {'scan_out':13} {'length':>6} {'inversion':>9}"]
    for chain in chains:
        lines.append(f"{chain['name']:9} {chain['clock']:5} {chain['scan_in']:12} {chain['scan_out']:13} "
                     f"{len(chain['cells']):6d} {chain['inversion']:9d}")
    for chain in chains:
        lines += ["", f"{chain['name']}: {chain['scan_in']} to {chain['scan_out']} on {chain['clock']}",
                  f"{'position':>8} {'inverted':8} cell"]
        for position, (cell, inverted) in enumerate(zip(chain["cells"], chain["links"])):
            lines.append(f"{position:8d} {'yes' if inverted else 'no':8} {plain(cell)}")
    return "\n".join(lines) + "\n"


def main():
    args = parse_arguments()
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"scan_views: missing input {path}")
            return 1
    try:
        netlist = Netlist(Path(args.netlist).read_text(), args.top)
        chains = json.loads(Path(args.chains).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_views: cannot read the inputs: {error}")
        return 1
    print(f"scan_views: {len(netlist.masters)} instances in {args.netlist}, {len(chains)} chains in {args.chains}")

    problems = []
    on_chains = set()
    scan_outputs = {chain["scan_out"] for chain in chains}
    for chain in chains:
        links, found = trace(netlist, chain, scan_outputs)
        problems += found
        chain["links"] = links[:-1]
        chain["inversion"] = sum(links) % 2
        on_chains.update(plain(cell) for cell in chain["cells"])
        if not found:
            print(f"scan_views: {chain['name']} {chain['clock']} {chain['scan_in']} to {chain['scan_out']}, "
                  f"{len(chain['cells'])} cells, {sum(chain['links'])} inverting links, inversion {chain['inversion']}")
    missing = sorted(name for name, master in netlist.masters.items()
                     if SCAN_CELL.match(master) and name not in on_chains)
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain: {', '.join(missing[:3])}")
    if problems:
        for problem in problems[:10]:
            print(f"scan_views: {problem}")
        print(f"scan_views: FAIL, {len(problems)} problems between the chains and the netlist")
        return 1

    Path(args.stil).write_text(stil(netlist, chains, Path(args.netlist).name))
    Path(args.table).write_text(table(chains))
    print(f"scan_views: every chain traced through the netlist, {sum(len(chain['cells']) for chain in chains)} cells")
    print(f"scan_views: wrote {args.stil} and {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
