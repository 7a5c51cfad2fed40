"""Reference model against hand-worked packets"""

import random
import struct

import pytest

from gen_cases import plain_template, vxlan_template, ipip_template, ROUTER_ALERT, TCP_TIMESTAMP
from tso_model import (
    REG_CUT_CFG, REG_IDENT, REG_JOB_COUNT, REG_OUT_JOB_COUNT, REG_TEMPLATE, Descriptor, Template, TsoModel, checksum,
    field_word, fragment_sizes,
)


def load(model, slot, tmpl):
    for word in range(32):
        model.write(REG_TEMPLATE + 128 * slot + 4 * word, int.from_bytes(tmpl.raw[4 * word:4 * word + 4], "little"))


def word16(data, offset):
    return struct.unpack_from(">H", data, offset)[0]


def folded_sum(data):
    """Sum of 16-bit words with the carries folded once at the end."""
    if len(data) % 2:
        data = data + b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fragments(model, template, length, mss, flow=4):
    model.write(REG_IDENT + 4 * flow, 0x1000)
    result = model.job(Descriptor(0x1000, template, length, 0, 0, mss))
    return result.packets


def outer_fields(packet, outer=14):
    total = word16(packet.data, outer + 2)
    flags = word16(packet.data, outer + 6)
    return total, flags >> 13 & 1, flags & 0x1FFF


# Checksums on known headers
def test_ipv4_checksum_of_a_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert checksum(header) == 0xB861


def test_checksum_pads_an_odd_byte():
    assert checksum(b"\x01") == 0xFEFF
    assert checksum(b"\x00\x01\xf2") == ~0xF201 & 0xFFFF


def test_plain_segment_checksums_worked_by_hand():
    header = (bytes(12) + b"\x08\x00"
              + bytes.fromhex("45000000000040004006ffff0a0000010a000002")
              + bytes.fromhex("000100020000000000000000501000000000" "0000"))
    raw = header + bytes(120 - len(header)) + field_word(54, 0, 0, 14, 34, 1500, 0, 0).to_bytes(8, "little")
    model = TsoModel(0)
    load(model, 0, Template(raw))
    result = model.job(Descriptor(0, 0, 1, 1, 0, 64), payload=b"A")
    data = result.packets[0].data
    # Inner IPv4: 4500 0029 0000 4000 4006 0a00 0001 0a00 0002 sums to d932
    assert word16(data, 16) == 0x29
    assert word16(data, 24) == 0x26CD
    # Pseudo-header 0a00 0001 0a00 0002 0006 0015, TCP 0001 0002 0000 0001 5010 and payload 4100 sum to a532
    assert word16(data, 34 + 16) == 0x5ACD
    assert len(data) == 55


def test_every_header_checksum_verifies():
    model = TsoModel(7)
    load(model, 1, vxlan_template(1, 1500, 4))
    model.write(REG_IDENT + 16, 0x1234)
    result = model.job(Descriptor(0x4000, 1, 3000, 0x89ABCDEF, 0x100, 1448))
    for packet in result.packets:
        assert folded_sum(packet.data[14:34]) == 0xFFFF
    for packet in result.packets:
        if packet.fragment == 0:
            inner = packet.data[64:84]
            assert folded_sum(inner) == 0xFFFF
    whole = [p for p in result.packets if p.segment == 0]
    segment = whole[0].data[84:] + b"".join(p.data[34:] for p in whole[1:])
    pseudo = whole[0].data[64 + 12:64 + 20] + b"\x00\x06" + len(segment).to_bytes(2, "big")
    assert folded_sum(pseudo + segment) == 0xFFFF


# Fragment offsets at MTU 576, 1500 and 9216
def test_fragments_at_mtu_576():
    model = TsoModel(1)
    load(model, 1, vxlan_template(1, 576, 4))
    packets = fragments(model, 1, 1448, 1448)
    # D = 1448 + 70 = 1518 and F = (576 - 20) // 8 * 8 = 552
    assert [outer_fields(p) for p in packets] == [(572, 1, 0), (572, 1, 69), (434, 0, 138)]
    assert [len(p.data) for p in packets] == [586, 586, 448]
    assert all(word16(p.data, 18) == 0x1000 for p in packets)


def test_fragments_at_mtu_1500():
    model = TsoModel(2)
    load(model, 1, vxlan_template(1, 1500, 4))
    packets = fragments(model, 1, 1448 * 2, 1448)
    assert [outer_fields(p) for p in packets] == [(1500, 1, 0), (58, 0, 185)] * 2
    assert [len(p.data) for p in packets] == [1514, 72] * 2
    assert [word16(p.data, 18) for p in packets] == [0x1000, 0x1000, 0x1001, 0x1001]
    # The UDP length is the whole datagram's
    assert word16(packets[0].data, 38) == 1448 + 70


def test_no_fragments_at_mtu_9216():
    model = TsoModel(3)
    load(model, 1, vxlan_template(1, 9216, 4))
    packets = fragments(model, 1, 8948, 8948)
    assert [outer_fields(p) for p in packets] == [(9038, 0, 0)]
    assert len(packets[0].data) == 9052


def test_fragments_at_mtu_9216_and_mss_16256():
    model = TsoModel(4)
    load(model, 1, vxlan_template(1, 9216, 4))
    packets = fragments(model, 1, 16256, 16256)
    # D = 16326 and F = 9192
    assert [outer_fields(p) for p in packets] == [(9212, 1, 0), (7154, 0, 1149)]


def test_frag_en_clear_sends_whole():
    model = TsoModel(5)
    load(model, 1, vxlan_template(1, 1500, 4))
    model.write(REG_CUT_CFG, 0)
    packets = fragments(model, 1, 1448, 1448)
    assert [outer_fields(p) for p in packets] == [(1538, 0, 0)]


# Outer header with options
def test_outer_header_with_options():
    model = TsoModel(6)
    load(model, 1, vxlan_template(1, 1500, 4, outer_options=ROUTER_ALERT))
    packets = fragments(model, 1, 1448, 1448)
    # OH = 24, so F = 1472 and not 1480
    assert [outer_fields(p) for p in packets] == [(1496, 1, 0), (70, 0, 184)]
    assert [len(p.data) for p in packets] == [1510, 84]
    assert folded_sum(packets[1].data[14:38]) == 0xFFFF


def test_ip_in_ip_fragments():
    model = TsoModel(8)
    load(model, 1, ipip_template(1, 1500, 4))
    packets = fragments(model, 1, 1460, 1460)
    # D = 1460 + 40 = 1500 and F = 1480
    assert [outer_fields(p) for p in packets] == [(1500, 1, 0), (40, 0, 185)]


# MSS 64 and 16,256
def test_mss_64():
    model = TsoModel(9)
    load(model, 0, plain_template(0, flags=0x99))
    result = model.job(Descriptor(0x200, 0, 200, 0xFFFFFFC0, 0xFFFF, 64))
    packets = result.packets
    assert [len(p.data) for p in packets] == [118, 118, 118, 62]
    assert [word16(p.data, 16) for p in packets] == [104, 104, 104, 48]
    assert [word16(p.data, 18) for p in packets] == [0xFFFF, 0, 1, 2]
    assert [struct.unpack_from(">I", p.data, 38)[0] for p in packets] == [0xFFFFFFC0, 0, 0x40, 0x80]
    # FIN and PSH stay on the last segment only, CWR on the first only
    assert [p.data[47] for p in packets] == [0x90, 0x10, 0x10, 0x19]


def test_mss_16256():
    model = TsoModel(10)
    load(model, 0, plain_template(0))
    result = model.job(Descriptor(0x200, 0, 40000, 1000, 7, 16256))
    assert [len(p.data) - 54 for p in result.packets] == [16256, 16256, 7488]
    assert [struct.unpack_from(">I", p.data, 38)[0] for p in result.packets] == [1000, 17256, 33512]
    assert [r.length for r in result.reads] == [4096] * 9 + [3136]


# Jobs outside the ranges
def test_undefined_job_counts_once_and_keeps_its_reads():
    model = TsoModel(12)
    load(model, 0, plain_template(0))
    load(model, 1, vxlan_template(1, 1500, 7))
    model.write(REG_IDENT + 4 * 7, 0x10)
    model.job(Descriptor(0x200, 0, 100, 0, 0, 64))
    small = model.undefined_job(Descriptor(0x1000, 0, 5000, 0, 0, 32))
    empty = model.undefined_job(Descriptor(0x1000, 1, 0, 0, 0, 1448))
    assert small.undefined and small.packets is None
    assert [r.length for r in small.reads] == [4096, 904] and small.beats_in == 79
    assert empty.reads is None and empty.beats_in is None
    assert model.read(REG_JOB_COUNT) == 3 and model.read(REG_OUT_JOB_COUNT) == 3
    assert model.reuse_count(0) == 2 and model.reuse_count(1) == 3
    assert model.counters[7] is None


# Reads and errors
def test_reads_of_the_longest_job():
    model = TsoModel(11)
    load(model, 0, plain_template(0))
    model.write(0x10, 0xABCDE)
    result = model.job(Descriptor(0x123456789, 0, 65535, 0, 0, 1448))
    assert len(result.reads) == 16
    assert result.reads[0].addr == 0xABCDE << 44 | 0x123456789
    assert result.reads[15].addr == result.reads[0].addr + 15 * 4096
    assert result.reads[15].length == 4095


@pytest.mark.parametrize("length, mss, failed, marked", [
    (4136, 4100, 1, [True, True]),
    (8000, 4090, 1, [False, True]),
    (12000, 1448, 0, [True, True, True, False, False, False, False, False, False]),
])
def test_errors_mark_segments(length, mss, failed, marked):
    model = TsoModel(12)
    load(model, 0, plain_template(0))
    result = model.job(Descriptor(0, 0, length, 0, 0, mss), {failed})
    assert [p.tuser for p in result.packets] == marked
    assert result.done_error


def test_outer_identification_wraps_per_segment():
    model = TsoModel(13)
    load(model, 1, vxlan_template(1, 1500, 9))
    model.write(REG_IDENT + 36, 0xFFFF)
    result = model.job(Descriptor(0, 1, 3 * 1448, 0, 0, 1448))
    assert [p.ident for p in result.packets] == [0xFFFF, 0xFFFF, 0, 0, 1, 1]
    assert model.counters[9] == 2


# Template reuse
def test_out_job_count_gives_each_slot_its_last_job():
    model = TsoModel(14)
    for slot in range(4):
        load(model, slot, plain_template(slot))
    for slot in (0, 1, 2, 3, 1):
        model.job(Descriptor(0x100, slot, 100, 0, 0, 1448))
    assert model.read(REG_OUT_JOB_COUNT) == 5
    assert [model.reuse_count(slot) for slot in range(5)] == [1, 5, 3, 4, 0]


def test_out_job_count_ignores_writes_and_clears_on_core_reset():
    model = TsoModel(15)
    load(model, 2, plain_template(2))
    model.job(Descriptor(0x100, 2, 3000, 0, 0, 1448))
    model.job(Descriptor(0x100, 2, 10, 0, 0, 1448))
    model.write(REG_OUT_JOB_COUNT, 0x12345678)
    model.write(REG_JOB_COUNT, 0)
    assert model.read(REG_OUT_JOB_COUNT) == 2
    assert model.read(REG_JOB_COUNT) == 0
    model.core_reset()
    assert model.read(REG_OUT_JOB_COUNT) == 0
    assert model.reuse_count(2) == 0


def test_a_job_keeps_the_template_of_its_submission():
    model = TsoModel(16)
    old, new = plain_template(3), plain_template(0x33, TCP_TIMESTAMP)
    load(model, 3, old)
    before = model.job(Descriptor(0x100, 3, 60, 0, 0, 1448))
    load(model, 3, new)
    after = model.job(Descriptor(0x100, 3, 60, 0, 0, 1448))
    assert before.packets[0].data[:12] == old.raw[:12]
    assert after.packets[0].data[:12] == new.raw[:12]
    assert [len(p.data) for p in before.packets + after.packets] == [114, 126]


# Tail-balanced fragmentation in the ECO revision
def balanced(template_slot, tmpl, length, cut_cfg=0x3, seed=20):
    model = TsoModel(seed, "eco")
    load(model, template_slot, tmpl)
    model.write(REG_CUT_CFG, cut_cfg)
    return fragments(model, template_slot, length, length)


# VXLAN at MTU 1500: 70 bytes of inner headers and F = 1480
@pytest.mark.parametrize("rest, fields", [
    (0, [(1500, 1, 0), (1500, 0, 185)]),
    (8, [(1444, 1, 0), (84, 0, 178)]),
    (56, [(1492, 1, 0), (84, 0, 184)]),
    (63, [(1492, 1, 0), (91, 0, 184)]),
    (64, [(1500, 1, 0), (84, 0, 185)]),
    (65, [(1500, 1, 0), (85, 0, 185)]),
])
def test_tail_of_two_fragments(rest, fields):
    length = (2 * 1480 if rest == 0 else 1480 + rest) - 70
    packets = balanced(1, vxlan_template(1, 1500, 4), length)
    assert [outer_fields(p) for p in packets] == fields
    # Only fragment 0 carries the inner headers, and their checksums still verify
    assert folded_sum(packets[0].data[64:84]) == 0xFFFF
    assert all(folded_sum(p.data[14:34]) == 0xFFFF for p in packets)
    segment = packets[0].data[84:] + b"".join(p.data[34:] for p in packets[1:])
    assert len(segment) == 20 + length
    pseudo = packets[0].data[64 + 12:64 + 20] + b"\x00\x06" + len(segment).to_bytes(2, "big")
    assert folded_sum(pseudo + segment) == 0xFFFF


def test_tail_of_three_fragments_at_mtu_576():
    # F = 552 and D = 2 x 552 + 8, so fragment 1 gives up 56 bytes
    packets = balanced(1, vxlan_template(1, 576, 4), 2 * 552 + 8 - 70)
    assert [outer_fields(p) for p in packets] == [(572, 1, 0), (516, 1, 69), (84, 0, 131)]
    assert [len(p.data) for p in packets] == [586, 530, 98]


def test_tail_at_mtu_9216():
    # F = 9192 and a remainder of 30 bytes moves 5 granules
    packets = balanced(1, vxlan_template(1, 9216, 4), 9192 + 30 - 70)
    assert [outer_fields(p) for p in packets] == [(9172, 1, 0), (90, 0, 1144)]


def test_tail_with_outer_options():
    # OH = 24 gives F = 1472, and an outer payload up to MTU - OH = 1476 leaves whole
    tmpl = vxlan_template(1, 1500, 4, outer_options=ROUTER_ALERT)
    assert [outer_fields(p) for p in balanced(1, tmpl, 1476 - 70)] == [(1500, 0, 0)]
    # A 5-byte remainder takes 8 granules
    packets = balanced(1, tmpl, 1472 + 5 - 70)
    assert [outer_fields(p) for p in packets] == [(1432, 1, 0), (93, 0, 176)]
    assert folded_sum(packets[1].data[14:38]) == 0xFFFF


def test_tail_of_ip_in_ip():
    # 40 bytes of inner headers and F = 1480
    packets = balanced(1, ipip_template(1, 1500, 4), 1480 + 63 - 40)
    assert [outer_fields(p) for p in packets] == [(1492, 1, 0), (91, 0, 184)]


def test_tail_left_alone_with_the_bit_clear():
    packets = balanced(1, vxlan_template(1, 1500, 4), 1480 + 8 - 70, cut_cfg=0x1)
    assert [outer_fields(p) for p in packets] == [(1500, 1, 0), (28, 0, 185)]


def test_tail_balance_alone_sends_whole():
    packets = balanced(1, vxlan_template(1, 1500, 4), 1480 + 8 - 70, cut_cfg=0x2)
    assert [outer_fields(p) for p in packets] == [(1508, 0, 0)]


def test_tail_bit_reads_back_only_in_the_eco_revision():
    for revision, value in (("base", 0x1), ("eco", 0x3)):
        model = TsoModel(21, revision)
        model.write(REG_CUT_CFG, 0xFFFFFFFF)
        assert model.read(REG_CUT_CFG) == value
        model.core_reset()
        assert model.read(REG_CUT_CFG) == 0x1


def test_fragment_sizes_against_the_closed_form():
    rng = random.Random(22)
    for _ in range(20000):
        frag = 8 * rng.randrange(64, 1150)
        total = rng.randrange(frag + 1, 16342 + 1)
        plain = fragment_sizes(total, frag)
        sizes = fragment_sizes(total, frag, balance=True)
        assert sum(sizes) == total and all(size % 8 == 0 for size in sizes[:-1])
        rest = total % frag
        if 0 < rest < 64:
            # The last fragment carries 64 bytes and the remainder's odd bytes
            assert sizes[-1] == 64 + rest % 8
            assert sizes[:-2] == plain[:-2] and sizes[-2] == frag - 8 * (8 - rest // 8)
        else:
            assert sizes == plain
