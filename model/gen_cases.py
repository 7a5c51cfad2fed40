#!/usr/bin/env python3
"""Malawi-TSO testbench cases"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tso_model import (  # noqa: E402
    BEAT_BYTES, CUT_CFG_TAIL_BAL, KIND_IP_TUNNEL, KIND_PLAIN, KIND_UDP_TUNNEL, READ_BYTES, REG_ADDR_HI, REG_CTRL,
    REG_CUT_CFG, REG_ID, REG_IDENT, REG_OUT_JOB_COUNT, REG_SEG_COUNT, REG_STATUS, REG_TEMPLATE, TAIL_BYTES,
    TEMPLATE_BYTES, Descriptor, Template, TsoModel, field_word, fragment_sizes,
)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

STATUS_FIELDS = 0x771

# Cycles without a transfer on any port after which a job outside the ranges counts as finished
SETTLE_CYCLES = 1000

# Place and width of each template field in the field word
FIELD_BITS = {"hdr_len": (0, 6), "outer_ip": (6, 6), "outer_l4": (12, 6), "inner_ip": (18, 6), "tcp": (24, 6),
              "mtu": (30, 14), "kind": (44, 2), "flow": (46, 10)}

FLAG_FIRST_OF_SEGMENT = 1
FLAG_LAST_OF_SEGMENT = 2
FLAG_FIRST_OF_JOB = 4


# Header builders
def mac_address(index):
    return bytes([0x02, 0x00, 0x5E, 0x10, (index >> 8) & 0xFF, index & 0xFF])


def ethernet(dst, src, ethertype=0x0800, stretch=0):
    """Ethernet header lengthened by stretch 2-byte units: 802.1Q tags, and a 2-byte field for an odd count.

    The 2-byte field makes no valid Ethernet header, but the block takes every layout from the template's offsets.
    """
    tags = b"".join(bytes([0x81, 0x00, 0x00, 0x10 + n]) for n in range(stretch // 2))
    odd = bytes([0x88, 0xB5]) if stretch % 2 else b""
    return dst + src + tags + odd + ethertype.to_bytes(2, "big")


def ipv4(src, dst, protocol, dont_fragment=False, options=b"", tos=0, ttl=64, reserved_bit=False,
         stale_offset=0):
    """IPv4 header with stale length, identification and checksum, which the block patches."""
    assert len(options) % 4 == 0
    flags = (0x8000 if reserved_bit else 0) | (0x4000 if dont_fragment else 0) | stale_offset
    return (bytes([0x45 + len(options) // 4, tos]) + (0xDEAD).to_bytes(2, "big") + (0xBEEF).to_bytes(2, "big")
            + flags.to_bytes(2, "big") + bytes([ttl, protocol]) + (0x5A5A).to_bytes(2, "big")
            + bytes(src) + bytes(dst) + options)


def udp(source_port, dest_port):
    return source_port.to_bytes(2, "big") + dest_port.to_bytes(2, "big") + (0xAAAA).to_bytes(2, "big") + bytes(2)


def vxlan(vni):
    return bytes([0x08, 0, 0, 0]) + (vni << 8).to_bytes(4, "big")


def geneve(vni, options):
    assert len(options) % 4 == 0
    return (bytes([len(options) // 4, 0]) + (0x6558).to_bytes(2, "big") + (vni << 8).to_bytes(4, "big")
            + options)


def tcp(source_port, dest_port, ack, flags, window, options=b"", reserved=0):
    """TCP header with a stale sequence number and checksum; reserved sets the low four bits of the offset byte."""
    assert len(options) % 4 == 0 and 0 <= reserved < 16
    offset = (5 + len(options) // 4) << 4 | reserved
    return (source_port.to_bytes(2, "big") + dest_port.to_bytes(2, "big") + (0x11223344).to_bytes(4, "big")
            + ack.to_bytes(4, "big") + bytes([offset, flags]) + window.to_bytes(2, "big")
            + (0xC0DE).to_bytes(2, "big") + bytes(2) + options)


TCP_ACK_PSH = 0x18
TCP_ALL_PATCHED = 0x99      # CWR, ACK, PSH and FIN, to exercise every flag rule
TCP_TIMESTAMP = bytes([1, 1, 8, 10]) + (0x01020304).to_bytes(4, "big") + (0x0A0B0C0D).to_bytes(4, "big")
ROUTER_ALERT = bytes([0x94, 0x04, 0, 0])
RECORD_ROUTE = bytes([0x07, 39, 4]) + bytes(36) + bytes(1)     # 40 bytes, the longest IPv4 options
SACK_BLOCKS = bytes([1, 1, 5, 26]) + bytes((37 * i + 11) & 0xFF for i in range(24))
TCP_LONGEST = TCP_TIMESTAMP + SACK_BLOCKS                       # 40 bytes, the longest TCP options


def build_template(parts, kind, mtu=1500, flow=0, reserved=0):
    """Concatenate headers and append the field word; parts is a list of (name, bytes)."""
    offsets, header = {}, b""
    for name, data in parts:
        offsets[name] = len(header)
        header += data
    hdr_len = len(header)
    assert 54 <= hdr_len <= 120
    inner = offsets["inner_ip"]
    tcp_at = offsets["tcp"]
    outer = offsets.get("outer_ip", 0)
    outer_l4 = offsets.get("outer_l4", offsets.get("inner_l2", inner))
    word = field_word(hdr_len, outer, outer_l4, inner, tcp_at, mtu, kind, flow, reserved)

    # Fill the slot past the header with bytes that the block must never send or sum
    filler = bytes((0x5B ^ (29 * i)) & 0xFF for i in range(hdr_len, 120))
    raw = header + filler + word.to_bytes(8, "little")
    return Template(raw)


def plain_template(index, tcp_options=b"", flags=TCP_ACK_PSH, stretch=0):
    return build_template([
        ("l2", ethernet(mac_address(index), mac_address(0x100 + index), stretch=stretch)),
        ("inner_ip", ipv4([10, 0, index, 1], [10, 1, index, 2], 6, dont_fragment=True, tos=0x10)),
        ("tcp", tcp(40000 + index, 80, 0x55AA0000 + index, flags, 0xFFFF, tcp_options)),
    ], KIND_PLAIN, mtu=9216, flow=1023, reserved=0xA5)


def vxlan_template(index, mtu, flow, outer_options=b"", tcp_options=b"", flags=TCP_ALL_PATCHED,
                   dont_fragment=False, stretch=0, tcp_reserved=0, outer_ttl=64):
    outer_ip = ipv4([192, 168, 0, index], [192, 168, 1, index], 17, dont_fragment=dont_fragment,
                    options=outer_options, reserved_bit=index % 2 == 1, stale_offset=0x1FFF, ttl=outer_ttl)
    return build_template([
        ("l2", ethernet(mac_address(index), mac_address(0x200 + index), stretch=stretch)),
        ("outer_ip", outer_ip),
        ("outer_l4", udp(0xC000 + index, 4789)),
        ("vxlan", vxlan(0x1000 + index)),
        ("inner_l2", ethernet(mac_address(0x300 + index), mac_address(0x400 + index))),
        ("inner_ip", ipv4([172, 16, index, 1], [172, 17, index, 2], 6, dont_fragment=True)),
        ("tcp", tcp(50000 + index, 443, 0x77000000 + index, flags, 0x2000, tcp_options, tcp_reserved)),
    ], KIND_UDP_TUNNEL, mtu=mtu, flow=flow, reserved=0x3C)


def geneve_template(index, mtu, flow):
    option = bytes([0x01, 0x02, 0x80, 0x01]) + (0xCAFEF00D).to_bytes(4, "big")
    return build_template([
        ("l2", ethernet(mac_address(index), mac_address(0x500 + index))),
        ("outer_ip", ipv4([192, 168, 2, index], [192, 168, 3, index], 17)),
        ("outer_l4", udp(0xD000 + index, 6081)),
        ("geneve", geneve(0x2000 + index, option)),
        ("inner_l2", ethernet(mac_address(0x600 + index), mac_address(0x700 + index))),
        ("inner_ip", ipv4([172, 18, index, 1], [172, 19, index, 2], 6)),
        ("tcp", tcp(51000 + index, 8443, 0x66000000 + index, TCP_ACK_PSH, 0x1000)),
    ], KIND_UDP_TUNNEL, mtu=mtu, flow=flow)


def ipip_template(index, mtu, flow, stretch=0, outer_options=b""):
    return build_template([
        ("l2", ethernet(mac_address(index), mac_address(0x800 + index), stretch=stretch)),
        ("outer_ip", ipv4([198, 51, 100, index], [203, 0, 113, index], 4, options=outer_options,
                          stale_offset=0x0123)),
        ("inner_ip", ipv4([10, 9, index, 1], [10, 8, index, 2], 6)),
        ("tcp", tcp(52000 + index, 22, 0x44000000 + index, TCP_ALL_PATCHED, 0x0800)),
    ], KIND_IP_TUNNEL, mtu=mtu, flow=flow)


class Case:
    """One bench run: the stimulus script, and the model's expected result of every job."""

    def __init__(self, name, seed, revision="base"):
        self.name = name
        self.seed = seed
        self.revision = revision
        self.rng = random.Random(seed)
        self.model = TsoModel(seed, revision)
        self.stim = []
        self.jobs = []
        self.command("seed", f"{seed:08x}")

    def command(self, *words):
        self.stim.append(" ".join(str(word) for word in words))

    def mode(self, *words):
        self.command("mode", *words)

    # Register accesses
    def write(self, addr, value):
        # Keep TAIL_BAL set in the ECO revision's copies of the base runs
        if self.revision == "eco" and addr == REG_CUT_CFG:
            value |= CUT_CFG_TAIL_BAL
        self.model.write(addr, value)
        self.command("wr", f"{addr:04x}", f"{value:08x}")

    def read(self, addr, mask=0xFFFFFFFF, value=None):
        value = self.model.read(addr) if value is None else value
        self.command("rd", f"{addr:04x}", f"{value & mask:08x}", f"{mask:08x}")

    def load_template(self, slot, tmpl):
        self.command("note", f"load template {slot}: kind {tmpl.kind}, {tmpl.hdr_len} header bytes, MTU {tmpl.mtu}")
        for word in range(TEMPLATE_BYTES // 4):
            self.write(REG_TEMPLATE + 128 * slot + 4 * word,
                       int.from_bytes(tmpl.raw[4 * word:4 * word + 4], "little"))

    def load_header(self, slot, tmpl):
        """Write only the words that hold the header and the fields, which are all that a job uses."""
        self.command("note", f"load the header of template {slot}: kind {tmpl.kind}, {tmpl.hdr_len} header bytes")
        for word in [*range(-(-tmpl.hdr_len // 4)), 30, 31]:
            self.write(REG_TEMPLATE + 128 * slot + 4 * word, int.from_bytes(tmpl.raw[4 * word:4 * word + 4], "little"))

    def write_fields(self, slot, **fields):
        """Rewrite the field word of a loaded slot with some fields replaced, H and offsets in bytes.

        The values may lie outside the ranges, so they are placed as given, H and offsets halved.
        """
        word = int.from_bytes(self.model.templates[slot].raw[120:128], "little")
        for name, value in fields.items():
            shift, width = FIELD_BITS[name]
            units = value // 2 if name in ("hdr_len", "outer_ip", "outer_l4", "inner_ip", "tcp") else value
            assert 0 <= units < 1 << width
            word = word & ~(((1 << width) - 1) << shift) | units << shift
        shown = ", ".join(f"{name} {value}" for name, value in fields.items())
        self.command("note", f"template {slot} fields: {shown}")
        self.write(REG_TEMPLATE + 128 * slot + 120, word & 0xFFFFFFFF)
        self.write(REG_TEMPLATE + 128 * slot + 124, word >> 32)

    def read_template(self, slot, word):
        self.read(REG_TEMPLATE + 128 * slot + 4 * word)

    def set_counter(self, flow, value):
        self.write(REG_IDENT + 4 * flow, value)

    def read_counter(self, flow):
        self.read(REG_IDENT + 4 * flow)

    def read_counts(self):
        for index in range(4):
            self.command("rd_count", index)
        self.command("rd_out_count")

    def check_reset_values(self):
        self.read(REG_ID)
        self.read(REG_CTRL, 0x1)
        self.read(REG_STATUS, STATUS_FIELDS)
        self.read(REG_CUT_CFG, 0x3)
        self.read(REG_ADDR_HI, 0xFFFFF)
        self.read_counts()

    def enable(self):
        self.write(REG_CTRL, 1)

    # Jobs
    def job(self, template, length, mss, addr=None, seq=None, ip_id=None, errors=(), reserved=0):
        addr = self.rng.randrange(0, 2**44 - 2**16) if addr is None else addr
        seq = self.rng.randrange(0, 2**32) if seq is None else seq
        ip_id = self.rng.randrange(0, 2**16) if ip_id is None else ip_id
        desc = Descriptor(addr, template, length, seq, ip_id, mss, reserved)
        assert (self.model.addr_hi << 44) + desc.addr + length <= 2**64
        self.jobs.append(self.model.job(desc, set(errors)))
        return len(self.jobs) - 1

    def undefined(self, template, length, mss, addr=None, seq=None, ip_id=None):
        """A job outside the ranges, whose packets the bench does not check."""
        addr = self.rng.randrange(0, 2**44 - 2**16) if addr is None else addr
        seq = self.rng.randrange(0, 2**32) if seq is None else seq
        ip_id = self.rng.randrange(0, 2**16) if ip_id is None else ip_id
        desc = Descriptor(addr, template, length, seq, ip_id, mss)
        self.jobs.append(self.model.undefined_job(desc))
        return len(self.jobs) - 1

    def settle(self):
        """Wait until no port moves, then check the done pulses, the counts that stay defined and the idle block.

        SEG_COUNT is written to 0, because the segments of a job outside the ranges are not known.
        """
        self.command("settle", SETTLE_CYCLES)
        self.read(REG_STATUS, STATUS_FIELDS, 0)
        for index in (0, 2, 3):
            self.command("rd_count", index)
        self.command("rd_out_count")
        self.model.write(REG_SEG_COUNT, 0)
        self.command("wr_count", 1, 0)

    def push(self, index):
        self.command("push", index)

    def submit(self, *args, **kwargs):
        index = self.job(*args, **kwargs)
        self.push(index)
        return index

    def finish(self, flows=(), end=True):
        self.command("wait_idle")
        self.read(REG_STATUS, STATUS_FIELDS, 0)
        self.read_counts()
        for flow in flows:
            self.read_counter(flow)
        if end:
            self.command("end")

    # Output
    def write_files(self, folder=CASES, quiet=False):
        """Write NAME.stim, the script that the bench runs, and NAME.expect, the result of every job.

        An expect file has one line per item, in job order: "job INDEX DESC TEMPLATE H READS PACKETS DONE_ERROR
        BEATS_IN", then its "read ADDR LENGTH FAILS" lines, then each "packet LENGTH TUSER FLAGS LAST_BEAT FLOW
        IDENT_OFFSET CSUM_OFFSET IDENT" followed by its "beat DATA" lines. DATA is the 512-bit beat in hex with
        lane 0 in the low byte, and lanes past the packet's end are zero. FLAGS holds 1 for the first packet of a
        segment, 2 for its last and 4 for the first packet of the job. LAST_BEAT is the job's completion beat
        that holds the segment's last payload byte. FAILS marks a read that the bench's DMA engine returns with
        dma_cpl_error set, which is an input rather than a result. A job outside the ranges has PACKETS -1 and no
        packet lines, and READS and BEATS_IN -1 when its reads are not defined either.
        """
        title = f"# generated by {GENERATOR} for the {self.name} run from seed {self.seed:#x}; do not edit"
        stim = [title, *self.stim]
        expect = [title]
        for index, result in enumerate(self.jobs):
            reads = -1 if result.reads is None else len(result.reads)
            packets = -1 if result.undefined else len(result.packets)
            beats_in = -1 if result.beats_in is None else result.beats_in
            expect.append(f"job {index} {result.desc.pack():032x} {result.template} {result.hdr_len} "
                          f"{reads} {packets} {int(result.done_error)} {beats_in}")
            for read in result.reads or []:
                expect.append(f"read {read.addr:016x} {read.length} {int(read.error)}")
            if result.undefined:
                continue
            for number, packet in enumerate(result.packets):
                flags = (FLAG_FIRST_OF_SEGMENT * packet.first_of_segment
                         | FLAG_LAST_OF_SEGMENT * packet.last_of_segment
                         | FLAG_FIRST_OF_JOB * (number == 0))
                expect.append(f"packet {len(packet.data)} {int(packet.tuser)} {flags} "
                              f"{packet.last_payload_offset // BEAT_BYTES} {packet.flow} "
                              f"{packet.ident_offset} {packet.csum_offset} {packet.ident}")
                for beat in packet.beats():
                    expect.append(f"beat {int.from_bytes(beat, 'little'):0128x}")
        expect.append("end")
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{self.name}.stim").write_text("\n".join(stim) + "\n")
        (folder / f"{self.name}.expect").write_text("\n".join(expect) + "\n")
        if not quiet:
            beats = sum(len(packet.beats()) for result in self.jobs if not result.undefined
                        for packet in result.packets)
            payload = sum(result.desc.length for result in self.jobs)
            print(f"{self.name}: {len(self.jobs)} jobs, {payload} payload bytes, {beats} output beats")


# Revision of the runs that start() makes: the base runs, or their copies for the ECO revision
REVISION = "base"


def start(name, seed, full_rate=True):
    if REVISION == "eco":
        name = f"eco_{name}"
        seed ^= 0xEC000000
    case = Case(name, seed, REVISION)
    case.command("watchdog", 250000)
    if full_rate:
        case.mode("mac_ready", 100)
        case.mode("rd_ready", 100)
        case.mode("desc_gap", 0)
        case.mode("cpl_gap", 0)
        case.mode("cpl_latency", 6, 6)
        case.mode("latency_check", 1, 0)
    case.check_reset_values()
    if case.revision == "eco":
        case.write(REG_CUT_CFG, 0x1)
        case.read(REG_CUT_CFG)
    return case


def throughput_phase(case, label, jobs):
    """Jobs sent with mac_tready high, in a window in which the output must never idle while a summed segment waits."""
    case.command("figure", 2, label)
    for args in jobs:
        case.submit(*args)
    case.command("wait_idle")
    case.command("figure", 0)


def fragment_cut_search(tmpl, mss, wanted):
    """An MSS and job length whose fragments include a payload end, or a last packet length, at a beat phase."""
    frag = (tmpl.mtu - tmpl.outer_header_len) // 8 * 8
    inner = tmpl.hdr_len - tmpl.outer_l4
    for size in range(mss, mss + BEAT_BYTES):
        for length in range(size + 1, 3 * size):
            phases = set()
            for start in range(0, length, size):
                seg = min(size, length - start)
                if tmpl.hdr_len - tmpl.outer_ip + seg <= tmpl.mtu:
                    continue
                for end in range(frag, inner + seg, frag):
                    phases.add(("cut", (start + end - inner) % BEAT_BYTES))
                last_packet = tmpl.outer_l4 + (inner + seg) - ((inner + seg - 1) // frag) * frag
                phases.add(("packet", last_packet % BEAT_BYTES))
            if wanted in phases:
                return size, length
    raise ValueError("no length found")


# Runs
def workload():
    case = start("workload", 0x5EED0001)
    case.write(REG_ADDR_HI, 0x00ABC)
    case.load_template(1, vxlan_template(1, 1500, 5))
    case.load_template(2, plain_template(2, TCP_TIMESTAMP))
    case.load_template(3, geneve_template(3, 1500, 5))
    case.load_template(4, ipip_template(4, 1500, 10))
    case.load_template(5, plain_template(5, flags=TCP_ALL_PATCHED))
    case.load_template(6, plain_template(6))
    case.load_template(7, vxlan_template(7, 9216, 12))
    case.set_counter(5, 0xFFF0)
    case.set_counter(10, 0x1234)
    case.set_counter(12, 0xFF00)
    case.read_template(1, 31)
    case.enable()
    case.command("figure", 1)

    # Send a header every two cycles, then every three
    case.command("note", "MSS 64 on a 54-byte plain header, two beats a segment")
    for length in (4096, 64 * 40 + 17):
        case.submit(6, length, 64)
    case.command("note", "MSS 64 on a 104-byte VXLAN header, three beats a segment")
    for length in (4096, 64 * 40 + 33):
        case.submit(1, length, 64)

    # Mix sizes, fragments and template changes
    case.command("note", "mixed sizes, fragments and template changes")
    for template, length, mss in ((1, 8000, 1448), (2, 6000, 1448), (1, 10136, 1448), (3, 4500, 1400),
                                  (5, 9000, 8948), (4, 5000, 1460), (1, 3000, 1448), (2, 2000, 536),
                                  (1, 2896, 1448)):
        case.submit(template, length, mss)
    for _ in range(12):
        template = case.rng.choice((1, 2, 3, 4, 5, 6, 7))
        mss = case.rng.choice((64, 128, 536, 1000, 1448, 1460, 4000, 8948, 9000))
        length = min(65535, case.rng.randrange(1000, 16000))
        case.submit(template, length, mss)

    # Fill 508 of the 512 buffer words with two whole segments
    # At full rate the output follows the writer about one segment behind. With mac_tready high half the time the
    # writer gets ahead until the buffer holds both segments and the start of a third. The latency bound applies only
    # with mac_tready held high, so its check waits for the full-rate job.
    case.command("wait_idle")
    case.command("note", "MSS 16,256, two segments in 508 buffer words")
    case.mode("latency_check", 0, 0)
    case.mode("mac_ready", 50)
    case.submit(5, 65535, 16256)
    case.submit(7, 65535, 16256)
    case.command("wait_idle")
    case.mode("mac_ready", 100)
    case.mode("latency_check", 1, 0)
    case.submit(2, 2 * 16256, 16256)
    case.command("wait_idle")
    case.command("figure", 0)
    case.finish(flows=(5, 10, 12))
    return case


def vxlan_frag():
    case = start("vxlan_frag", 0x5EED0002)
    case.load_template(1, vxlan_template(1, 1500, 4))
    case.load_template(2, vxlan_template(2, 9216, 7, dont_fragment=True))
    case.set_counter(4, 100)
    case.set_counter(7, 0)
    case.enable()
    case.submit(1, 1448 * 3 + 700, 1448)
    case.submit(1, 8948 + 3000, 8948)
    case.submit(2, 8948 * 2, 8948)
    case.command("wait_idle")

    # Send whole with fragmentation off
    case.write(REG_CUT_CFG, 0)
    case.read(REG_CUT_CFG)
    case.submit(1, 4000, 1448)
    case.submit(1, 8948 + 100, 8948)
    case.command("wait_idle")
    case.write(REG_CUT_CFG, 1)
    case.submit(1, 1448, 1448)

    # Sum an outer header whose template sum carries across bits 10 to 13 with no carry into bit 10
    # An outer TTL of 55 gives such a sum in one step of the outer accumulation.
    case.load_template(3, vxlan_template(3, 1500, 4, outer_ttl=55))
    case.submit(3, 3000, 1448)
    case.finish(flows=(4, 7))
    return case


def plain_sizes():
    case = start("plain_sizes", 0x5EED0003)
    case.load_template(0, plain_template(0, flags=TCP_ALL_PATCHED))
    case.load_template(1, plain_template(1, TCP_TIMESTAMP))
    case.load_template(15, plain_template(15))

    # Offer a descriptor before the block is enabled
    case.submit(0, 64 * 12 + 17, 64)
    case.command("wait_cycles", 200)
    case.write(REG_CUT_CFG, 0x3)
    case.read(REG_CUT_CFG)
    case.write(REG_CUT_CFG, 0x1)
    case.enable()
    case.submit(1, 65535, 16256)
    case.submit(0, 1, 1448)
    case.submit(15, 63, 64)
    case.submit(0, 64, 64, reserved=3)
    case.submit(1, 128 * 5, 128)
    case.submit(0, 65 * 6, 65)
    case.submit(0, 74 * 3, 74)
    case.submit(15, 75 * 3 + 1, 75)
    case.submit(0, 5000, 1001, reserved=2)
    case.submit(1, 3000, 777)
    case.submit(0, 16256 + 64, 16256)

    # Send one-beat packets back to back
    case.command("wait_idle")
    throughput_phase(case, "one-beat packets", [(15, 3000, 1448)] + [(15, length, 64) for length in range(1, 11)]
                     + [(15, 64 + 10, 64)])
    throughput_phase(case, "two-beat packets, three-segment jobs", [(15, 64 * 3 + number, 64) for number in range(8)])

    # Move the headers 2 bytes at a time through the 16 lanes of a template word
    for stretch in range(16):
        slot = 2 + stretch % 2
        case.command("wait_idle")
        case.load_template(slot, plain_template(slot, flags=TCP_ALL_PATCHED, stretch=stretch))
        case.submit(slot, 2 * 300 + 37, 300)
    case.command("wait_idle")
    descriptor_ranges(case)
    case.finish()
    return case


# Jobs outside the ranges, each given alone: template, length and MSS, then the job after it
DESCRIPTOR_FAULTS = [
    (9, 500, 32, (9, 3000, 1000)), (9, 500, 0, (9, 3000, 1000)), (9, 500, 1, (9, 3000, 1000)),
    (9, 8000, 63, (9, 64 * 3 + 5, 64)), (9, 20000, 16383, (9, 3000, 1000)), (10, 65535, 16257, (10, 65535, 16256)),
    (11, 65535, 16383, (9, 3000, 1000)), (9, 0, 1448, (9, 100, 64)), (10, 0, 0, (10, 1, 64)),
]


def descriptor_setup(case):
    """Templates for the descriptors outside the ranges: plain H 54 and H 120, and VXLAN H 120 at MTU 576."""
    case.load_template(9, plain_template(9))
    case.load_template(10, plain_template(10, TCP_LONGEST, stretch=13))
    case.load_template(11, vxlan_template(11, 576, 900, stretch=8))
    case.set_counter(900, 0xFFFE)


def descriptor_fault(case, template, length, mss, after):
    """Give one job outside the ranges alone, let the block settle, then check the job after it."""
    case.command("note", f"outside the ranges: length {length}, MSS {mss} on template {template}")
    case.push(case.undefined(template, length, mss))
    case.settle()
    case.submit(*after)
    case.command("wait_idle")
    case.set_counter(900, 0x0100)


def descriptor_queued(case):
    """Queue jobs within the ranges behind ones outside them."""
    case.command("note", "outside the ranges: length 40,000, MSS 16,383, with jobs queued behind it")
    case.push(case.undefined(9, 40000, 16383))
    case.submit(10, 3000, 1000)
    case.submit(9, 5000, 1448)
    case.submit(11, 1500, 1448)
    case.command("wait_idle")
    case.command("note", "outside the ranges: MSS 32, with jobs queued behind it")
    case.push(case.undefined(9, 700, 32))
    case.submit(10, 2000, 64)
    case.submit(9, 100, 1448)
    case.settle()


def descriptor_ranges(case):
    """Descriptors at the ends of the ranges and outside them, each followed by jobs whose packets must be exact."""
    descriptor_setup(case)
    case.command("note", "MSS 64 and 16,256 and lengths near 65,535, H 120")
    case.submit(10, 65535, 16256)
    case.submit(10, 65534, 64)
    case.submit(9, 65535, 4096)
    case.submit(11, 2 * 16256 + 1, 16256)
    case.submit(11, 64 * 5 + 1, 64)
    case.command("wait_idle")
    for fault in DESCRIPTOR_FAULTS:
        descriptor_fault(case, *fault)
    descriptor_queued(case)


def mtu_options():
    case = start("mtu_options", 0x5EED0004)
    v576 = vxlan_template(1, 576, 4)
    vopt = vxlan_template(2, 1500, 8, outer_options=ROUTER_ALERT)
    ipip = ipip_template(3, 1500, 9)
    ipip576 = ipip_template(4, 576, 9)
    v9216 = vxlan_template(5, 9216, 6)
    for slot, tmpl in ((1, v576), (2, vopt), (3, ipip), (4, ipip576), (5, v9216)):
        case.load_template(slot, tmpl)
    case.load_template(6, vxlan_template(6, 1500, 11, tcp_options=TCP_TIMESTAMP + bytes([1, 1, 1, 1])))
    for flow, value in ((4, 0x7FFE), (8, 1), (9, 0xABCD), (6, 0), (11, 0xFFFF4242)):
        case.set_counter(flow, value)
    case.read_counter(11)
    case.enable()
    case.submit(1, 1448 * 2 + 300, 1448)
    case.submit(2, 1448 * 2, 1448)
    case.submit(3, 1460 * 2 + 999, 1460)
    case.submit(4, 3000, 1000)
    case.submit(5, 16256 + 5000, 16256)
    case.submit(6, 4000, 1448)

    # Place fragment ends on and one byte past beat boundaries
    for tmpl, slot, mss in ((v576, 1, 1000), (ipip, 3, 1460), (vopt, 2, 1448)):
        for wanted in (("cut", 0), ("cut", 1), ("packet", 0), ("packet", 1)):
            size, length = fragment_cut_search(tmpl, mss, wanted)
            case.submit(slot, length, size)

    # Move the headers 2 bytes at a time through the lanes of a template word, fragmenting at MTU 576
    # VXLAN headers stop at 8 steps, where H reaches 120.
    case.set_counter(12, 0x3FF0)
    case.set_counter(13, 0xFFFD)
    layouts = [ipip_template(7, 576, 12, stretch=stretch) for stretch in range(16)]
    layouts += [vxlan_template(8, 576, 13, stretch=stretch) for stretch in range(9)]
    for number, tmpl in enumerate(layouts):
        slot = 7 + number % 2
        case.command("wait_idle")
        case.load_template(slot, tmpl)
        case.submit(slot, 2 * 700 + 100, 700)
    case.command("wait_idle")
    template_ranges(case)
    case.finish(flows=(4, 8, 9, 6, 11, 12, 13))
    return case


# Template fields outside the ranges, offsets and H in bytes
TEMPLATE_FAULTS = [
    {"hdr_len": 0}, {"hdr_len": 20}, {"hdr_len": 52}, {"hdr_len": 126},
    {"mtu": 575}, {"mtu": 100}, {"mtu": 80}, {"mtu": 24}, {"mtu": 20}, {"mtu": 10}, {"mtu": 0},
    {"mtu": 9217}, {"mtu": 16383},
    {"outer_l4": 110}, {"outer_ip": 40}, {"outer_ip": 34}, {"outer_ip": 112, "outer_l4": 120},
    {"outer_ip": 0, "outer_l4": 0}, {"outer_l4": 104, "hdr_len": 104},
    {"kind": 3}, {"kind": 2, "outer_l4": 100}, {"kind": 0, "inner_ip": 100, "tcp": 120},
    {"kind": 0, "tcp": 62}, {"kind": 2, "mtu": 20, "hdr_len": 126, "outer_ip": 2, "outer_l4": 4},
]


def template_setup(case):
    """A VXLAN template of 104 bytes at MTU 1500 on a flow of its own, whose fields are rewritten, and a plain one."""
    case.load_template(14, vxlan_template(14, 1500, 901))
    case.load_template(15, plain_template(15))


def template_fault(case, fault):
    """Give two jobs on the template with the fault, each alone, then write the slot back and check two jobs."""
    normal = case.model.templates[14].raw[120:128]
    case.set_counter(901, 0x8000)
    case.write_fields(14, **fault)
    for length, mss in ((3000, 1448), (16256 + 3000, 16256)):
        case.push(case.undefined(14, length, mss))
        case.settle()
    restore_fields(case, 14, normal)
    case.set_counter(901, 0x8000)
    case.submit(14, 3000, 1448)
    case.submit(15, 1000, 600)
    case.command("wait_idle")


def restore_fields(case, slot, raw):
    case.command("note", f"template {slot}: fields written back")
    case.write(REG_TEMPLATE + 128 * slot + 120, int.from_bytes(raw[0:4], "little"))
    case.write(REG_TEMPLATE + 128 * slot + 124, int.from_bytes(raw[4:8], "little"))


def template_queued(case):
    """Queue jobs within the ranges behind one on a template outside them."""
    normal = case.model.templates[14].raw[120:128]
    case.command("note", "template outside the ranges, with jobs queued behind it")
    case.write_fields(14, mtu=20)
    case.push(case.undefined(14, 5000, 1448))
    case.submit(15, 3000, 1000)
    case.submit(15, 200, 64)
    case.command("wait_idle")
    case.settle()
    restore_fields(case, 14, normal)
    case.set_counter(901, 0x1234)
    case.submit(14, 3000, 1448)
    case.command("wait_idle")


def template_ranges(case):
    """Templates whose fields lie outside the ranges, each followed by jobs whose packets must be exact."""
    template_setup(case)
    for fault in TEMPLATE_FAULTS:
        template_fault(case, fault)
    template_queued(case)


def backpressure(seed):
    case = start(f"backpressure_{seed}", 0x5EED0100 + seed, full_rate=False)
    case.mode("mac_ready", 55 if seed == 1 else 75)
    case.mode("rd_ready", 40 if seed == 1 else 70)
    case.mode("desc_gap", 40)
    case.mode("cpl_gap", 35 if seed == 1 else 15)
    case.mode("cpl_latency", 1, 60)
    case.mode("latency_check", 0, 0)
    slots = {1: vxlan_template(1, 1500, 4), 2: plain_template(2), 3: ipip_template(3, 576, 5),
             4: vxlan_template(4, 1500, 6, outer_options=ROUTER_ALERT), 5: plain_template(5, TCP_TIMESTAMP)}
    for slot, tmpl in slots.items():
        case.load_template(slot, tmpl)
    for flow in (4, 5, 6):
        case.set_counter(flow, case.rng.randrange(0, 2**16))
    case.write(REG_ADDR_HI, 0xFFFFF if seed == 2 else 0x00001)
    case.enable()
    rng = case.rng
    total = 0
    while total < 26000:
        slot = rng.choice(list(slots))
        length = rng.choice([1, 63, 64, 65, rng.randrange(1, 3000), rng.randrange(1000, 9000)])
        mss = rng.choice([64, 536, 1000, 1448, rng.randrange(64, 9000)])
        errors = {rng.randrange(0, -(-length // READ_BYTES))} if rng.random() < 0.15 else ()
        case.submit(slot, length, mss, errors=errors, reserved=rng.randrange(4))
        total += length
        if rng.random() < 0.3:
            case.command("rd_count", rng.randrange(4))
        if rng.random() < 0.2:
            case.command("rd_status")

    # Cut long jobs into many reads while dma_rd_ready drops
    for length in (5 * READ_BYTES + 1000, 3 * READ_BYTES):
        case.submit(rng.choice(list(slots)), length, rng.choice([1448, 9000]))

    # Carry the read address into each bit of its page number, bits 12 to 43
    # The page of the first read has every bit set but one, so the second read's page stops the carry there.
    for zero in range(seed - 1, 32, 2):
        page = 0xFFFFFFFF ^ (1 << zero)
        case.submit(2, READ_BYTES + 1 + zero, 9000, addr=page << 12 | (0x7C0 + zero))

    # Follow runs of one-beat jobs with a job on another template, whose packets cross in whole chunks
    # The DMA engine answers at full rate from here on, so that only the MAC holds the packets back.
    case.command("wait_idle")
    case.mode("rd_ready", 100)
    case.mode("desc_gap", 0)
    case.mode("cpl_gap", 0)
    case.mode("cpl_latency", 6, 6)
    case.command("note", "one-beat jobs, each run followed by a job on another template")
    for number in range(12):
        for step in range(1 + number % 4):
            case.submit(2, 1 + 3 * step + number, 1448)
        case.submit((1, 5, 4)[number % 3], 64 * (1 + number % 3) + number, 64)

    # Send one-beat jobs on one template while the MAC stalls, so that transfers wait for hand-overs
    case.command("wait_idle")
    case.command("note", "one-beat jobs on one template under backpressure")
    for number in range(40):
        case.submit(2, 1 + number % 10, 1448)

    # Carry the read address across bit 43 into ADDR_HI, first from 0x12345, then into each of its bits
    # A job takes ADDR_HI at its first read, so the register is rewritten only with the block idle.
    case.command("wait_idle")
    case.command("note", "payloads across a 2^44 boundary")
    case.write(REG_ADDR_HI, 0x12345)
    case.submit(2, 2 * READ_BYTES, 1448, addr=0xFFFFFFFF551)
    for zero in range(seed - 1, 20, 2):
        case.command("wait_idle")
        case.write(REG_ADDR_HI, 0xFFFFF ^ (1 << zero))
        case.submit(2, READ_BYTES + 1 + zero, 9000, addr=(2**44 - READ_BYTES) | (0x7C0 + zero))

    # Rewrite ADDR_HI while a job's reads wait at the port and a second job waits behind it
    # The first job keeps the value that it took at its first read, and the second takes the new one.
    case.command("wait_idle")
    case.command("note", "ADDR_HI rewritten while the reads of a job wait")
    case.mode("rd_ready", 0)
    case.submit(2, 3 * READ_BYTES + 100, 9000)
    case.model.write(REG_ADDR_HI, 0x5A5A5)
    case.submit(5, 2 * READ_BYTES + 1, 1448)
    case.command("wait_cycles", 100)
    case.command("wr", f"{REG_ADDR_HI:04x}", f"{0x5A5A5:08x}")
    case.mode("rd_ready", 100)
    case.read(REG_ADDR_HI)
    case.finish(flows=(4, 5, 6))
    return case


def template_change():
    case = start("template_change", 0x5EED0006)

    # Give every template its own TCP flags, TCP reserved and AE bits, and outer DF and reserved bits
    # Between them the four set every flag bit: SYN, RST and ECE in template 3, URG in template 4.
    flags = {1: TCP_ALL_PATCHED, 2: TCP_ACK_PSH, 3: 0x57, 4: 0xB0}
    tcp_reserved = {1: 0x0, 2: 0x1, 3: 0xE, 4: 0xF}
    for slot in range(1, 5):
        case.load_template(slot, vxlan_template(slot, 1500, 3 + slot, flags=flags[slot], dont_fragment=slot in (2, 3),
                                                tcp_reserved=tcp_reserved[slot]))
        case.set_counter(3 + slot, 0x100 * slot)
    case.load_template(5, vxlan_template(5, 1500, 8, tcp_options=TCP_TIMESTAMP + bytes(4 * [1])))
    case.load_template(6, vxlan_template(6, 1500, 9, outer_options=ROUTER_ALERT, tcp_options=TCP_TIMESTAMP))
    case.set_counter(8, 0xFFF8)
    case.set_counter(9, 0x0900)
    case.enable()
    throughput_phase(case, "alternating templates", [(1 + number % 4, 256, 1448) for number in range(24)])

    # Send back-to-back segments at small MSS on VXLAN templates
    throughput_phase(case, "VXLAN H 104 MSS 64", [(1, 64 * 24, 64), (1, 64 * 20 + 9, 64)])
    throughput_phase(case, "VXLAN H 120 MSS 64, TCP options", [(5, 64 * 24, 64)])
    throughput_phase(case, "VXLAN H 120 MSS 64, outer IPv4 options", [(6, 64 * 24, 64)])
    throughput_phase(case, "VXLAN H 104 MSS 65", [(2, 65 * 24, 65)])
    throughput_phase(case, "VXLAN H 104 MSS 127", [(3, 127 * 22 + 1, 127)])

    # Send small-MSS jobs whose headers hold 32-byte chunks without a patched field
    # A 32-byte L2 header leaves bytes 0 to 31 unpatched, 40 bytes of outer IPv4 options bytes 32 to 63, and a 62-byte
    # L2 header both chunks.
    case.load_template(10, plain_template(10, stretch=9))
    case.load_template(11, ipip_template(11, 1500, 10, outer_options=RECORD_ROUTE))
    case.load_template(12, plain_template(12, flags=TCP_ALL_PATCHED, stretch=24))
    case.set_counter(10, 0x7FF0)
    throughput_phase(case, "plain H 72 MSS 64, 32-byte L2 header", [(10, 64 * 8, 64)])
    throughput_phase(case, "IPIP H 114 MSS 64, 40 bytes of outer IPv4 options", [(11, 64 * 8, 64)])
    throughput_phase(case, "plain H 102 MSS 64, 62-byte L2 header", [(12, 64 * 8, 64)])
    throughput_phase(case, "the three, alternating templates", [(slot, 64 * 6 + 3 * number, 64)
                                                                for number in range(3) for slot in (10, 11, 12)])

    # Send one-packet jobs shorter than a template fetch, so that each fetch starts as the one before ends
    # Each template has its own TCP flags, in the 32-byte word that a fetch reads first.
    case.command("note", "one-packet jobs on alternating templates, fetches back to back")
    for number in range(16):
        case.submit(1 + number % 4, 1 + 5 * number, 1448)
    case.command("wait_idle")

    # Alternate a header whose third 32-byte chunk holds only TCP options with a VXLAN header
    # The chunk reaches the contexts while the bus is idle, ahead of the job's packets.
    case.load_template(13, plain_template(13, TCP_LONGEST, flags=TCP_ALL_PATCHED))
    case.command("note", "plain H 94, TCP options alone in bytes 64 to 93, against VXLAN H 104")
    for number in range(8):
        case.submit(13, 200 * 3 + 7 * number, 200)
        case.submit(1, 200 * 2 + 7 * number, 200)
    case.command("wait_idle")

    # Cycle one-packet jobs over four headers with unpatched chunks, so that a staging copy is refetched during its
    # last transfer
    case.command("note", "one-packet jobs on four templates whose headers hold unpatched chunks")
    for number in range(16):
        case.submit(10 + number % 4, 300 + 11 * number, 1448)
    case.command("wait_idle")

    # Follow a long job at MSS 64 with two one-packet jobs on a longer header
    # The second short job keeps the first one's template, so its packet has only the bound of max(A + 10, E + 1).
    case.load_template(14, plain_template(14))
    case.load_template(15, plain_template(15, TCP_TIMESTAMP))
    case.command("note", "plain H 54 at MSS 64, then one-packet jobs on plain H 66")
    case.submit(14, 645, 64)
    case.submit(15, 9, 1448)
    case.submit(15, 8, 1448)
    case.command("wait_idle")
    case.command("note", "plain H 66 at MSS 64, then one-beat jobs on plain H 54")
    case.submit(15, 1500, 64)
    case.submit(14, 1, 1448)
    case.submit(14, 1, 1448)
    case.command("wait_idle")

    # Follow a short job with two short packets on a new header that both contexts lack
    # Each case is the smallest that random mixed-template runs found late; the first packet on the new header may wait
    # within its template-change bound, and the packet behind it then has only max(A + 10, E + 1).
    case.load_template(0, plain_template(0, stretch=3))
    case.load_template(7, geneve_template(7, 1500, 11))
    case.load_template(8, plain_template(8, stretch=8))
    case.load_template(9, ipip_template(9, 1500, 12, stretch=4, outer_options=ROUTER_ALERT))
    case.set_counter(11, 0x1100)
    case.set_counter(12, 0xFFFE)
    case.command("note", "plain H 60, then a Geneve H 112 job of two segments at MSS 64")
    case.submit(0, 15, 238)
    case.submit(7, 95, 64)
    case.command("wait_idle")
    case.command("note", "plain H 70 at MSS 64, then two one-packet jobs on Geneve H 112")
    case.submit(8, 154, 64)
    case.submit(7, 3, 16256)
    case.submit(7, 197, 1460)
    case.command("wait_idle")
    case.command("note", "plain H 70 at MSS 64, then two one-packet jobs on IPIP H 86")
    case.submit(8, 79, 64)
    case.submit(9, 35, 1460)
    case.submit(9, 38, 88)
    case.command("wait_idle")

    # Follow a long job at MSS 64 with short jobs on a header over 96 bytes that both contexts lack
    # These are the smallest cases of the late starts that random runs found after the cases above passed. In the
    # first three the packet behind the first one on the new header needs a start a cycle before its transfer, with
    # the unpatched last chunk of the first one's transfer already in its context. In the last two a packet needs a
    # start two cycles before its transfer of patch groups.
    case.load_template(1, vxlan_template(1, 576, 21, outer_options=ROUTER_ALERT, flags=121, stretch=2,
                                         tcp_reserved=5))
    case.load_template(2, plain_template(2, TCP_TIMESTAMP, flags=153, stretch=5))
    case.load_template(3, ipip_template(3, 6753, 22, stretch=4, outer_options=ROUTER_ALERT))
    case.load_template(4, ipip_template(4, 1500, 23, stretch=2))
    case.load_template(5, plain_template(5, SACK_BLOCKS, flags=192, stretch=11))
    case.load_template(6, vxlan_template(6, 576, 24, flags=157, tcp_reserved=5))
    case.load_template(7, vxlan_template(7, 1500, 25, tcp_options=TCP_TIMESTAMP, flags=50, stretch=1,
                                         tcp_reserved=4))
    case.load_template(8, vxlan_template(8, 1500, 26, tcp_options=TCP_TIMESTAMP, flags=0, tcp_reserved=5))
    case.load_template(9, vxlan_template(9, 9216, 27, outer_options=ROUTER_ALERT, flags=185, stretch=3,
                                         tcp_reserved=7))
    case.load_template(10, ipip_template(10, 576, 28, stretch=5, outer_options=ROUTER_ALERT))
    case.load_template(11, geneve_template(11, 4636, 29))
    for flow in range(21, 30):
        case.set_counter(flow, 0x100 * (flow - 20))
    case.command("note", "VXLAN H 112 at MSS 64, then two one-packet jobs on plain H 104")
    case.submit(1, 4230, 64)
    case.submit(5, 5, 1460)
    case.submit(5, 663, 64)
    case.command("wait_idle")
    case.command("note", "plain H 76 at MSS 64, then a one-packet and a two-packet job on VXLAN H 104")
    case.submit(2, 2317, 64)
    case.submit(6, 19, 74)
    case.submit(6, 238, 16256)
    case.command("wait_idle")
    case.command("note", "IPIP H 78 at MSS 64, then two jobs on VXLAN H 118")
    case.submit(4, 9198, 64)
    case.submit(7, 9, 1460)
    case.submit(7, 223, 64)
    case.command("wait_idle")
    case.command("note", "IPIP H 86 and VXLAN H 116 jobs, then three jobs on VXLAN H 114")
    case.submit(3, 184, 64)
    case.submit(8, 125, 1448)
    case.submit(9, 14, 7045)
    case.submit(9, 13, 64)
    case.submit(9, 170, 209)
    case.command("wait_idle")
    case.command("note", "IPIP H 88 at MSS 64, then three jobs on Geneve H 112")
    case.submit(10, 1790, 64)
    case.submit(11, 14, 250)
    case.submit(11, 2, 187)
    case.submit(11, 41, 1460)
    case.command("wait_idle")

    # Start a packet that waited in its context for its payload while a start two cycles ahead is offered there
    # The packet's own sum must not wait for the context's release, which is its own.
    case.load_template(12, plain_template(12))
    case.load_template(13, ipip_template(13, 1500, 30, stretch=4))
    case.load_template(14, vxlan_template(14, 1500, 31, tcp_options=TCP_TIMESTAMP))
    case.load_template(15, vxlan_template(15, 1500, 32))
    for flow in range(30, 33):
        case.set_counter(flow, 0x300 + flow)
    case.command("note", "plain H 54 at MSS 64, IPIP H 82 at MSS 536, then VXLAN H 116 and H 104 at MSS 64")
    case.submit(12, 1735, 64)
    case.submit(13, 1691, 536)
    case.submit(14, 973, 64)
    case.submit(15, 604, 64)
    case.command("wait_idle")

    # Follow two-beat packets whose headers span two beats with two short packets on a header over 96 bytes
    # Every chunk of the Geneve header holds a patched field, so both contexts need four whole chunks. The first
    # packet's transfer must start while its context's previous packet still has its second header beat to merge.
    case.load_template(0, ipip_template(0, 1500, 33, stretch=11, outer_options=ROUTER_ALERT))
    case.load_template(1, geneve_template(1, 1500, 34))
    case.set_counter(33, 0x3300)
    case.set_counter(34, 0xFFFD)
    case.command("note", "IPIP H 100 at MSS 64, then one-packet jobs of two and three beats on Geneve H 112")
    case.submit(0, 3608, 64)
    case.submit(1, 14, 3742)
    case.submit(1, 25, 1460)
    case.command("wait_idle")

    # Follow jobs at MSS 64 with a two-segment job on a new header over 96 bytes, with completions soon after each read
    # The first packet's transfer of four whole chunks also writes each chunk into the second packet's context, which
    # must then start at that transfer's last step. Found by a search of small random cases.
    case.command("note", "Geneve H 112 and plain H 104 at MSS 64, then a Geneve H 112 job of two segments")
    case.mode("cpl_latency", 1, 4)
    case.mode("desc_gap", 20)
    case.submit(1, 396, 64)
    case.submit(1, 179, 64)
    case.submit(5, 201, 64)
    case.submit(11, 109, 64)
    case.command("wait_idle")

    # Send a one-beat job on a new template to an idle output, its payload 4 and then 1 cycle after its read
    # Its template fetch and sums must not delay it past A + 10, which the strict check holds it to.
    case.mode("desc_gap", 0)
    case.load_template(0, plain_template(0))
    case.load_template(1, vxlan_template(1, 1500, 35))
    case.set_counter(35, 0x3500)
    for latency in (4, 1):
        case.command("note", f"VXLAN H 104, then a one-beat job on plain H 54 with its completion {latency} "
                             f"cycle{'s' if latency > 1 else ''} after its read")
        case.mode("cpl_latency", 6, 6)
        case.submit(1, 200, 1448)
        case.command("wait_idle")
        case.mode("cpl_latency", latency, latency)
        case.mode("latency_strict", 1)
        case.submit(0, 64, 64)
        case.command("wait_idle")
        case.mode("latency_strict", 0)

    # Send one-beat jobs on templates whose TCP words are nearly all ones, with 4 to 40 bytes of options
    # Each job's TCP pre-sum comes from the accumulators, because its template is fetched after a VXLAN job, and reaches
    # bits 17 to 20. Six jobs with random sequence numbers on each of the three largest templates move the carries
    # through every bit of S's adder.
    for length in range(4, 44, 4):
        case.load_template(2, build_template([
            ("l2", ethernet(mac_address(2), mac_address(0x100 + 2))),
            ("inner_ip", ipv4([255, 255, 255, 254], [255, 255, 255, 253], 6, dont_fragment=True)),
            ("tcp", tcp(0xFFFF, 0xFFFE, 0xFFFFFFFF, TCP_ACK_PSH, 0xFFFF, bytes(length * [0xFF]))),
        ], KIND_PLAIN, mtu=9216, flow=1023))
        case.command("note", f"VXLAN H 104, then one-beat jobs on plain H {54 + length} with {length} bytes of "
                             f"all-ones TCP options, each completion 1 cycle after its read")
        for repeat in range(6 if length >= 32 else 1):
            case.mode("cpl_latency", 6, 6)
            case.submit(1, 200, 1448)
            case.command("wait_idle")
            case.mode("cpl_latency", 1, 1)
            case.submit(2, 64 - length - repeat, 64)
            case.command("wait_idle")
    case.finish(flows=(4, 5, 6, 7, 8, 9, 10, 11, 12, *range(21, 36)), end=False)

    # Follow a fragmented IPIP job with a job at MSS 64 on another IPIP header, from an idle block after a core reset
    # Every chunk of the second header holds a patched field, and the context of the second job's second segment still
    # holds the first job's header while the first segment's transfer sends the new one, so it takes only part of it.
    case.model.core_reset()
    case.command("core_reset", 8)
    case.write(REG_CUT_CFG, 0x1)
    case.enable()
    case.load_template(1, build_template([
        ("l2", ethernet(mac_address(1), mac_address(0x900 + 1), stretch=2)),
        ("outer_ip", ipv4([198, 51, 101, 1], [203, 0, 114, 1], 4)),
        ("outer_l4", bytes(range(0xA0, 0xAA))),
        ("inner_ip", ipv4([10, 7, 1, 1], [10, 6, 1, 2], 6, options=bytes(range(28)))),
        ("tcp", tcp(53001, 22, 0x45000001, TCP_ALL_PATCHED, 0x0800)),
    ], KIND_IP_TUNNEL, mtu=640, flow=36))
    case.load_template(5, build_template([
        ("l2", ethernet(mac_address(5), mac_address(0x900 + 5))),
        ("outer_ip", ipv4([198, 51, 101, 5], [203, 0, 114, 5], 4, options=ROUTER_ALERT + bytes(12))),
        ("outer_l4", bytes(range(0xB0, 0xB8))),
        ("inner_ip", ipv4([10, 7, 5, 1], [10, 6, 5, 2], 6, options=bytes(range(20)))),
        ("tcp", tcp(53005, 22, 0x45000005, TCP_ACK_PSH, 0x0800)),
    ], KIND_IP_TUNNEL, mtu=613, flow=37))
    case.set_counter(36, 0x3600)
    case.set_counter(37, 0x3700)
    case.command("note", "IPIP H 116 at MTU 640, 558 bytes at MSS 555, then IPIP H 118, 143 bytes at MSS 64")
    case.mode("cpl_latency", 2, 2)
    case.mode("latency_strict", 1)
    case.submit(1, 558, 555)
    case.submit(5, 143, 64)
    case.command("wait_idle")
    case.mode("latency_strict", 0)
    case.finish(flows=(36, 37), end=False)

    # Follow a job of three segments on IPIP H 74 with short jobs on plain H 54, from an idle block after a core reset
    # The one-beat packet and the two segments behind it fill both contexts with the plain header. When the fourth
    # job's first segment enters V, the chunk that its context still lacks is on the bus, and the segment must start
    # from V while the segment ahead sends its one patch group.
    core_restart(case)
    case.load_template(5, build_template([
        ("l2", ethernet(mac_address(5), mac_address(0xA00 + 5))),
        ("outer_ip", ipv4([198, 51, 102, 5], [203, 0, 115, 5], 4)),
        ("inner_ip", ipv4([10, 7, 9, 1], [10, 6, 9, 2], 6)),
        ("tcp", tcp(53105, 22, 0x46000005, TCP_ACK_PSH, 0x0800)),
    ], KIND_IP_TUNNEL, mtu=9216, flow=38))
    case.load_template(0, plain_template(0))
    case.set_counter(38, 0x3800)
    case.command("note", "IPIP H 74, 179 bytes at MSS 64, then plain H 54 jobs of 1, 73 and 255 bytes at MSS 64")
    case.mode("cpl_latency", 2, 2)
    case.mode("latency_strict", 1)
    for slot, length in ((5, 179), (0, 1), (0, 73), (0, 255)):
        case.submit(slot, length, 64)
    case.command("wait_idle")
    case.mode("latency_strict", 0)
    case.finish(flows=(38,), end=False)

    # Follow IPIP H 104 segments with a one-beat job and short segments on IPIP H 120, from an idle block
    # The one-beat packet starts a cycle before its transfer of whole chunks. By then its context holds the whole
    # header, so the transfer sends three patch groups, of which the third holds chunk 2 alone.
    core_restart(case)
    case.load_template(5, build_template([
        ("l2", ethernet(mac_address(5), mac_address(0xB00 + 5), stretch=1)),
        ("outer_ip", ipv4([198, 51, 103, 5], [203, 0, 116, 5], 4, options=RECORD_ROUTE[:28])),
        ("inner_ip", ipv4([10, 7, 10, 1], [10, 6, 10, 2], 6)),
        ("tcp", tcp(53205, 22, 0x47000005, TCP_ACK_PSH, 0x0800)),
    ], KIND_IP_TUNNEL, mtu=9216, flow=39))
    case.load_template(2, build_template([
        ("l2", ethernet(mac_address(2), mac_address(0xB00 + 2))),
        ("outer_ip", ipv4([198, 51, 103, 2], [203, 0, 116, 2], 4, options=ROUTER_ALERT + bytes(8))),
        ("outer_l4", bytes(range(0xC0, 0xC6))),
        ("inner_ip", ipv4([10, 7, 11, 1], [10, 6, 11, 2], 6, options=bytes(range(8)))),
        ("tcp", tcp(53202, 22, 0x47000002, TCP_ALL_PATCHED, 0x0800, SACK_BLOCKS[:20])),
    ], KIND_IP_TUNNEL, mtu=9216, flow=40))
    case.set_counter(39, 0x3900)
    case.set_counter(40, 0xFFFF)
    case.command("note", "IPIP H 104, 259 bytes at MSS 64, then IPIP H 120 jobs of 4 and 226 bytes at MSS 64")
    case.mode("latency_strict", 1)
    for slot, length in ((5, 259), (2, 4), (2, 226)):
        case.submit(slot, length, 64)
    case.command("wait_idle")
    case.mode("latency_strict", 0)
    case.finish(flows=(39, 40), end=False)

    # Follow the same IPIP H 104 and H 120 jobs with a job on plain H 54, from an idle block
    # The H 120 job's last three packets send three patch groups each and keep the bus busy to the end of the last
    # one. The plain job's template waits in the other staging copy, and its first packet, which needs two whole
    # chunks, must start a cycle before its transfer, at E + 1, which is also its template-change bound.
    core_restart(case)
    case.load_template(5, build_template([
        ("l2", ethernet(mac_address(5), mac_address(0xB00 + 5), stretch=1)),
        ("outer_ip", ipv4([198, 51, 103, 5], [203, 0, 116, 5], 4, options=RECORD_ROUTE[:28])),
        ("inner_ip", ipv4([10, 7, 10, 1], [10, 6, 10, 2], 6)),
        ("tcp", tcp(53205, 22, 0x47000005, TCP_ACK_PSH, 0x0800)),
    ], KIND_IP_TUNNEL, mtu=9216, flow=39))
    case.load_template(2, build_template([
        ("l2", ethernet(mac_address(2), mac_address(0xB00 + 2))),
        ("outer_ip", ipv4([198, 51, 103, 2], [203, 0, 116, 2], 4, options=ROUTER_ALERT + bytes(8))),
        ("outer_l4", bytes(range(0xC0, 0xC6))),
        ("inner_ip", ipv4([10, 7, 11, 1], [10, 6, 11, 2], 6, options=bytes(range(8)))),
        ("tcp", tcp(53202, 22, 0x47000002, TCP_ALL_PATCHED, 0x0800, SACK_BLOCKS[:20])),
    ], KIND_IP_TUNNEL, mtu=9216, flow=40))
    case.load_template(3, plain_template(3))
    case.set_counter(39, 0x3A00)
    case.set_counter(40, 0x4000)
    case.command("note", "IPIP H 104, 259 bytes, IPIP H 120 jobs of 4 and 226 bytes, then plain H 54, 253 bytes, at MSS 64")
    case.mode("latency_strict", 1)
    for slot, length in ((5, 259), (2, 4), (2, 226), (3, 253)):
        case.submit(slot, length, 64)
    case.command("wait_idle")
    case.mode("latency_strict", 0)
    case.finish(flows=(39, 40), end=False)

    # Follow short jobs on VXLAN H 112 and plain H 54 with a job on VXLAN H 118 whose last segment is two beats long
    # Every chunk of H 118 holds a patched field, in three patch groups. The job behind, back on H 112, has the
    # template-change bound, which here equals E + 1. Kept last, because it is late with three contexts (see
    # tests/contexts/known_misses.txt), and the bench stops at a late start.
    core_restart(case)
    case.load_template(0, plain_template(0))
    case.load_template(1, vxlan_template(1, 9216, 41, stretch=4, tcp_reserved=3))
    case.load_template(4, build_template([
        ("l2", ethernet(mac_address(4), mac_address(0xC00 + 4), stretch=1)),
        ("outer_ip", ipv4([192, 168, 4, 4], [192, 168, 5, 4], 17)),
        ("outer_l4", udp(0xC004, 4789) + vxlan(0x1004) + ethernet(mac_address(0xD04), mac_address(0xE04)) + bytes(4)),
        ("inner_ip", ipv4([172, 20, 4, 1], [172, 21, 4, 2], 6, options=ROUTER_ALERT + bytes(4))),
        ("tcp", tcp(50004, 443, 0x78000004, TCP_ACK_PSH, 0x2000)),
    ], KIND_UDP_TUNNEL, mtu=9216, flow=42))
    case.set_counter(41, 0x4100)
    case.set_counter(42, 0x4200)
    case.command("note", "VXLAN H 112 and plain H 54 at MSS 64, then VXLAN H 118 and H 112 jobs at MSS 64")
    for slot, length in ((1, 49), (1, 191), (0, 244), (4, 259), (1, 147)):
        case.submit(slot, length, 64)
    case.finish(flows=(41, 42))
    return case


def core_restart(case):
    """Reset the core alone with the block idle, and enable it again with completions two cycles after each read."""
    case.model.core_reset()
    case.command("core_reset", 8)
    case.write(REG_CUT_CFG, 0x1)
    case.enable()
    case.mode("cpl_latency", 2, 2)


def reset_core():
    case = start("reset_core", 0x5EED0007)
    case.load_template(1, vxlan_template(1, 1500, 4))
    case.load_template(2, plain_template(2))
    case.set_counter(4, 10)
    case.write(REG_ADDR_HI, 0x12345)
    case.write(REG_CUT_CFG, 0)
    case.enable()
    case.submit(1, 9000, 1448)
    case.submit(2, 6000, 1000)
    case.submit(1, 5000, 1448)

    # Reset alone in mid-traffic, offering a descriptor and a register write right after it
    case.command("wait_packets", 5)
    case.model.core_reset()
    after = case.job(2, 3000, 1000)
    case.command("core_reset", 12, after)
    case.enable()
    case.read(REG_CUT_CFG)
    case.read(REG_ADDR_HI)
    case.read_template(1, 0)
    case.set_counter(4, 500)
    case.submit(1, 6000, 1448)
    case.submit(2, 8000, 1448)

    # Reset with a register read in flight
    case.command("wait_packets", 3)
    tmpl_addr = REG_TEMPLATE + 128 * 1 + 4 * 3
    case.command("rd_start", f"{tmpl_addr:04x}", f"{case.model.read(tmpl_addr):08x}", "ffffffff", 0)
    case.command("wait_cycles", 25)
    case.model.core_reset()
    after = case.job(2, 2000, 1448)
    case.command("core_reset", 16, after)
    case.command("reg_join")
    case.enable()
    case.read_counts()
    case.set_counter(4, 900)
    case.submit(1, 5000, 1448)
    case.submit(2, 7000, 1448)

    # Reset while an acknowledged read is held
    case.command("wait_packets", 2)
    tmpl_addr = REG_TEMPLATE + 128 * 2 + 4 * 5
    case.command("rd_start", f"{tmpl_addr:04x}", f"{case.model.read(tmpl_addr):08x}", "ffffffff", 40)
    case.command("wait_ack")
    case.model.core_reset()
    after = case.job(2, 3000, 1448)
    case.command("core_reset", 10, after)
    case.command("reg_join")
    case.set_counter(4, 1234)
    case.enable()
    case.submit(1, 4000, 1448)
    case.finish(flows=(4,), end=False)

    # Reset the core in each cycle of a template read's passage through the core
    # The read must return the template word whether the reset meets it before, during or after its access.
    for delay in range(40):
        word = REG_TEMPLATE + 128 * 2 + 4 * (delay % 32)
        case.model.core_reset()
        case.command("rd_start", f"{word:04x}", f"{case.model.read(word):08x}", "ffffffff", 0)
        case.command("wait_request")
        case.command("wait_cycles", delay)
        case.command("core_reset", 6)
        case.command("reg_join")
    case.check_reset_values()
    case.command("end")
    return case


def reset_reg():
    case = start("reset_reg", 0x5EED0008)

    # Give each address bit of both windows its own word, and read them all back
    # A stuck or swapped address bit makes two of these words one.
    template_words = [REG_TEMPLATE] + [REG_TEMPLATE + 4 * (1 << bit) for bit in range(9)]
    flows = [0, 1, 2, 3] + [4 << bit for bit in range(8)] + [1023]
    for number, addr in enumerate(template_words):
        case.write(addr, 0xA5000000 | number << 16 | addr)
    for number, flow in enumerate(flows):
        case.set_counter(flow, 0x5A00 + 17 * number)
    for addr in template_words:
        case.read(addr)
    for flow in flows:
        case.read_counter(flow)

    case.load_template(1, vxlan_template(1, 1500, 5))
    case.load_template(2, plain_template(2, TCP_TIMESTAMP))
    case.load_template(9, plain_template(9))
    case.set_counter(5, 0x2000)
    case.write(REG_ADDR_HI, 0x00777)
    case.write(0x0014, 0xFFFFFFFF)
    case.write(REG_OUT_JOB_COUNT, 0xFFFFFFFF)
    for addr in (0x0014, 0x0018, 0x0034, 0x0100, 0x1800, 0x1FFC, 0x3000, 0xFFFC, REG_OUT_JOB_COUNT):
        case.read(addr)
    case.enable()
    for template, length, mss in ((1, 9000, 1448), (2, 12000, 1448), (1, 8000, 1448), (2, 9000, 4000),
                                  (1, 6000, 1448)):
        case.submit(template, length, mss)

    # Abandon a read in flight
    case.command("wait_packets", 4)
    case.command("rd_start", f"{REG_TEMPLATE + 128 + 8:04x}",
                 f"{case.model.read(REG_TEMPLATE + 128 + 8):08x}", "ffffffff", 0)
    case.command("wait_cycles", 15)
    case.command("reg_reset", 3)
    case.read(REG_ID)
    case.read(REG_CTRL)
    case.read(REG_ADDR_HI)
    case.command("rd_count", 2)

    # Abandon a write in flight, which may or may not take effect
    word = REG_TEMPLATE + 128 * 9 + 4 * 2
    old = case.model.read(word)
    new = old ^ 0x00FF00FF
    case.command("wr_start", f"{word:04x}", f"{new:08x}")
    case.command("wait_cycles", 30)
    case.command("reg_reset", 2)
    case.command("rd_either", f"{word:04x}", f"{old:08x}", f"{new:08x}")
    case.write(word, old)

    # Reset with the acknowledge already up
    case.command("rd_start", f"{REG_ID:04x}", "54534f01", "ffffffff", 40)
    case.command("wait_ack")
    case.command("reg_reset", 4)
    case.read(REG_CUT_CFG)
    case.command("rd_count", 0)
    case.finish(flows=(5,), end=False)

    # Abandon a read that waits out a core reset
    # The register reset starts 24 cycles into the core reset, and the core reset length steps through more than one
    # register clock period, so that in some steps the request falls just as the read starts in the core.
    for length in range(26, 40):
        word = REG_TEMPLATE + 128 * 2 + 4 * (length % 16)
        case.model.core_reset()
        case.command("reset_overlap", length, 24, 2)
        case.command("rd_start", f"{word:04x}", f"{case.model.read(word):08x}", "ffffffff", 0)
        case.command("reset_join")
        case.read(REG_TEMPLATE + 128 * 1 + 4 * (length % 16))
        case.read(REG_CUT_CFG)

    # Abandon a write that waits out a core reset while the master puts its next write on the bus
    # The master drives the next write from the reg_clk edge that drives reg_rst_n low, and the core reset ends
    # 4 to 10 core_clk cycles later, around the edge that samples reg_rst_n low. The abandoned write may land, the
    # next one must not, since reg_req never carried it.
    case.load_template(4, plain_template(4))
    case.load_template(5, vxlan_template(5, 1500, 6))
    abandoned, abandoned_value = REG_TEMPLATE + 128 * 4 + 4 * 19, 0x2B6A9BE8
    kept, next_value = REG_TEMPLATE + 128 * 5 + 4 * 2, 0x8C90967F
    case.write(kept, 0x82DBA715)
    old = case.model.read(abandoned)
    for release in range(4, 11):
        for delay in (3, 4, 5):
            case.model.core_reset()
            case.command("reset_switch", f"{abandoned:04x}", f"{abandoned_value:08x}", f"{kept:04x}",
                         f"{next_value:08x}", delay, release)
            case.read(kept)
            case.command("rd_either", f"{abandoned:04x}", f"{old:08x}", f"{abandoned_value:08x}")
            case.write(abandoned, old)
    case.check_reset_values()
    case.command("end")
    return case


def reg_inflight():
    case = start("reg_inflight", 0x5EED0009)
    plain = plain_template(2)
    case.load_template(1, vxlan_template(1, 1500, 6))
    case.load_template(2, plain)
    case.load_template(3, ipip_template(3, 1500, 7))
    case.set_counter(6, 0xFFFE)
    case.set_counter(7, 0x0042)
    case.enable()
    case.command("wr_count", 2, "fffffff0")

    # Rewrite a template under a job that has started sending
    first = case.submit(2, 48000, 1448)
    case.command("wait_first", first)
    changed = bytearray(plain.raw)
    changed[0:12] = mac_address(0xEE1) + mac_address(0xEE2)
    changed[14 + 8] = 17       # inner TTL
    for word in (0, 1, 2, 5):
        case.write(REG_TEMPLATE + 128 * 2 + 4 * word, int.from_bytes(changed[4 * word:4 * word + 4], "little"))
    case.command("rd_count", 2)
    case.command("rd_status")
    case.command("wr_count", 1, "00001000")
    case.command("rd_count", 0)
    case.command("rd_count", 1)
    case.submit(2, 3000, 1448)

    # Rewrite a flow counter under a tunnel job
    tunnel = case.submit(1, 20000, 1448)
    case.submit(3, 6000, 1460)
    case.command("wait_first", tunnel)
    case.read_template(1, 0)
    case.read_template(1, 31)
    case.command("ident_write", 6, "8000")
    case.model.write(REG_IDENT + 4 * 6, 0x8000)
    case.command("rd_count", 3)
    case.command("wr_count", 3, "00000007")
    case.command("wr_count", 0, "000000ff")
    case.submit(1, 4000, 1448)
    case.command("rd_count", 1)
    case.command("rd_status")
    case.submit(3, 3000, 1460)
    case.command("wait_idle")
    case.command("ident_check", 6)

    # Write the counters of other flows while one-segment jobs on two flows of their own read theirs
    # The jobs alternate between the flows, so that each reads its counter from the memory and not from the
    # word written back last.
    case.load_template(4, vxlan_template(4, 1500, 9))
    case.load_template(5, vxlan_template(5, 1500, 1021))
    case.set_counter(9, 0x0990)
    case.set_counter(1021, 0xFFF0)
    burst = [case.submit(4 + number % 2, 40 + (7 * number) % 90, 1448) for number in range(200)]
    case.command("wait_first", burst[0])
    others = [256 + 4 * number for number in range(8)]
    for number, flow in enumerate(others):
        case.set_counter(flow, 0x3000 + 0x111 * number)
    case.command("wait_idle")
    for flow in others + [9, 1021]:
        case.read_counter(flow)

    # Read a template word in the cycles in which a new job's template fetch starts
    # The push steps one cycle at a time from the rise of reg_req, over three register clock periods.
    for delay in range(32):
        word = REG_TEMPLATE + 128 * 2 + 4 * (delay % 8)
        case.command("rd_start", f"{word:04x}", f"{case.model.read(word):08x}", "ffffffff", 0)
        case.command("wait_request")
        case.command("wait_cycles", delay)
        case.submit(2 + delay % 2, 100, 64)
        case.command("wait_idle")

    # Write a template word in the cycles in which a job's template fetch runs, with a job on another template behind
    # A window write holds the template memory for two cycles, which stops the fetch halfway.
    case.load_template(6, plain_template(6, TCP_TIMESTAMP))
    for delay in range(32):
        word = REG_TEMPLATE + 128 * 14 + 4 * (delay % 30)
        value = 0x01010101 * delay ^ 0x5A5A0000
        case.model.write(word, value)
        case.command("wr_start", f"{word:04x}", f"{value:08x}")
        case.command("wait_request")
        case.command("wait_cycles", delay)
        case.submit(2 + delay % 2, 100, 64)
        case.submit(6, 100, 64)
        case.command("wait_idle")
    template_reuse(case)
    template_reuse_random(case, 8)
    case.finish(flows=(7, 20, 21, 22, 23))
    return case


def template_reuse(case, early=False):
    """Rewrite template 3 as soon as OUT_JOB_COUNT allows it, with the last job on it still held in the block.

    A's fragments hold both header contexts while the MAC is stopped, so that B's staging copy stays busy and D's
    template fetch waits for the MAC. The bench then lets the MAC take one beat after each read of the count, up
    to the last beat of C. With early set, the rewrite comes as soon as D's payload has arrived instead, which D's
    packet must show.
    """
    case.command("note", "template reuse: jobs A to D on templates 0 to 3 behind a stopped MAC")
    case.load_header(0, vxlan_template(0, 576, 20))
    case.load_header(1, plain_template(1))
    case.load_header(2, plain_template(2, TCP_TIMESTAMP))
    case.load_header(3, plain_template(3, flags=TCP_ALL_PATCHED))
    case.set_counter(20, 0x2000)
    case.mode("latency_check", 0, 0)
    case.command("mac_hold", 1)
    jobs = [case.submit(0, 1400, 1448), case.submit(1, 100, 1448), case.submit(2, 90, 1448),
            case.submit(3, 60, 1448)]
    case.command("wait_done", jobs[-1])
    rewrite = plain_template(0x33, TCP_TIMESTAMP, flags=TCP_ALL_PATCHED)
    if early:
        case.load_header(3, rewrite)

    # Read the count until it passes D, which stays in the block
    before = sum(len(packet.beats()) for index in jobs[:-1] for packet in case.jobs[index].packets)
    case.command("wait_out_count", case.model.reuse_count(3), before)
    if not early:
        case.load_header(3, rewrite)
    case.command("mac_hold", 0)
    case.command("wait_idle")
    case.mode("latency_check", 1, 0)

    # Send a job on the new contents
    case.submit(3, 60, 1448)
    case.command("wait_idle")


def template_reuse_random(case, rounds):
    """Rewrite a random slot as soon as OUT_JOB_COUNT allows it, each time behind a stopped MAC.

    Each round ends with a one-packet job on the slot, after up to two jobs on any slot. The MAC takes no beat of
    that job before the rewrite, and rounds overlap unless the block is let run idle between them.
    """
    rng = case.rng
    case.command("note", "template reuse: random slots rewritten as soon as the count allows")

    def any_template(slot):
        index = rng.randrange(16, 200)
        return rng.choice([lambda: plain_template(index, flags=TCP_ALL_PATCHED, stretch=rng.randrange(8)),
                           lambda: plain_template(index, TCP_TIMESTAMP),
                           lambda: vxlan_template(index, rng.choice([576, 1500]), 20 + slot),
                           lambda: ipip_template(index, rng.choice([576, 1500]), 20 + slot)])()

    for slot in range(4):
        case.load_header(slot, any_template(slot))
        case.set_counter(20 + slot, rng.randrange(2**16))
    case.mode("latency_check", 0, 0)
    unsent = []
    for _ in range(rounds):
        slot = rng.randrange(4)
        case.command("mac_hold", 1)
        jobs = [case.submit(rng.randrange(4), rng.choice([1, 40, 300, 1400, rng.randrange(1, 1448)]), 1448)
                for _ in range(rng.randrange(3))]
        last = case.submit(slot, rng.choice([1, 60, 200, 400]), 1448)
        case.command("wait_cycles", 600)
        before = sum(len(packet.beats()) for index in unsent + jobs for packet in case.jobs[index].packets)
        unsent += jobs + [last]
        case.command("wait_out_count", case.model.reuse_count(slot), before)
        case.load_header(slot, any_template(slot))
        case.command("mac_hold", 0)
        if rng.random() < 0.5:
            case.command("wait_idle")
            unsent = []
    case.command("wait_idle")
    case.mode("latency_check", 1, 0)


def template_reuse_early():
    case = start("template_reuse_early", 0x5EED000C)
    case.enable()
    template_reuse(case, early=True)
    case.finish(flows=(20,))
    return case


def cpl_error():
    case = start("cpl_error", 0x5EED000A)
    case.load_template(1, plain_template(1))
    case.load_template(2, vxlan_template(2, 1500, 4))
    case.set_counter(4, 0x0F00)
    case.enable()
    case.submit(1, 12000, 1448, errors={0})
    case.submit(1, 3000, 1448)
    case.submit(1, 12000, 1000, errors={1})
    case.submit(2, 9000, 1448, errors={2})
    case.submit(1, 4136, 4100, errors={1})
    case.submit(1, 8000, 4090, errors={1})
    case.submit(2, 100, 1448, errors={0})
    case.submit(2, 5000, 1448)
    case.finish(flows=(4,))
    return case


def queue_corner():
    case = start("queue_corner", 0x5EED000B)
    case.mode("latency_check", 0, 0)
    case.load_template(1, plain_template(1))
    case.load_template(2, vxlan_template(2, 1500, 5))
    case.set_counter(5, 0x0300)
    case.enable()

    # Fill the segment queue to one free entry behind a stopped MAC
    fillers = [case.job(1, 64, 64) for _ in range(10)]
    case.command("mac_hold", 1)
    case.command("push_until_segq", 3, *fillers)
    case.submit(1, 1020, 1000)
    case.command("wait_cycles", 300)
    case.command("rd_status")
    case.command("mac_hold", 0)
    case.command("wait_idle")

    # Keep the queue full at MSS 64
    case.submit(2, 64 * 48, 64)
    case.command("wait_idle")
    case.command("mac_hold", 1)
    case.submit(2, 64 * 40 + 20, 64)
    case.submit(1, 1020, 1000)
    case.command("wait_cycles", 1500)
    case.read(REG_STATUS, 0x701, 0x401)
    case.command("mac_hold", 0)
    case.command("wait_idle")

    # Complete two segments in a job's last beat, which is cut at several lanes and ends short of the beat
    for split, end in ((1, 2), (5, 40), (30, 31), (62, 63)):
        case.submit(1, 64 + end, 64 + split)
    case.command("wait_idle")

    # Stop the MAC while a short job arrives, so that its last word waits for the bank that the stalled read holds
    # The stall can come in either bank's cycle, so the long job's length and the stall's moment step through both.
    for number in range(8):
        first = case.submit(1, 1500 + 64 * (number % 2) + 7 * number, 9000)
        case.command("wait_first", first)
        case.command("wait_cycles", 3 + number // 2)
        case.command("mac_hold", 1)
        case.submit(1, 40 + 30 * number, 9000)
        case.command("wait_cycles", 80)
        case.command("mac_hold", 0)
        case.command("wait_idle")

    # Send back-to-back plain segments at MSS 64
    case.load_template(3, plain_template(3, TCP_TIMESTAMP))
    throughput_phase(case, "plain H 54 MSS 64", [(1, 64 * 24, 64)])
    throughput_phase(case, "plain H 66 MSS 64", [(3, 64 * 24, 64), (3, 64 * 20 + 33, 64)])
    throughput_phase(case, "VXLAN H 104 MSS 64 after plain headers", [(2, 64 * 16, 64), (2, 64 * 12 + 9, 64)])
    case.load_template(4, ipip_template(4, 1500, 6, outer_options=RECORD_ROUTE))
    case.set_counter(6, 0x6000)
    throughput_phase(case, "IPIP H 114 MSS 64 after VXLAN headers", [(4, 64 * 16, 64), (4, 64 * 12 + 5, 64)])
    throughput_phase(case, "VXLAN H 104 MSS 200, short jobs on one template",
                     [(2, 200 * 3 + number, 200) for number in range(6)])
    case.finish(flows=(5, 6))
    return case


def tail_cut_search(tmpl, mss, wanted):
    """An MSS and job length whose balanced fragments put a payload end, or a packet length, at a beat phase.

    The job is one full segment and a second one whose tail is balanced.
    """
    frag = (tmpl.mtu - tmpl.outer_header_len) // 8 * 8
    inner = tmpl.hdr_len - tmpl.outer_l4
    for size in range(mss, mss + BEAT_BYTES):
        for count in (2, 3):
            for rest in range(1, TAIL_BYTES):
                second = (count - 1) * frag + rest - inner
                if second > size or tmpl.hdr_len - tmpl.outer_ip + second <= tmpl.mtu:
                    continue
                sizes = fragment_sizes(inner + second, frag, balance=True)
                phases = {("cut", (size + sum(sizes[:-1]) - inner) % BEAT_BYTES),
                          ("packet", (tmpl.outer_l4 + sizes[-2]) % BEAT_BYTES),
                          ("packet", (tmpl.outer_l4 + sizes[-1]) % BEAT_BYTES)}
                if wanted in phases:
                    return size, size + second
    raise ValueError("no length found")


def tail_balance():
    """Tail-balanced fragmentation, for the ECO revision only."""
    case = start("tail_balance", 0x5EED000C)
    v1500 = vxlan_template(1, 1500, 4)
    v576 = vxlan_template(2, 576, 5)
    v9216 = vxlan_template(3, 9216, 6)
    vopt = vxlan_template(4, 1500, 7, outer_options=ROUTER_ALERT)
    ipip = ipip_template(5, 1500, 8)
    ipip576 = ipip_template(6, 576, 9, outer_options=RECORD_ROUTE)
    slots = {1: v1500, 2: v576, 3: v9216, 4: vopt, 5: ipip, 6: ipip576}
    for slot, tmpl in slots.items():
        case.load_template(slot, tmpl)
    for flow in range(4, 10):
        case.set_counter(flow, 0x1111 * flow)
    case.write(REG_CUT_CFG, 0x3)
    case.read(REG_CUT_CFG)
    case.enable()

    # Leave remainders of 0, 8, 56, 63, 64 and 65 bytes after two and three full fragments
    # With two fragments the one cut short is fragment 0, which carries the inner headers.
    for slot, tmpl in slots.items():
        frag = (tmpl.mtu - tmpl.outer_header_len) // 8 * 8
        inner = tmpl.hdr_len - tmpl.outer_l4
        case.command("note", f"template {slot}: F {frag}, {inner} bytes of inner headers")
        for count in (2, 3):
            for rest in (0, 8, 56, 63, 64, 65):
                length = (count - 1) * frag + (rest or frag) - inner
                if length <= 16256:
                    case.submit(slot, length, length)
        case.command("wait_idle")

    # Send jobs of several balanced segments back to back
    throughput_phase(case, "VXLAN MSS 1448 at MTU 1500, balanced", [(1, 1448 * 6, 1448), (1, 1448 * 4 + 500, 1448)])
    throughput_phase(case, "IPIP at MTU 576 with 40 bytes of options, balanced",
                     [(6, 1000 * 5 + 37, 1000), (6, 583 * 6, 583)])

    # Place balanced fragment ends on and one byte past beat boundaries
    # Packet lengths reach those phases only with 64 bytes up to the outer payload, an IPIP header with 30 bytes of
    # VLAN tags.
    for slot, mss in ((1, 1400), (2, 1000), (4, 1410), (5, 1440)):
        for wanted in (("cut", 0), ("cut", 1)):
            size, length = tail_cut_search(slots[slot], mss, wanted)
            case.submit(slot, length, size)
    tagged = ipip_template(7, 1500, 10, stretch=15)
    case.load_template(7, tagged)
    case.set_counter(10, 0xFFFF)
    for wanted in (("cut", 0), ("cut", 1), ("packet", 0), ("packet", 1)):
        size, length = tail_cut_search(tagged, 1460, wanted)
        case.submit(7, length, size)
    case.command("wait_idle")

    # Balance nothing with FRAG_EN clear, then go back to the base cut
    case.write(REG_CUT_CFG, 0x2)
    case.read(REG_CUT_CFG)
    case.submit(1, 1480 + 8 - 70, 1448 + 40)
    case.command("wait_idle")
    case.write(REG_CUT_CFG, 0x1)
    case.read(REG_CUT_CFG)
    case.submit(1, 1480 + 8 - 70, 1448 + 40)
    case.submit(2, 2 * 552 + 8 - 70, 2000)
    case.command("wait_idle")

    # Send random jobs on every template with the bit set
    case.write(REG_CUT_CFG, 0x3)
    rng = case.rng
    for _ in range(40):
        slot = rng.choice(list(slots))
        length = rng.choice([rng.randrange(1, 3000), rng.randrange(1000, 6000)])
        mss = rng.choice([536, 1000, 1448, 8948, rng.randrange(64, 16257)])
        case.submit(slot, length, mss)
    case.finish(flows=tuple(range(4, 11)))
    return case


RUNS = [workload, vxlan_frag, plain_sizes, mtu_options, lambda: backpressure(1), template_change, reset_core,
        reset_reg, reg_inflight, cpl_error, queue_corner, lambda: backpressure(2)]

# The ECO revision's own runs: copies of the base runs with TAIL_BAL set, and the run of the ECO alone
# The bench holds twelve runs, so the copy of the second backpressure run is left out.
ECO_RUNS = RUNS[:-1]


# Cases that the bench must fail, each shown by a make target of its own
FAILING = [template_reuse_early]


def main():
    global REVISION
    for run in RUNS + FAILING:
        run().write_files()
    REVISION = "eco"
    for run in ECO_RUNS:
        run().write_files()
    tail_balance().write_files()


if __name__ == "__main__":
    main()
