# Stage databases of two builds

import argparse
import hashlib
import sys
from pathlib import Path

import odb

STAGES = ["2_floorplan.odb", "3_1_place_gp.odb", "3_place.odb", "3_5_scan.odb", "4_cts.odb", "5_1_grt_route.odb",
          "5_1_grt.odb", "5_2_route.odb", "5_4_vt.odb", "6_final.odb"]


# Digest the instances (name, master, place, orientation, status) and each net's pins and routed wire
def content_digest(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    hasher = hashlib.sha256()
    instances = 0
    for inst in block.getInsts():
        x, y = inst.getLocation()
        line = f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} {inst.getPlacementStatus()}"
        hasher.update(line.encode())
        instances += 1
    wired = 0
    for net in block.getNets():
        pins = sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())
        hasher.update(f"{net.getName()} {' '.join(pins)}".encode())
        wire = net.getWire()
        if wire is not None:
            wired += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    hasher.update(str(decoder.getPoint()).encode())
                elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    hasher.update(decoder.getLayer().getName().encode())
                elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                    via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                    hasher.update(via.getName().encode())
                hasher.update(str(opcode).encode())
                opcode = decoder.next()
    odb.dbDatabase.destroy(database)
    return hasher.hexdigest()[:16], instances, wired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="first build's design folder, such as build/txe")
    parser.add_argument("second", help="second build's design folder")
    parser.add_argument("--through", default="5_2_route.odb", help="last stage database that must be equal")
    args = parser.parse_args()
    stages = STAGES[:STAGES.index(args.through) + 1]
    failed = 0
    print(f"{'stage':<20} {'file sha256':<18} {'content':<18} {'instances':>10} {'routed nets':>12}  result")
    for stage in stages:
        files = [Path(args.first) / stage, Path(args.second) / stage]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            print(f"{stage:<20} missing {missing[0]}  FAIL")
            failed += 1
            continue
        file_digests = [hashlib.sha256(path.read_bytes()).hexdigest()[:16] for path in files]
        contents = [content_digest(path) for path in files]
        same = file_digests[0] == file_digests[1] and contents[0] == contents[1]
        for index in range(2):
            digest, instances, wired = contents[index]
            result = ("PASS" if same else "FAIL") if index == 1 else ""
            print(f"{stage if index == 0 else '':<20} {file_digests[index]:<18} {digest:<18} {instances:>10} "
                  f"{wired:>12}  {result}", flush=True)
        failed += not same
    print(f"compare_builds: {'FAIL' if failed else 'PASS'}, {len(stages) - failed} of {len(stages)} stages equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
