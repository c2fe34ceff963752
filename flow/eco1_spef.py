#!/usr/bin/env python3
"""Copy a SPEF without the nets that the netlist edit rewired.

The released parasitics of a rewired net miss its new pins and keep its old ones, so the ECO stage estimates
those nets from placement instead (flow/eco1.tcl). Reads the names from netlist_changes.json (nets_changed)
and fails if one of them is not in the SPEF's name map.

    eco1_spef.py RELEASED.spef netlist_changes.json OUT.spef
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    spef, changes_path, out_path = sys.argv[1:]
    with open(changes_path) as file:
        names = set(json.load(file)["nets_changed"])
    ids = {}
    dropped = 0
    with open(spef) as src, open(out_path, "w") as out:
        in_map = False
        skipping = False
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                index, name = line.split(None, 1)
                name = name.strip()
                if name in names:
                    ids[index] = name
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                if line.split()[1] in ids:
                    skipping = True
                    dropped += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = names - set(ids.values())
    if missing:
        raise SystemExit(f"eco1_spef: {len(missing)} rewired nets not in {spef}: {sorted(missing)[:5]}")
    if dropped != len(names):
        raise SystemExit(f"eco1_spef: {dropped} parasitic nets dropped for {len(names)} rewired nets")
    print(f"eco1_spef: dropped the parasitics of {dropped} rewired nets")


if __name__ == "__main__":
    main()
