#!/usr/bin/env python3
"""Nets whose first-metal wires or first vias lie where the ECO put a new, moved or resized cell.

The released routing saw a filler in each free site, so a held wire may cross a site that the ECO fills with
a cell, whose pins and obstructions are on M1. Such a wire shorts the cell's pins (runs/20_eco1.rst). This
reads the NETS section of a DEF written in the ECO session, and prints each net with an M1 segment or a VIA12
whose box, grown by the spacing, meets one of the cells' boxes.

    eco1_conflicts.py DESIGN.def BOXES.json OUT.txt

BOXES.json is a list of [x1, y1, x2, y2] or [x1, y1, x2, y2, m2] in database units; with m2 = 1 an M2 wire
or a VIA23 over the box counts too, for a cell with M2 in its pins or obstructions (a flop). OUT.txt gets one net name a line. The script
fails on a DEF without a NETS section or with a route statement that it cannot read.
"""
import json
import re
import sys

# ASAP7: M1 wires are 18 nm wide with 18 nm spacing; a VIA12's M1 enclosure reaches 27 nm from its centre
HALF_WIDTH = 9
SPACING = 18
VIA_REACH = 27
BIN = 2000


def boxes_index(boxes):
    index = {}
    for box in boxes:
        box = box[:4]
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                index.setdefault((bx, by), []).append(box)
    return index


def meets(index, x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for box in index.get((bx, by), ()):
                if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                    return True
    return False


def route_shapes(tokens, name):
    """Yield each shape of one net's routing tokens: ("wire", layer, (x1, y1, x2, y2), (ext1, ext2)) for a
    segment between two points, ("via", via, (x, y)) and ("rect", layer, (x1, y1, x2, y2)) for a patch."""
    i = 0
    layer = None
    point = None
    ext = None
    n = len(tokens)
    while i < n:
        tok = tokens[i]
        if tok in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[i + 1]
            point = None
            i += 2
            continue
        if tok == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"eco1_conflicts: cannot read a point of net {name}: {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            this_ext = int(values[2]) if len(values) == 3 else None
            if point is not None:
                yield ("wire", layer, (point[0], point[1], x, y), (ext, this_ext))
            point = (x, y)
            ext = this_ext
            i = close + 1
            continue
        if tok == "RECT":
            values = [int(v) for v in tokens[i + 2:i + 6]]
            if point is None:
                raise SystemExit(f"eco1_conflicts: patch without a point in net {name}")
            yield ("rect", layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                   point[1] + values[3]))
            i += 7
            continue
        if tok in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "VIRTUAL"):
            i += 2
            continue
        if tok in ("TAPER",):
            i += 1
            continue
        if re.match(r"^VIA", tok) or tok.startswith("via"):
            if point is None:
                raise SystemExit(f"eco1_conflicts: via {tok} without a point in net {name}")
            yield ("via", tok, point)
            i += 1
            continue
        raise SystemExit(f"eco1_conflicts: cannot read '{tok}' in the routing of net {name}")


def route_conflicts(tokens, index, name, index_m2=None):
    """True if an M1 shape or a VIA12 of one net's routing meets a box, or an M2 wire meets an M2 box."""
    grow = HALF_WIDTH + SPACING
    for shape in route_shapes(tokens, name):
        if shape[0] == "wire" and shape[1] == "M2" and index_m2:
            x1, x2 = sorted((shape[2][0], shape[2][2]))
            y1, y2 = sorted((shape[2][1], shape[2][3]))
            if meets(index_m2, x1 - HALF_WIDTH, y1 - HALF_WIDTH, x2 + HALF_WIDTH, y2 + HALF_WIDTH):
                return True
        if shape[0] == "wire" and shape[1] == "M1":
            x1, x2 = sorted((shape[2][0], shape[2][2]))
            y1, y2 = sorted((shape[2][1], shape[2][3]))
            if meets(index, x1 - grow, y1 - grow, x2 + grow, y2 + grow):
                return True
        elif shape[0] == "rect" and shape[1] == "M1":
            x1, y1, x2, y2 = shape[2]
            if meets(index, x1 - SPACING, y1 - SPACING, x2 + SPACING, y2 + SPACING):
                return True
        elif shape[0] == "via" and shape[1].startswith("VIA12"):
            x, y = shape[2]
            reach = VIA_REACH + SPACING
            if meets(index, x - reach, y - reach, x + reach, y + reach):
                return True
        elif shape[0] == "via" and shape[1].startswith("VIA23") and index_m2:
            x, y = shape[2]
            reach = VIA_REACH + SPACING
            if meets(index_m2, x - reach, y - reach, x + reach, y + reach):
                return True
    return False


def def_routes(def_path):
    """Yield (name, routing tokens) for each net of a DEF's NETS section; fail if it has none."""
    nets_seen = 0
    in_nets = False
    statement = []
    with open(def_path) as file:
        for line in file:
            stripped = line.strip()
            if not in_nets:
                if re.match(r"^NETS \d+ ;", stripped):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                tokens = text.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens or tokens[0] != "-":
                    raise SystemExit(f"eco1_conflicts: cannot read the statement '{text[:80]}'")
                name = tokens[1]
                nets_seen += 1
                # Routing starts at the first + ROUTED; other properties are skipped
                routes = []
                j = 2
                kinds = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                while j < len(tokens):
                    if tokens[j] == "+" and j + 1 < len(tokens) and tokens[j + 1] in kinds:
                        k = j + 1
                        while k < len(tokens) and not (tokens[k] == "+" and k + 1 < len(tokens)
                                                       and tokens[k + 1] not in kinds):
                            if tokens[k] == ";":
                                break
                            if tokens[k] != "+":
                                routes.append(tokens[k])
                            k += 1
                        j = k
                    else:
                        j += 1
                yield name, routes
    if nets_seen == 0:
        raise SystemExit(f"eco1_conflicts: no NETS section with nets in {def_path}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, boxes_path, out_path = sys.argv[1:]
    with open(boxes_path) as file:
        boxes = json.load(file)
    index = boxes_index(boxes)
    index_m2 = boxes_index([box for box in boxes if len(box) > 4 and box[4]])
    found = []
    nets_seen = 0
    for name, routes in def_routes(def_path):
        nets_seen += 1
        if routes and route_conflicts(routes, index, name, index_m2):
            found.append(name)
    with open(out_path, "w") as file:
        for name in found:
            file.write(name + "\n")
    print(f"eco1_conflicts: {nets_seen} nets read, {len(found)} with M1 or VIA12 shapes on {len(boxes)} cell boxes")


if __name__ == "__main__":
    main()
