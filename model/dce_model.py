# Cycle-accurate reference model of the dce block

try:
    from .deflate import (BitWriter, DISTANCE_CODES, END_OF_BLOCK_CODE, HEADER,
                          LENGTH_CODES, literal_code)
except ImportError:
    from deflate import (BitWriter, DISTANCE_CODES, END_OF_BLOCK_CODE, HEADER,
                         LENGTH_CODES, literal_code)

GAP_CYCLES = 12
LATENCY_CYCLES = 18
DECISION_CYCLES = 16
BLOCK_BEATS = 1024
BLOCK_BYTES = 4096
SWEEP_CYCLES = 128
MAX_MATCH = 258
THRESHOLD_RESET = 0x1000
MASK32 = 0xFFFFFFFF

CARRY_NONE = 0
CARRY_SPILL = 1
CARRY_OPEN = 2
NO_CARRY = (CARRY_NONE, 0, None)

COMMAND_NONE = 0
COMMAND_TABLE_WRITE = 1
COMMAND_TABLE_READ = 2
COMMAND_CLEAR = 3

OKAY = 0
SLVERR = 2

COUNTER_BLOCKS = 0
COUNTER_RAW = 1
COUNTER_FRAMING = 2
COUNTER_LENGTH = 3

INPUT_PORTS = (
    'core_rst_n', 'cfg_rst_n', 's_axis_tvalid', 's_axis_tlast', 's_axis_tdata',
    's_axil_awvalid', 's_axil_awaddr', 's_axil_wvalid', 's_axil_wdata', 's_axil_wstrb',
    's_axil_bready', 's_axil_arvalid', 's_axil_araddr', 's_axil_rready', 'scan_en')
OUTPUT_PORTS = (
    's_axis_tready', 'm_axis_tvalid', 'm_axis_tlast', 'm_axis_tkeep', 'm_axis_tuser',
    'm_axis_tdata', 's_axil_awready', 's_axil_wready', 's_axil_bvalid', 's_axil_bresp',
    's_axil_arready', 's_axil_rvalid', 's_axil_rresp', 's_axil_rdata')

# trailing ones of a byte, so lead(m[k..7]) is LEAD[m >> k]
LEAD = []
for _value in range(256):
    _count = 0
    while (_value >> _count) & 1:
        _count += 1
    LEAD.append(_count)


class Block:
    __slots__ = ('number', 'epoch', 'slot', 'new', 'writer', 'unknown', 'good',
                 'end_edge', 'length', 'overflow')

    def __init__(self, number, epoch, slot):
        self.number = number
        self.epoch = epoch
        self.slot = slot
        self.new = bytearray(BLOCK_BYTES)
        self.writer = BitWriter()
        self.writer.write(*HEADER)
        self.unknown = False
        self.good = False
        self.end_edge = None
        self.length = None
        self.overflow = None


class Beat:
    __slots__ = ('block', 't', 'last', 'window', 'grants', 'candidates', 'vectors', 'reads')

    def __init__(self, block, t, window):
        self.block = block
        self.t = t
        self.last = False
        self.window = window
        self.grants = ()
        self.candidates = ()
        self.vectors = None
        self.reads = None


class Packet:
    __slots__ = ('beats', 'user', 'last_keep', 'raw')

    def __init__(self, data, length, raw, overflow):
        self.raw = raw
        count = (length + 7) // 8
        padded = data + bytes(8 * count - len(data))
        self.beats = [int.from_bytes(padded[8 * i:8 * i + 8], 'little') for i in range(count)]
        self.user = (length & 0x1FFF) | (raw << 13) | (overflow << 14)
        tail = length - 8 * (count - 1)
        self.last_keep = 0xFF if raw else (1 << tail) - 1


class DceModel:
    def __init__(self, compare_slots=4, trace=False):
        if not 3 <= compare_slots <= 6:
            raise ValueError("compare_slots must be 3 to 6")
        self.compare_slots = compare_slots
        self.cycle = 0
        self.trace = [] if trace else None
        self.blocks_started = 0
        self.both_reset = False
        self.core_reset_seen = False
        self.cfg_reset_seen = False
        self.poison_reason = None

        # memories keep their contents through reset and start unknown
        self.hash_banks = [[None] * 128 for _ in range(8)]
        self.history = [None] * BLOCK_BYTES
        self.table = [None] * 256
        self.literal_codes = [None] * 256

        # reset registers at the pins, holding the last sample of each port
        self.core_port = None
        self.cfg_port = None

        # cross-domain registers that no reset clears directly
        self.command_copy = None
        self.ack_toggle = None
        self.ack_refused = None
        self.reset_hit = False
        self.pulse_previous = False
        self.pulse_refused = False
        self.table_rdata = None
        self.table_read_index = None

        self._clear_core()
        self.core_known = False
        self._clear_cfg()
        self._poison_cfg(None)
        self.cfg_reset_sampled = None

    # core_clk domain state

    def _clear_core(self):
        self.core_known = True
        self.block_open = False
        self.dropping = False
        self.beat_index = 0
        self.block = None
        self.gap = 0
        self.tail = 0
        self.sweep_left = SWEEP_CYCLES
        self.sweep_address = 0
        self.epoch = 0
        self.slot_pointer = 0
        self.waiting_beat = None
        self.release_next = None
        self.release_after = None
        self.history_write = None
        self.pipe = [None] * 7
        self.slots = [None] * self.compare_slots
        self.carry = NO_CARRY
        self.decisions = []
        self.next_packet = None
        self.packet = None
        self.packet_index = 0
        self.counters = [0, 0, 0, 0]
        self.framing_event = False
        self.length_event = False
        self.tready = 0

    # cfg_clk domain state

    def _clear_cfg(self):
        self.cfg_known = True
        self.enable = 0
        self.threshold = THRESHOLD_RESET
        self.table_sel = 0
        self.command_toggle = 0
        self.reset_hit = False
        self.command_kind = COMMAND_NONE
        self.command_index = 0
        self.command_data = 0
        self.aw_full = False
        self.aw_addr = 0
        self.w_full = False
        self.w_data = 0
        self.ar_full = False
        self.ar_addr = 0
        self.in_progress = False
        self.waiting_ack = False
        self.bvalid = 0
        self.bresp = OKAY
        self.rvalid = 0
        self.rresp = OKAY
        self.rdata = 0

    # After a poison the domain's outputs read unknown until its next reset.

    def _poison_core(self, reason):
        if self.core_known and reason:
            self.poison_reason = f"cycle {self.cycle}: {reason}"
        self.core_known = False
        self.ack_toggle = None
        self.ack_refused = None
        self.tready = None

    def _poison_cfg(self, reason):
        if self.cfg_known and reason:
            self.poison_reason = f"cycle {self.cycle}: {reason}"
        self.cfg_known = False
        self.enable = None
        self.threshold = None
        self.table_sel = None
        self.command_toggle = None
        self.command_kind = None
        self.command_index = None
        self.command_data = None
        self.waiting_ack = False

    # status, formed from registers

    def busy(self):
        return int(self.sweep_left > 0 or self.block_open or self.dropping or self.tail > 0
                   or self.packet is not None)

    def idle(self, enable):
        if self.busy():
            return 0
        if enable is None:
            return None
        return int(not enable)

    def status(self):
        # BUSY and SWEEP include the cycles in which the registered core reset is low
        if self.core_port is None:
            return None
        if not self.core_port:
            return 0b110
        if not self.core_known:
            return None
        idle = self.idle(self.enable)
        if idle is None:
            return None
        return idle | (self.busy() << 1) | (int(self.sweep_left > 0) << 2)

    # one core_clk cycle

    def step(self, inputs):
        self.cycle += 1
        get = inputs.get
        core_port = bool(get('core_rst_n', 0))
        cfg_port = bool(get('cfg_rst_n', 0))
        outputs = self._outputs()

        # The core runs on the registered reset, which holds the port's sample from the last
        # edge, so the cfg side sees that value at a shared edge.
        core_run = self.core_port
        cfg_view = (self.command_toggle, self.command_kind, self.command_index,
                    self.command_data, self.enable, self.threshold, self.cfg_reset_sampled)
        if self.cycle % 2 == 0:
            self._cfg_edge(inputs, cfg_port, core_run)
        self._core_edge(inputs, core_run, cfg_view)
        self.core_port = core_port
        self.tready = self._next_tready(core_port, cfg_view[4])
        if not self.both_reset and self.core_reset_seen and self.cfg_reset_seen:
            self.both_reset = True
        return outputs

    def _outputs(self):
        outputs = dict.fromkeys(OUTPUT_PORTS)
        if not self.both_reset:
            return outputs

        if self.core_known:
            outputs['s_axis_tready'] = self.tready
            packet = self.packet
            if packet is None:
                outputs.update(m_axis_tvalid=0, m_axis_tlast=0, m_axis_tkeep=0,
                               m_axis_tuser=0, m_axis_tdata=0)
            else:
                last = self.packet_index == len(packet.beats) - 1
                outputs.update(m_axis_tvalid=1, m_axis_tlast=int(last),
                               m_axis_tkeep=packet.last_keep if last else 0xFF,
                               m_axis_tuser=packet.user,
                               m_axis_tdata=packet.beats[self.packet_index])

        # the handshake flops take the port's sample at the last cfg_clk edge
        if self.cfg_known:
            if self.cfg_port:
                outputs.update(s_axil_awready=int(not self.aw_full),
                               s_axil_wready=int(not self.w_full),
                               s_axil_arready=int(not self.ar_full),
                               s_axil_bvalid=self.bvalid, s_axil_rvalid=self.rvalid)
            else:
                outputs.update(s_axil_awready=0, s_axil_wready=0, s_axil_arready=0,
                               s_axil_bvalid=0, s_axil_rvalid=0)
            outputs.update(s_axil_bresp=self.bresp, s_axil_rresp=self.rresp,
                           s_axil_rdata=self.rdata)
        return outputs

    # cfg_clk edge: AXI4-Lite slave, registers, command toggle

    def _cfg_edge(self, inputs, cfg_port, core_run):
        cfg_run = self.cfg_port
        self.cfg_port = cfg_port
        if cfg_run is None:
            self._poison_cfg(None)
            self.cfg_reset_sampled = None
            return
        if not cfg_run:
            self._clear_cfg()
            self.cfg_reset_sampled = True
            self.cfg_reset_seen = True
            return
        self.cfg_reset_sampled = False
        if not self.cfg_known:
            return
        get = inputs.get

        # a table access fails once the registered core reset is low at an edge while it waits
        if self.waiting_ack and self.reset_hit is not True:
            if core_run is None:
                self.reset_hit = None
            elif not core_run:
                self.reset_hit = True
        aw_full = self.aw_full
        w_full = self.w_full
        ar_full = self.ar_full
        in_progress = self.in_progress

        # response handshake
        if self.bvalid and get('s_axil_bready', 0):
            self.bvalid = 0
            self.in_progress = False
        if self.rvalid and get('s_axil_rready', 0):
            self.rvalid = 0
            self.in_progress = False

        # core answer to a command
        if self.waiting_ack:
            if self.ack_toggle is None or self.command_toggle is None:
                self._poison_cfg("command answer from an unknown core state")
            elif self.ack_toggle == self.command_toggle:
                self.waiting_ack = False
                refused = self.ack_refused
                if self.command_kind != COMMAND_CLEAR and self.reset_hit is not False:
                    refused = True if self.reset_hit else (True if refused else None)
                response = None if refused is None else (SLVERR if refused else OKAY)
                if self.command_kind == COMMAND_TABLE_READ:
                    self.rvalid = 1
                    self.rresp = response
                    if refused is None:
                        self.rdata = None
                    else:
                        self.rdata = 0 if refused else self.table_rdata
                else:
                    self.bvalid = 1
                    self.bresp = response

        # transaction start, write first
        if not in_progress and aw_full and w_full:
            self.aw_full = False
            self.w_full = False
            self.in_progress = True
            self._start_write(self.aw_addr & 0xFFC, self.w_data)
        elif not in_progress and ar_full:
            self.ar_full = False
            self.in_progress = True
            self._start_read(self.ar_addr & 0xFFC)

        # holding registers
        if not aw_full and get('s_axil_awvalid', 0):
            self.aw_full = True
            self.aw_addr = get('s_axil_awaddr', 0)
        if not w_full and get('s_axil_wvalid', 0):
            self.w_full = True
            self.w_data = get('s_axil_wdata', 0)
        if not ar_full and get('s_axil_arvalid', 0):
            self.ar_full = True
            self.ar_addr = get('s_axil_araddr', 0)

    def _start_command(self, kind, index, data):
        self.reset_hit = False
        self.command_toggle ^= 1
        self.command_kind = kind
        self.command_index = index
        self.command_data = data
        self.waiting_ack = True

    def _start_write(self, address, data):
        if 0x400 <= address < 0x800:
            self._start_command(COMMAND_TABLE_WRITE, (address >> 2) & 0xFF, data)
            return
        if address == 0x010 and data & 1:
            self._start_command(COMMAND_CLEAR, 0, 0)
            return
        if address == 0x000:
            self.enable = data & 1
        elif address == 0x008:
            self.threshold = data & 0x1FFF
        elif address == 0x00C:
            self.table_sel = data & 3
        self.bvalid = 1
        self.bresp = OKAY

    def _start_read(self, address):
        if 0x400 <= address < 0x800:
            self._start_command(COMMAND_TABLE_READ, (address >> 2) & 0xFF, 0)
            return
        value = 0
        if address == 0x000:
            value = self.enable
        elif address == 0x004:
            value = self.status()
        elif address == 0x008:
            value = self.threshold
        elif address == 0x00C:
            value = self.table_sel
        elif 0x020 <= address <= 0x02C:
            value = self.counters[(address - 0x020) >> 2] if self.core_known else None
        self.rvalid = 1
        self.rresp = OKAY
        self.rdata = value

    # core_clk edge

    def _core_edge(self, inputs, core_run, cfg_view):
        toggle, kind, index, data, enable, threshold, cfg_in_reset = cfg_view
        edge = self.cycle

        # table read data, captured the edge after the read
        if self.table_read_index is not None:
            self.table_rdata = self.table[self.table_read_index]
            self.table_read_index = None

        # command pulse and answer
        pulse = False
        if core_run is None:
            pulse = None
        elif core_run and cfg_in_reset is not True:
            if toggle is None or self.command_copy is None or cfg_in_reset is None:
                # the toggle only moves at cfg_clk edges, so only odd cycles can pulse
                if edge % 2 == 1:
                    pulse = None
            else:
                pulse = toggle != self.command_copy
        in_reset = not core_run or cfg_in_reset is not False
        if self.pulse_previous is None or core_run is None:
            self.ack_toggle = None
            self.ack_refused = None
        elif self.pulse_previous:
            self.ack_toggle = toggle
            self.ack_refused = self.pulse_refused
        elif in_reset:
            self.ack_toggle = toggle
            if kind is None:
                self.ack_refused = None
            else:
                self.ack_refused = kind in (COMMAND_TABLE_WRITE, COMMAND_TABLE_READ)
        self.command_copy = toggle

        if core_run is None:
            self.pulse_previous = None
            self._poison_core(None)
            return
        if not core_run:
            self.pulse_previous = False
            self._clear_core()
            self.core_reset_seen = True
            return

        clear = False
        if pulse is None:
            # a pulse may or may not happen, so keep only what it cannot change
            if not self.core_known or not self.busy():
                self.table = [None] * 256
                self.literal_codes = [None] * 256
            if self.counters != [0, 0, 0, 0] or self.framing_event or self.length_event:
                self._poison_core("command pulse from an unknown cfg_clk state")
        elif pulse:
            if kind == COMMAND_CLEAR:
                clear = True
                self.pulse_refused = False
            else:
                idle = self.idle(enable) if self.core_known else None
                self.pulse_refused = None if idle is None else not idle
                if kind == COMMAND_TABLE_WRITE and idle is None:
                    self.table[index] = None
                    self.literal_codes[index] = None
                elif kind == COMMAND_TABLE_WRITE and idle:
                    self.table[index] = data
                    self.literal_codes[index] = literal_code(data)
                elif kind == COMMAND_TABLE_READ and idle:
                    self.table_read_index = index
        self.pulse_previous = pulse
        if not self.core_known:
            return

        # counter events at this edge
        events = [0, 0, 0, 0]
        events[COUNTER_FRAMING] = int(self.framing_event)
        events[COUNTER_LENGTH] = int(self.length_event)
        self.framing_event = False
        self.length_event = False
        packet = self.packet
        if packet is not None and self.packet_index == 0:
            events[COUNTER_BLOCKS] = 1
            events[COUNTER_RAW] = packet.raw

        self._pipeline_edge(edge)
        self._input_edge(inputs, edge)
        self._output_edge(edge, threshold)

        counters = self.counters
        for i in range(4):
            if clear:
                counters[i] = events[i]
            elif events[i]:
                counters[i] = (counters[i] + 1) & MASK32

    def _next_tready(self, core_port, enable):
        # s_axis_tready is a flop: the port's sample ANDed with the ready of the next cycle,
        # which takes ENABLE as held before this edge
        if not core_port:
            return 0
        if not self.core_known:
            return None
        if self.gap or self.sweep_left:
            return 0
        if self.block_open or self.dropping:
            return 1
        return enable

    def _input_edge(self, inputs, edge):
        if self.gap:
            self.gap -= 1
        if self.tail:
            self.tail -= 1

        # hash sweep
        if self.sweep_left:
            row = self.sweep_address
            for bank in self.hash_banks:
                bank[row] = (0, 0)
            self.sweep_address += 1
            self.sweep_left -= 1

        # history write of the beat accepted at the previous edge
        if self.history_write is not None:
            position, delta = self.history_write
            self.history[position:position + 4] = delta.to_bytes(4, 'little')
            self.history_write = None

        get = inputs.get
        if not get('s_axis_tvalid', 0) or not self.tready:
            if self.tready is None and get('s_axis_tvalid', 0):
                self._poison_core("beat offered while s_axis_tready is unknown")
            return

        tdata = get('s_axis_tdata', 0)
        tlast = get('s_axis_tlast', 0)
        new = tdata & MASK32
        delta = new ^ (tdata >> 32)

        if self.dropping:
            if tlast:
                self.dropping = False
                self.gap = GAP_CYCLES
            return

        if not self.block_open:
            self.block_open = True
            self.beat_index = 0
            self.epoch = (self.epoch + 1) & 15
            self.blocks_started += 1
            self.block = Block(self.blocks_started, self.epoch, self.slot_pointer)
        block = self.block
        t = self.beat_index
        block.new[4 * t:4 * t + 4] = new.to_bytes(4, 'little')
        self.history_write = (4 * t, delta)

        beat = Beat(block, t, delta)
        if self.waiting_beat is not None:
            self.waiting_beat.window |= delta << 32
            self.release_next = self.waiting_beat
            self.waiting_beat = None

        if tlast or t == BLOCK_BEATS - 1:
            beat.last = True
            self.release_after = beat
            self.block_open = False
            self.tail = LATENCY_CYCLES
            block.end_edge = edge
            block.good = bool(tlast) and t == BLOCK_BEATS - 1
            if tlast:
                self.gap = GAP_CYCLES
                if not block.good:
                    self.framing_event = True
            else:
                self.dropping = True
                self.length_event = True
            if block.good:
                self.slot_pointer ^= 1
                self.decisions.append(block)
            self.block = None
        else:
            self.waiting_beat = beat
            self.beat_index = t + 1

    def _output_edge(self, edge, threshold):
        if self.packet is not None:
            self.packet_index += 1
            if self.packet_index == len(self.packet.beats):
                self.packet = None

        if self.next_packet is not None:
            self.packet = self.next_packet
            self.packet_index = 0
            self.next_packet = None

        if self.decisions and self.decisions[0].end_edge + DECISION_CYCLES == edge:
            block = self.decisions.pop(0)
            if block.unknown or threshold is None:
                self._poison_core("block decided from unknown table entries or THRESHOLD")
                return
            raw = block.overflow or block.length > threshold
            if raw:
                self.next_packet = Packet(bytes(block.new), BLOCK_BYTES, 1, int(block.overflow))
            else:
                self.next_packet = Packet(block.writer.getvalue(), block.length, 0, 0)

    # encoding pipeline, every stage at a fixed edge after release R(t)

    def _pipeline_edge(self, edge):
        pipe = self.pipe
        if pipe[3] is not None:
            self._read_stage(pipe[3])
        releases = ()
        if pipe[6] is not None:
            releases = self._select_stage(pipe[6], edge)
        allocations = ()
        if pipe[2] is not None and pipe[2].candidates:
            allocations = self._allocate(pipe[2])
        slots = self.slots
        for s in releases:
            slots[s] = None
        for s, slot in allocations:
            slots[s] = slot

        if pipe[0] is not None:
            self._lookup_stage(pipe[0], pipe[1], pipe[2])
        if pipe[1] is not None and pipe[1].grants:
            self._tag_stage(pipe[1])
        if pipe[2] is not None and pipe[2].grants:
            self._insert_stage(pipe[2])

        entering = self.release_next
        self.release_next = self.release_after
        self.release_after = None
        pipe.pop()
        pipe.insert(0, entering)

    def _lookup_stage(self, beat, previous, earlier):
        granted = []
        for other in (previous, earlier):
            if other is not None:
                granted += [grant[1] * 128 + grant[2] for grant in other.grants]
        window = beat.window
        banks_taken = 0
        grants = []
        for k in ((0,) if beat.last else (0, 1, 2, 3)):
            key = (window >> (8 * k)) & MASK32
            x = key ^ (((key << 9) | (key >> 23)) & MASK32) ^ (((key << 22) | (key >> 10)) & MASK32)
            bank = x & 7
            bucket = (x >> 3) & 127
            if (banks_taken >> bank) & 1 or bank * 128 + bucket in granted:
                continue
            banks_taken |= 1 << bank
            y = key ^ (((key << 5) | (key >> 27)) & MASK32) ^ (((key << 13) | (key >> 19)) & MASK32)
            grants.append((k, bank, bucket, y >> 16, self.hash_banks[bank][bucket]))
        beat.grants = grants

    def _tag_stage(self, beat):
        epoch = beat.block.epoch
        base = 4 * beat.t
        candidates = []
        for k, bank, bucket, tag, row in beat.grants:
            if row is None:
                self._poison_core("hash bucket read before the sweep")
                continue
            p = base + k
            for entry in row:
                if (entry >> 16) == tag and ((entry >> 12) & 15) == epoch and (entry & 0xFFF) < p:
                    candidates.append((k, p - (entry & 0xFFF)))
                    break
        beat.candidates = candidates

    def _insert_stage(self, beat):
        stamp = beat.block.epoch << 12
        base = 4 * beat.t
        banks = self.hash_banks
        for k, bank, bucket, tag, row in beat.grants:
            older = 0 if row is None else row[0]
            banks[bank][bucket] = ((base + k) | stamp | (tag << 16), older)

    def _allocate(self, beat):
        free = [s for s, slot in enumerate(self.slots) if slot is None]
        base = 4 * beat.t
        allocations = []
        for (k, distance), s in zip(beat.candidates, free):
            allocations.append((s, (base + k, distance, beat.t)))
        return allocations

    def _read_stage(self, beat):
        busy = sorted((slot[0], slot[1], s) for s, slot in enumerate(self.slots) if slot)
        if not busy:
            return
        v = beat.t
        position = 4 * v
        written = self.history_write[0] >> 3 if self.history_write is not None else None

        # row per bank, set by the oldest slot whose request survives the write
        rows = {}
        requests = []
        for p0, distance, s in busy:
            start = (position - distance) & 4095
            word = start >> 3
            pair = (word, (word + 1) & 511)
            requests.append((p0, s, start, pair))
            for w in pair:
                if w != written and (w & 7) not in rows:
                    rows[w & 7] = w >> 3

        window = beat.window.to_bytes(8, 'little')
        history = self.history
        limit = 4 if beat.last else 8
        vectors = [0] * self.compare_slots
        reads = [None] * self.compare_slots
        for p0, s, start, pair in requests:
            good = all(w != written and rows[w & 7] == w >> 3 for w in pair)
            reads[s] = good
            if not good:
                continue
            if start <= BLOCK_BYTES - 8:
                source = history[start:start + 8]
            else:
                source = history[start:] + history[:start - BLOCK_BYTES + 8]
            vector = 0
            for j in range(max(0, p0 - position), min(limit, p0 + MAX_MATCH - position)):
                byte = source[j]
                if byte == window[j]:
                    vector |= 1 << j
                elif byte is None:
                    self._poison_core("compare of unknown history content")
            vectors[s] = vector
        beat.vectors = vectors
        beat.reads = reads

    def _select_stage(self, beat, edge):
        u = beat.t
        position = 4 * u
        block = beat.block
        vectors = beat.vectors or [0] * self.compare_slots
        slots = self.slots
        carry_before = self.carry
        kind, spill, carry_slot = carry_before
        window = beat.window

        place0 = None
        literals = [None, None, None, None]
        token_slot = None
        carry = NO_CARRY

        if kind == CARRY_OPEN:
            run = 4 + LEAD[vectors[carry_slot] >> 4]
            if run == 4:
                p0, distance, _ = slots[carry_slot]
                place0 = (position + 4 - p0, distance)
                token_slot = carry_slot
            elif run == 8:
                carry = carry_before
            else:
                carry = (CARRY_SPILL, run - 4, carry_slot)
        else:
            lane = 0
            if kind == CARRY_SPILL:
                p0, distance, _ = slots[carry_slot]
                place0 = (position + spill - p0, distance)
                token_slot = carry_slot
                lane = spill
            starts = {}
            for s, slot in enumerate(slots):
                if slot is not None and slot[2] == u:
                    starts[slot[0] - position] = s
            while lane <= 3:
                s = starts.get(lane)
                if s is not None and (vectors[s] >> lane) & 15 == 15:
                    run = LEAD[vectors[s] >> lane]
                    end = lane + run - 1
                    if end <= 3:
                        place0 = (position + end + 1 - slots[s][0], slots[s][1])
                        token_slot = s
                        lane = end + 1
                        continue
                    if end <= 6:
                        carry = (CARRY_SPILL, end - 3, s)
                    else:
                        carry = (CARRY_OPEN, 0, s)
                    break
                literals[lane] = (window >> (8 * lane)) & 0xFF
                lane += 1
            if literals[0] is not None:
                place0 = literals[0]

        releases = [s for s, slot in enumerate(slots)
                    if slot is not None and slot[2] == u and s != carry[2]]
        if token_slot is not None and token_slot not in releases:
            releases.append(token_slot)
        self.carry = carry

        # codes of the beat into the block's stream
        writer = block.writer
        if isinstance(place0, tuple):
            length, distance = place0
            bits, width = LENGTH_CODES[length]
            writer.write(bits, width)
            bits, width = DISTANCE_CODES[distance]
            writer.write(bits, width)
        for byte in literals:
            if byte is not None:
                code = self.literal_codes[byte]
                if code is None:
                    block.unknown = True
                else:
                    writer.write(*code)
        if beat.last:
            writer.write(*END_OF_BLOCK_CODE)
            block.length = (writer.total + 7) // 8
            block.overflow = block.length > BLOCK_BYTES

        if self.trace is not None:
            self.trace.append({
                'edge': edge, 'block': block.number, 'beat': u, 'first': u == 0,
                'last': beat.last, 'good': block.good if beat.last else None,
                'slot': block.slot, 'bytes': window & MASK32,
                'carry_before': carry_before, 'carry_after': carry,
                'place0': place0, 'literals': tuple(literals[1:]),
                'slots': tuple(slots), 'vectors': tuple(vectors), 'reads': beat.reads,
                'released': tuple(sorted(releases)),
            })
        return releases
