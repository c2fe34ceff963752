#!/usr/bin/env python3
"""TXE reference model."""

import argparse
import json
import sys
import zlib

# Register map
REG_ID = 0x000
REG_CONTROL = 0x004
REG_SLOTS = 0x008
REG_SLOT_CAP = 0x00C
REG_PORT_LID = 0x010
REG_HIGH_LIMIT = 0x014
REG_SGID = 0x020
REG_VLARB_HIGH = 0x040
REG_VLARB_LOW = 0x080
REG_CREDIT = 0x100
REG_CAP_STALLS = 0x120
REG_PACKETS = 0x140
REG_ERRORS = 0x144
REG_ERROR_INFO = 0x148
REG_MEM_ADDRESS = 0x200
REG_MEM_COMMAND = 0x204
REG_MEM_DATA = 0x220
ID_VALUE = 0x54584501

KIND_GATHER = 1
KIND_SEND = 2

ERROR_KIND = 1
ERROR_QP_INVALID = 2
ERROR_VL = 3
ERROR_GATHER_COUNT = 4
ERROR_SHORT_GATHER = 5

OPCODES = {
    (0, "first"): 0x00, (0, "middle"): 0x01, (0, "last"): 0x02, (0, "only"): 0x04,
    (1, "first"): 0x20, (1, "middle"): 0x21, (1, "last"): 0x22, (1, "only"): 0x24,
}

MTU_BYTES = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def memory_byte(address):
    """Host memory content used by every test: a hash of the byte address."""
    h = (address & 0xFFFFFFFF) ^ ((address >> 32) & 0xFFFFFFFF)
    h = (h * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 15
    return (h >> 16) & 0xFF


def crc32_reflected(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc16_reflected(data):
    # 0xD008 is 0x100B with its 16 bits reversed
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xD008 if crc & 1 else 0)
    return crc ^ 0xFFFF


def crc16_msb_first(data):
    """The same CRC-16 by plain polynomial division, for the self-test."""
    def reverse(value, width):
        result = 0
        for i in range(width):
            if value & (1 << i):
                result |= 1 << (width - 1 - i)
        return result

    crc = 0xFFFF
    for byte in data:
        crc ^= reverse(byte, 8) << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x100B) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return reverse(crc, 16) ^ 0xFFFF


def icrc_input(packet, grh):
    """Packet bytes from LRH through pad with the variant fields set to ones."""
    masked = bytearray(packet)
    masked[0] |= 0xF0
    bth = 8
    if grh:
        masked[0:8] = b"\xff" * 8
        masked[8] |= 0x0F
        masked[9] = 0xFF
        masked[10] = 0xFF
        masked[11] = 0xFF
        masked[15] = 0xFF
        bth = 48
    masked[bth + 4] = 0xFF
    return bytes(masked)


class QpContext:
    def __init__(self, word=0):
        self.word = word

    valid = property(lambda self: bits(self.word, 0, 0))
    unreliable = property(lambda self: bits(self.word, 1, 1))
    migrated = property(lambda self: bits(self.word, 2, 2))
    mtu_code = property(lambda self: bits(self.word, 6, 4))
    dest_qp = property(lambda self: bits(self.word, 31, 8))
    pkey = property(lambda self: bits(self.word, 47, 32))
    psn = property(lambda self: bits(self.word, 87, 64))

    @property
    def mtu(self):
        return MTU_BYTES.get(self.mtu_code, 4096)

    def with_psn(self, psn):
        mask = ((1 << 24) - 1) << 64
        return QpContext((self.word & ~mask) | ((psn & 0xFFFFFF) << 64))

    @staticmethod
    def build(valid=1, unreliable=0, migrated=0, mtu_code=5, dest_qp=0, pkey=0xFFFF, psn=0):
        word = (valid & 1) | ((unreliable & 1) << 1) | ((migrated & 1) << 2)
        word |= (mtu_code & 7) << 4
        word |= (dest_qp & 0xFFFFFF) << 8
        word |= (pkey & 0xFFFF) << 32
        word |= (psn & 0xFFFFFF) << 64
        return QpContext(word)


class AddressVector:
    def __init__(self, word=0):
        self.word = word

    dlid = property(lambda self: bits(self.word, 15, 0))
    service_level = property(lambda self: bits(self.word, 19, 16))
    vl = property(lambda self: bits(self.word, 23, 20))
    grh = property(lambda self: bits(self.word, 24, 24))
    traffic_class = property(lambda self: bits(self.word, 39, 32))
    flow_label = property(lambda self: bits(self.word, 59, 40))
    hop_limit = property(lambda self: bits(self.word, 71, 64))

    @property
    def dgid(self):
        return bits(self.word, 255, 128).to_bytes(16, "big")

    @staticmethod
    def build(dlid=0, service_level=0, vl=0, grh=0, traffic_class=0, flow_label=0, hop_limit=0, dgid=0):
        word = (dlid & 0xFFFF) | ((service_level & 0xF) << 16) | ((vl & 0xF) << 20)
        word |= (grh & 1) << 24
        word |= (traffic_class & 0xFF) << 32
        word |= (flow_label & 0xFFFFF) << 40
        word |= (hop_limit & 0xFF) << 64
        word |= (dgid & ((1 << 128) - 1)) << 128
        return AddressVector(word)


def gather_word(index, address, length, unused=0):
    word = KIND_GATHER | ((index & 0x3FF) << 8)
    word |= (address & ((1 << 64) - 1)) << 128
    word |= (length & 0xFFFFFFFF) << 192
    word |= (unused & 0xFFFFFFFF) << 224
    return word


def send_word(qp, length, first_entry, entry_count, solicited=0):
    word = KIND_SEND | ((solicited & 1) << 4) | ((qp & 0xFF) << 8)
    word |= (length & 0xFFFFFFFF) << 32
    word |= (first_entry & 0x3FF) << 64
    word |= (entry_count & 0x1F) << 80
    return word


class Engine:
    """Expected behaviour of the engine at its ports, one work-request word at a time."""

    def __init__(self, memory=memory_byte):
        self.qp_context = [QpContext() for _ in range(256)]
        self.address_vector = [AddressVector() for _ in range(256)]
        self.gather = [(0, 0, 0)] * 1024
        self.port_lid = 0
        self.sgid = [0, 0, 0, 0]
        self.memory = memory
        self.errors = []
        self.packets = []

    def sgid_bytes(self):
        return b"".join(word.to_bytes(4, "big") for word in self.sgid)

    def word(self, word):
        kind = bits(word, 3, 0)
        if kind == KIND_GATHER:
            index = bits(word, 17, 8)
            self.gather[index] = (bits(word, 191, 128), bits(word, 223, 192), bits(word, 255, 224))
            return []
        if kind != KIND_SEND:
            self.errors.append((ERROR_KIND, bits(word, 15, 8)))
            return []
        return self.send(bits(word, 15, 8), bits(word, 63, 32), bits(word, 73, 64),
                         bits(word, 84, 80), bits(word, 4, 4))

    def send(self, qp, length, first_entry, entry_count, solicited):
        context = self.qp_context[qp]
        vector = self.address_vector[qp]
        if not context.valid:
            self.errors.append((ERROR_QP_INVALID, qp))
            return []
        if 8 <= vector.vl <= 14:
            self.errors.append((ERROR_VL, qp))
            return []
        if entry_count > 16:
            self.errors.append((ERROR_GATHER_COUNT, qp))
            return []

        # Gather pieces in message order
        segments = []
        offset = 0
        for i in range(entry_count):
            address, entry_length, _ = self.gather[(first_entry + i) % 1024]
            if entry_length:
                segments.append((offset, entry_length, address))
                offset += entry_length
        if length > offset:
            self.errors.append((ERROR_SHORT_GATHER, qp))

        # Segment into packets
        mtu = context.mtu
        count = max(1, -(-length // mtu))
        psn = context.psn
        packets = []
        for k in range(count):
            start = k * mtu
            payload_length = min(mtu, length - start)
            if count == 1:
                position = "only"
            elif k == 0:
                position = "first"
            elif k == count - 1:
                position = "last"
            else:
                position = "middle"
            payload = bytearray(payload_length)
            reads = []
            for seg_offset, seg_length, address in segments:
                low = max(start, seg_offset)
                high = min(start + payload_length, seg_offset + seg_length)
                if low < high:
                    reads.append((address + low - seg_offset, high - low))
                    for i in range(low, high):
                        payload[i - start] = self.memory(address + i - seg_offset)
            packet = self.packet(qp, context, vector, position, (psn + k) & 0xFFFFFF,
                                 bytes(payload), solicited)
            packet["reads"] = reads
            packets.append(packet)
        self.qp_context[qp] = context.with_psn(psn + count)
        self.packets.extend(packets)
        return packets

    def packet(self, qp, context, vector, position, psn, payload, solicited):
        grh = vector.grh
        header_length = 60 if grh else 20
        pad = (-len(payload)) % 4
        last = position in ("last", "only")

        # LRH
        packet_words = (header_length + len(payload) + pad + 4) // 4
        lrh = bytes([
            (vector.vl << 4) | 0,
            (vector.service_level << 4) | (3 if grh else 2),
            vector.dlid >> 8, vector.dlid & 0xFF,
            (packet_words >> 8) & 0x07, packet_words & 0xFF,
            self.port_lid >> 8, self.port_lid & 0xFF,
        ])

        # GRH
        header = bytearray(lrh)
        if grh:
            pay_length = 12 + len(payload) + pad + 4
            header += bytes([
                0x60 | (vector.traffic_class >> 4),
                ((vector.traffic_class & 0xF) << 4) | (vector.flow_label >> 16),
                (vector.flow_label >> 8) & 0xFF, vector.flow_label & 0xFF,
                pay_length >> 8, pay_length & 0xFF,
                0x1B, vector.hop_limit,
            ])
            header += self.sgid_bytes()
            header += vector.dgid

        # BTH
        opcode = OPCODES[(context.unreliable, position)]
        acknowledge = 1 if (last and not context.unreliable) else 0
        header += bytes([
            opcode,
            ((solicited if last else 0) << 7) | (context.migrated << 6) | (pad << 4),
            context.pkey >> 8, context.pkey & 0xFF,
            0,
            (context.dest_qp >> 16) & 0xFF, (context.dest_qp >> 8) & 0xFF, context.dest_qp & 0xFF,
            acknowledge << 7,
            (psn >> 16) & 0xFF, (psn >> 8) & 0xFF, psn & 0xFF,
        ])

        # Payload, pad and CRCs
        body = bytes(header) + payload + bytes(pad)
        icrc = zlib.crc32(icrc_input(body, grh)) & 0xFFFFFFFF
        body += icrc.to_bytes(4, "little")
        vcrc = crc16_reflected(body)
        body += vcrc.to_bytes(2, "little")
        return {
            "qp": qp,
            "psn": psn,
            "vl": vector.vl,
            "opcode": opcode,
            "payload_length": len(payload),
            "bytes": body,
            "icrc": icrc,
            "vcrc": vcrc,
            "blocks": -(-len(body) // 64),
        }


def beats(packet_bytes):
    """The packet as 64-byte beats: (data, byte_valid, sop, eop)."""
    result = []
    count = -(-len(packet_bytes) // 64)
    for k in range(count):
        chunk = packet_bytes[64 * k:64 * k + 64]
        data = int.from_bytes(chunk.ljust(64, b"\0"), "little")
        byte_valid = (1 << len(chunk)) - 1
        result.append((data, byte_valid, k == 0, k == count - 1))
    return result


def credit_allows(fccl, fctbs, blocks):
    return ((fccl - (fctbs + blocks)) % 4096) <= 2048


def run_case(case):
    """Apply a case description and return the engine."""
    engine = Engine()
    engine.port_lid = case.get("port_lid", 0)
    engine.sgid = case.get("sgid", [0, 0, 0, 0])
    for entry in case.get("qps", []):
        qp = entry["qp"]
        engine.qp_context[qp] = QpContext.build(**entry["context"])
        engine.address_vector[qp] = AddressVector.build(**entry["vector"])
    for entry in case.get("gather", []):
        engine.word(gather_word(entry["index"], entry["address"], entry["length"]))
    for send in case.get("sends", []):
        engine.word(send_word(send["qp"], send["length"], send["first_entry"],
                              send["entry_count"], send.get("solicited", 0)))
    return engine


def self_test():
    failures = 0

    def check(name, seen, expected):
        nonlocal failures
        status = "ok" if seen == expected else "FAIL"
        if seen != expected:
            failures += 1
        print(f"{status:4} {name}: {seen:#x} (expected {expected:#x})")

    # Check the CRC-32 against zlib
    text = b"123456789"
    check("crc32 of 123456789", crc32_reflected(text), zlib.crc32(text))
    check("crc32 catalogue value", zlib.crc32(text), 0xCBF43926)

    # Check the CRC-16 by two independent methods
    check("crc16 of 123456789, reflected vs. division", crc16_reflected(text), crc16_msb_first(text))
    sample = bytes(range(200))
    check("crc16 of 0..199, reflected vs. division", crc16_reflected(sample), crc16_msb_first(sample))
    check("crc16 of 123456789, typed", crc16_reflected(text), 0x0A3D)

    # Check a packet worked by hand: RC ONLY, no GRH, 4 payload bytes
    engine = Engine(memory=lambda address: (address & 0xFF))
    engine.port_lid = 0x0102
    engine.qp_context[7] = QpContext.build(dest_qp=0x123456, pkey=0xFFFF, psn=0x000010, mtu_code=1)
    engine.address_vector[7] = AddressVector.build(dlid=0x0A0B, service_level=3, vl=2)
    engine.word(gather_word(5, 0x40, 4))
    packet = engine.word(send_word(7, 4, 5, 1, solicited=1))[0]
    expected_header = bytes([0x20, 0x32, 0x0A, 0x0B, 0x00, 0x07, 0x01, 0x02,
                             0x04, 0x80, 0xFF, 0xFF, 0x00, 0x12, 0x34, 0x56,
                             0x80, 0x00, 0x00, 0x10])
    check("hand header", int.from_bytes(packet["bytes"][:20], "big"), int.from_bytes(expected_header, "big"))
    check("hand payload", int.from_bytes(packet["bytes"][20:24], "big"), 0x40414243)
    masked = bytearray(packet["bytes"][:24])
    masked[0] |= 0xF0
    masked[12] = 0xFF
    check("hand icrc", packet["icrc"], zlib.crc32(bytes(masked)))
    check("hand vcrc", packet["vcrc"], crc16_msb_first(packet["bytes"][:28]))
    check("hand length", len(packet["bytes"]), 30)
    check("hand next psn", engine.qp_context[7].psn, 0x11)

    # Check the ICRC of a packet with GRH, with the whole LRH set to ones
    engine = Engine(memory=lambda address: (address & 0xFF))
    engine.qp_context[8] = QpContext.build(dest_qp=0x000102, mtu_code=1)
    engine.address_vector[8] = AddressVector.build(dlid=0x0C0D, vl=4, grh=1, traffic_class=0x5A,
                                                   flow_label=0xABCDE, hop_limit=0x11)
    engine.word(gather_word(6, 0x80, 8))
    packet = engine.word(send_word(8, 8, 6, 1))[0]
    masked = bytearray(packet["bytes"][:68])
    masked[0:8] = b"\xff" * 8
    masked[8:12] = bytes([masked[8] | 0x0F, 0xFF, 0xFF, 0xFF])
    masked[15] = 0xFF
    masked[52] = 0xFF
    check("grh icrc", packet["icrc"], zlib.crc32(bytes(masked)))
    check("grh vcrc", packet["vcrc"], crc16_msb_first(packet["bytes"][:72]))

    # Check segmentation of the gather example 1000, 5000, 2192
    engine = Engine()
    engine.qp_context[1] = QpContext.build(mtu_code=5)
    engine.address_vector[1] = AddressVector.build(vl=1, grh=1)
    engine.word(gather_word(10, 0x1000, 1000))
    engine.word(gather_word(11, 0x20000, 5000))
    engine.word(gather_word(12, 0x80000, 2192))
    packets = engine.word(send_word(1, 8192, 10, 3))
    check("gather example packet count", len(packets), 2)
    check("gather example second read", packets[1]["reads"][0][0], 0x20000 + 3096)
    check("gather example blocks", packets[0]["blocks"], 66)
    check("credit rule at 2048", int(credit_allows(66 + 2048, 0, 66)), 1)
    check("credit rule past 2048", int(credit_allows(66 + 2049, 0, 66)), 0)

    # Check a short gather list
    engine = Engine()
    engine.qp_context[2] = QpContext.build(mtu_code=1)
    engine.word(gather_word(0, 0x100, 10))
    packets = engine.word(send_word(2, 20, 0, 1))
    check("short gather error", engine.errors[0][0], ERROR_SHORT_GATHER)
    check("short gather zeros", int.from_bytes(packets[0]["bytes"][30:40], "big"), 0)

    print("SELF-TEST PASS" if failures == 0 else f"SELF-TEST FAIL ({failures})")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--case", help="JSON case file: print the expected packets")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    if arguments.case:
        with open(arguments.case) as handle:
            case = json.load(handle)
        engine = run_case(case)
        for packet in engine.packets:
            print(f"qp {packet['qp']} psn {packet['psn']:#08x} vl {packet['vl']} "
                  f"bytes {len(packet['bytes'])} icrc {packet['icrc']:#010x} vcrc {packet['vcrc']:#06x}")
        for code, qp in engine.errors:
            print(f"error {code} qp {qp}")
        return
    parser.print_help()


if __name__ == "__main__":
    main()
