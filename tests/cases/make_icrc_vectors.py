#!/usr/bin/env python3
"""Build ICRC and VCRC vectors by hand from the IBA packet formats."""

import os
import zlib

PORT_LID = 0x9C41
SGID = 0xFE80_0000_0000_0000_0002_C903_00AB_CDEF
DGID_A = 0xFE80_0000_0000_0000_0011_2233_4455_6677
DGID_B = 0x2001_0DB8_0000_0000_8899_AABB_CCDD_EEFF

# One message for each QP: context, address vector, gather entries, length, solicited event
CASES = [
    dict(qp=31, uc=0, migrated=1, mtu=3, dest_qp=0xABCD1F, pkey=0x8123, psn=0x123456,
         dlid=0xC001, sl=7, vl=2, grh=1, tclass=0x5A, flow=0xABCDE, hop=0x3F, dgid=DGID_A,
         gather=[(600, 0x0000_2000_0000_0101, 1)], length=1, se=1),
    dict(qp=32, uc=0, migrated=1, mtu=3, dest_qp=0xABCD20, pkey=0x8123, psn=0x123456,
         dlid=0x0102, sl=3, vl=5, grh=1, tclass=0xC3, flow=0x00001, hop=0x01, dgid=DGID_A,
         gather=[(601, 0x0000_2000_0000_0101, 1)], length=1, se=1),
    dict(qp=33, uc=1, migrated=0, mtu=1, dest_qp=0x000021, pkey=0xFFFF, psn=0xFFFFFF,
         dlid=0x0033, sl=1, vl=0, grh=0, tclass=0, flow=0, hop=0, dgid=0,
         gather=[], length=0, se=0),
    dict(qp=34, uc=0, migrated=0, mtu=2, dest_qp=0x123422, pkey=0x0001, psn=0x000010,
         dlid=0xFFFF, sl=15, vl=7, grh=0, tclass=0, flow=0, hop=0, dgid=0,
         gather=[(602, 0x0000_3400_0000_0007, 62)], length=62, se=1),
    dict(qp=35, uc=0, migrated=0, mtu=5, dest_qp=0xFEDC23, pkey=0x7FFF, psn=0x800000,
         dlid=0x7FFF, sl=0, vl=15, grh=1, tclass=0xFF, flow=0xFFFFF, hop=0xFF, dgid=DGID_B,
         gather=[(603, 0x0000_3500_0000_0040, 100)], length=100, se=0),
    dict(qp=36, uc=1, migrated=1, mtu=4, dest_qp=0x000024, pkey=0xB00B, psn=0x000000,
         dlid=0x4000, sl=9, vl=1, grh=1, tclass=0x01, flow=0x80000, hop=0x40, dgid=DGID_B,
         gather=[(604, 0x0000_3600_0000_003F, 1), (605, 0x0000_3600_0000_1001, 2)], length=3, se=1),
    dict(qp=37, uc=0, migrated=0, mtu=1, dest_qp=0x0F0F25, pkey=0x4242, psn=0xFFFFFF,
         dlid=0x0808, sl=4, vl=3, grh=0, tclass=0, flow=0, hop=0, dgid=0,
         gather=[(606, 0x0000_3700_0000_0003, 200), (607, 0x0000_3700_0001_0000, 100)], length=300, se=1),
    dict(qp=38, uc=0, migrated=0, mtu=5, dest_qp=0x383826, pkey=0x1111, psn=0x000100,
         dlid=0x0038, sl=2, vl=4, grh=1, tclass=0x20, flow=0x12345, hop=0x10, dgid=DGID_A,
         gather=[], length=0, se=0),
    dict(qp=39, uc=0, migrated=0, mtu=2, dest_qp=0x393927, pkey=0x2222, psn=0x000200,
         dlid=0x0039, sl=6, vl=6, grh=0, tclass=0, flow=0, hop=0, dgid=0,
         gather=[(608, 0x0000_3900_0000_0010, 45)], length=45, se=0),
    dict(qp=40, uc=0, migrated=0, mtu=2, dest_qp=0x393928, pkey=0x2222, psn=0x000200,
         dlid=0x0039, sl=6, vl=2, grh=0, tclass=0, flow=0, hop=0, dgid=0,
         gather=[(609, 0x0000_3900_0000_0010, 45)], length=45, se=0),
    dict(qp=41, uc=0, migrated=0, mtu=2, dest_qp=0x393929, pkey=0x2222, psn=0x000200,
         dlid=0x0039, sl=5, vl=2, grh=0, tclass=0, flow=0, hop=0, dgid=0,
         gather=[(610, 0x0000_3900_0000_0010, 45)], length=45, se=0),
]


def memory_byte(address):
    """Host memory content that the testbench's DMA model returns."""
    value = (address & 0xFFFFFFFF) ^ (address >> 32)
    value = (value * 0x9E3779B1) & 0xFFFFFFFF
    value ^= value >> 15
    return (value >> 16) & 0xFF


def vcrc(data):
    """CRC-16 of section 7.8.2, shifted bit by bit, least significant bit of each byte first."""
    register = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = ((register >> 15) & 1) ^ ((byte >> bit) & 1)
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= 0x100B
    register ^= 0xFFFF
    return int(f"{register:016b}"[::-1], 2)


def payload_of(case):
    data = bytearray()
    for _, address, length in case["gather"]:
        data += bytes(memory_byte(address + i) for i in range(length))
    return bytes(data[:case["length"]])


def opcode(uc, first, last):
    if first and last:
        code = 0x04
    elif first:
        code = 0x00
    elif last:
        code = 0x02
    else:
        code = 0x01
    return code | (0x20 if uc else 0x00)


def build(case, payload, psn, first, last):
    pad = (4 - len(payload) % 4) % 4
    header = 60 if case["grh"] else 20
    words = (header + len(payload) + pad + 4) // 4

    # LRH, section 7.7
    lrh = bytes([
        case["vl"] << 4,
        (case["sl"] << 4) | (3 if case["grh"] else 2),
        case["dlid"] >> 8, case["dlid"] & 0xFF,
        words >> 8, words & 0xFF,
        PORT_LID >> 8, PORT_LID & 0xFF,
    ])

    # GRH, section 8.3
    grh = b""
    if case["grh"]:
        length = 12 + len(payload) + pad + 4
        grh = bytes([
            0x60 | (case["tclass"] >> 4),
            ((case["tclass"] & 0xF) << 4) | (case["flow"] >> 16),
            (case["flow"] >> 8) & 0xFF, case["flow"] & 0xFF,
            length >> 8, length & 0xFF,
            0x1B, case["hop"],
        ]) + SGID.to_bytes(16, "big") + case["dgid"].to_bytes(16, "big")

    # BTH, section 9.2
    bth = bytes([
        opcode(case["uc"], first, last),
        ((case["se"] if last else 0) << 7) | (case["migrated"] << 6) | (pad << 4),
        case["pkey"] >> 8, case["pkey"] & 0xFF,
        0x00,
        case["dest_qp"] >> 16, (case["dest_qp"] >> 8) & 0xFF, case["dest_qp"] & 0xFF,
        0x80 if (last and not case["uc"]) else 0x00,
        psn >> 16, (psn >> 8) & 0xFF, psn & 0xFF,
    ])
    body = lrh + grh + bth + payload + bytes(pad)

    # Mask the variant fields to ones for the ICRC, section 7.8.1
    masked = bytearray(body)
    if case["grh"]:
        masked[0:8] = b"\xff" * 8
        masked[8] |= 0x0F
        masked[9:12] = b"\xff" * 3
        masked[15] = 0xFF
        masked[48 + 4] = 0xFF
    else:
        masked[0] |= 0xF0
        masked[8 + 4] = 0xFF
    icrc = zlib.crc32(bytes(masked)) & 0xFFFFFFFF
    body += icrc.to_bytes(4, "little")
    check = vcrc(body)
    return body + check.to_bytes(2, "little"), icrc, check


def packets_of(case):
    mtu = 128 << case["mtu"]
    payload = payload_of(case)
    count = max(1, -(-len(payload) // mtu))
    result = []
    for k in range(count):
        piece = payload[k * mtu:(k + 1) * mtu]
        psn = (case["psn"] + k) & 0xFFFFFF
        result.append((case["qp"], psn) + build(case, piece, psn, k == 0, k == count - 1))
    return result


def context_word(case):
    word = 1 | (case["uc"] << 1) | (case["migrated"] << 2) | (case["mtu"] << 4)
    return word | (case["dest_qp"] << 8) | (case["pkey"] << 32) | (case["psn"] << 64)


def vector_word(case):
    word = case["dlid"] | (case["sl"] << 16) | (case["vl"] << 20) | (case["grh"] << 24)
    return word | (case["tclass"] << 32) | (case["flow"] << 40) | (case["hop"] << 64) | (case["dgid"] << 128)


def main():
    packets = [p for case in CASES for p in packets_of(case)]

    # Check the masking on variants that differ from a case in variant fields alone
    def icrc_of(case, **change):
        return packets_of(dict(case, **change))[0][3]

    with_grh = CASES[0]
    without_grh = CASES[8]
    assert icrc_of(with_grh) == icrc_of(with_grh, vl=5, sl=3, dlid=0x0102, tclass=0xC3, flow=1, hop=1)
    assert icrc_of(with_grh) != icrc_of(with_grh, dgid=DGID_B)
    assert icrc_of(without_grh) == icrc_of(without_grh, vl=2)
    assert icrc_of(without_grh) != icrc_of(without_grh, sl=5)
    assert icrc_of(without_grh) != icrc_of(without_grh, dlid=0x0139)

    lines = [
        "// ICRC and VCRC vectors",
        "// Generated by tests/cases/make_icrc_vectors.py from the IBA packet formats, with zlib.crc32 for the",
        "// ICRC. Do not edit; run the script again instead.",
        "",
        f"localparam bit [15:0] ICRC_PORT_LID = 16'h{PORT_LID:04x};",
        f"localparam bit [127:0] ICRC_SGID = 128'h{SGID:032x};",
        f"localparam int ICRC_CASES = {len(CASES)};",
        f"localparam int ICRC_PACKETS = {len(packets)};",
        "",
        "function automatic void icrc_case(input int n, output int qp, output bit [255:0] context_entry,",
        "                                  output bit [255:0] vector_entry, output int length, output bit solicited,",
        "                                  output int gather_index[$], output longint unsigned gather_address[$],",
        "                                  output int gather_length[$]);",
        "  gather_index.delete();",
        "  gather_address.delete();",
        "  gather_length.delete();",
        "  case (n)",
    ]
    for n, case in enumerate(CASES):
        lines.append(f"    {n}: begin")
        lines.append(f"      qp = {case['qp']};")
        lines.append(f"      context_entry = 256'h{context_word(case):064x};")
        lines.append(f"      vector_entry = 256'h{vector_word(case):064x};")
        lines.append(f"      length = {case['length']};")
        lines.append(f"      solicited = 1'b{case['se']};")
        for index, address, length in case["gather"]:
            lines.append(f"      gather_index.push_back({index});")
            lines.append(f"      gather_address.push_back(64'h{address:016x});")
            lines.append(f"      gather_length.push_back({length});")
        lines.append("    end")
    lines += [
        "    default: qp = -1;",
        "  endcase",
        "endfunction",
        "",
        "function automatic void icrc_packet(input int n, output int qp, output int psn, output int length,",
        "                                    output bit [31:0] icrc, output bit [15:0] vcrc, output string data);",
        "  case (n)",
    ]
    for n, (qp, psn, data, icrc, check) in enumerate(packets):
        lines.append(f"    {n}: begin")
        lines.append(f"      qp = {qp};")
        lines.append(f"      psn = 24'h{psn:06x};")
        lines.append(f"      length = {len(data)};")
        lines.append(f"      icrc = 32'h{icrc:08x};")
        lines.append(f"      vcrc = 16'h{check:04x};")
        lines.append(f"      data = \"{data.hex()}\";")
        lines.append("    end")
    lines += [
        "    default: qp = -1;",
        "  endcase",
        "endfunction",
        "",
    ]
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "icrc_vectors.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {path}")
    for qp, psn, data, icrc, check in packets:
        print(f"qp {qp:3} psn {psn:06x} bytes {len(data):4} icrc {icrc:08x} vcrc {check:04x}")


if __name__ == "__main__":
    main()
