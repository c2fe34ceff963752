#!/usr/bin/env python3
"""Write the model cases that the testbench carries as typed CRC values."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import txe_model  # noqa: E402

CASES = {
    "port_lid": 0x1234,
    "sgid": [0xFE800000, 0x00000000, 0x0002C903, 0x00A1B2C3],
    "qps": [
        {"qp": 3,
         "context": {"unreliable": 0, "migrated": 0, "mtu_code": 1, "dest_qp": 0x5AC303,
                     "pkey": 0x8001, "psn": 0x000100},
         "vector": {"dlid": 0x0042, "service_level": 5, "vl": 1, "grh": 0}},
        {"qp": 9,
         "context": {"unreliable": 1, "migrated": 1, "mtu_code": 3, "dest_qp": 0x53C309,
                     "pkey": 0x7FFF, "psn": 0xFFFFFF},
         "vector": {"dlid": 0xBEEF, "service_level": 9, "vl": 3, "grh": 1, "traffic_class": 0xA5,
                    "flow_label": 0x12345, "hop_limit": 0x40,
                    "dgid": 0xFE80000000000000000000000000ABCD}},
        {"qp": 17,
         "context": {"unreliable": 0, "migrated": 0, "mtu_code": 5, "dest_qp": 0x4BC311,
                     "pkey": 0xFFFF, "psn": 0x000777},
         "vector": {"dlid": 0x0007, "service_level": 0, "vl": 0, "grh": 1, "traffic_class": 0x00,
                    "flow_label": 0x00001, "hop_limit": 0xFF,
                    "dgid": 0x0011223344556677_8899AABBCCDDEEFF}},
    ],
    "gather": [
        {"index": 40, "address": 0x0001030000000011, "length": 100},
        {"index": 41, "address": 0x0001030000001000, "length": 0},
        {"index": 42, "address": 0x0001030000002003, "length": 500},
        {"index": 1023, "address": 0x0001090000000040, "length": 700},
        {"index": 0, "address": 0x0001090000010005, "length": 800},
        {"index": 50, "address": 0x0001110000000000, "length": 10},
    ],
    "sends": [
        {"qp": 3, "length": 600, "first_entry": 40, "entry_count": 3, "solicited": 0},
        {"qp": 9, "length": 1500, "first_entry": 1023, "entry_count": 2, "solicited": 1},
        {"qp": 17, "length": 0, "first_entry": 50, "entry_count": 0, "solicited": 1},
        {"qp": 17, "length": 30, "first_entry": 50, "entry_count": 1, "solicited": 0},
    ],
}


def main():
    engine = txe_model.run_case(CASES)
    case = dict(CASES)
    case["generated_by"] = "tests/cases/make_cases.py with model/txe_model.py; do not edit"
    case["host_memory"] = "txe_model.memory_byte(address)"
    case["expected_packets"] = [
        {"qp": p["qp"], "psn": p["psn"], "vl": p["vl"], "opcode": p["opcode"],
         "length": len(p["bytes"]), "icrc": f"{p['icrc']:08x}", "vcrc": f"{p['vcrc']:04x}",
         "reads": [[f"{address:016x}", length] for address, length in p["reads"]],
         "bytes": p["bytes"].hex()}
        for p in engine.packets
    ]
    case["expected_errors"] = [{"code": code, "qp": qp} for code, qp in engine.errors]
    path = os.path.join(os.path.dirname(__file__), "model_cases.json")
    with open(path, "w") as handle:
        json.dump(case, handle, indent=1)
        handle.write("\n")
    print(f"wrote {path}")
    for p in engine.packets:
        print(f"qp {p['qp']:3} psn {p['psn']:06x} bytes {len(p['bytes']):5} "
              f"icrc {p['icrc']:08x} vcrc {p['vcrc']:04x}")
    for code, qp in engine.errors:
        print(f"error {code} qp {qp}")


if __name__ == "__main__":
    main()
