"""Malawi-TSO reference model"""

from dataclasses import dataclass

BEAT_BYTES = 64
READ_BYTES = 4096
TEMPLATE_BYTES = 128
FLOWS = 1024

KIND_PLAIN = 0
KIND_UDP_TUNNEL = 1
KIND_IP_TUNNEL = 2

TCP_FIN = 0x01
TCP_PSH = 0x08
TCP_CWR = 0x80

ID_VALUE = 0x54534F01
CUT_CFG_FRAG_EN = 0x1
CUT_CFG_TAIL_BAL = 0x2
TAIL_BYTES = 64

# Register addresses
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_CUT_CFG = 0x000C
REG_ADDR_HI = 0x0010
REG_JOB_COUNT = 0x0020
REG_SEG_COUNT = 0x0024
REG_PKT_COUNT = 0x0028
REG_ERR_COUNT = 0x002C
REG_OUT_JOB_COUNT = 0x0030
REG_TEMPLATE = 0x1000
REG_IDENT = 0x2000


def get16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def put32(data, offset, value):
    for i in range(4):
        data[offset + i] = (value >> (24 - 8 * i)) & 0xFF


def ones_sum(data, start=0):
    """One's-complement sum of 16-bit big-endian words, folded to 16 bits."""
    total = start
    for i in range(0, len(data) - 1, 2):
        total += (data[i] << 8) | data[i + 1]
    if len(data) % 2:
        total += data[-1] << 8
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data, start=0):
    return ~ones_sum(data, start) & 0xFFFF


def fragment_sizes(total, frag, balance=False):
    """Outer payload bytes of each fragment of a datagram with total bytes of outer payload."""
    sizes = [frag] * (total // frag)
    if total % frag:
        sizes.append(total % frag)

    # Cut the fragment before a short last one by whole granules
    if balance and len(sizes) > 1 and sizes[-1] < TAIL_BYTES:
        moved = 8 * -(-(TAIL_BYTES - sizes[-1]) // 8)
        sizes[-2] -= moved
        sizes[-1] += moved
    return sizes


def host_byte(address, seed):
    """Host memory content at a byte address, computed the same way in the testbench."""
    mask = 0xFFFFFFFF
    x = (address & mask) ^ (((address >> 32) * 0x9E3779B9) & mask) ^ seed
    x ^= x >> 16
    x = (x * 0x7FEB352D) & mask
    x ^= x >> 15
    x = (x * 0x846CA68B) & mask
    x ^= x >> 16
    return x & 0xFF


def host_bytes(address, length, seed):
    return bytes(host_byte(address + i, seed) for i in range(length))


@dataclass
class Template:
    """One 128-byte template slot: header bytes and the field word."""
    raw: bytes

    def __post_init__(self):
        assert len(self.raw) == TEMPLATE_BYTES
        word = int.from_bytes(self.raw[120:128], "little")
        self.hdr_len = 2 * (word & 0x3F)
        self.outer_ip = 2 * ((word >> 6) & 0x3F)
        self.outer_l4 = 2 * ((word >> 12) & 0x3F)
        self.inner_ip = 2 * ((word >> 18) & 0x3F)
        self.tcp = 2 * ((word >> 24) & 0x3F)
        self.mtu = (word >> 30) & 0x3FFF
        self.kind = (word >> 44) & 0x3
        self.flow = (word >> 46) & 0x3FF

    @property
    def tunnel(self):
        return self.kind in (KIND_UDP_TUNNEL, KIND_IP_TUNNEL)

    @property
    def outer_header_len(self):
        return self.outer_l4 - self.outer_ip


def field_word(hdr_len, outer_ip, outer_l4, inner_ip, tcp, mtu, kind, flow, reserved=0):
    """Pack the template fields, all offsets in bytes."""
    for offset in (hdr_len, outer_ip, outer_l4, inner_ip, tcp):
        assert offset % 2 == 0 and offset < 128
    return ((hdr_len // 2) | (outer_ip // 2) << 6 | (outer_l4 // 2) << 12 | (inner_ip // 2) << 18
            | (tcp // 2) << 24 | mtu << 30 | kind << 44 | flow << 46 | reserved << 56)


@dataclass
class Descriptor:
    addr: int
    template: int
    length: int
    seq: int
    ip_id: int
    mss: int
    reserved: int = 0

    def pack(self):
        return (self.addr | self.template << 44 | self.length << 48 | self.seq << 64
                | self.ip_id << 96 | self.mss << 112 | self.reserved << 126)

    @classmethod
    def unpack(cls, value):
        return cls(value & (2**44 - 1), (value >> 44) & 0xF, (value >> 48) & 0xFFFF,
                   (value >> 64) & 0xFFFFFFFF, (value >> 96) & 0xFFFF, (value >> 112) & 0x3FFF,
                   (value >> 126) & 0x3)


@dataclass
class Read:
    addr: int
    length: int
    error: bool


@dataclass
class Packet:
    data: bytes
    tuser: bool
    segment: int
    fragment: int
    first_of_segment: bool
    last_of_segment: bool
    last_payload_offset: int     # job offset of the segment's last payload byte
    flow: int                    # outer identification flow, -1 for kind 0
    ident_offset: int            # byte offset of the outer identification, 0 if none
    csum_offset: int             # byte offset of the outer header checksum, 0 if none
    ident: int

    def beats(self):
        padded = self.data + bytes(-len(self.data) % BEAT_BYTES)
        return [padded[i:i + BEAT_BYTES] for i in range(0, len(padded), BEAT_BYTES)]


@dataclass
class JobResult:
    desc: Descriptor
    template: int
    hdr_len: int
    reads: list
    packets: list
    done_error: bool
    segments: int
    beats_in: int
    undefined: bool = False


@dataclass
class Counts:
    jobs: int = 0
    segments: int = 0
    packets: int = 0
    errors: int = 0
    out_jobs: int = 0


class TsoModel:
    """Register state, templates and counters of one block, with the packets of each job.

    The ECO revision ("eco") adds tail-balanced fragmentation, enabled by TAIL_BAL in CUT_CFG, which the base
    revision reads as 0.
    """

    def __init__(self, seed, revision="base"):
        assert revision in ("base", "eco")
        self.seed = seed
        self.revision = revision
        self.cut_cfg_bits = CUT_CFG_FRAG_EN | (CUT_CFG_TAIL_BAL if revision == "eco" else 0)
        self.templates = {}
        self.counters = {}
        self.cut_cfg = CUT_CFG_FRAG_EN
        self.addr_hi = 0
        self.ctrl = 0
        self.counts = Counts()
        self.in_use = set()
        self.last_job = {}

    # Register writes
    def write(self, addr, value):
        if REG_TEMPLATE <= addr < REG_TEMPLATE + 16 * TEMPLATE_BYTES:
            slot, byte = divmod(addr - REG_TEMPLATE, TEMPLATE_BYTES)
            raw = bytearray(self.templates.get(slot, Template(bytes(TEMPLATE_BYTES))).raw)
            raw[byte:byte + 4] = value.to_bytes(4, "little")
            self.templates[slot] = Template(bytes(raw))
        elif REG_IDENT <= addr < REG_IDENT + 4 * FLOWS:
            self.counters[(addr - REG_IDENT) // 4] = value & 0xFFFF
        elif addr == REG_CTRL:
            self.ctrl = value & 0x1
        elif addr == REG_CUT_CFG:
            self.cut_cfg = value & self.cut_cfg_bits
        elif addr == REG_ADDR_HI:
            self.addr_hi = value & 0xFFFFF
        elif addr == REG_JOB_COUNT:
            self.counts.jobs = value
        elif addr == REG_SEG_COUNT:
            self.counts.segments = value
        elif addr == REG_PKT_COUNT:
            self.counts.packets = value
        elif addr == REG_ERR_COUNT:
            self.counts.errors = value

    def read(self, addr):
        """Value of a register while the block is idle."""
        if REG_TEMPLATE <= addr < REG_TEMPLATE + 16 * TEMPLATE_BYTES:
            slot, byte = divmod(addr - REG_TEMPLATE, TEMPLATE_BYTES)
            return int.from_bytes(self.templates[slot].raw[byte:byte + 4], "little")
        if REG_IDENT <= addr < REG_IDENT + 4 * FLOWS:
            value = self.counters[(addr - REG_IDENT) // 4]
            assert value is not None, "counter unknown after a core reset"
            return value
        values = {REG_ID: ID_VALUE, REG_CTRL: self.ctrl, REG_STATUS: 0, REG_CUT_CFG: self.cut_cfg,
                  REG_ADDR_HI: self.addr_hi, REG_JOB_COUNT: self.counts.jobs & 0xFFFFFFFF,
                  REG_SEG_COUNT: self.counts.segments & 0xFFFFFFFF,
                  REG_PKT_COUNT: self.counts.packets & 0xFFFFFFFF,
                  REG_ERR_COUNT: self.counts.errors & 0xFFFFFFFF,
                  REG_OUT_JOB_COUNT: self.counts.out_jobs & 0xFFFFFFFF}
        return values.get(addr, 0)

    def core_reset(self):
        """Registers return to reset values; counters of flows that were in use are unknown."""
        self.cut_cfg = CUT_CFG_FRAG_EN
        self.addr_hi = 0
        self.ctrl = 0
        self.counts = Counts()
        for flow in self.in_use:
            self.counters[flow] = None
        self.in_use = set()
        self.last_job = {}

    def reuse_count(self, slot):
        """OUT_JOB_COUNT value from which the slot may be rewritten: the number of its last job since the core reset."""
        return self.last_job.get(slot, 0) & 0xFFFFFFFF

    # Jobs
    def reads(self, desc, error_reads=()):
        base = (self.addr_hi << 44) | desc.addr
        count = -(-desc.length // READ_BYTES)
        return [Read(base + READ_BYTES * i, min(READ_BYTES, desc.length - READ_BYTES * i), i in error_reads)
                for i in range(count)]

    def job(self, desc, error_reads=(), payload=None):
        tmpl = self.templates[desc.template]
        reads = self.reads(desc, error_reads)
        if payload is None:
            payload = b"".join(host_bytes(read.addr, read.length, self.seed) for read in reads)
        assert len(payload) == desc.length
        bad = bytearray(desc.length)
        for index, read in enumerate(reads):
            if read.error:
                start = index * READ_BYTES
                bad[start:start + read.length] = b"\x01" * read.length
        count = -(-desc.length // desc.mss)
        packets = []
        for k in range(count):
            start = k * desc.mss
            length = min(desc.mss, desc.length - start)
            packets += self.segment(tmpl, desc, k, count, payload[start:start + length],
                                    any(bad[start:start + length]), start + length - 1)
        done_error = any(read.error for read in reads)
        self.counts.jobs += 1
        self.counts.segments += count
        self.counts.packets += len(packets)
        self.counts.errors += done_error
        self.counts.out_jobs += 1
        self.last_job[desc.template] = self.counts.out_jobs
        if tmpl.tunnel:
            self.in_use.add(tmpl.flow)
        return JobResult(desc, desc.template, tmpl.hdr_len, reads, packets, done_error, count,
                         -(-desc.length // BEAT_BYTES))

    def undefined_job(self, desc):
        """A job whose length, MSS or template fields lie outside the ranges: its packets are not defined.

        It still gives one done pulse and counts once in JOB_COUNT and OUT_JOB_COUNT. Its reads are those of any
        job when its length is in range, and not defined for a length of 0. The segments and packets it adds to
        SEG_COUNT and PKT_COUNT are not known, nor where it leaves its template's identification counter.
        """
        tmpl = self.templates[desc.template]
        reads = self.reads(desc) if desc.length > 0 else None
        self.counts.jobs += 1
        self.counts.out_jobs += 1
        self.last_job[desc.template] = self.counts.out_jobs
        if tmpl.tunnel:
            self.counters[tmpl.flow] = None
        return JobResult(desc, desc.template, tmpl.hdr_len, reads, None, False, None,
                         -(-desc.length // BEAT_BYTES) if reads is not None else None, undefined=True)

    def segment(self, tmpl, desc, k, count, payload, tuser, last_offset):
        hdr_len = tmpl.hdr_len
        length = len(payload)
        hdr = bytearray(tmpl.raw[:hdr_len])
        inner, tcp = tmpl.inner_ip, tmpl.tcp

        # Patch the inner IPv4 header
        put16(hdr, inner + 2, hdr_len - inner + length)
        put16(hdr, inner + 4, (desc.ip_id + k) & 0xFFFF)
        put16(hdr, inner + 10, 0)
        put16(hdr, inner + 10, checksum(hdr[inner:tcp]))

        # Patch the TCP header
        put32(hdr, tcp + 4, (desc.seq + k * desc.mss) & 0xFFFFFFFF)
        flags = hdr[tcp + 13]
        if k != count - 1:
            flags &= ~(TCP_FIN | TCP_PSH)
        if k != 0:
            flags &= ~TCP_CWR
        hdr[tcp + 13] = flags
        put16(hdr, tcp + 16, 0)
        tcp_len = hdr_len - tcp + length
        pseudo = bytes(hdr[inner + 12:inner + 20]) + bytes([0, 6]) + tcp_len.to_bytes(2, "big")
        put16(hdr, tcp + 16, checksum(pseudo + bytes(hdr[tcp:]) + payload))

        def packet(data, fragment, first, last, flow=-1, ident=0):
            id_offset = tmpl.outer_ip + 4 if tmpl.tunnel else 0
            cs_offset = tmpl.outer_ip + 10 if tmpl.tunnel else 0
            return Packet(bytes(data), tuser, k, fragment, first, last, last_offset, flow,
                          id_offset, cs_offset, ident)

        if not tmpl.tunnel:
            return [packet(bytes(hdr) + payload, 0, True, True)]

        # Take this segment's outer identification
        outer, l4, oh = tmpl.outer_ip, tmpl.outer_l4, tmpl.outer_header_len
        ident = self.counters[tmpl.flow]
        assert ident is not None, f"flow {tmpl.flow} counter unknown"
        self.counters[tmpl.flow] = (ident + 1) & 0xFFFF
        if tmpl.kind == KIND_UDP_TUNNEL:
            put16(hdr, l4 + 4, hdr_len - l4 + length)
        flags_word = get16(tmpl.raw, outer + 6) & 0xC000

        def outer_header(base, total, offset_units, more):
            head = bytearray(base)
            put16(head, outer + 2, total)
            put16(head, outer + 4, ident)
            put16(head, outer + 6, flags_word | (more << 13) | offset_units)
            put16(head, outer + 10, 0)
            put16(head, outer + 10, checksum(head[outer:l4]))
            return head

        datagram = hdr_len - outer + length
        if not (self.cut_cfg & CUT_CFG_FRAG_EN) or datagram <= tmpl.mtu:
            head = outer_header(hdr, datagram, 0, 0)
            return [packet(bytes(head) + payload, 0, True, True, tmpl.flow, ident)]

        # Cut the outer datagram into fragments
        frag = (tmpl.mtu - oh) // 8 * 8
        outer_payload = bytes(hdr[l4:]) + payload
        sizes = fragment_sizes(len(outer_payload), frag, bool(self.cut_cfg & CUT_CFG_TAIL_BAL))
        packets = []
        start = 0
        for j, size in enumerate(sizes):
            part = outer_payload[start:start + size]
            last = j == len(sizes) - 1
            head = outer_header(hdr[:l4], oh + size, start // 8, int(not last))
            packets.append(packet(bytes(head) + part, j, j == 0, last, tmpl.flow, ident))
            start += size
        return packets
