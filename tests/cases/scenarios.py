"""Cycle-level stimulus for the testbench runs of Buckeye-DCE."""

import random
import struct
import sys
from collections import deque

# Register map
CTRL = 0x000
STATUS = 0x004
THRESHOLD = 0x008
TABLE_SEL = 0x00C
COMMAND = 0x010
BLOCKS = 0x020
RAW_BLOCKS = 0x024
FRAMING_ERRORS = 0x028
LENGTH_ERRORS = 0x02C
TABLE = 0x400
COUNTERS = (BLOCKS, RAW_BLOCKS, FRAMING_ERRORS, LENGTH_ERRORS)

OKAY = 0
SLVERR = 2

BLOCK_BYTES = 4096
BLOCK_BEATS = 1024
# cycles from the edge that takes a block's last beat to its first output beat (interface, Output stream)
LATENCY_CYCLES = 18
MAX_CYCLES = 40000


# Literal tables

def reverse_bits(value, width):
    result = 0
    for i in range(width):
        result |= ((value >> i) & 1) << (width - 1 - i)
    return result


def table_entry(code, length, spare=0):
    """Entry for a code given most significant bit first, as DEFLATE writes it."""
    return (spare << 20) | ((length - 1) << 16) | reverse_bits(code, length)


def fixed_literal_code(symbol):
    if symbol < 144:
        return 0x30 + symbol, 8
    return 0x190 + symbol - 144, 9


FIXED_TABLE = [table_entry(*fixed_literal_code(b)) for b in range(256)]


def alternate_lengths():
    lengths = {0x00: 2}
    for b in b" eta":
        lengths[b] = 5
    for b in range(0xF0, 0xF5):
        lengths[b] = 16
    for b in range(0xE8, 0xF0):
        lengths[b] = 14
    for b in range(0xDE, 0xE8):
        lengths[b] = 12
    rest = [b for b in range(256) if b not in lengths]
    random.Random(7).shuffle(rest)
    for i, b in enumerate(rest):
        lengths[b] = 9 if i < 128 else 10
    return lengths


def alternate_table():
    """A prefix-free table of 2- to 16-bit codes that avoids the fixed length codes.

    Codes are placed first fit, shortest first, in a 16-bit code space from which
    the 7-bit codes of symbols 256 to 279 and the 8-bit codes of 280 to 287 are
    taken out.
    Bits 31:20 and the bits above each code's length carry filler, which the
    encoder must not send.
    """
    used = bytearray(1 << 16)
    used[0:24 << 9] = b"\x01" * (24 << 9)
    used[0xC000:0xC800] = b"\x01" * 0x800
    lengths = alternate_lengths()
    filler = random.Random(11)
    table = [0] * 256
    start = 0
    previous = 0
    for length, symbol in sorted((n, b) for b, n in lengths.items()):
        size = 1 << (16 - length)
        if length != previous:
            start = 0
            previous = length
        while any(used[start:start + size]):
            start += size
        assert start + size <= 1 << 16
        used[start:start + size] = b"\x01" * size
        code = start >> (16 - length)
        entry = table_entry(code, length, filler.getrandbits(12))
        if length < 16:
            entry |= filler.getrandbits(16 - length) << length
        table[symbol] = entry
    return table


ALTERNATE_TABLE = alternate_table()


# Page contents

WORDS = (
    "the of and to in is that for it as was with be by on not this are or from at which "
    "but have an they you were there been one all we their has would when if so no will "
    "more can who out said do up about what them than into some could time only other new "
    "these two may first then any like now over such even most made after also did many "
    "before must through back where much way well down should because each just those how "
    "little state good very make still own see work long get here between both life being "
    "under never day same another know while last might great old year off come since "
    "against go came right used take three page block write flash sector erase read buffer "
    "queue controller firmware mapping table entry valid stale garbage collect wear level"
).split()


def page_zero():
    return bytes(BLOCK_BYTES)


def page_random(rng, size=BLOCK_BYTES):
    return rng.getrandbits(8 * size).to_bytes(size, "little")


def page_text(rng, size=BLOCK_BYTES):
    out = bytearray()
    while len(out) < size:
        words = [rng.choice(WORDS) for _ in range(rng.randint(4, 14))]
        sentence = " ".join(words)
        sentence = sentence[0].upper() + sentence[1:] + rng.choice(".,;:!?.") + rng.choice("  \n")
        out += sentence.encode()
    return bytes(out[:size])


def page_log(rng, size=BLOCK_BYTES):
    out = bytearray()
    sequence = rng.randint(0, 90000)
    while len(out) < size:
        words = " ".join(rng.choice(WORDS) for _ in range(rng.randint(2, 6)))
        level = rng.choice(["info", "info", "debug", "warn"])
        line = "unit=%02d seq=%06d level=%s lba=0x%08x msg=%s\n" % (
            rng.randint(0, 15), sequence, level, rng.getrandbits(32), words)
        out += line.encode()
        sequence += 1
    return bytes(out[:size])


def page_records(rng, first_id=0):
    out = bytearray()
    for i in range(BLOCK_BYTES // 32):
        out += struct.pack("<IHHQ", first_id + i, rng.choice([0, 1, 1, 3]), 7, rng.randint(0, 1000))
        out += bytes(16)
    return bytes(out)


def page_edited(rng, page, edits, longest=24):
    out = bytearray(page)
    for _ in range(edits):
        length = rng.randint(1, longest)
        start = rng.randrange(0, BLOCK_BYTES - length)
        out[start:start + length] = page_random(rng, length)
    return bytes(out)


def page_records_updated(rng, page):
    out = bytearray(page)
    for i in rng.sample(range(BLOCK_BYTES // 32), 20):
        value = struct.unpack_from("<Q", out, 32 * i + 8)[0] + rng.randint(1, 50)
        struct.pack_into("<Q", out, 32 * i + 8, value)
        out[32 * i + 4] ^= 2
    return bytes(out)


def delta_sparse(rng, alphabet, edits, longest=12):
    out = bytearray(BLOCK_BYTES)
    for _ in range(edits):
        length = rng.randint(1, longest)
        start = rng.randrange(0, BLOCK_BYTES - length)
        for i in range(length):
            out[start + i] = rng.choice(alphabet)
    return bytes(out)


def xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


class Block:
    """A new page and its prior version, sent as 1,024 beats."""

    def __init__(self, new, prior):
        assert len(new) == BLOCK_BYTES and len(prior) == BLOCK_BYTES
        self.new = bytes(new)
        self.prior = bytes(prior)

    @classmethod
    def from_delta(cls, rng, delta, prior=None):
        if prior is None:
            prior = page_random(rng)
        return cls(xor(prior, delta), prior)

    @property
    def delta(self):
        return xor(self.new, self.prior)

    def beat(self, t):
        new = int.from_bytes(self.new[4 * t:4 * t + 4], "little")
        prior = int.from_bytes(self.prior[4 * t:4 * t + 4], "little")
        return (prior << 32) | new


def make_page(rng, kind):
    if kind == "text":
        return Block(page_text(rng), page_zero())
    if kind == "log":
        return Block(page_log(rng), page_zero())
    if kind == "records":
        return Block(page_records(rng, rng.randint(0, 1 << 20)), page_zero())
    if kind == "zero":
        prior = page_random(rng)
        return Block(prior, prior)
    if kind == "random":
        return Block(page_random(rng), page_random(rng))
    if kind == "sparse_text":
        prior = page_text(rng)
        return Block(page_edited(rng, prior, rng.randint(3, 12)), prior)
    if kind == "sparse_records":
        prior = page_records(rng, rng.randint(0, 1 << 20))
        return Block(page_records_updated(rng, prior), prior)
    if kind == "append_log":
        full = page_log(rng)
        cut = rng.randrange(1024, 3072)
        return Block(full, full[:cut] + bytes(BLOCK_BYTES - cut))
    if kind == "mixed":
        delta = page_text(rng, 2048) + page_random(rng, 2048)
        return Block.from_delta(rng, delta)
    raise ValueError(kind)


# Directed pages

def unique_random(rng, size, low=0, high=255):
    """Random bytes in which no four-byte sequence occurs twice."""
    while True:
        data = bytes(rng.randint(low, high) for _ in range(size))
        keys = set()
        clean = True
        for p in range(size - 3):
            key = data[p:p + 4]
            if key in keys:
                clean = False
                break
            keys.add(key)
        if clean:
            return bytearray(data)


def page_boundary(rng, matches, wide):
    """Literal-only page of 8-bit codes with a few planted matches.

    With the fixed table, 4,096 literals of 8 bits and no match give 32,778 bits
    (4,098 bytes). Each 4-byte match at distance 97 to 128 saves 15 bits and each
    literal of 144 or above adds one, so the length lands on either side of
    4,096 bytes.
    """
    data = unique_random(rng, BLOCK_BYTES, 0, 143)
    planted = set()
    for m in range(matches):
        source = 64 + 1200 * m
        target = source + 100
        data[target:target + 4] = data[source:source + 4]
        data[target + 4] = (data[source + 4] + 1) % 144
        planted.update(range(source, source + 8))
        planted.update(range(target - 1, target + 8))
    places = [p for p in range(2000, BLOCK_BYTES, 37) if p not in planted][:wide]
    for p in places:
        data[p] = 144 + data[p] % 112
    return bytes(data)


def page_half(rng):
    return page_random(rng, 1536) + page_text(rng, 1024) + bytes(1536)


def copy_within(data, target, distance, length):
    for i in range(length):
        data[target + i] = data[target + i - distance]


def page_dr2_chain(rng, count):
    """Pages whose tails repeat their own head and lead into the next head.

    Every page starts with the key K and eight bytes that follow it. The tail of
    page i repeats K at a late position, followed by bytes that differ from its
    own head but equal the head of page i+1, so that a read of history word 0
    after page i+1 has overwritten it would show a longer match. The pages are
    zero elsewhere, so that no other key evicts K from its hash bucket.
    """
    key = bytes([0xA5, 0x3C, 0x96, 0x0F])
    tails = [4084, 4088, 4085, 4086, 4080, 4087]
    follow = [page_random(rng, 8) for _ in range(count + 1)]
    pages = []
    for i in range(count):
        data = bytearray(BLOCK_BYTES)
        data[0:4] = key
        data[4:12] = follow[i]
        at = tails[i % len(tails)]
        data[at:at + 4] = key
        rest = BLOCK_BYTES - at - 4
        data[at + 4:] = follow[i + 1][:rest]
        pages.append(bytes(data))
    return pages


def page_long_matches(rng):
    """Matches of 258 bytes and more, and matches that run to the block end."""
    data = unique_random(rng, BLOCK_BYTES, 0, 143)
    copy_within(data, 900, 880, 300)
    copy_within(data, 1301, 1001, 258)
    copy_within(data, 1700, 1, 260)
    copy_within(data, 2203, 1500, 600)
    copy_within(data, 3000, 64, 200)
    copy_within(data, 3800, 2900, BLOCK_BYTES - 3800)
    return bytes(data)


def page_tail_match(rng, length):
    data = unique_random(rng, BLOCK_BYTES, 0, 143)
    copy_within(data, BLOCK_BYTES - length, 300, length)
    return bytes(data)


def page_lanes(rng):
    """Short and medium matches starting and ending at every lane.

    4-byte matches use distances above 256, the others a spread of distances
    over every distance code.
    """
    data = unique_random(rng, BLOCK_BYTES)
    distances = [257, 300, 700, 1025, 2049, 3073, 4095, 1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33,
                 49, 65, 97, 129, 193, 385, 513, 769, 1537]
    lengths = [4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83,
               99, 115, 131, 163, 195, 227, 257]
    p = 40
    step = 0
    while p < BLOCK_BYTES - 300:
        lane = step % 4
        length = lengths[step % len(lengths)]
        if length == 4 or step % 5 == 0:
            distance = distances[step % 7]
            if length > 12:
                length = 4 + step % 4
        else:
            distance = distances[7 + step % (len(distances) - 7)]
        p += (lane - p) % 4
        if p - distance >= 0 and p + length < BLOCK_BYTES - 8:
            copy_within(data, p, distance, length)
            data[p + length] = data[p + length - distance] ^ 0x5A
            p += length + 5 + rng.randint(0, 9)
        else:
            p += 3
        step += 1
    return bytes(data)


def page_periodic(rng):
    data = bytearray()
    for period in (1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 16, 24, 31, 32, 33, 63, 64, 65, 127, 128):
        unit = page_random(rng, period)
        data += (unit * (300 // period + 1))[:rng.randint(120, 220)]
    data += page_random(rng, BLOCK_BYTES - len(data))
    return bytes(data[:BLOCK_BYTES])


def page_crossbar(rng):
    """Pairs of matches whose reads meet in one history bank.

    The first match of a pair is committed when the second starts, right after
    it. A second distance 64 bytes (or a multiple) away from the first reads the
    same banks at another row, so the committed slot takes the bank; distances
    that differ by 8 or 16 bytes use other banks, and equal distances merge.
    """
    data = unique_random(rng, BLOCK_BYTES)
    offsets = [64, 128, 512, -64, 8, 16, 0, 192, 64, 1024]
    p = 600
    step = 0
    while p < BLOCK_BYTES - 120:
        first = rng.randint(300, 560)
        length = rng.randint(10, 40)
        second = first + offsets[step % len(offsets)]
        if second <= 0:
            second = first + 64
        copy_within(data, p, first, length)
        end = p + length
        copy_within(data, end, second, rng.randint(12, 30))
        p = end + 40 + rng.randint(0, 3)
        step += 1
    return bytes(data)


def page_crowded(rng):
    """Many short repeats, so that candidates outnumber the compare slots."""
    pieces = [page_random(rng, rng.randint(3, 6)) for _ in range(24)]
    data = bytearray()
    while len(data) < BLOCK_BYTES:
        data += rng.choice(pieces)
        if rng.random() < 0.2:
            data += page_random(rng, 1)
    return bytes(data[:BLOCK_BYTES])


def page_wide_beats(rng):
    """Long far matches that end at lane 0, each followed by three 16-bit literals.

    With the alternate table such a beat gives a 28-bit match token and three
    16-bit codes. The page is zero elsewhere, so the hash buckets of the copied
    segments are not reused before the copies arrive.
    """
    data = bytearray(BLOCK_BYTES)
    sources = [(16, 250), (300, 240)]
    for start, length in sources:
        data[start:start + length] = unique_random(rng, length, 1, 0xDD)
    for i, (end, which) in enumerate([(3400, 0), (3700, 1), (4000, 0)]):
        start, length = sources[which]
        first = end - length + 1
        distance = first - start
        copy_within(data, first, distance, end - first + 1)
        data[end + 1:end + 4] = bytes([0xF0 + i, 0xF1 + i, 0xF2])
        data[end + 4] = 0xE0 + i
    return bytes(data)


# Cycle-level agents

class Beat:
    __slots__ = ("data", "last", "sent")

    def __init__(self, data, last, sent):
        self.data = data
        self.last = last
        self.sent = sent


class Sent:
    """Acceptance record of a group of beats."""

    def __init__(self, count):
        self.count = count
        self.accepted = 0
        self.first_cycle = None
        self.last_cycle = None

    @property
    def done(self):
        return self.accepted == self.count


class Source:
    """DMA source: presents each beat until it is taken, with optional pauses."""

    def __init__(self):
        self.queue = deque()
        self.current = None
        self.pause = 0
        self.junk = None
        self.last_accept = None

    def idle(self):
        return self.current is None and not self.queue and self.pause == 0

    def flush(self):
        self.queue.clear()
        self.current = None
        self.pause = 0

    def edge(self, cycle, accepted):
        if not accepted or self.current is None:
            return
        sent = self.current.sent
        sent.accepted += 1
        if sent.first_cycle is None:
            sent.first_cycle = cycle
        if sent.done:
            sent.last_cycle = cycle
        self.last_accept = cycle
        self.current = None

    def drive(self):
        if self.current is None:
            while self.pause == 0 and self.queue and isinstance(self.queue[0], int):
                self.pause = self.queue.popleft()
            if self.pause:
                self.pause -= 1
            elif self.queue:
                self.current = self.queue.popleft()
        if self.current is not None:
            return 1, int(self.current.last), self.current.data
        if self.junk is not None:
            return 0, self.junk.getrandbits(1), self.junk.getrandbits(64)
        return 0, 0, 0


class Op:
    """One AXI4-Lite transaction of the master."""

    def __init__(self, kind, addr, data=0, strb=0xF, aw_delay=0, w_delay=0, ready_delay=0,
                 together=False, not_before=0, after_previous=False):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.strb = strb
        self.aw_delay = aw_delay
        self.w_delay = w_delay
        self.ready_delay = ready_delay
        self.together = together
        self.not_before = not_before
        self.after_previous = after_previous
        self.aw_done = kind == "r"
        self.w_done = kind == "r"
        self.ar_done = kind == "w"
        self.age = 0
        self.presenting_aw = False
        self.presenting_w = False
        self.resp = None
        self.rdata = None
        self.status = "queued"

    @property
    def finished(self):
        return self.status in ("done", "abandoned")

    @property
    def okay(self):
        return self.status == "done" and self.resp == OKAY


class LiteMaster:
    """AXI4-Lite master on cfg_clk: valid held until ready, responses taken with ready."""

    def __init__(self):
        self.queue = deque()
        self.presenting = []
        self.waiting_b = deque()
        self.waiting_r = deque()
        self.b_seen = 0
        self.r_seen = 0
        self.driven = self._quiet()
        self.junk = None

    @staticmethod
    def _quiet():
        return dict(s_axil_awvalid=0, s_axil_awaddr=0, s_axil_wvalid=0, s_axil_wdata=0,
                    s_axil_wstrb=0xF, s_axil_bready=1, s_axil_arvalid=0, s_axil_araddr=0,
                    s_axil_rready=1)

    def idle(self):
        return not (self.queue or self.presenting or self.waiting_b or self.waiting_r)

    def edge(self, cycle, out, reset):
        if reset:
            for op in self.presenting:
                if op.kind == "w" and (op.aw_done or op.w_done):
                    op.status = "abandoned"
            self.presenting = [op for op in self.presenting if not op.finished]
            for op in list(self.waiting_b) + list(self.waiting_r):
                op.status = "abandoned"
            self.waiting_b.clear()
            self.waiting_r.clear()
            self.b_seen = 0
            self.r_seen = 0
            return

        driven = self.driven
        for op in self.presenting:
            if op.kind == "w":
                if driven["s_axil_awvalid"] and out("s_axil_awready") and op.presenting_aw:
                    op.aw_done = True
                if driven["s_axil_wvalid"] and out("s_axil_wready") and op.presenting_w:
                    op.w_done = True
            elif driven["s_axil_arvalid"] and out("s_axil_arready"):
                op.ar_done = True
        for op in [op for op in self.presenting if op.aw_done and op.w_done and op.ar_done]:
            op.status = "issued"
            (self.waiting_b if op.kind == "w" else self.waiting_r).append(op)
        self.presenting = [op for op in self.presenting if op.status == "active"]

        if out("s_axil_bvalid"):
            if driven["s_axil_bready"]:
                if self.waiting_b:
                    op = self.waiting_b.popleft()
                    op.resp = out("s_axil_bresp")
                    op.status = "done"
                else:
                    raise RuntimeError("write response in cycle %d without a request" % cycle)
                self.b_seen = 0
            else:
                self.b_seen += 1
        if out("s_axil_rvalid"):
            if driven["s_axil_rready"]:
                if self.waiting_r:
                    op = self.waiting_r.popleft()
                    op.resp = out("s_axil_rresp")
                    op.rdata = out("s_axil_rdata")
                    op.status = "done"
                else:
                    raise RuntimeError("read response in cycle %d without a request" % cycle)
                self.r_seen = 0
            else:
                self.r_seen += 1

    def drive(self, cycle):
        if not self.presenting and self.queue:
            head = self.queue[0]
            answered = not (self.waiting_b or self.waiting_r)
            if head.not_before <= cycle and (answered or not head.after_previous):
                self.presenting.append(self.queue.popleft())
                while self.queue and self.queue[0].together:
                    self.presenting.append(self.queue.popleft())
                for op in self.presenting:
                    op.status = "active"

        out = self._quiet()
        if self.junk is not None:
            out.update(s_axil_awaddr=self.junk.getrandbits(12), s_axil_wdata=self.junk.getrandbits(32),
                       s_axil_araddr=self.junk.getrandbits(12), s_axil_wstrb=self.junk.getrandbits(4))
        for op in self.presenting:
            if op.kind == "w":
                op.presenting_aw = not op.aw_done and op.age >= op.aw_delay
                op.presenting_w = not op.w_done and op.age >= op.w_delay
                if op.presenting_aw:
                    out.update(s_axil_awvalid=1, s_axil_awaddr=op.addr)
                if op.presenting_w:
                    out.update(s_axil_wvalid=1, s_axil_wdata=op.data, s_axil_wstrb=op.strb)
            else:
                out.update(s_axil_arvalid=1, s_axil_araddr=op.addr)
            op.age += 1
        if self.waiting_b and self.b_seen < self.waiting_b[0].ready_delay:
            out["s_axil_bready"] = 0
        if self.waiting_r and self.r_seen < self.waiting_r[0].ready_delay:
            out["s_axil_rready"] = 0
        self.driven = out
        return out


class Harness:
    """Runs a scenario program against the model, one core_clk cycle per call.

    The program is a generator. It acts on the agents and yields either a number
    of cycles to wait or a condition to wait for.
    """

    def __init__(self, name, program, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.cycle = 0
        self.source = Source()
        self.master = LiteMaster()
        self.core_low = set()
        self.cfg_low = set()
        self.driven = None
        self.packet = None
        self.packets = []
        self.starts = []
        self.table = [None] * 256
        self.finished = False
        self.wait = None
        self.program = program(self)

    # Model interface

    def next_inputs(self, previous):
        self.cycle += 1
        if self.cycle > MAX_CYCLES:
            raise RuntimeError("run %s did not finish in %d cycles" % (self.name, MAX_CYCLES))
        if self.cycle > 1:
            self._observe(previous or {}, self.cycle - 1)
        self._advance()
        if self.finished:
            return None
        self.driven = self._drive(self.cycle)
        return dict(self.driven)

    def _observe(self, previous, cycle):
        def out(name):
            return previous.get(name) or 0

        # Each reset port is registered at its pin, so the logic is reset at the edge after
        # one that samples the port low. The handshakes follow the port at once.
        driven = self.driven
        core_reset = cycle - 1 in self.core_low
        cfg_reset = cycle % 2 == 0 and cycle - 2 in self.cfg_low
        self.source.edge(cycle, driven["s_axis_tvalid"] and out("s_axis_tready"))
        if cycle % 2 == 0:
            self.master.edge(cycle, out, cfg_reset)

        if out("m_axis_tvalid"):
            if self.packet is None:
                self.packet = dict(first_cycle=cycle, tuser=out("m_axis_tuser"), data=bytearray())
                self.starts.append(self.packet)
            self.packet["data"] += out("m_axis_tdata").to_bytes(8, "little")
            if out("m_axis_tlast"):
                packet = self.packet
                packet["last_cycle"] = cycle
                packet["length"] = packet["tuser"] & 0x1FFF
                packet["raw"] = (packet["tuser"] >> 13) & 1
                packet["overflow"] = (packet["tuser"] >> 14) & 1
                self.packets.append(packet)
                self.packet = None
        if core_reset:
            self.packet = None

    def _advance(self):
        while not self.finished:
            wait = self.wait
            if isinstance(wait, int):
                ready = self.cycle >= wait
            else:
                ready = wait is None or wait()
            if not ready:
                return
            try:
                value = next(self.program)
            except StopIteration:
                self.finished = True
                return
            if value is None:
                value = 1
            self.wait = self.cycle + value if isinstance(value, int) else value

    def _drive(self, cycle):
        inputs = dict(core_rst_n=int(cycle not in self.core_low),
                      cfg_rst_n=int(cycle not in self.cfg_low),
                      scan_en=0)
        valid, last, data = self.source.drive()
        inputs.update(s_axis_tvalid=valid, s_axis_tlast=last, s_axis_tdata=data)
        if cycle % 2 == 1:
            self.master.drive(cycle)
        inputs.update(self.master.driven)
        return inputs

    # Program actions

    def note(self, message):
        sys.stderr.write("scenario %s, cycle %d: %s\n" % (self.name, self.cycle, message))

    def write(self, addr, data, **options):
        op = Op("w", addr, data, **options)
        self.master.queue.append(op)
        return op

    def read(self, addr, **options):
        op = Op("r", addr, **options)
        self.master.queue.append(op)
        return op

    def reset_core(self, length=2, at=None):
        """Hold core_rst_n low for length cycles, two being the minimum."""
        start = self.cycle if at is None else at
        self.core_low.update(range(start, start + length))

    def reset_cfg(self, length=2, at=None):
        """Hold cfg_rst_n low from the next cfg_clk cycle unless told the cycle."""
        start = self.cycle + (1 - self.cycle % 2) if at is None else at
        self.cfg_low.update(range(start, start + length))

    def send(self, block, beats=BLOCK_BEATS, first=0, last=True, pauses=None):
        """Queue beats first to first+beats-1 of a block; tlast on the final one if last."""
        sent = Sent(beats)
        pauses = pauses or {}
        for i in range(beats):
            t = first + i
            if pauses.get(t):
                self.source.queue.append(pauses[t])
            data = block.beat(t % BLOCK_BEATS) if isinstance(block, Block) else block(t)
            self.source.queue.append(Beat(data, last and i == beats - 1, sent))
        return sent

    def pause_source(self, cycles):
        self.source.queue.append(cycles)

    # Program steps

    def finish(self, *ops):
        yield lambda: all(op.finished for op in ops)

    def access(self, kind, addr, data=0, **options):
        op = self.write(addr, data, **options) if kind == "w" else self.read(addr, **options)
        yield from self.finish(op)
        return op

    def set_register(self, addr, data, **options):
        op = yield from self.access("w", addr, data, **options)
        if not op.okay:
            self.note("write to 0x%03x answered %s %s" % (addr, op.status, op.resp))
        return op

    def drain_master(self):
        yield lambda: self.master.idle()

    def wait_idle(self):
        """Read STATUS until it shows IDLE."""
        while True:
            op = yield from self.access("r", STATUS)
            if op.rdata == 1:
                return
            yield 16

    def program_table(self, table, entries=None):
        """Write the entries, again as long as they are refused (the sweep refuses them)."""
        pending = list(range(256) if entries is None else entries)
        rounds = 0
        while pending:
            ops = [(e, self.write(TABLE + 4 * e, table[e])) for e in pending]
            yield from self.finish(*[op for _, op in ops])
            for e, op in ops:
                if op.okay:
                    self.table[e] = table[e]
            pending = [e for e, op in ops if not op.okay]
            rounds += 1
            if rounds > 20:
                raise RuntimeError("run %s: table writes keep being refused" % self.name)

    def covers(self, *blocks):
        for block in blocks:
            for b in set(block.delta):
                if self.table[b] is None:
                    raise RuntimeError("run %s: literal 0x%02x has no table entry" % (self.name, b))

    def start(self, table=FIXED_TABLE, entries=None):
        """Both resets at their minimum length, then the literal table."""
        self.reset_core(2, at=1)
        self.reset_cfg(2, at=1)
        yield 4
        yield from self.program_table(table, entries)

    def after_decision(self, sent):
        """Wait until the block's RAW decision and first output beat have passed."""
        yield lambda: sent.done
        yield sent.last_cycle + 20 - self.cycle

    def packet_of(self, sent):
        yield lambda: sent.done and any(p["first_cycle"] > sent.last_cycle for p in self.starts)
        return next(p for p in self.starts if p["first_cycle"] > sent.last_cycle)

    def settle(self, quiet=32):
        yield lambda: self.source.idle() and self.master.idle()
        yield lambda: self.packet is None and (
            self.source.last_accept is None or self.cycle - self.source.last_accept >= quiet)

    def read_counters(self):
        ops = [self.read(addr) for addr in COUNTERS + (STATUS,)]
        yield from self.finish(*ops)
        return [op.rdata for op in ops]


# Runs

def run_workload(h):
    yield from h.start()
    yield from h.set_register(CTRL, 1)
    kinds = ["text", "sparse_records", "zero", "log", "random", "sparse_text", "records",
             "mixed", "zero", "append_log", "text", "sparse_records", "random", "log", "mixed",
             "sparse_text", "zero", "records", "text", "append_log"]
    blocks = [make_page(h.rng, kind) for kind in kinds]
    h.covers(*blocks)
    sent = [h.send(block) for block in blocks]
    while not sent[-1].done:
        yield 2000
        h.read(BLOCKS)
        h.read(RAW_BLOCKS)
        h.read(STATUS)
    yield from h.settle()
    yield from h.read_counters()


def run_incompressible(h):
    yield from h.start()
    yield from h.set_register(CTRL, 1)
    rng = h.rng
    exact = Block.from_delta(rng, page_boundary(rng, 1, 0))
    half = Block.from_delta(rng, page_half(rng))

    # overflow and the length boundary
    plan = [Block.from_delta(rng, page_random(rng)), exact,
            Block.from_delta(rng, page_boundary(rng, 1, 8)),
            Block.from_delta(rng, page_boundary(rng, 0, 0))]
    sent = [h.send(block) for block in plan]

    # THRESHOLD one below 4,096
    yield from h.after_decision(sent[1])
    h.write(THRESHOLD, 4095)
    again = h.send(exact)
    yield from h.after_decision(again)

    # THRESHOLD at the length
    h.write(THRESHOLD, 4096 | 0xFFFFE000)
    first = h.send(half)
    packet = yield from h.packet_of(first)
    length = packet["tuser"] & 0x1FFF
    if packet["tuser"] & 0x2000:
        h.note("the half page went out RAW")
    h.write(THRESHOLD, length)
    at_length = h.send(half)
    below = h.send(half)
    yield from h.after_decision(at_length)
    h.write(THRESHOLD, length - 1)
    yield from h.after_decision(below)

    # A write presented in an odd cycle c takes effect at edge c+3, so c = n+12 is the
    # last one that counts for the decision at edge n+16.
    for step in (0, 1, -1, 2):
        sent = h.send(half)
        yield lambda: sent.done
        latest = sent.last_cycle + 12 - (sent.last_cycle + 12 + 1) % 2
        yield latest + 2 * step - h.cycle
        h.write(THRESHOLD, length)
        yield from h.after_decision(sent)
        yield from h.drain_master()
        h.write(THRESHOLD, length - 1)

    # every block RAW
    h.write(THRESHOLD, 0)
    h.send(make_page(rng, "zero"))
    yield from h.settle()
    yield from h.read_counters()
    h.read(THRESHOLD)
    yield from h.drain_master()


def run_first_writes(h):
    yield from h.start()
    yield from h.set_register(CTRL, 1)
    rng = h.rng
    blocks = [make_page(rng, "text"), make_page(rng, "records"), make_page(rng, "log"),
              Block(page_zero(), page_zero()),
              Block(page_random(rng, 2048) + page_text(rng, 2048), page_zero()),
              Block(page_text(rng), page_zero())]
    for block in blocks:
        h.send(block)
    yield from h.settle()
    yield from h.read_counters()


def run_tables(h):
    yield from h.start()
    rng = h.rng
    h.master.junk = random.Random(5)

    # table copies read back
    for copy in range(4):
        yield from h.set_register(TABLE_SEL, copy | (rng.getrandbits(30) << 2), strb=rng.getrandbits(4))
        h.read(TABLE_SEL)
        for e in (0, 143, 144, 255, rng.randrange(256), rng.randrange(256)):
            h.read(TABLE + 4 * e)
    yield from h.drain_master()

    # registers and unmapped addresses
    h.write(CTRL, 0xFFFFFEFE, strb=0)
    h.read(CTRL)
    h.write(THRESHOLD, 0xABCD0123)
    h.read(THRESHOLD)
    h.write(COMMAND, 0)
    h.read(COMMAND)
    h.read(STATUS)
    for addr in (0x014, 0x018, 0x01C, 0x030, 0x03C, 0x100, 0x200, 0x3FC):
        h.write(addr, rng.getrandbits(32))
        h.read(addr)
    h.write(0x00B, 0x0456)
    h.read(0x00A)
    h.read(0x00B)

    # writes elsewhere leave TABLE_SEL alone
    h.write(THRESHOLD, 0x0001)
    h.write(CTRL, 0x0000)
    h.read(TABLE_SEL)
    yield from h.drain_master()

    # address and data apart
    h.write(THRESHOLD, 0x0777, aw_delay=3)
    h.write(TABLE_SEL, 2, w_delay=2, ready_delay=3)
    h.read(TABLE_SEL, ready_delay=2)
    h.write(TABLE + 4 * 7, FIXED_TABLE[7] | 0x5A500000, aw_delay=1, w_delay=4)
    h.read(TABLE + 4 * 7, ready_delay=4)
    yield from h.drain_master()

    # write and read together
    h.write(THRESHOLD, 0x0999, after_previous=True)
    h.read(THRESHOLD, together=True)
    h.write(TABLE + 4 * 9, FIXED_TABLE[9] | 0xC3C00000, after_previous=True)
    h.read(TABLE + 4 * 9, together=True)
    h.write(CTRL, 0, after_previous=True)
    h.read(CTRL, together=True)
    yield from h.drain_master()
    h.table[7] = FIXED_TABLE[7] | 0x5A500000
    h.table[9] = FIXED_TABLE[9] | 0xC3C00000
    yield from h.set_register(THRESHOLD, 4096)

    # table accesses through block tails
    pairs = [(0x41, 0x61), (0x42, 0x62), (0x20, 0x65), (0x41, 0x61)]
    for phase, (a, b) in enumerate(pairs):
        tail = bytearray(delta_sparse(rng, b"AaBb e\x00", 60, 8))
        for i in range(0, BLOCK_BYTES, 97):
            tail[i] = rng.choice((a, b))
        block = Block.from_delta(rng, bytes(tail))
        h.covers(block)
        yield from h.set_register(CTRL, 1)
        sent = h.send(block)
        h.send(make_page(rng, "zero"), beats=4)
        if phase == 3:
            h.write(THRESHOLD, 1)
        yield lambda: sent.accepted >= 600
        yield from h.set_register(CTRL, 0)
        pending = {a: h.table[b], b: h.table[a]}

        def tail_round():
            ops = [(e, h.write(TABLE + 4 * e, v)) for e, v in pending.items()]
            h.read(TABLE + 4 * a)
            yield from h.finish(*[op for _, op in ops])
            for e, op in ops:
                if op.okay:
                    h.table[e] = pending.pop(e)
            if not sent.done:
                h.read(STATUS)

        def packet_started():
            return sent.done and h.packet is not None and h.packet["first_cycle"] > sent.last_cycle

        while pending and not packet_started():
            yield from tail_round()

        # An access presented in an odd cycle c executes in cycle c+4. We place one access
        # per block around the end of BUSY, so that the four blocks cover every cfg_clk cycle there.
        yield from h.drain_master()
        packet = h.packet if packet_started() else h.starts[-1]
        beats = BLOCK_BYTES // 8 if packet["tuser"] & 0x2000 else ((packet["tuser"] & 0x1FFF) + 7) // 8
        target = packet["first_cycle"] + beats - 3 + 2 * phase
        target -= 1 - target % 2
        yield target - 4 - h.cycle
        while pending:
            yield from tail_round()
        yield from h.set_register(THRESHOLD, 4096)
        yield from h.set_register(CTRL, 1)
        yield lambda: h.source.idle()
        yield from h.set_register(CTRL, 0)
        yield from h.settle()
    yield from h.read_counters()

    # alternate literal table
    yield from h.program_table(ALTERNATE_TABLE)
    for copy in (1, 2, 3, 0):
        yield from h.set_register(TABLE_SEL, copy)
        for e in (0, 0x20, 0xF4, 0xEF, rng.randrange(256)):
            h.read(TABLE + 4 * e)
    yield from h.drain_master()
    yield from h.set_register(CTRL, 1)
    for block in (Block(page_wide_beats(rng), page_zero()), make_page(rng, "text"),
                  make_page(rng, "sparse_records"), make_page(rng, "random")):
        h.send(block)
    yield from h.settle()
    yield from h.read_counters()


def run_framing(h):
    alphabet = bytes(range(0, 24))
    yield from h.start(entries=alphabet)
    yield from h.set_register(CTRL, 1)
    rng = h.rng

    def sparse():
        block = Block.from_delta(rng, delta_sparse(rng, alphabet[1:], 80, 16))
        h.covers(block)
        return block

    # early tlast
    h.send(sparse(), beats=1)
    h.send(sparse(), beats=2)
    h.send(sparse(), beats=5)
    good = h.send(sparse())
    h.send(sparse(), beats=5)
    h.send(sparse())
    yield lambda: good.first_cycle is not None
    h.write(THRESHOLD, 64)
    yield lambda: good.done
    yield 20
    h.write(THRESHOLD, 4096)

    # one beat short
    h.send(sparse(), beats=1023)
    h.send(sparse())

    # missing tlast, short tail
    h.send(sparse(), beats=1024, last=False)
    h.send(sparse(), beats=1, first=1024)
    h.send(sparse())

    # missing tlast, long tail
    block = sparse()
    h.send(block, beats=1024, last=False)
    h.send(block, beats=40, first=1024, pauses={1030: 3, 1041: 1, 1063: 2})
    h.send(sparse(), beats=4)
    h.send(sparse(), beats=1, pauses={0: 12})
    h.send(sparse())
    yield from h.settle()
    yield from h.read_counters()


def run_gaps(h):
    yield from h.start()
    yield from h.set_register(CTRL, 1)
    rng = h.rng
    h.source.junk = random.Random(3)

    random_pauses = {t: rng.randint(1, 5) for t in range(1, BLOCK_BEATS) if rng.random() < 0.12}
    every_other = {t: 1 for t in range(1, BLOCK_BEATS)}
    edges = {1: 4, 2: 1, 1021: 2, 1022: 3, 1023: 5}
    long_pause = {300: 150, 301: 1, 700: 2, 1023: 1}
    plan = [("text", random_pauses), ("sparse_records", every_other),
            ("log", edges), ("mixed", long_pause), ("append_log", random_pauses)]
    for i, (kind, pauses) in enumerate(plan):
        block = make_page(rng, kind)
        h.covers(block)
        sent = h.send(block, pauses=pauses)
        if i == 1:
            h.pause_source(13)
        if i == 2:
            h.pause_source(3)
    yield lambda: sent.done
    yield from h.settle()
    yield from h.read_counters()


def run_resets(h):
    alphabet = bytes(range(0, 32))
    yield from h.start(entries=alphabet)
    yield from h.set_register(CTRL, 1)
    rng = h.rng

    def sparse():
        block = Block.from_delta(rng, delta_sparse(rng, alphabet[1:], 60, 20))
        h.covers(block)
        return block

    def core_reset(resend=None, flush=True):
        """Core reset at its minimum length, core_rst_n low in an odd cycle and the next.

        In the first cycle after it the master presents a STATUS read and a table read, and the
        source offers the block to resend, or the rest of the one it was sending.
        """
        yield 1 + h.cycle % 2
        h.reset_core(2)
        yield 2
        if flush:
            h.source.flush()
        h.read(STATUS)
        h.read(TABLE + 4 * 3)
        sent = None if resend is None else h.send(resend)
        yield from h.drain_master()
        return sent

    # core reset in a block
    # The DMA sends the rest of the block, which is discarded for its early tlast, and then all
    # of it again.
    block = sparse()
    sent = h.send(block)
    yield lambda: sent.accepted >= 300
    yield from core_reset(block, flush=False)
    yield from h.settle()

    # core reset before the packet
    block = sparse()
    sent = h.send(block)
    yield lambda: sent.done
    yield 5
    yield from core_reset(block)
    yield from h.settle()

    # core reset during a RAW packet, and again during the sweep
    h.write(THRESHOLD, 16)
    block = sparse()
    sent = h.send(block)
    yield lambda: sent.done and h.packet is not None and len(h.packet["data"]) > 800
    h.reset_core(2)
    yield 60
    yield from core_reset()
    yield from h.read_counters()
    h.send(block)
    yield from h.settle()

    # cfg reset alone in a block
    # The block finishes against THRESHOLD 4,096 and the next one waits for ENABLE. A table write
    # presented in the first cycle after the reset is refused, since the block is still open.
    block = sparse()
    sent = h.send(block)
    h.send(sparse())
    yield lambda: sent.accepted >= 500
    yield 1 + h.cycle % 2
    h.reset_cfg(2)
    yield 2
    table_write = h.write(TABLE + 4 * 5, h.table[5])
    h.read(STATUS)
    yield lambda: sent.done
    yield 200
    h.read(THRESHOLD)
    h.read(CTRL)
    yield from h.finish(table_write)
    yield from h.set_register(CTRL, 1)

    # cfg_rst_n low in an odd cycle only, which no cfg_clk edge samples
    block = sparse()
    sent = h.send(block)
    yield lambda: sent.accepted >= 100
    yield 1 + h.cycle % 2
    h.reset_cfg(1, at=h.cycle)
    h.read(CTRL)
    yield lambda: sent.done

    # both resets together in a block, each at its minimum length, and then staggered by one
    # cfg_clk cycle either way
    for core_at, cfg_at in ((0, 0), (0, 2), (2, 0)):
        block = sparse()
        sent = h.send(block)
        yield lambda: sent.accepted >= 700
        yield 1 + h.cycle % 2
        h.reset_core(2, at=h.cycle + core_at)
        h.reset_cfg(2, at=h.cycle + cfg_at)
        yield 2 + core_at
        h.source.flush()
        h.send(block)
        yield max(0, cfg_at - core_at)
        h.read(CTRL)
        h.read(TABLE + 4 * 3)
        yield from h.drain_master()
        yield 130
        yield from h.set_register(CTRL, 1)
        yield from h.settle()

    # core reset while the first beat of a block is offered
    # The beat is taken at the edge that first samples core_rst_n low and the block is dropped.
    block = sparse()
    yield 1 + h.cycle % 2
    h.reset_core(2)
    h.send(block, beats=1, last=False)
    yield 2
    h.source.flush()
    h.send(block)
    yield from h.settle()
    yield from h.read_counters()


def run_reset_commands(h):
    alphabet = bytes(range(0, 8))
    yield from h.start(entries=alphabet)
    rng = h.rng

    def recover():
        yield from h.drain_master()
        h.read(TABLE + 4 * 2)
        h.read(CTRL)
        yield from h.drain_master()

    def command(kind):
        if kind == "table_write":
            return h.write(TABLE + 4 * 2, h.table[2] ^ (rng.getrandbits(12) << 20), after_previous=True)
        if kind == "table_read":
            return h.read(TABLE + 4 * 2, after_previous=True)
        return h.write(COMMAND, 1, after_previous=True)

    # cfg reset across commands
    # A command presented in odd cycle p is taken at edge p+1 and starts at S = p+3. cfg_rst_n is
    # sampled low at one cfg_clk edge, from S-2 to S+10.
    for kind in ("table_write", "table_read", "clear"):
        for edge in range(7):
            yield 1 + h.cycle % 2
            command(kind)
            h.reset_cfg(2, at=h.cycle + 2 * edge)
            yield 2 * edge + 4
            yield from recover()

    # core reset across commands, first sampled low from S-3 to S+6
    for kind in ("table_write", "table_read", "clear"):
        for offset in range(10):
            yield 1 + h.cycle % 2
            command(kind)
            h.reset_core(2, at=h.cycle + offset)
            yield offset + 3
            yield from h.drain_master()
            yield 130
            yield from recover()

    # both resets across a command
    for edge in range(5):
        yield 1 + h.cycle % 2
        command("table_write")
        h.reset_cfg(2, at=h.cycle + 2 * edge)
        h.reset_core(2, at=h.cycle + 2 * edge)
        yield 2 * edge + 4
        yield from h.drain_master()
        yield 130
        yield from recover()

    # Toggle parity
    # Each reset alone after an odd and after an even number of commands since the last cfg reset.
    # With the core idle the commands are table writes and the master reads through the reset;
    # with blocks streaming they are counter clears, and one-beat blocks keep FRAMING_ERRORS
    # counting. A command that nobody sent would clear the counters or change entry 0 or the
    # entries just written, and a repeated clear would lose the events counted since the last one.
    yield from h.program_table(FIXED_TABLE, alphabet)
    yield 1 + h.cycle % 2
    h.reset_cfg(2)
    yield 4
    toggle = 0
    short = Block.from_delta(rng, delta_sparse(rng, alphabet[1:], 40, 8))
    h.covers(short)
    rounds = [("cfg", 1, "stream"), ("cfg", 0, "stream"), ("core", 1, "stream"), ("core", 0, "stream"),
              ("cfg", 1, "idle"), ("cfg", 0, "idle"), ("core", 1, "idle"), ("core", 0, "idle")]
    for reset, parity, traffic in rounds:
        if traffic == "stream":
            yield from h.set_register(CTRL, 1)
            for _ in range(24):
                h.send(short, beats=1)
            yield 30
        else:
            yield from h.set_register(CTRL, 0)
            yield from h.wait_idle()
        ops = []
        for i in range(2 - (toggle ^ parity)):
            if traffic == "stream":
                ops.append(h.write(COMMAND, 1))
            else:
                entry = alphabet[3 + i]
                value = FIXED_TABLE[entry] | (rng.getrandbits(12) << 20)
                ops.append(h.write(TABLE + 4 * entry, value))
                h.table[entry] = value
            toggle ^= 1
        yield from h.finish(*ops)
        if any(not op.okay for op in ops):
            h.note("a command before the parity reset was not answered OKAY")
        yield 40
        for addr in (FRAMING_ERRORS, STATUS, CTRL, BLOCKS):
            h.read(addr)
        yield 1 + h.cycle % 2
        if reset == "cfg":
            h.reset_cfg(2)
            toggle = 0
        else:
            h.reset_core(2)
        yield 6
        yield from h.drain_master()
        if reset == "core":
            yield 130
        yield 60
        yield from h.read_counters()
        for entry in (0, alphabet[3], alphabet[4]):
            h.read(TABLE + 4 * entry)
            toggle ^= 1
        yield from h.drain_master()
        if traffic == "stream" and reset == "cfg":
            yield from h.set_register(CTRL, 1)
        yield from h.settle()

    # a block afterwards
    yield from h.program_table(FIXED_TABLE, alphabet)
    yield from h.set_register(CTRL, 1)
    block = Block.from_delta(rng, delta_sparse(rng, alphabet, 60))
    h.covers(block)
    h.send(block)
    yield from h.settle()
    yield from h.read_counters()


def run_reset_edges(h):
    alphabet = bytes(range(0, 16))
    yield from h.start(entries=alphabet)
    rng = h.rng

    def sparse():
        block = Block.from_delta(rng, delta_sparse(rng, alphabet[1:], 40, 12))
        h.covers(block)
        return block

    # Table access against the first low sample of core_rst_n
    # The access is presented in odd cycle p and starts at S = p+3, and core_rst_n is low at two
    # edges from S-1 to S+4. Up to S+3 the registered reset is low at an edge while the access
    # waits, so it fails; at S+4 it has been answered.
    for kind in ("write", "read"):
        for offset in range(-1, 5):
            yield from h.wait_idle()
            yield 1 + h.cycle % 2
            if kind == "write":
                value = FIXED_TABLE[3] | (rng.getrandbits(12) << 20)
                op = h.write(TABLE + 4 * 3, value)
                h.table[3] = value
            else:
                op = h.read(TABLE + 4 * 3)
            h.reset_core(2, at=h.cycle + 3 + offset)
            yield from h.finish(op)
            yield 140
            h.read(TABLE + 4 * 3)

    yield from h.set_register(CTRL, 1)

    # Beats against core_rst_n
    # In a block the beat offered at c is taken and dropped with the block, the one offered at
    # c+1 is not. A block whose first beat is offered at c, at c+1 or in the first cycle after the
    # reset (r+1) waits for the sweep and is taken from r+130.
    block = sparse()
    sent = h.send(block)
    yield lambda: sent.accepted >= 200
    h.reset_core(2)
    yield 2
    h.source.flush()
    h.send(block)
    yield from h.settle()
    for offer in (0, 1, 2):
        yield 1 + h.cycle % 2
        h.reset_core(2)
        if offer:
            yield offer
        sent = h.send(block, beats=1, last=False) if offer == 0 else h.send(block)
        if offer == 0:
            yield 2
            h.source.flush()
            h.send(block)
        yield from h.settle()

    # Core reset in the tail of a good block
    # The last beat is taken in cycle L, and core_rst_n is low from cycle L+k for k = 1 to 18, the
    # cycle of the first output beat. The block is dropped, or its packet is cut, and no beat
    # comes out after the reset until the next block is sent.
    for k in range(1, LATENCY_CYCLES + 1):
        block = sparse()
        sent = h.send(block)
        yield lambda: sent.done
        yield sent.last_cycle + k - h.cycle
        h.reset_core(2)
        yield 2
    yield from h.settle()

    # AXI4-Lite transfers against cfg_rst_n
    # The master presents in odd cycle p, and cfg_rst_n is sampled low at C = p+1, or at C and
    # C+2. Transfers taken at C are abandoned, with the write's data offered one edge later
    # dropped by the master; transfers first offered at C+1 or later are taken at R+2. A response
    # whose ready is sampled high at C completes, one whose ready is low is abandoned.
    yield from h.set_register(CTRL, 0)
    yield from h.wait_idle()
    for length in (2, 4):
        yield 1 + h.cycle % 2
        h.write(THRESHOLD, 0x111)
        h.read(CTRL, together=True)
        h.reset_cfg(length, at=h.cycle)
        yield 2
        h.write(THRESHOLD, 0x222)
        h.read(THRESHOLD, together=True)
        yield from h.drain_master()

        yield 1 + h.cycle % 2
        h.write(TABLE + 4 * 4, FIXED_TABLE[4] | 0x12300000, w_delay=1)
        h.reset_cfg(length, at=h.cycle)
        yield 2 * (length // 2) + 2
        h.read(TABLE + 4 * 4)
        h.write(THRESHOLD, 0x333)
        yield from h.drain_master()

        for ready_delay in (0, 2):
            yield 1 + h.cycle % 2
            h.read(STATUS, ready_delay=ready_delay)
            h.reset_cfg(length, at=h.cycle + 4)
            yield 8
            h.read(CTRL)
            yield from h.drain_master()
    yield from h.read_counters()

    # A CTRL write that starts at C sets ENABLE until the reset acts at the next cfg_clk edge.
    # ENABLE is then 1 in cycles C+1 and C+2, so a block offered meanwhile opens at C+2 and is
    # sent, although the write is abandoned without a response.
    block = sparse()
    h.send(block)
    yield 1 + h.cycle % 2
    h.write(CTRL, 1)
    h.reset_cfg(2, at=h.cycle + 2)
    yield from h.settle()
    h.read(CTRL)
    yield from h.drain_master()

    # STATUS sampled in the last cycle of the sweep (r+129) and the first after it (r+130)
    # A read presented in odd cycle p samples cycle p+3, so c is even for r+129 and odd for r+130.
    for sample in (129, 130):
        yield 1 + (h.cycle + sample) % 2
        h.reset_core(2)
        yield sample - 2
        h.read(STATUS)
        yield from h.drain_master()

    # STATUS sampled at the edge that first samples core_rst_n low, and two and one edges later
    # A read presented in odd cycle p samples STATUS in cycle p+3.
    for offset in (0, 2, 1):
        yield from h.wait_idle()
        yield 1 + h.cycle % 2
        h.read(STATUS)
        h.reset_core(2, at=h.cycle + 3 - offset)
        yield from h.drain_master()
        yield 140


def run_counters(h):
    alphabet = bytes(range(0, 16))
    yield from h.start(entries=alphabet)
    yield from h.set_register(CTRL, 1)
    rng = h.rng

    def sparse():
        block = Block.from_delta(rng, delta_sparse(rng, alphabet[1:], 40, 8))
        h.covers(block)
        return block

    # framing errors on both phases
    # One-beat blocks come 13 cycles apart, so their events alternate between the two
    # cfg_clk phases while clears and reads run.
    for _ in range(50):
        h.send(sparse(), beats=1)
    for i in range(90):
        if i % 3 == 2:
            h.write(COMMAND, 1 | (rng.getrandbits(31) << 1))
        else:
            h.read(FRAMING_ERRORS)
    yield from h.drain_master()
    yield lambda: h.source.idle()
    yield 20
    yield from h.read_counters()

    # clears meeting BLOCKS events
    block = sparse()
    h.send(block, beats=1024, last=False)
    h.send(block, beats=3, first=1024)
    sent = []
    for i in range(4):
        sent.append(h.send(sparse(), pauses={1: 1} if i == 2 else None))
    for i, present in enumerate((14, 16, 14, 16)):
        yield lambda: sent[i].done
        yield sent[i].last_cycle + present - h.cycle
        h.write(COMMAND, 1)
        yield 8
        h.read(BLOCKS)
        yield from h.drain_master()

    # RAW blocks on both phases
    h.write(THRESHOLD, 0)
    h.send(sparse())
    h.send(sparse(), pauses={1: 1})
    yield lambda: h.source.idle()
    yield from h.settle()
    yield from h.read_counters()

    # Core reset against each counter's event
    # Edge c first samples core_rst_n low, and the reset acts at edges c+1 and c+2, where it wins
    # over an event (interface, Resets and Counters). BLOCKS and RAW_BLOCKS count at edge n+18,
    # where edge n took the block's last beat, and the error counters at the edge after the one
    # that took the offending beat. Each case puts c one edge before its count, at n+17 or at
    # that beat, so the counter reads 0 in the sweep and 1 after the next block of its kind.
    # The flag that carries the event is set at edge c; one that kept it through the reset would
    # be counted after it.
    def counted_after_reset(offending, addr):
        yield 24
        h.read(addr)
        yield from h.drain_master()
        yield from h.settle()
        offending()
        yield from h.settle()
        yield from h.read_counters()

    def check_edge(what, cycle, expected):
        if cycle != expected:
            raise RuntimeError("run %s: %s in cycle %s, not %d" % (h.name, what, cycle, expected))

    # BLOCKS with a compressed block, RAW_BLOCKS with a block that THRESHOLD 0 sends RAW: the
    # packet's first beat is presented in cycle c+1 and sent, and the packet is cut there.
    for threshold, addr in ((4096, BLOCKS), (0, RAW_BLOCKS)):
        yield from h.set_register(THRESHOLD, threshold)
        sent = h.send(sparse())
        yield lambda: sent.done
        yield sent.last_cycle + LATENCY_CYCLES - 1 - h.cycle
        h.reset_core(2)
        c = h.cycle
        yield 4
        check_edge("the first output beat", h.starts[-1]["first_cycle"] if h.starts else None, c + 1)
        yield from counted_after_reset(lambda: h.send(sparse()), addr)

    # FRAMING_ERRORS with a one-beat block whose only beat carries tlast, taken at edge c
    yield from h.set_register(THRESHOLD, 4096)
    h.reset_core(2)
    c = h.cycle
    sent = h.send(sparse(), beats=1)
    yield 4
    check_edge("the one-beat block", sent.first_cycle, c)
    yield from counted_after_reset(lambda: h.send(sparse(), beats=1), FRAMING_ERRORS)

    # LENGTH_ERRORS with a block's 1,024th beat, without tlast as the 1,023 before it, taken at
    # edge c; the block is dropped with the reset.
    block = sparse()
    sent = h.send(block, beats=1023, last=False)
    yield lambda: sent.done
    h.reset_core(2)
    c = h.cycle
    sent = h.send(block, beats=1, first=1023, last=False)
    yield 4
    check_edge("the 1,024th beat", sent.first_cycle, c)

    def overlong():
        h.send(block, beats=1024, last=False)
        h.send(block, beats=1, first=1024)

    yield from counted_after_reset(overlong, LENGTH_ERRORS)
    yield from h.set_register(THRESHOLD, 0)

    # core reset clears counters
    h.reset_core(1)
    yield 140
    yield from h.read_counters()


def run_matches(h):
    yield from h.start()
    yield from h.set_register(CTRL, 1)
    rng = h.rng
    pages = page_dr2_chain(rng, 4)
    pages += [page_long_matches(rng), page_tail_match(rng, 258), page_tail_match(rng, 9),
              page_lanes(rng), page_lanes(rng)]
    for page in pages:
        h.send(Block.from_delta(rng, page))
    yield from h.settle()
    yield from h.read_counters()


def run_conflicts(h):
    yield from h.start()
    yield from h.set_register(CTRL, 1)
    rng = h.rng
    pages = [page_zero(), page_crossbar(rng), page_periodic(rng), page_crowded(rng),
             page_crossbar(rng), page_zero()]
    for page in pages:
        h.send(Block.from_delta(rng, page))
    yield from h.settle()
    yield from h.read_counters()


def runner(name, program, seed):
    return lambda: Harness(name, program, seed)


RUNS = {
    "workload": runner("workload", run_workload, 1),
    "incompressible": runner("incompressible", run_incompressible, 2),
    "first_writes": runner("first_writes", run_first_writes, 3),
    "tables": runner("tables", run_tables, 4),
    "framing": runner("framing", run_framing, 5),
    "gaps": runner("gaps", run_gaps, 6),
    "resets": runner("resets", run_resets, 7),
    "reset_commands": runner("reset_commands", run_reset_commands, 8),
    "reset_edges": runner("reset_edges", run_reset_edges, 12),
    "counters": runner("counters", run_counters, 9),
    "matches": runner("matches", run_matches, 10),
    "conflicts": runner("conflicts", run_conflicts, 11),
}
