#!/usr/bin/env python3
# Layout figures and port register skew

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

ALLOWED_MACROS = {"fakeram_256x128", "fakeregfile_128x64", "fakeram7_128x64"}
TARGET_ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
SKEW_FRACTION = 0.05
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_[RL]$")

# Clocks whose port net still fans out this widely have no tree yet
TREE_FANOUT = 64


def parse_arguments():
    parser = argparse.ArgumentParser(prog="check_layout.py")
    parser.add_argument("odb")
    parser.add_argument("--out", required=True, help="figures file (JSON)")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--dont-use", default="build/tech/dont_use.txt")
    parser.add_argument("--sdc", default="flow/txe.sdc")
    parser.add_argument("--spef", help="parasitics instead of the placement estimate")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-tree", choices=["auto", "yes", "no"], default="auto",
                        help="measure skew: auto when the clock net is buffered, yes to require a tree")
    parser.add_argument("--allow", action="append", default=[], metavar="PATTERN",
                        help="a master pattern that the flow frees from the don't-use list on purpose")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def log(message):
    print(f"check_layout: {message}", flush=True)


def rerun_in_openroad(args):
    # odb is only importable inside openroad, so run this script again there
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(args.threads), __file__] + sys.argv[1:]
    try:
        result = subprocess.run(command)
    except OSError as error:
        log(f"cannot start openroad: {error}")
        log("FAIL")
        return 1
    if result.returncode not in (0, 1):
        log(f"openroad exited with {result.returncode}")
        log("FAIL")
        return 1
    return result.returncode


def tcl(design, command):
    return design.evalTclString(command)


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(line)
    if not patterns:
        raise ValueError(f"{path} holds no patterns")
    return patterns


def tech_list(design, name):
    return tcl(design, f"if {{[info exists {name}]}} {{set {name}}}").split()


def plain_name(inst):
    # odb escapes bus brackets in flattened names, and STA reports them bare
    return inst.getName().replace("\\", "")


def is_pass_through(inst):
    master = inst.getMaster()
    return PASS_THROUGH.match(master.getName()) is not None


def single_output(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def input_registers(net, seen):
    # Walk through buffers and inverters to the flops whose D the port drives
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        if master.isSequential() and term.getMTerm().getName() == "D":
            found.append(inst)
        elif is_pass_through(inst):
            output = single_output(inst)
            if output is not None:
                found.extend(input_registers(output.getNet(), seen))
    return found


def output_register(net):
    # Walk back through buffers and inverters to the flop that drives the port
    for _ in range(100):
        if net is None:
            return None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential() and drivers[0].getMTerm().getName() in ("Q", "QN"):
            return inst
        if not is_pass_through(inst):
            return None
        source = single_input(inst)
        net = source.getNet() if source is not None else None
    return None


def main():
    args = parse_arguments()
    try:
        import odb
        from openroad import Design, Tech
    except ImportError:
        return rerun_in_openroad(args)

    started = time.time()
    figures = {"odb": args.odb}
    failures = []

    def check(name, ok, detail):
        log(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    for path in [args.odb, args.tech, args.dont_use, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            log(f"missing input {path}")
            log("FAIL")
            return 1

    # Load the technology and the database
    tech = Tech()
    design = Design(tech)
    log(f"reading {args.odb}")
    try:
        tcl(design, f"source {args.tech}")
        tcl(design, f"read_db {args.odb}")
    except Exception as error:
        log(f"cannot read {args.odb}: {error}")
        log("FAIL")
        return 1
    block = design.getBlock()
    if block is None or block.getInsts() is None or len(block.getInsts()) == 0:
        log(f"{args.odb} holds no placed block")
        log("FAIL")
        return 1
    dbu = block.getDbUnitsPerMicron()

    # Cell set
    dont_use = read_patterns(args.dont_use)
    physical = set(tech_list(design, "::fill_cells") + tech_list(design, "::tap_cell")
                   + tech_list(design, "::tie_high") + tech_list(design, "::tie_low"))
    masters = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        masters[name] = masters.get(name, 0) + 1
    slvt = {name: count for name, count in masters.items() if name.endswith("_ASAP7_75t_SL")}
    banned = {}
    allowed = {}
    macros = {}
    for name, count in masters.items():
        master = block.getDb().findMaster(name)
        if master.isBlock():
            macros[name] = count
            if name not in ALLOWED_MACROS:
                banned[name] = count
        elif name not in physical and any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow) and name not in slvt:
                allowed[name] = count
            else:
                banned[name] = count
        elif not re.search(r"_ASAP7_75t_[RL]$", name) and name not in physical:
            banned[name] = count
    figures["instances"] = sum(masters.values())
    figures["slvt_instances"] = sum(slvt.values())
    figures["macros"] = macros
    figures["cells_outside_set"] = banned
    figures["dont_use_allowed"] = allowed
    check("cell set", not banned and not slvt,
          f"{figures['instances']} instances of {len(masters)} masters, {figures['slvt_instances']} SLVT, "
          f"macros {macros}" + (f", not allowed {dict(sorted(banned.items())[:8])}" if banned else "")
          + (f", freed from the don't-use list {allowed}" if allowed else ""))

    # Utilization: standard cells over the core less the macros
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    macro_area = 0.0
    cell_area = 0.0
    physical_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macro_area += area
        elif PHYSICAL.match(master.getName()):
            physical_area += area
        else:
            cell_area += area
    utilization = 100 * cell_area / (core_area - macro_area) if core_area > macro_area else float("inf")
    with_macros = 100 * (cell_area + macro_area) / core_area if core_area else float("inf")
    figures.update(utilization_with_macros_pct=round(with_macros, 2), core_area_um2=round(core_area, 2),
                   macro_area_um2=round(macro_area, 2),
                   cell_area_um2=round(cell_area, 2), physical_cell_area_um2=round(physical_area, 2),
                   utilization_pct=round(utilization, 2))
    check("utilization", 0 < utilization < 100,
          f"{utilization:.2f}% ({cell_area:.1f} um2 of cells in {core_area - macro_area:.1f} um2 of core "
          f"outside {macro_area:.1f} um2 of macros, {with_macros:.2f}% with the macros; "
          f"taps, fill and decaps {physical_area:.1f} um2 left out)")

    # Outline: 2:1, long axis west to east
    die_aspect = die.dx() / die.dy() if die.dy() else 0.0
    core_aspect = core.dx() / core.dy() if core.dy() else 0.0
    figures["die_um"] = [round(die.xMin() / dbu, 3), round(die.yMin() / dbu, 3),
                         round(die.xMax() / dbu, 3), round(die.yMax() / dbu, 3)]
    figures["core_um"] = [round(core.xMin() / dbu, 3), round(core.yMin() / dbu, 3),
                          round(core.xMax() / dbu, 3), round(core.yMax() / dbu, 3)]
    figures["die_aspect"] = round(die_aspect, 4)
    figures["core_aspect"] = round(core_aspect, 4)
    check("outline", abs(die_aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE * TARGET_ASPECT and die.dx() > die.dy(),
          f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {die_aspect:.4f}; "
          f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, aspect {core_aspect:.4f}")

    # Port registers on the clock
    clock_port = block.findBTerm(args.clock)
    clock_net = clock_port.getNet() if clock_port else None
    if clock_net is None:
        check("clock", False, f"no port {args.clock}")
    registers = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND", "CLOCK") or term.getName() == args.clock:
            continue
        # Leave out the scan outputs, whose drivers are the chain ends that stitching picks inside the core
        if term.getName().startswith("scan_"):
            continue
        if term.getIoType() == "INPUT":
            for inst in input_registers(term.getNet(), set()):
                registers.setdefault(plain_name(inst), set()).add(term.getName())
        elif term.getIoType() == "OUTPUT":
            inst = output_register(term.getNet())
            if inst is not None:
                registers.setdefault(plain_name(inst), set()).add(term.getName())

    figures["port_registers_found"] = len(registers)
    unregistered = {}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND") or name.startswith("scan_") \
                or any(name in ports for ports in registers.values()):
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        unregistered[bus] = unregistered.get(bus, 0) + 1
    figures["ports_without_register"] = unregistered
    log(f"{len(registers)} port registers found by connectivity")
    built = clock_net is not None and len(clock_net.getITerms()) <= TREE_FANOUT
    measure = args.clock_tree == "yes" or (args.clock_tree == "auto" and built)
    figures["clock_tree"] = built
    if args.clock_tree == "yes" and not built:
        check("clock tree", False, f"the {args.clock} port net still drives {len(clock_net.getITerms())} pins")
    if not measure:
        log(f"skew: not measured, the {args.clock} port net drives {len(clock_net.getITerms()) if clock_net else 0} "
            "pins directly, so there is no clock tree yet")
        figures["port_registers"] = None
    else:
        # Timing at the slow corner with propagated clocks
        log("loading the slow corner for timing")
        try:
            tcl(design, "define_corners slow")
            tcl(design, "foreach lib [concat $libs(slow) $macro_libs] { read_liberty -corner slow $lib }")
            tcl(design, "set ::clock_tree_built 1")
            tcl(design, f"read_sdc {args.sdc}")
            tcl(design, "set_propagated_clock [all_clocks]")
            if args.spef:
                tcl(design, f"read_spef {args.spef}")
            else:
                tcl(design, "source $rc_script")
                tcl(design, "estimate_parasitics -placement")
            period = float(tcl(design, f"get_property [get_clocks {args.clock}] period"))
            listing = tcl(design, f"""
                set found {{}}
                foreach pin [all_registers -clock {args.clock} -edge_triggered -clock_pins] {{
                  lappend found "[get_full_name $pin] [get_property $pin arrival_max_rise]"
                }}
                join $found \\n""")
        except Exception as error:
            log(f"timing set-up failed: {str(error)[:300]}")
            log("FAIL")
            return 1
        clock_arrival = {}
        for line in listing.splitlines():
            pin, value = line.rsplit(" ", 1)
            clock_arrival[pin.rsplit("/", 1)[0]] = value
        arrivals = {}
        for name in sorted(registers):
            if name not in clock_arrival:
                continue
            try:
                arrivals[name] = float(clock_arrival[name])
            except ValueError:
                check("clock pins", False, f"{name} has no clock arrival ({clock_arrival[name]!r})")
        if not arrivals:
            check("skew", False, f"no port registers found on {args.clock}")
        else:
            mean = sum(arrivals.values()) / len(arrivals)
            limit = SKEW_FRACTION * period
            worst = max(arrivals, key=lambda name: abs(arrivals[name] - mean))
            outside = {name: value for name, value in arrivals.items() if abs(value - mean) > limit}
            figures["clock_period_ps"] = period
            figures["port_registers"] = len(arrivals)
            figures["insertion_delay_ps"] = {"min": round(min(arrivals.values()), 2),
                                             "mean": round(mean, 2), "max": round(max(arrivals.values()), 2)}
            figures["port_register_skew_ps"] = round(max(arrivals.values()) - min(arrivals.values()), 2)
            figures["worst_from_mean_ps"] = round(arrivals[worst] - mean, 2)
            figures["limit_from_mean_ps"] = round(limit, 2)
            figures["outside_limit"] = len(outside)
            figures["arrivals_ps"] = {name: {"arrival": round(value, 2), "from_mean": round(value - mean, 2),
                                             "ports": sorted(registers[name])[:4]}
                                      for name, value in sorted(arrivals.items())}
            log(f"{len(arrivals)} port registers on {args.clock}, insertion delay min {min(arrivals.values()):.1f}, "
                f"mean {mean:.1f}, max {max(arrivals.values()):.1f} ps")
            for name in sorted(arrivals, key=lambda name: -abs(arrivals[name] - mean))[:5]:
                log(f"  {name} ({', '.join(sorted(registers[name])[:2])}) arrival {arrivals[name]:.1f} ps, "
                    f"{arrivals[name] - mean:+.1f} ps from the mean")
            check("skew", not outside,
                  f"worst {worst} {arrivals[worst] - mean:+.1f} ps from the mean, limit +-{limit:.1f} ps "
                  f"(5% of {period:.0f} ps), {len(outside)} outside")

    # Figures
    figures["failed"] = failures
    figures["seconds"] = round(time.time() - started, 1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")
    log(f"wrote {args.out}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
