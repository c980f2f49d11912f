# ----------------------------------------------------------------
# txe_model.py : reference model of the txe transmit engine
# ----------------------------------------------------------------

import bisect
import os
import random
import re

# ----------------------------------------------------------------
# Queue count
# ----------------------------------------------------------------

# TXE_RTL_TOP names another copy of the top, whose NUM_QUEUES the cases then take
RTL_TOP = os.environ.get("TXE_RTL_TOP") or \
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "txe.sv")


def rtl_queue_count(path=RTL_TOP):
    """Default NUM_QUEUES of the top module, which every testbench run uses."""
    with open(path) as source:
        found = re.findall(r"^\s*parameter\s+int\s+NUM_QUEUES\s*=\s*(\d+)", source.read(), re.M)
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one NUM_QUEUES parameter line, found {len(found)}")
    count = int(found[0])
    if not 4 <= count <= 8:
        raise SystemExit(f"{path}: NUM_QUEUES {count} is outside 4 to 8")
    return count


# ----------------------------------------------------------------
# Constants
# ----------------------------------------------------------------

NUM_QUEUES      = rtl_queue_count()
PERIOD_PS       = 12800
SYS_PERIOD_PS   = 11111
SCAN_PERIOD_PS  = 40000
RELEASE_CYCLES  = 6
LEAD_NS         = 77
FIT_MARGIN_NS   = 13
MEMORY_WORDS    = 65536
TIME_MASK       = (1 << 64) - 1
STAMP_MASK      = (1 << 48) - 1
NEVER           = (1 << 64) - 1
US_NS           = 1000

# Descriptor types
TYPE_TRANSMIT   = 0
TYPE_CONFIG     = 1

# Status record kinds
KIND_TIMESTAMP  = 1
KIND_CONFIG_ACK = 2
KIND_DESC_ERROR = 3
KIND_DROPPED    = 4
KIND_READ_ERROR = 5
KIND_RESET      = 6
KIND_CONFIG_ERR = 7

# Registers
REG_MAC_OFFSET       = 0x0000
REG_POLL_INTERVAL    = 0x0001
REG_RING_CFG         = 0x0010
REG_ADMIN_BASE_TIME  = 0x0020
REG_ADMIN_CYCLE_TIME = 0x0021
REG_ADMIN_LENGTH     = 0x0022
REG_CONFIG_CHANGE    = 0x0023
REG_GATE_ENABLE      = 0x0024
REG_ADMIN_ENTRY      = 0x0100

# Event opcodes of the testbench
OP_WAIT        = 0x01
OP_PTP_BASE    = 0x02
OP_PTP_STEP    = 0x03
OP_STS_MODE    = 0x04
OP_RESET_TX    = 0x05
OP_RESET_SYS   = 0x06
OP_AXI_ERROR   = 0x07
OP_AXI_LATENCY = 0x08
OP_TX_MODE     = 0x09
OP_AXI_STALL   = 0x0A
OP_MEM_WRITE   = 0x0B
OP_OUTSTANDING = 0x0C
OP_LINE_RATE   = 0x0D
OP_REFILL      = 0x0F
OP_REGION_ADD  = 0x10
OP_REGION_DEL  = 0x11
OP_FULL_RESET  = 0x12
OP_QUEUES      = 0x13
OP_CAPTURE     = 0x14
OP_TX_HOLD     = 0x15
OP_TX_STALL    = 0x16
OP_RESET_BEAT  = 0x17
OP_POLL_BOUND  = 0x18
OP_END         = 0xFF

# Frame flags in the expected frame list
FLAG_EXACT     = 0x01
FLAG_ORDER     = 0x02
FLAG_GATE      = 0x04
FLAG_NOT_EARLY = 0x08
FLAG_FOLLOW    = 0x10
FLAG_OPTIONAL  = 0x20

# Record flags in the expected record list
RECORD_STAMP     = 0x01
RECORD_UNORDERED = 0x02
RECORD_OFFSET    = 0x04
RECORD_POLL      = 0x08
RECORD_AFTER     = 0x10
RECORD_MERGE     = 0x40

# Reset layout of the rings
RESET_RING_BASE = 0x10000
RESET_RING_STEP = 0x1000
RESET_RING_LOG2 = 8

# Engine latencies assumed by the ideal schedule (clk_tx cycles). They only
# order frames whose timing the model does not claim to know exactly.
DESC_LATENCY    = 120
HEAD_LATENCY    = 4
STAGE_BASE      = 60
REFILL_LATENCY  = 80
RESET_REFETCH   = 400
RESET_MERGE     = 1000

# Margins that a frame needs to be timed exactly (clk_tx cycles)
EXACT_STAGE     = 800
EXACT_IDLE      = 3
EXACT_RESET     = 2400
EXACT_CONFIG    = 800
EXACT_STS       = 1600

# The copy of a new operational list into the administrative list starts
# once W reaches the change time. It takes three cycles an entry and waits
# for the walk's reads, and the held descriptor is read again after it.
COPY_CYCLES     = 840


def duration_ns(length):
    """Wire duration of a frame padded to 60 bytes, with FCS, preamble and gap."""
    return -(-(max(length, 60) + 24) * 16 // 5)


def words_of(length):
    return (length + 3) // 4


def gap_cycles(length):
    """Cycles of tx_ready low after a frame's last word: padding to 60 bytes, FCS, preamble and gap."""
    return -(-(max(length, 60) + 24) // 4) - words_of(length)


def encode_transmit(buffer, length, phase, kind=TYPE_TRANSMIT):
    return (buffer & ((1 << 40) - 1)) | ((length & 0xFFF) << 40) | (kind << 56) | (phase << 63)


def encode_config(address, phase):
    return (address & 0xFFFF) | (TYPE_CONFIG << 56) | (phase << 63)


def record(kind, queue, index, payload):
    return (kind << 60) | ((queue & 7) << 57) | ((index & 0x1FF) << 48) | (payload & STAMP_MASK)


# ----------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------

class Descriptor:
    """One ring entry. kind is 'frame', 'config' or 'bad'."""

    def __init__(self, kind, queue, word0=0, word1=0):
        self.kind = kind
        self.queue = queue
        self.word0 = word0
        self.word1 = word1
        self.index = None
        self.lap = None
        self.available = 0
        self.refill = False
        # frame fields
        self.length = 0
        self.buffer = 0
        self.launch = 0
        self.payload = b""
        self.read_error = False
        # config fields
        self.address = 0
        self.value = 0
        # results
        self.record_cycle = None
        self.release = None
        self.first = None
        self.frame_number = None
        self.reserved = 0
        self.direct = False
        self.follow = False
        self.exact_stage = EXACT_STAGE

    @property
    def duration(self):
        return duration_ns(self.length)

    def encode(self, phase):
        if self.kind == "frame":
            word0 = encode_transmit(self.buffer, self.length, phase) | self.reserved
            return word0, self.launch & TIME_MASK
        if self.kind == "config":
            return encode_config(self.address, phase) | self.reserved, self.value & TIME_MASK
        return (self.word0 & ~(1 << 63)) | (phase << 63), self.word1


class Ring:
    def __init__(self, queue, base, log2):
        self.queue = queue
        self.base = base
        self.log2 = log2
        self.next = 0
        self.lap = 0

    @property
    def size(self):
        return 1 << self.log2

    def address(self, index):
        return self.base + 16 * index


# ----------------------------------------------------------------
# Gate control lists
# ----------------------------------------------------------------

class GateList:
    def __init__(self, base, cycle, entries):
        self.base = base
        self.cycle = cycle
        self.entries = list(entries)

    def intervals(self, queue):
        """Open intervals of a queue within one cycle, as offsets from its start."""
        spans = []
        start = 0
        count = len(self.entries)
        for position, (gates, interval) in enumerate(self.entries):
            if start >= self.cycle:
                break
            end = start + interval
            if position == count - 1 or end > self.cycle:
                end = self.cycle
            if gates >> queue & 1:
                if spans and spans[-1][1] == start:
                    spans[-1] = (spans[-1][0], end)
                else:
                    spans.append((start, end))
            start = end
        return spans

    def longest(self, queue):
        spans = self.intervals(queue)
        if not spans:
            return 0
        if spans == [(0, self.cycle)]:
            return None
        best = max(end - start for start, end in spans)
        if spans[0][0] == 0 and spans[-1][1] == self.cycle and len(spans) > 1:
            best = max(best, spans[0][1] + self.cycle - spans[-1][0])
        return best


class GateSchedule:
    """Gate state of every queue over wire time, built from the list epochs."""

    def __init__(self):
        self.epochs = [(-(1 << 62), None)]
        self.enable = [(-(1 << 62), False)]
        self.cache = {}

    def set_list(self, start, gate_list):
        self.epochs = [e for e in self.epochs if e[0] < start]
        self.epochs.append((start, gate_list))
        self.cache = {}

    def set_enable(self, start, enabled):
        self.enable = [e for e in self.enable if e[0] < start]
        self.enable.append((start, enabled))
        self.cache = {}

    def reach_back(self, before, after):
        """Wire time moved back from before to after.

        The list and enable in force at before stay in force behind their
        start, since an operational list runs in cycles at its base plus
        whole multiples of its cycle time. Returns the replaced schedule, or
        None when nothing changed.
        """
        replaced = GateSchedule()
        replaced.epochs, replaced.enable = list(self.epochs), list(self.enable)
        moved = False
        for name in ("epochs", "enable"):
            epochs = getattr(self, name)
            latest = [e for e in epochs if e[0] <= before][-1]
            if latest[0] > after:
                later = [e for e in epochs if e[0] > before]
                setattr(self, name, [(-(1 << 62), latest[1])] + later)
                moved = True
        if not moved:
            return None
        self.cache = {}
        return replaced

    def active_at(self, time):
        gate_list = None
        for start, item in self.epochs:
            if start <= time:
                gate_list = item
        enabled = False
        for start, item in self.enable:
            if start <= time:
                enabled = item
        if not enabled or gate_list is None or gate_list.cycle == 0:
            return None
        return gate_list

    def windows(self, queue, begin, end):
        key = (queue, begin, end)
        if key in self.cache:
            return self.cache[key]
        bounds = sorted({b for b, _ in self.epochs} | {b for b, _ in self.enable})
        bounds = [max(b, begin) for b in bounds if b < end] + [end]
        bounds = sorted(set(bounds))
        opened = []
        for low, high in zip(bounds, bounds[1:]):
            gate_list = self.active_at(low)
            if gate_list is None:
                opened.append((low, high))
                continue
            first = (low - gate_list.base) // gate_list.cycle
            cycle_start = gate_list.base + first * gate_list.cycle
            spans = gate_list.intervals(queue)
            while cycle_start < high:
                for a, b in spans:
                    a += cycle_start
                    b += cycle_start
                    a = max(a, low)
                    b = min(b, high)
                    if a < b:
                        opened.append((a, b))
                cycle_start += gate_list.cycle
        # a window never runs on past the start of a new operational list
        cuts = {b for b, _ in self.epochs}
        merged = []
        for a, b in sorted(opened):
            if merged and merged[-1][1] >= a and not (merged[-1][1] == a and a in cuts):
                merged[-1] = (merged[-1][0], max(merged[-1][1], b))
            else:
                merged.append((a, b))
        self.cache[key] = merged
        return merged


# ----------------------------------------------------------------
# Case description
# ----------------------------------------------------------------

class Case:
    """Everything that one testbench run is given: memory, rings and events."""

    def __init__(self, name, seed, end_cycle, title=""):
        self.name = name
        self.title = title
        self.random = random.Random(seed)
        self.end_cycle = end_cycle
        self.memory = {}
        self.rings = {q: Ring(q, RESET_RING_BASE + q * RESET_RING_STEP, RESET_RING_LOG2)
                      for q in range(NUM_QUEUES)}
        self.ring_areas = [(RESET_RING_BASE + q * RESET_RING_STEP,
                            RESET_RING_BASE + (q + 1) * RESET_RING_STEP) for q in range(NUM_QUEUES)]
        self.queues = {q: [] for q in range(NUM_QUEUES)}
        self.events = []
        self.buffer_next = 0x20000
        self.buffer_high = None
        self.buffer_regions = []
        self.refills = {}
        self.sequence = 0
        self.exact_default = True
        self.order_default = False
        self.at(-1, OP_QUEUES, NUM_QUEUES)

    # memory
    def write_word(self, address, value):
        assert address % 8 == 0 and address < MEMORY_WORDS * 8
        self.memory[address // 8] = value & TIME_MASK

    def write_bytes(self, address, data):
        for offset, byte in enumerate(data):
            a = address + offset
            word = self.memory.get(a // 8, 0)
            shift = 8 * (a % 8)
            word = (word & ~(0xFF << shift)) | (byte << shift)
            self.memory[a // 8] = word

    def allocate(self, length, align=64):
        address = self.buffer_next
        self.buffer_next = (address + length + align - 1) // align * align + align
        assert self.buffer_next <= MEMORY_WORDS * 8
        return address

    def spread_buffers(self, seed):
        """Give every later frame buffer random address bits 39:19.

        The testbench reads such a buffer at its alias in the memory image,
        so only the read addresses change and every frame keeps its timing.
        """
        self.buffer_high = random.Random(seed)

    # descriptors
    def place(self, descriptor):
        ring = self.rings[descriptor.queue]
        descriptor.index = ring.next
        descriptor.lap = ring.lap
        descriptor.ring_base = ring.base
        descriptor.ring_log2 = ring.log2
        phase = 1 - (ring.lap & 1)
        word0, word1 = descriptor.encode(phase)
        # a later lap is written by a refill, unless the case writes it at a
        # given cycle after the slot's earlier descriptor is done
        if descriptor.available > 0 and (ring.lap == 0 or descriptor.direct):
            address = ring.address(ring.next)
            self.at(descriptor.available, OP_MEM_WRITE, address // 8 + 1, word1)
            self.at(descriptor.available, OP_MEM_WRITE, address // 8, word0)
        elif ring.lap == 0:
            self.write_word(ring.address(ring.next), word0)
            self.write_word(ring.address(ring.next) + 8, word1)
        else:
            descriptor.refill = True
            descriptor.available = 1 << 40
            self.refills.setdefault(descriptor.queue, (ring.base, []))[1].append((word0, word1))
        ring.next += 1
        if ring.next == ring.size:
            ring.next = 0
            ring.lap += 1
        self.queues[descriptor.queue].append(descriptor)
        return descriptor

    def transmit(self, queue, length, launch, read_error=False, available=0, reserved=0, direct=False,
                 follow=False, exact_stage=EXACT_STAGE):
        d = Descriptor("frame", queue)
        d.direct = direct
        d.follow = follow
        d.exact_stage = exact_stage
        d.reserved = reserved
        d.length = length
        d.launch = launch
        alias = self.allocate(length)
        d.buffer = alias
        if self.buffer_high is not None:
            d.buffer |= self.buffer_high.getrandbits(21) << 19
        d.available = available
        self.sequence += 1
        payload = bytearray(self.random.randrange(256) for _ in range(length))
        payload[0] = (queue << 5) | (self.sequence & 0x1F)
        d.payload = bytes(payload)
        d.read_error = read_error
        self.write_bytes(alias, d.payload)
        self.buffer_regions.append((d.buffer & ~7, (d.buffer + length + 7) & ~7))
        return self.place(d)

    def configure(self, queue, address, value, available=0, reserved=0):
        d = Descriptor("config", queue)
        d.reserved = reserved
        d.address = address
        d.value = value
        d.available = available
        return self.place(d)

    def bad(self, queue, word0, word1=0, available=0):
        d = Descriptor("bad", queue, word0, word1)
        d.available = available
        return self.place(d)

    def fetch_error(self, queue):
        """A failed descriptor fetch: one record, then the ring stops until it is moved."""
        d = Descriptor("fetch_error", queue)
        ring = self.rings[queue]
        d.index = ring.next
        d.lap = ring.lap
        d.ring_base = ring.base
        d.ring_log2 = ring.log2
        self.queues[queue].append(d)
        return d

    def move_ring(self, via_queue, queue, base, log2, available=0, noise=0):
        """A RING_CFG descriptor in via_queue's ring that moves ring queue.

        log2 is the field as written (values outside 4 to 8 act as 8), and noise
        sets base bits below the ring's size, which the engine ignores.
        """
        size_log2 = log2 if 4 <= log2 <= 8 else 8
        assert base % (16 << size_log2) == 0 and noise % 16 == 0 and noise < (16 << size_log2)
        earlier = [item for item in self.queues[queue] if item.kind in ("frame", "config", "bad")
                   and not hasattr(item, "dropped_by")]
        d = self.configure(via_queue, REG_RING_CFG + queue, (base | noise) | ((log2 & 0xF) << 48),
                           available)
        for item in earlier:
            item.dropped_by = d
        d.moves = (queue, base, size_log2)
        self.rings[queue] = Ring(queue, base, size_log2)
        self.ring_areas.append((base, base + (16 << size_log2)))
        return d

    def full_reset(self, cycle, length, shift=0):
        """Both resets together, after shift cycles of scan_clk in shift mode if given.

        Software clears the rings at their reset bases first.
        """
        low = RESET_RING_BASE // 8
        high = (RESET_RING_BASE + NUM_QUEUES * RESET_RING_STEP) // 8
        written = {a for a in self.memory if low <= a < high and a % 2 == 0 and self.memory[a]}
        written |= {e[3] for e in self.events
                    if e[2] == OP_MEM_WRITE and low <= e[3] < high and e[3] % 2 == 0}
        for address in sorted(written):
            self.at(cycle, OP_MEM_WRITE, address, 0)
        self.at(cycle, OP_FULL_RESET, length | (shift << 16))
        for q in range(NUM_QUEUES):
            for item in self.queues[q]:
                item.before_reset = True
            self.rings[q] = Ring(q, RESET_RING_BASE + q * RESET_RING_STEP, RESET_RING_LOG2)

    def power_up(self, hold):
        """rst_tx_n held for hold clk_sys cycles, over rings of random words.

        Software has cleared only the phase bit of every slot at the reset
        ring bases, so the engine must run no descriptor that was not written.
        """
        for q in range(NUM_QUEUES):
            base = (RESET_RING_BASE + q * RESET_RING_STEP) // 8
            for word in range(base, base + 2 * (1 << RESET_RING_LOG2)):
                if word not in self.memory:
                    value = self.random.getrandbits(64)
                    self.memory[word] = value & ~(1 << 63) if word % 2 == 0 else value
        self.at(-1, OP_TX_HOLD, hold)

    # events
    def at(self, cycle, op, arg=0, *data):
        self.events.append((cycle, len(self.events), op, arg & ((1 << 56) - 1), data))


# ----------------------------------------------------------------
# Engine
# ----------------------------------------------------------------

class Engine:
    """Ideal engine: every rule of the specification, with assumed fetch latencies.

    Frame order and first-word cycles are exact for frames released as soon as
    their launch time or window opening allows on an idle stream, long after
    they could be staged. Elsewhere the testbench checks rules, not cycles.
    """

    def __init__(self, case):
        self.case = case
        self.end = case.end_cycle
        self.ptp = self.ptp_samples()
        self.offsets = [(0, 0)]
        self.schedule = GateSchedule()
        self.admin = {"base": 0, "cycle": 0, "length": 0, "entries": {}}
        self.oper = None
        self.records = []
        self.frames = []
        self.resets = []
        self.sts_low = []
        self.tx_random = []
        self.steps = []
        self.config_cycles = []
        self.full_events = {}
        self.change_at = None
        self.copy_from = None
        self.window_cache = None
        self.replaced = []
        self.replaced_from = 0
        offsets = [d.value for q in range(NUM_QUEUES) for d in case.queues[q]
                   if d.kind == "config" and d.address == REG_MAC_OFFSET]
        low = min(self.ptp) + min(offsets + [0])
        high = max(self.ptp) + max(offsets + [0])
        self.span = (low - 2 * 10 ** 6, high + 4 * 10 ** 6)
        self.scan_events()

    # inputs
    def ptp_samples(self):
        """P(n): the ptp_time value that the engine samples at clk_tx edge n."""
        base_ps = 0
        base_cycle = 0
        changes = sorted((c, o, op, arg) for c, o, op, arg, _ in self.case.events
                         if op in (OP_PTP_BASE, OP_PTP_STEP))
        samples = []
        position = 0
        for n in range(self.end + 1):
            while position < len(changes) and (changes[position][0] < 0 and n == 0
                                               or 0 <= changes[position][0] < n):
                cycle, _, op, arg = changes[position]
                if op == OP_PTP_BASE:
                    base_ps = arg * 1000
                    base_cycle = max(cycle + 1, 0)
                else:
                    if arg >> 55:
                        arg -= 1 << 56
                    base_ps += arg * 1000
                position += 1
            samples.append((base_ps + (n - base_cycle) * PERIOD_PS) // 1000)
        return samples

    def scan_events(self):
        sts_mode, sts_from = 0, 0
        tx_mode, tx_from = 0, 0
        for cycle, _, op, arg, _ in sorted(self.case.events):
            if op == OP_STS_MODE:
                if sts_mode != 0:
                    self.sts_low.append((sts_from, cycle))
                sts_mode, sts_from = arg, cycle
            elif op == OP_TX_MODE:
                if tx_mode != 0:
                    self.tx_random.append((tx_from, cycle))
                tx_mode, tx_from = arg, cycle
            elif op == OP_RESET_TX:
                self.resets.append(("tx", cycle, cycle + (arg & 0xFFFF)))
            elif op == OP_RESET_SYS:
                length = (arg & 0xFFFF) * SYS_PERIOD_PS // PERIOD_PS + 1
                self.resets.append(("sys", cycle, cycle + length))
            elif op == OP_RESET_BEAT:
                # the reset waits for a frame's first beat, which the case estimates
                start = cycle + getattr(self.case, "beat_reset_delay", 400)
                length = (arg >> 40) * SYS_PERIOD_PS // PERIOD_PS + 1
                self.resets.append(("sys", start, start + length))
            elif op == OP_TX_STALL:
                self.tx_random.append((cycle, cycle + 3000))
            elif op == OP_FULL_RESET:
                start = cycle + (arg >> 16) * SCAN_PERIOD_PS // PERIOD_PS + 20
                self.resets.append(("full", start, start + (arg & 0xFFFF) + 6))
                self.full_events[start] = cycle
            elif op == OP_CAPTURE:
                self.tx_random.append((cycle, cycle + 800))
            elif op == OP_PTP_STEP:
                self.steps.append(cycle)
        if sts_mode != 0:
            self.sts_low.append((sts_from, self.end))
        if tx_mode != 0:
            self.tx_random.append((tx_from, self.end))

    def offset_at(self, cycle):
        value = 0
        for start, offset in self.offsets:
            if start <= cycle:
                value = offset
        return value

    def wire(self, cycle):
        return self.ptp[min(cycle, self.end)] + self.offset_at(cycle)

    # configuration
    def apply(self, d, cycle):
        address, value = d.address, d.value
        ok = True
        if address == REG_MAC_OFFSET:
            self.offsets.append((cycle + 1, value))
            self.config_cycles.append(cycle)
        elif address == REG_POLL_INTERVAL:
            pass
        elif REG_RING_CFG <= address < REG_RING_CFG + NUM_QUEUES:
            queue = address - REG_RING_CFG
            # cached and staged descriptors of the old ring go without a record
            self.pending[queue] = [item for item in self.pending[queue]
                                   if getattr(item, "dropped_by", None) is not d]
            for item in self.pending[queue]:
                item.available = max(item.available, cycle + 1)
        elif address == REG_ADMIN_BASE_TIME:
            self.admin["base"] = value
        elif address == REG_ADMIN_CYCLE_TIME:
            self.admin["cycle"] = value & 0xFFFFFFFF
        elif address == REG_ADMIN_LENGTH:
            self.admin["length"] = value & 0x1FF
        elif address == REG_CONFIG_CHANGE:
            length = min(self.admin["length"], 256)
            entries = [self.admin["entries"].get(i, (0, 0)) for i in range(max(length, 1))]
            gate_list = GateList(self.admin["base"], self.admin["cycle"] if length else 0, entries)
            now = self.wire(cycle)
            start = gate_list.base
            cycle_time = self.admin["cycle"]
            if cycle_time and start < now:
                start += -(-(now - start) // cycle_time) * cycle_time
            elif start < now:
                start = now
            self.schedule.set_list(start, gate_list)
            self.change_at = start
            self.copy_from = None
            self.window_cache = None
            if start <= now + 10 * US_NS:
                self.config_cycles.append(cycle)
        elif address == REG_GATE_ENABLE:
            self.schedule.set_enable(self.wire(cycle), bool(value & 1))
            self.window_cache = None
            self.config_cycles.append(cycle)
        elif REG_ADMIN_ENTRY <= address < REG_ADMIN_ENTRY + 256:
            self.admin["entries"][address - REG_ADMIN_ENTRY] = (value >> 24 & 0xFF, value & 0xFFFFFF)
        else:
            ok = False
        kind = KIND_CONFIG_ACK if ok else KIND_CONFIG_ERR
        self.add_record(cycle, d, kind, address)

    def add_record(self, cycle, d, kind, payload):
        d.record_cycle = cycle
        self.records.append((cycle, len(self.records), d, kind, payload))
        self.refill_available(d, cycle)

    # gates
    def window_at(self, queue, time):
        """Merged open window of a queue that contains time, or None."""
        if self.window_cache is None:
            self.window_cache = {q: self.schedule.windows(q, *self.span) for q in range(NUM_QUEUES)}
            self.window_starts = {q: [a for a, _ in self.window_cache[q]] for q in range(NUM_QUEUES)}
        position = bisect.bisect_right(self.window_starts[queue], time) - 1
        if position < 0:
            return None
        a, b = self.window_cache[queue][position]
        return (a, b) if time < b else None

    def gate_fit(self, queue, start, d):
        window = self.window_at(queue, start)
        return window is not None and start + d.duration <= window[1]

    def longest(self, queue, cycle):
        gate_list = self.schedule.active_at(self.wire(cycle))
        if gate_list is None:
            return None
        return gate_list.longest(queue)

    # main loop
    def run(self):
        case = self.case
        self.pending = {q: list(case.queues[q]) for q in range(NUM_QUEUES)}
        done_at = {q: 0 for q in range(NUM_QUEUES)}
        recorded = {q: -1 for q in range(NUM_QUEUES)}
        free_at = 0
        reset_list = sorted(self.resets, key=lambda r: r[1])
        reset_position = 0
        for e in range(self.end + 1):
            # wire time moved back behind a change that was already made
            if e > 0 and self.wire(e) < self.wire(e - 1):
                self.wire_back(e)
            if self.change_at is not None and self.copy_from is None and self.wire(e) >= self.change_at:
                self.copy_from = e
            # resets delay everything that was not yet on the wire
            while reset_position < len(reset_list) and reset_list[reset_position][1] <= e:
                domain, start, stop = reset_list[reset_position]
                reset_position += 1
                if domain == "full":
                    self.full_reset(start, stop)
                    free_at = max(free_at, stop)
                    for q in range(NUM_QUEUES):
                        done_at[q] = max(done_at[q], stop)
                    continue
                for frame in list(self.frames):
                    if frame.first is not None and frame.first + words_of(frame.length) > start \
                            and domain == "tx":
                        self.frames.remove(frame)
                        self.records = [r for r in self.records if r[2] is not frame]
                        frame.release = frame.first = None
                        self.pending[frame.queue].insert(0, frame)
                for q in range(NUM_QUEUES):
                    for item in self.pending[q]:
                        item.available = max(item.available, stop + RESET_REFETCH)
                if domain == "tx":
                    free_at = max(free_at, stop)
                    for q in range(NUM_QUEUES):
                        done_at[q] = max(done_at[q], stop)
                self.records.append((stop + 100, len(self.records), None, KIND_RESET,
                                     1 if domain == "tx" else 2))

            # heads that need no release
            for q in range(NUM_QUEUES):
                while self.pending[q]:
                    d = self.pending[q][0]
                    load = max(d.available + DESC_LATENCY, done_at[q] + HEAD_LATENCY)
                    if load > e:
                        break
                    # records of one ring keep ring order
                    if e <= recorded[q] and not (d.kind == "frame" and not self.bad_reason_frame(d)
                                                 and self.keeps(q, d, e)):
                        break
                    if d.kind == "config" and self.waits_for_change(d, e):
                        break
                    if d.kind == "config":
                        self.apply(d, e)
                    elif d.kind == "fetch_error":
                        self.add_record(e, d, KIND_READ_ERROR, 1)
                    elif d.kind == "bad" or self.bad_reason_frame(d):
                        self.add_record(e, d, KIND_DESC_ERROR, 0)
                    elif d.kind == "frame":
                        longest = self.longest(q, e)
                        if longest is not None and d.duration + FIT_MARGIN_NS > longest:
                            self.add_record(e, d, KIND_DROPPED, 0)
                        elif d.read_error and self.staged(d) <= e:
                            self.add_record(e, d, KIND_READ_ERROR, 0)
                        else:
                            break
                    self.pending[q].pop(0)
                    done_at[q] = e
                    recorded[q] = e

            # release
            if e + RELEASE_CYCLES < free_at:
                continue
            start = self.ptp[e] + self.offset_at(e) + LEAD_NS
            best = None
            for q in range(NUM_QUEUES):
                if not self.pending[q]:
                    continue
                d = self.pending[q][0]
                if d.kind != "frame" or d.read_error or self.staged(d) > e:
                    continue
                if max(d.available + DESC_LATENCY, done_at[q] + HEAD_LATENCY) > e:
                    continue
                if start < d.launch or not self.gate_fit(q, start, d):
                    continue
                key = (d.launch, -q)
                if best is None or key < best[0]:
                    best = (key, d)
            if best is None:
                continue
            d = best[1]
            d.release = e
            d.first = e + RELEASE_CYCLES
            last = d.first + words_of(d.length) - 1
            free_at = last + 1 + gap_cycles(d.length)
            self.frames.append(d)
            self.add_record(last, d, KIND_TIMESTAMP, self.wire(d.first))
            self.pending[d.queue].pop(0)
            done_at[d.queue] = e
            recorded[d.queue] = last
        self.unfinished = [d for q in range(NUM_QUEUES) for d in self.pending[q]]
        self.mark()
        return self

    def wire_back(self, e):
        before = self.wire(e - 1)
        replaced = self.schedule.reach_back(before, self.wire(e))
        if replaced is not None:
            self.window_cache = None
            self.replaced.append((replaced, self.replaced_from, len(self.frames)))
            self.replaced_from = len(self.frames)

    def full_reset(self, start, stop):
        """Configuration to its reset values, and records still in the status FIFO lost.

        The case must be quiet: every earlier descriptor done, and the records
        that wait in the FIFO only those made while sts_ready was held low.
        """
        for q in range(NUM_QUEUES):
            for item in self.pending[q]:
                if getattr(item, "before_reset", False):
                    raise SystemExit(f"{self.case.name}: descriptor of queue {q} still pending "
                                     f"at the full reset")
                item.available = max(item.available, stop + RESET_REFETCH)
        # sts_ready stays low through shift mode, so the FIFO is held to the reset
        event = self.full_events[start]
        held = [a for a, b in self.sts_low if a <= event <= b]
        if held:
            self.records = [r for r in self.records if not held[0] <= r[0] < start]
        self.offsets.append((start, 0))
        self.schedule.set_enable(self.wire(start), False)
        self.admin = {"base": 0, "cycle": 0, "length": 0, "entries": {}}
        self.window_cache = None
        self.config_cycles += [start, stop]
        self.change_at = None
        self.copy_from = None

    def waits_for_change(self, d, e):
        """A list write or a further change waits for the pending change."""
        listed = d.address == REG_CONFIG_CHANGE or REG_ADMIN_ENTRY <= d.address < REG_ADMIN_ENTRY + 256
        if not listed or self.change_at is None:
            return False
        if self.copy_from is not None and e >= self.copy_from + COPY_CYCLES:
            return False
        d.not_before = self.change_at
        return True

    def keeps(self, queue, d, e):
        """A frame head that will wait for its release rather than give a record now."""
        longest = self.longest(queue, e)
        if longest is not None and d.duration + FIT_MARGIN_NS > longest:
            return False
        return not (d.read_error and self.staged(d) <= e)

    @staticmethod
    def staged(d):
        return d.available + DESC_LATENCY + STAGE_BASE + d.length // 8

    @staticmethod
    def bad_reason_frame(d):
        if d.kind != "frame":
            return False
        return d.length == 0 or d.length > 2048 or d.buffer % 8 != 0

    def refill_available(self, d, cycle):
        """A refilled descriptor appears once software sees the record of the slot before."""
        for item in self.case.queues[d.queue]:
            if item.refill and item.ring_base == d.ring_base and item.index == d.index \
                    and item.lap == d.lap + 1:
                item.available = cycle + REFILL_LATENCY

    # exactness
    def window_open(self, d):
        window = self.window_at(d.queue, self.wire(d.release) + LEAD_NS)
        return None if window is None else window[0]

    def due_at(self, bound, e):
        return self.ptp[e] + self.offset_at(e) + LEAD_NS >= bound

    def mark(self):
        for d in self.frames:
            opening = self.window_open(d)
            d.bound = d.launch if opening is None else max(d.launch, opening)
        previous_end = -(1 << 30)
        last_release = {}
        for number, d in enumerate(self.frames):
            d.frame_number = number
            end = d.first + words_of(d.length)
            flags = FLAG_NOT_EARLY
            if not any(a <= end and d.release - 8 <= b for a, b in self.tx_random):
                flags |= FLAG_GATE
            exact = self.case.exact_default
            exact &= self.due_at(d.bound, d.release) and not self.due_at(d.bound, d.release - 1)
            exact &= previous_end + EXACT_IDLE <= d.first
            exact &= d.available + d.exact_stage <= d.release
            exact &= last_release.get(d.queue, -(1 << 30)) + EXACT_STAGE <= d.release
            exact &= not any(start - 50 <= d.first and d.release - EXACT_RESET <= stop
                             for _, start, stop in self.resets)
            settle = getattr(self.case, "config_settle", EXACT_CONFIG)
            exact &= not any(d.release - settle <= c <= d.first for c in self.config_cycles)
            exact &= not any(a <= d.first and d.release - EXACT_STS <= b for a, b in self.sts_low)
            exact &= not any(a <= d.first + 2 and d.release - 16 <= b for a, b in self.tx_random)
            for other in self.frames[number + 1:]:
                if other.release > d.release + 4000:
                    break
                if (other.launch, -other.queue) < (d.launch, -d.queue) \
                        and other.available <= d.release \
                        and self.due_at(other.bound, d.release + 2):
                    exact = False
            for s in self.steps:
                if d.release - getattr(self.case, "step_settle", 600) <= s <= end:
                    flags &= ~FLAG_NOT_EARLY
                    exact = False
            if d.follow:
                if number == 0 or d.first != previous_end:
                    raise SystemExit(f"{self.case.name}: frame {number} of queue {d.queue} does not follow "
                                     f"the frame before it in the ideal schedule")
                flags |= FLAG_FOLLOW
            if exact:
                flags |= FLAG_EXACT
                if self.case.order_default:
                    flags |= FLAG_ORDER
            # flags that a case sets on one frame
            flags |= getattr(d, "extra_flags", 0)
            d.flags = flags
            previous_end = end + gap_cycles(d.length)
            last_release[d.queue] = d.release

    # outputs
    def merging_resets(self):
        """Reset records whose reset the other domain's reset follows closely.

        When both domains have been reset alone before the first record is
        written, one record with both bits stands for the two, so the
        testbench takes either form.
        """
        alone = sorted((stop, start, domain) for domain, start, stop in self.resets if domain != "full")
        merging = set()
        for (stop, _, domain), (_, start, other) in zip(alone, alone[1:]):
            if domain != other and start <= stop + RESET_MERGE:
                merging.add(stop + 100)
        return merging

    def expected_records(self):
        out = []
        merging = self.merging_resets()
        for cycle, order, d, kind, payload in sorted(self.records, key=lambda r: (r[0], r[1])):
            if d is None:
                control = RECORD_UNORDERED | (RECORD_MERGE if cycle in merging else 0)
                out.append((record(kind, 0, 0, payload), control))
                continue
            control = 0
            if getattr(d, "not_before", None) is not None:
                control = RECORD_AFTER | ((d.not_before & ((1 << 56) - 1)) << 8)
            if kind == KIND_TIMESTAMP:
                control = RECORD_STAMP | (d.frame_number << 32)
            elif kind == KIND_CONFIG_ACK and d.address == REG_MAC_OFFSET:
                control = RECORD_OFFSET | ((d.value & ((1 << 56) - 1)) << 8)
            elif kind == KIND_CONFIG_ACK and d.address == REG_POLL_INTERVAL:
                control = RECORD_POLL | ((d.value & 0xFFFF) << 8)
            out.append((record(kind, d.queue, d.index, payload), control))
        return out

    def gate_windows(self):
        begin = self.wire(0) - 10 ** 5
        stop = self.wire(self.end) + 2 * 10 ** 5
        out = []
        for q in range(NUM_QUEUES):
            for a, b in self.schedule.windows(q, begin, stop) + self.replaced_windows(q, begin, stop):
                out.append((q, max(a, 0), NEVER if b >= stop else b))
        return out

    def replaced_windows(self, queue, begin, stop):
        """Windows of a schedule that a step back replaced, each holding a frame sent under it."""
        out = []
        for schedule, first, last in self.replaced:
            for d in self.frames[first:last]:
                start = self.wire(d.release) + LEAD_NS
                for a, b in schedule.windows(queue, begin, stop):
                    if d.queue == queue and a <= start and start + d.duration <= b and (a, b) not in out:
                        out.append((a, b))
        return out
