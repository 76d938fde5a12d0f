# Self-check of the reference model against two inflaters and the latency rules

import os
import random
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dce_model import DceModel, INPUT_PORTS, BLOCK_BEATS, LATENCY_CYCLES, GAP_CYCLES
from deflate import fixed_literal_table, inflate

BLOCK_SPACING = BLOCK_BEATS + GAP_CYCLES


class Bench:
    """Drives the model like a testbench: a stream source, an AXI4-Lite master, a packet sink."""

    def __init__(self, compare_slots=4):
        self.model = DceModel(compare_slots)
        self.inputs = dict.fromkeys(INPUT_PORTS, 0)
        self.source = []
        self.source_index = 0
        self.first_accepts = []
        self.last_accepts = []
        self.packets = []
        self.packet_data = None
        self.errors = []

    def queue_block(self, new, prior, beats=BLOCK_BEATS):
        for t in range(beats):
            word = int.from_bytes(new[4 * t:4 * t + 4], 'little')
            word |= int.from_bytes(prior[4 * t:4 * t + 4], 'little') << 32
            self.source.append((word, t == beats - 1, t == 0))

    def step(self):
        inputs = self.inputs
        word, last, first = 0, False, False
        if self.source_index < len(self.source):
            word, last, first = self.source[self.source_index]
        inputs.update(s_axis_tvalid=int(self.source_index < len(self.source)),
                      s_axis_tdata=word, s_axis_tlast=int(last))
        outputs = self.model.step(inputs)
        cycle = self.model.cycle
        if self.model.poison_reason:
            raise RuntimeError(f"model state became unknown: {self.model.poison_reason}")

        if inputs['s_axis_tvalid'] and outputs['s_axis_tready']:
            if first:
                self.first_accepts.append(cycle)
            if last:
                self.last_accepts.append(cycle)
            self.source_index += 1

        if outputs['m_axis_tvalid']:
            if self.packet_data is None:
                self.packet_data = bytearray()
                self.packet_start = cycle
                self.packet_user = outputs['m_axis_tuser']
            keep = outputs['m_axis_tkeep']
            data = outputs['m_axis_tdata'].to_bytes(8, 'little')
            raw = (self.packet_user >> 13) & 1
            if outputs['m_axis_tuser'] != self.packet_user:
                self.errors.append(f"cycle {cycle}: m_axis_tuser changes inside a packet")
            if outputs['m_axis_tlast'] and not raw:
                tail = (self.packet_user & 0x1FFF) - 8 * (len(self.packet_data) // 8)
                if keep != (1 << tail) - 1 or any(data[tail:]):
                    self.errors.append(f"cycle {cycle}: last beat tkeep {keep:02x}")
            elif keep != 0xFF:
                self.errors.append(f"cycle {cycle}: tkeep {keep:02x} before the last beat")
            self.packet_data += data[:bin(keep).count('1')]
            if outputs['m_axis_tlast']:
                self.packets.append((self.packet_start, bytes(self.packet_data), self.packet_user))
                self.packet_data = None
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def reset(self, cycles=4):
        self.inputs.update(core_rst_n=0, cfg_rst_n=0)
        self.run(cycles)
        self.inputs.update(core_rst_n=1, cfg_rst_n=1)

    def _handshake(self, valids, response):
        inputs = self.inputs
        inputs.update({name: 1 for name in valids})
        inputs[response[1]] = 1
        while True:
            outputs = self.step()
            if self.model.cycle % 2:
                continue
            for name in list(valids):
                if inputs[name] and outputs[name.replace('valid', 'ready')]:
                    inputs[name] = 0
            if outputs[response[0]]:
                inputs[response[1]] = 0
                return outputs

    def write(self, address, data):
        self.inputs.update(s_axil_awaddr=address, s_axil_wdata=data, s_axil_wstrb=0xF)
        outputs = self._handshake(['s_axil_awvalid', 's_axil_wvalid'],
                                  ('s_axil_bvalid', 's_axil_bready'))
        return outputs['s_axil_bresp']

    def read(self, address):
        self.inputs.update(s_axil_araddr=address)
        outputs = self._handshake(['s_axil_arvalid'], ('s_axil_rvalid', 's_axil_rready'))
        return outputs['s_axil_rresp'], outputs['s_axil_rdata']


def run_until(bench, cycle):
    while bench.model.cycle < cycle:
        bench.step()


def to_odd(bench):
    """Step until the next cycle is odd, the first of a cfg_clk cycle, and return its number."""
    if bench.model.cycle % 2 == 1:
        bench.step()
    return bench.model.cycle + 1


def reset_timing(check):
    """Cycle numbers of the reset rules in the interface document, on a fresh model."""
    bench = Bench()
    bench.reset()
    while bench.read(0x004)[1] != 0b001:
        pass
    inputs = bench.inputs

    def watch(cycles, ports):
        rows = []
        for _ in range(cycles):
            outputs = bench.step()
            rows.append((bench.model.cycle, {name: outputs[name] for name in ports}))
        return rows

    # table write with core_rst_n first sampled low from S-1 to S+4
    for offset in (-1, 0, 3, 4):
        start = to_odd(bench) + 3
        inputs.update(s_axil_awvalid=1, s_axil_awaddr=0x400 + 4 * 9, s_axil_wvalid=1,
                      s_axil_wdata=0x7009C | (offset & 0xFF) << 24, s_axil_bready=1)
        answer = None
        for _ in range(20):
            cycle = bench.model.cycle + 1
            inputs['core_rst_n'] = int(cycle not in (start + offset, start + offset + 1))
            outputs = bench.step()
            if cycle == start - 2:
                inputs.update(s_axil_awvalid=0, s_axil_wvalid=0)
            if outputs['s_axil_bvalid'] and answer is None:
                answer = (cycle - 1, outputs['s_axil_bresp'])
        inputs['core_rst_n'] = 1
        expected = (start + (2 if offset in (-1, 0) else 4), 0 if offset == 4 else 2)
        check(f"table write, core reset first sampled at S{offset:+d}: answer edge and response",
              answer == expected, f"{answer} against {expected}")
        bench.run(140)
        while bench.read(0x004)[1] != 0b001:
            pass

    # STATUS sampled in the cycle after the first low sample
    first = to_odd(bench)
    inputs.update(s_axil_arvalid=1, s_axil_araddr=0x004, s_axil_rready=1)
    data = None
    for _ in range(8):
        cycle = bench.model.cycle + 1
        inputs['core_rst_n'] = int(cycle not in (first + 2, first + 3))
        outputs = bench.step()
        if cycle == first + 1:
            inputs['s_axil_arvalid'] = 0
        if outputs['s_axil_rvalid'] and data is None:
            data = outputs['s_axil_rdata']
    inputs['core_rst_n'] = 1
    check('STATUS sampled in cycle c+1 reads BUSY and SWEEP', data == 0b110, str(data))
    bench.run(140)

    # core reset against a waiting beat, with ENABLE set
    check('ENABLE write for the reset timing', bench.write(0x000, 1) == 0)
    bench.run(40)
    c = to_odd(bench)
    r = c + 1
    inputs['core_rst_n'] = 0
    rows = watch(2, ('s_axis_tready',))
    inputs['core_rst_n'] = 1
    bench.queue_block(bytes(4096), bytes(4096), beats=2)
    taken = len(bench.first_accepts)
    rows += watch(140, ('s_axis_tready',))
    ready = [cycle for cycle, values in rows if values['s_axis_tready']]
    check('s_axis_tready high in c, low from c+1 to r+129, first beat taken at r+130',
          ready[:2] == [c, r + 130] and bench.first_accepts[taken:] == [r + 130],
          f"c = {c}, high in {ready[:3]}, taken {bench.first_accepts[taken:]}")

    # cfg reset at one cfg_clk edge C
    to_odd(bench)
    inputs['cfg_rst_n'] = 0
    rows = watch(2, ('s_axil_awready', 's_axil_arready'))
    inputs['cfg_rst_n'] = 1
    rows += watch(4, ('s_axil_awready', 's_axil_arready'))
    big_c = rows[1][0]
    levels = [(values['s_axil_awready'], values['s_axil_arready']) for _, values in rows]
    check('AXI4-Lite readies low after C and high again after C+1 (cfg_clk)',
          levels == [(1, 1), (1, 1), (0, 0), (0, 0), (1, 1), (1, 1)], f"C = {big_c}, {levels}")


def short_zero_table():
    """Byte 0 gets a 2-bit code, the others 9-bit codes, all clear of the fixed length codes."""
    codes = ['01']
    for prefix in ('0011', '10', '1101', '111', '11001'):
        width = 9 - len(prefix)
        codes += [prefix + format(i, f'0{width}b') for i in range(1 << width)]
    table = []
    for code in codes[:256]:
        bits = sum(int(bit) << i for i, bit in enumerate(code))
        table.append(bits | ((len(code) - 1) << 16) | (0xABC << 20))
    return table


def make_blocks(generator):
    blocks = []

    def add(name, new, delta, expect_raw):
        prior = bytes(a ^ b for a, b in zip(new, delta))
        blocks.append((name, bytes(new), prior, bytes(delta), expect_raw))

    new = generator.randbytes(4096)
    add('random delta', new, generator.randbytes(4096), True)
    add('zero delta', generator.randbytes(4096), bytes(4096), False)
    pattern = generator.randbytes(100)
    add('repeated 100-byte pattern', generator.randbytes(4096), (pattern * 41)[:4096], False)
    sparse = bytearray(4096)
    for position in generator.sample(range(4096), 200):
        sparse[position] = generator.randrange(1, 256)
    add('sparse 5 %', generator.randbytes(4096), sparse, False)
    short = bytes((generator.choice(b'ab') if generator.random() < 0.02 else b'abc'[i % 3])
                  for i in range(4096))
    add('period 3 with errors', generator.randbytes(4096), short, False)
    words = [generator.randbytes(generator.randrange(2, 9)) for _ in range(40)]
    text = bytearray()
    while len(text) < 4096:
        text += generator.choice(words)
    add('word mix', generator.randbytes(4096), text[:4096], False)
    return blocks


def main():
    generator = random.Random(2024)
    results = []

    def check(name, ok, detail=''):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")

    started = time.time()
    bench = Bench()
    bench.reset()
    check('STATUS BUSY and SWEEP after reset', bench.read(0x004) == (0, 0b110))
    while bench.read(0x004)[1] & 0b100:
        pass
    check('STATUS IDLE after the sweep', bench.read(0x004) == (0, 0b001))

    table = fixed_literal_table()
    responses = [bench.write(0x400 + 4 * i, entry) for i, entry in enumerate(table)]
    check('table writes OKAY', all(r == 0 for r in responses))
    check('table read back', bench.read(0x400 + 4 * 200) == (0, table[200]))
    check('ENABLE write', bench.write(0x000, 1) == 0)
    check('table write refused while busy', bench.write(0x400, table[0]) == 2)

    blocks = make_blocks(generator)
    for _, new, prior, _, _ in blocks:
        bench.queue_block(new, prior)
    while bench.source_index < len(bench.source):
        bench.step()
    bench.run(LATENCY_CYCLES + 520)

    check('one packet per block', len(bench.packets) == len(blocks),
          f"{len(bench.packets)} packets for {len(blocks)} blocks")
    spacing = [b - a for a, b in zip(bench.first_accepts, bench.first_accepts[1:])]
    check('block spacing 1036', spacing and all(s == BLOCK_SPACING for s in spacing), str(spacing))

    ratios = []
    for (name, new, prior, delta, expect_raw), packet, end in zip(blocks, bench.packets,
                                                                 bench.last_accepts):
        start, data, user = packet
        length = user & 0x1FFF
        raw = (user >> 13) & 1
        check(f"{name}: latency 18", start - end == LATENCY_CYCLES, f"{start - end}")
        check(f"{name}: length field", length == len(data), f"{length} vs {len(data)}")
        check(f"{name}: {'RAW' if expect_raw else 'compressed'}", raw == expect_raw,
              f"tuser {user:04x}")
        if raw:
            check(f"{name}: RAW packet is the new data", data == new)
            ratios.append((name, 4096, 'RAW' + (' OVERFLOW' if (user >> 14) & 1 else '')))
            continue
        try:
            ours = inflate(data, table)
        except ValueError as error:
            ours = f"decode error {error}"
        check(f"{name}: own decoder", ours == delta)
        try:
            theirs = zlib.decompress(data, -15)
        except zlib.error as error:
            theirs = f"zlib error {error}"
        check(f"{name}: zlib", theirs == delta)
        ratios.append((name, length, f"ratio {4096 / length:.1f}"))

    # a small threshold sends a compressible block RAW without OVERFLOW
    check('THRESHOLD write', bench.write(0x008, 100) == 0)
    name, new, prior, delta, _ = blocks[3]
    bench.queue_block(new, prior)
    while bench.source_index < len(bench.source):
        bench.step()
    bench.run(LATENCY_CYCLES + 520)
    start, data, user = bench.packets[-1] if len(bench.packets) > len(blocks) else (0, b'', 0)
    check('threshold RAW', user == (4096 | 1 << 13) and data == new, f"tuser {user:04x}")

    # software literal codes, loaded while IDLE
    check('ENABLE clear', bench.write(0x000, 0) == 0)
    while bench.read(0x004)[1] != 0b001:
        pass
    custom = short_zero_table()
    responses = [bench.write(0x400 + 4 * i, entry) for i, entry in enumerate(custom)]
    check('custom table writes OKAY', all(r == 0 for r in responses))
    check('custom table read back, copy 2', bench.write(0x00C, 2) == 0
          and bench.read(0x400 + 4 * 77) == (0, custom[77]))
    bench.write(0x008, 4096)
    bench.write(0x000, 1)
    name, new, prior, delta, _ = blocks[3]
    bench.queue_block(new, prior)
    while bench.source_index < len(bench.source):
        bench.step()
    bench.run(LATENCY_CYCLES + 520)
    start, data, user = bench.packets[-1]
    try:
        ours = inflate(data, custom)
    except ValueError as error:
        ours = f"decode error {error}"
    check('custom table: own decoder', not (user >> 13) & 1 and ours == delta, f"tuser {user:04x}")
    ratios.append((name + ', custom table', len(data), f"ratio {4096 / len(data):.1f}"))

    raw_count = sum(1 for _, _, user in bench.packets if (user >> 13) & 1)
    check('BLOCKS counter', bench.read(0x020) == (0, len(bench.packets)))
    check('RAW_BLOCKS counter', bench.read(0x024) == (0, raw_count))
    check('STATUS enabled, not busy', bench.read(0x004) == (0, 0))
    check('stream checks', not bench.errors, '; '.join(bench.errors[:3]))
    check('model state known', bench.model.poison_reason is None, str(bench.model.poison_reason))

    reset_timing(check)

    elapsed = time.time() - started
    for name, length, note in ratios:
        print(f"  {name:28s} {length:5d} bytes  {note}")
    print(f"  {bench.model.cycle} cycles in {elapsed:.1f} s, {bench.model.cycle / elapsed:.0f} cycles/s")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
