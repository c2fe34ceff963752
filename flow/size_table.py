#!/usr/bin/env python3
# Cells and flops by unit

import json
import re
import sys
from collections import Counter
from pathlib import Path

UNITS = [
    ("Scheduler", 10000, ["txe_sched", "txe_fetch"]),
    ("Header builder and aligner", 12000, ["txe_hdr", "txe_align"]),
    ("CRC", 11000, ["txe_crc"]),
    ("Credit and VL arbiter", 3000, ["txe_arb"]),
    ("SRAMs and port registers", 6000,
     ["txe_stage", "txe_vlq", "txe_sram_sp256x128", "txe_sram_tp128x64", "txe_sram_sp128x64", "txe_slice", "txe"]),
    ("APB and control", 6000, ["txe_apb", "txe_regs", "txe_sync", "txe_reset_sync", "txe_clock_gate"]),
]
KINDS = ["flops", "clock gates", "buffers", "inverters", "xor", "other"]
MACRO = re.compile(r"^fake")


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("BUF"):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith(("XOR", "XNOR")):
        return "xor"
    return "other"


def mix(cells):
    counts = Counter()
    for cell, number in cells.items():
        if not MACRO.match(cell):
            counts[kind(cell)] += number
    return counts


def row(name, counts, width=26):
    total = sum(counts[k] for k in KINDS)
    return f"{name:<{width}} {total:>7}" + "".join(f" {counts[k]:>9}" for k in KINDS)


def main():
    stat_path = Path(sys.argv[1])
    flat_path = Path(sys.argv[2]) if len(sys.argv) > 2 else None
    modules = json.loads(stat_path.read_text())["modules"]
    names = {name.lstrip("\\") for name in modules}

    # Count each module instance on its own, since every instance is its own module here
    by_module = {}
    instances = Counter()
    for name, module in modules.items():
        name = name.lstrip("\\")
        module_name = name.split("$", 1)[0]
        cells = {cell: number for cell, number in module["num_cells_by_type"].items() if cell not in names}
        by_module.setdefault(module_name, Counter()).update(mix(cells))
        instances[module_name] += 1

    unknown = set(by_module) - {member for _, _, members in UNITS for member in members}
    if unknown:
        print(f"size: modules in no unit: {sorted(unknown)}")
        return 1

    # Sum the modules into units
    unit_mix = {}
    total = Counter()
    for unit, _, members in UNITS:
        unit_mix[unit] = sum((by_module.get(member, Counter()) for member in members), Counter())
        total.update(unit_mix[unit])

    print(f"size: {stat_path}, every module instance kept apart")
    print(f"{'unit':<26} {'estimate':>8} {'cells':>7} {'flops':>7} {'ratio':>6}")
    for unit, estimate, _ in UNITS:
        cells = sum(unit_mix[unit][k] for k in KINDS)
        print(f"{unit:<26} {estimate:>8} {cells:>7} {unit_mix[unit]['flops']:>7} {cells / estimate:>6.2f}")
    cells = sum(total[k] for k in KINDS)
    print(f"{'total':<26} {sum(unit[1] for unit in UNITS):>8} {cells:>7} {total['flops']:>7}")

    header = f"{'':<26} {'cells':>7}" + "".join(f" {k:>9}" for k in KINDS)
    print("\ncell mix by module, instances summed")
    print(header)
    for _, _, members in UNITS:
        for member in members:
            if member in by_module:
                print(row(f"{member} ({instances[member]})", by_module[member]))

    print("\ncell mix by unit")
    print(header)
    for unit, counts in unit_mix.items():
        print(row(unit, counts))
    print(row("total", total))

    # Compare with the flat netlist of the flow
    if flat_path is None:
        return 0
    if not flat_path.is_file():
        print(f"size: no flat netlist {flat_path}, run make synth")
        return 1
    cell_line = re.compile(r"^\s+(\w+)\s+\S+\s+\($")
    flat = Counter()
    for line in flat_path.read_text().splitlines():
        found = cell_line.match(line)
        if found:
            flat[found.group(1)] += 1
    flat_mix = mix(flat)
    difference = Counter({k: total[k] - flat_mix[k] for k in KINDS})
    print(f"\ncompared with the flat netlist {flat_path}")
    print(header)
    print(row("kept apart", total))
    print(row("flat", flat_mix))
    print(f"{'difference':<26} {sum(difference.values()):>7}" + "".join(f" {difference[k]:>9}" for k in KINDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
