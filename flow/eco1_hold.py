#!/usr/bin/env python3
"""Shapes of the held nets near the ECO's nets, as commands for flow/eco1.tcl to make them special wires.

The detailed router reads only the special wires of a special net, not its ordinary wires, so a net that is
held as special during the ECO's routing is no obstacle to it unless its shapes are special wires as well
(runs/20_eco1.rst). This reads the NETS section of a DEF written in the ECO session and writes, for each net
not named in SKIP.txt, every shape that meets one of the windows (the touched nets' guides, grown), as Tcl:

    hold_net NAME
    hold_wire LAYER X1 Y1 X2 Y2 EXT1 EXT2     (EXT is - for the layer's default, half the width)
    hold_via VIA X Y
    hold_rect LAYER X1 Y1 X2 Y2

    eco1_hold.py DESIGN.def WINDOWS.json SKIP.txt OUT.tcl
"""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_conflicts import boxes_index, def_routes, meets, route_shapes  # noqa: E402

# Reach of a shape beyond its centre line or via point, for the window test (M1 to M7 of ASAP7)
REACH = 100


def tcl_word(name):
    return "{" + name + "}"


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, windows_path, skip_path, out_path = sys.argv[1:]
    with open(windows_path) as file:
        windows = json.load(file)
    if not windows:
        raise SystemExit("eco1_hold: no windows")
    with open(skip_path) as file:
        skip = set(line.strip() for line in file if line.strip())
    index = boxes_index(windows)
    nets = 0
    shapes = 0
    with open(out_path, "w") as out:
        for name, routes in def_routes(def_path):
            if name in skip or not routes:
                continue
            lines = []
            for shape in route_shapes(routes, name):
                if shape[0] == "via":
                    x, y = shape[2]
                    if meets(index, x - REACH, y - REACH, x + REACH, y + REACH):
                        lines.append(f"hold_via {shape[1]} {x} {y}")
                    continue
                x1, y1, x2, y2 = shape[2]
                lo_x, hi_x = sorted((x1, x2))
                lo_y, hi_y = sorted((y1, y2))
                if not meets(index, lo_x - REACH, lo_y - REACH, hi_x + REACH, hi_y + REACH):
                    continue
                if shape[0] == "wire":
                    ext = ["-" if e is None else str(e) for e in shape[3]]
                    lines.append(f"hold_wire {shape[1]} {x1} {y1} {x2} {y2} {ext[0]} {ext[1]}")
                else:
                    lines.append(f"hold_rect {shape[1]} {x1} {y1} {x2} {y2}")
            if lines:
                nets += 1
                shapes += len(lines)
                out.write(f"hold_net {tcl_word(name)}\n")
                out.write("\n".join(lines) + "\n")
    print(f"eco1_hold: {shapes} shapes of {nets} held nets in {len(windows)} windows")


if __name__ == "__main__":
    main()
