# Redshank-UTC reference model

import heapq
import random
from collections import deque

MASK24 = (1 << 24) - 1
LINE_WRAP = 1 << 24
LANES_PER_BEAT = 3
PHY_LATENCY = 8
PREPARATION_LANES = 192
LOOKAHEAD_DEPTH = 4
GRANT_QUEUE_DEPTH = 64
STATUS_QUEUE_WORDS = 16
XGS_PON = 0
G50_PON = 1

# Stimulus kinds
STIM_MAIN_RESET = 0x01
STIM_DS_RESET = 0x02
STIM_FRAME_SYNC = 0x10
STIM_GRANT = 0x20
STIM_INGRESS = 0x30
STIM_STATUS_READY = 0x40
STIM_SCAN_MODE = 0x50
STIM_END = 0xFF

# Expectation kinds
EXPECT_BEAT = 0x01
EXPECT_ENABLE = 0x02
EXPECT_STATUS = 0x03
EXPECT_FIGURES = 0x04
EXPECT_TIMELINE = 0x05
EXPECT_END = 0xFF

# Status record kinds and error codes
STATUS_REPLY = 1
STATUS_REPORT = 2
STATUS_ERROR = 3
STATUS_CREDIT = 4
ERROR_BAD_QUEUE = 1
ERROR_NO_ROOM = 2
ERROR_FRAME_UNKNOWN = 3
ERROR_LATE = 4
ERROR_TOO_SMALL = 5
ERROR_BAD_FORMAT = 6
ERROR_OVERLAP = 7


def signed24(value):
    value &= MASK24
    return value - LINE_WRAP if value & (1 << 23) else value


def ceil_div(value, divisor):
    return -(-value // divisor)


# Galois field GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
FIELD_POLYNOMIAL = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_element = 1
for _power in range(255):
    GF_EXP[_power] = _element
    GF_LOG[_element] = _power
    _element <<= 1
    if _element & 0x100:
        _element ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_multiply(left, right):
    if left == 0 or right == 0:
        return 0
    return GF_EXP[GF_LOG[left] + GF_LOG[right]]


# RS(248,216) generator, roots alpha^0 to alpha^31, highest coefficient first
RS_PARITY_BYTES = 32
RS_DATA_BYTES = 216


def _rs_generator():
    generator = [1]
    for power in range(RS_PARITY_BYTES):
        root = GF_EXP[power]
        product = generator + [0]
        for index, coefficient in enumerate(generator):
            product[index + 1] ^= gf_multiply(coefficient, root)
        generator = product
    return generator


RS_GENERATOR = _rs_generator()


def rs_parity(data):
    parity = [0] * RS_PARITY_BYTES
    for byte in data:
        feedback = byte ^ parity[0]
        parity = parity[1:] + [0]
        if feedback:
            for index in range(RS_PARITY_BYTES):
                parity[index] ^= gf_multiply(feedback, RS_GENERATOR[index + 1])
    return parity


# Header error control, BCH(63,12) plus even parity
HEC_POLYNOMIAL = 0x1539


def hec_remainder(message, message_bits):
    remainder = message << 12
    for bit in range(message_bits + 11, 11, -1):
        if remainder >> bit & 1:
            remainder ^= HEC_POLYNOMIAL << (bit - 12)
    return remainder


def with_hec(word):
    message = word >> 13
    code = (message << 13) | (hec_remainder(message, 51) << 1)
    return code | (bin(code).count("1") & 1)


# CRC-8, x^8 + x^2 + x + 1, initial value 0, most significant bit first
def crc8(value, width):
    crc = 0
    for bit in range(width - 1, -1, -1):
        feedback = (crc >> 7 ^ value >> bit) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


# Scrambler x^58 + x^39 + 1, first bit of the sequence as the most significant
SCRAMBLER_MASK = (1 << 58) - 1
SCRAMBLER_CHUNK = 39


def scrambler_sequence(seed, length):
    # Take 39 bits a step, because every output bit depends only on bits at least 39 older.
    state = seed & SCRAMBLER_MASK
    sequence = 0
    produced = 0
    chunk_mask = (1 << SCRAMBLER_CHUNK) - 1
    while produced < length:
        chunk = ((state >> 19) ^ state) & chunk_mask
        state = ((state << SCRAMBLER_CHUNK) | chunk) & SCRAMBLER_MASK
        sequence = (sequence << SCRAMBLER_CHUNK) | chunk
        produced += SCRAMBLER_CHUNK
    return sequence >> (produced - length)


def bytes_to_words(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "big") for index in range(0, len(padded), 4)]


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


# Code blocks
def code_blocks(mode):
    return (456, 84) if mode == G50_PON else (54, 8)


def data_words(grant_size, mode):
    block, fec = code_blocks(mode)
    full, rest = divmod(grant_size, block + fec)
    return full * block + max(0, rest - fec)


def overhead_words(ploamu, dbru):
    return 3 + 12 * ploamu + dbru


# Allocation records
def make_record(alloc_id, frame, start_time, grant_size, ploamu=0, dbru=0, profile=0):
    return (
        (alloc_id & 0x3FFF) << 50
        | (frame & 0xF) << 46
        | (start_time & 0xFFFFF) << 26
        | (grant_size & 0xFFFF) << 10
        | (ploamu & 1) << 9
        | (dbru & 1) << 8
        | (profile & 3) << 6
    )


class Record:
    def __init__(self, index, value, offer_ds_cycle):
        self.index = index
        self.value = value
        self.offer = offer_ds_cycle
        self.alloc_id = value >> 50 & 0x3FFF
        self.frame = value >> 46 & 0xF
        self.start_time = value >> 26 & 0xFFFFF
        self.grant_size = value >> 10 & 0xFFFF
        self.ploamu = value >> 9 & 1
        self.dbru = value >> 8 & 1
        self.profile = value >> 6 & 3
        self.moved = None
        self.visible = None
        self.stage_at = None
        self.fate = "offered"


# Configuration registers
REG_ID = 0x0000
REG_MODE = 0x0004
REG_ONU_ID = 0x0008
REG_EQD = 0x000C
REG_LINE_TIME = 0x0010
REG_SEED_LOW = 0x0014
REG_SEED_HIGH = 0x0018
REG_STATUS_DROPS = 0x001C
BLOCK_ID = 0x52534855


def reg_queue_alloc_id(queue):
    return 0x0020 + 4 * queue


def reg_buffer_window(queue):
    return 0x0040 + 4 * queue


def reg_ring_window(queue):
    return 0x0060 + 4 * queue


def reg_preamble(profile):
    return 0x0080 + 32 * profile


def reg_preamble_words(profile):
    return 0x0084 + 32 * profile


def reg_delimiter_high(profile):
    return 0x0088 + 32 * profile


def reg_delimiter_low(profile):
    return 0x008C + 32 * profile


def reg_laser(profile):
    return 0x0090 + 32 * profile


def reg_ploam(index):
    return 0x0100 + 4 * index


def register_map():
    table = {
        REG_ID: (BLOCK_ID, 0x00000000),
        REG_MODE: (0, 0x00000001),
        REG_ONU_ID: (0, 0x000003FF),
        REG_EQD: (0, 0x00FFFFFF),
        REG_LINE_TIME: (0, 0x00FFFFFF),
        REG_SEED_LOW: (0x00000001, 0xFFFFFFFF),
        REG_SEED_HIGH: (0x03FFFFFF, 0x03FFFFFF),
        REG_STATUS_DROPS: (0, 0x0000FFFF),
    }
    for queue in range(8):
        table[reg_queue_alloc_id(queue)] = (0x8000 | (1024 + queue), 0x0000BFFF)
        table[reg_buffer_window(queue)] = (64 << 16 | 64 * queue, 0x03FF01FF)
        table[reg_ring_window(queue)] = (32 << 16 | 32 * queue, 0x01FF00FF)
    for profile in range(4):
        table[reg_preamble(profile)] = (0xAAAAAAAA, 0xFFFFFFFF)
        table[reg_preamble_words(profile)] = (4, 0x000000FF)
        table[reg_delimiter_high(profile)] = (0xB4C35A2F, 0xFFFFFFFF)
        table[reg_delimiter_low(profile)] = (0x1D6E9087, 0xFFFFFFFF)
        table[reg_laser(profile)] = (0x22, 0x000000FF)
    for index in range(12):
        table[reg_ploam(index)] = (0, 0xFFFFFFFF)
    return table


REGISTER_MAP = register_map()


def make_command(opcode, tag, address, data=0):
    return (opcode & 0xFF) << 56 | (tag & 0xFF) << 48 | (address & 0xFFFF) << 32 | (data & 0xFFFFFFFF)


# Ingress beats, packed as in the stimulus payload
def make_beat(data, keep, last, dest, user):
    return data | keep << 64 | last << 72 | dest << 73 | user << 77


def split_beat(payload):
    return (
        payload & (1 << 64) - 1,
        payload >> 64 & 0xFF,
        payload >> 72 & 1,
        payload >> 73 & 0xF,
        payload >> 77 & 0xFFFF,
    )


def packet_beats(data, dest, port):
    beats = []
    for offset in range(0, max(len(data), 1), 8):
        chunk = data[offset:offset + 8]
        keep = (1 << len(chunk)) - 1
        last = int(offset + 8 >= len(data))
        beats.append(make_beat(int.from_bytes(chunk, "little"), keep, last, dest, port))
    return beats


VALID_LAST_KEEP = {(1 << count) - 1 for count in range(1, 9)}


# Timing corners
DELAYS = {
    "grant_cross": (2, 16),
    "grant_stage": (1, 8),
    "grant_ready": (3, 36),
    "grant_ready_fall": (0, 4),
    "grant_clear": (0, 12),
    "grant_room": (2, 8),
    "entry_free": (0, 2),
    "overlap_free": (0, 4),
    "descriptor": (2, 24),
    "decode": (1, 12),
    "error_post": (0, 8),
    "pipeline_end": (0, 16),
    "post_margin": (0, 16),
}


# A one-beat packet offered to a quiet ingress is taken in the cycle it is offered, and its descriptor is
# written before the first release of a burst in a later cycle (interface specification, section Packet
# rates). The ingress is quiet when it has taken no beat in the QUIET_INGRESS cycles before and no burst
# is in progress, from its release to QUIET_READ cycles after its last beat leaves the PHY port.
QUIET_INGRESS = 32
QUIET_READ = 16

# The ingress takes beats in the cycle in which rst_main_n falls and in the next RESET_INGRESS_CYCLES - 1
# cycles, until the reset reaches its registered ready through the two-flop synchronizer, and drops them
# (interface specification, section Resets).
RESET_INGRESS_CYCLES = 3


class Timing:
    """Pipeline delays that the ports leave open, drawn per corner."""

    def __init__(self, corner, seed=0):
        self.corner = corner
        self.random = random.Random(seed)

    def delay(self, name):
        low, high = DELAYS[name]
        return self.between(low, high)

    def between(self, low, high):
        if self.corner == "fast" or high <= low:
            return low
        if self.corner == "slow":
            return high
        return self.random.randint(low, high)

    def choice(self):
        if self.corner == "fast":
            return False
        if self.corner == "slow":
            return True
        return self.random.random() < 0.5

    def ingress_stall(self, cycle):
        if self.corner == "fast":
            return False
        if self.corner == "slow":
            return cycle % 4 == 3
        return self.random.random() < 0.15

    def status_capacity(self):
        return STATUS_QUEUE_WORDS + (1 if self.corner == "slow" else 0)


class Hazard(Exception):
    """The stimulus lets an outcome depend on a pipeline delay that the ports leave open."""


class Segment:
    def __init__(self, cycle, time, mode, beat):
        self.cycle = cycle
        self.time = time & MASK24
        self.mode = mode
        self.beat = beat
        self.period = 1 if mode == G50_PON else 5

    def is_beat_cycle(self, cycle):
        return cycle >= self.cycle and (cycle - self.cycle) % self.period == 0

    def beat_at(self, cycle):
        return self.beat + (cycle - self.cycle) // self.period

    def time_of(self, beat):
        return (self.time + LANES_PER_BEAT * (beat - self.beat)) & MASK24

    def cycle_of(self, beat):
        return self.cycle + (beat - self.beat) * self.period


class Packet:
    def __init__(self, index, queue, port, data):
        self.index = index
        self.queue = queue
        self.port = port
        self.data = bytes(data)
        self.consumed = 0
        self.descriptor = None
        self.gone = False
        self.left = None
        self.words = ceil_div(len(data), 32)
        self.fate = "offered"
        self.quiet = False
        self.taken = None


class Allocation:
    def __init__(self, record, start, mode, profile, eqd):
        self.record = record
        self.start = start
        self.mode = mode
        self.profile = profile
        self.eqd = eqd
        self.released = False
        self.small = False
        self.free_at = None


class Burst:
    def __init__(self, allocation):
        self.allocation = allocation
        self.number = allocation.record.index
        self.beat_keys = []
        self.enable = []
        self.figures = None
        self.report = None
        self.frames = []


class StatusRecord:
    def __init__(self, key, words, no_compare=(), bounds=()):
        self.key = key
        self.words = words
        self.no_compare = set(no_compare)
        self.bounds = set(bounds)
        self.kind = words[0] >> 28
        self.posted = None
        self.out = []
        self.optional = False
        self.event = None


class Model:
    """Port behaviour of Redshank-UTC for one timing corner."""

    def __init__(self, timing=None):
        self.timing = timing or Timing("fast")
        self.cycle = 0
        self.end = None
        self.main_events = []
        self.event_order = 0
        self.actions = []
        self.action_order = 0
        self.epoch = 0

        self.records = []
        self.grant_offers = deque()
        self.grant_queue = deque()
        self.grant_seen_count = 0
        self.grant_blocks = [[0, None]]
        self.grant_discard = None
        self.ds_in_reset = False
        self.last_report = 0
        self.last_error = 0
        self.main_in_reset = True
        self.main_reset_end = None

        self.ingress_offers = deque()
        self.ingress_index = 0
        self.ingress_ready_from = None
        self.ingress_drain_until = None
        self.packets = []
        self.current = None
        self.commands = deque()
        self.command_index = 0
        self.command_waiting = False

        self.status_ready = True
        self.scan_from = None
        self.status_queue = deque()
        self.status_words = 0
        self.pending_credit = {}
        self.status_records = []
        self.credits = []

        self.beats = {}
        self.bursts = {}
        self.timeline = []
        self.hazards = []
        self.next_segment_beat = 0
        self._reset_main_state()

    # Stimulus input
    def add(self, kind, time, payload=0):
        if kind == STIM_GRANT:
            record = Record(len(self.records), payload, time)
            self.records.append(record)
            self.grant_offers.append(record)
            return record
        if kind == STIM_INGRESS:
            self.ingress_offers.append((time, payload, self.ingress_index))
            self.ingress_index += 1
            return None
        if kind == STIM_DS_RESET:
            start = ds_edge_cycle(time)
            self._push_event(start, kind, (time, payload))
            return None
        self._push_event(time, kind, payload)
        return None

    def _push_event(self, cycle, kind, payload):
        heapq.heappush(self.main_events, (cycle, self.event_order, kind, payload))
        self.event_order += 1

    def schedule(self, cycle, action, *arguments, keep=False):
        epoch = None if keep else self.epoch
        heapq.heappush(self.actions, (cycle, self.action_order, epoch, action, arguments))
        self.action_order += 1

    def run(self, until):
        while self.cycle < until:
            if self.end is not None and self.cycle > self.end:
                break
            self.step(self.cycle)
            self.cycle += 1

    # State cleared by the main reset
    def _reset_main_state(self):
        self.registers = {address: reset for address, (reset, _) in REGISTER_MAP.items()}
        self.segment = None
        self.pending_mode = None
        self.pending_preset = None
        self.frame_table = {}
        self.table = []
        self.in_flight = []
        self.last_burst_end = None
        self.queues = [[] for _ in range(8)]
        self.written = [0] * 8
        self.sent = [0] * 8
        self.last_stage = -1
        self.status_drops = 0
        self.last_ingress_beat = None
        self.read_busy_until = None
        self.last_burst_release = None

    def step(self, cycle):
        self._main_events(cycle)
        self._actions(cycle)
        # The grant port runs on clk_ds, so a record can still move while the main side is in reset;
        # one that moves before gnt_ready falls is discarded
        self._grant_port(cycle)
        if self.main_in_reset:
            self._ingress_drain(cycle)
            return
        beat = None
        if self.segment is not None and self.segment.is_beat_cycle(cycle):
            beat = self.segment.beat_at(cycle)
        self._stage(cycle)
        if beat is not None:
            self._release(cycle, beat)
        self._ingress(cycle)
        self._commands(cycle)
        self._status(cycle)

    def _actions(self, cycle):
        while self.actions and self.actions[0][0] <= cycle:
            _, _, epoch, action, arguments = heapq.heappop(self.actions)
            if epoch is None or epoch == self.epoch:
                action(cycle, *arguments)

    def _main_events(self, cycle):
        while self.main_events and self.main_events[0][0] <= cycle:
            _, _, kind, payload = heapq.heappop(self.main_events)
            if kind == STIM_MAIN_RESET:
                self._main_reset(cycle, payload)
            elif kind == STIM_DS_RESET:
                self._ds_reset(cycle, *payload)
            elif kind == STIM_FRAME_SYNC:
                self._frame_sync(cycle, payload & 0xF)
            elif kind == STIM_STATUS_READY:
                self.status_ready = bool(payload & 1)
            elif kind == STIM_SCAN_MODE:
                if payload & 1 and self.scan_from is None:
                    self._scan_mode(cycle)
            elif kind == STIM_END:
                self.end = cycle
        if self.main_reset_end is not None and cycle == self.main_reset_end:
            self._main_reset_end(cycle)

    # Resets
    def _main_reset(self, cycle, length):
        if self.main_reset_end is not None and cycle < self.main_reset_end:
            self.main_reset_end = max(self.main_reset_end, cycle + length + 2)
            return
        self.epoch += 1
        self._cut_outputs(cycle, "main reset")
        for record in self.grant_queue:
            record.fate = "reset"
        self.grant_queue.clear()
        self.grant_seen_count = 0
        for allocation in self.table:
            allocation.record.fate = "reset"
        # A packet part-way into the ingress is lost, and so are the beats taken until the reset reaches it
        self.current = None
        self.ingress_drain_until = cycle + RESET_INGRESS_CYCLES
        self.commands.clear()
        self.command_waiting = False
        if self.pending_credit or any(record.kind == STATUS_CREDIT for record in self.status_queue):
            self.hazard(cycle, "a credit is still queued at a main reset")
        # A record part-way out is cut (interface specification, section Resets): the words sent so far are
        # not a record, and the outcome leaves it out as it leaves out every record that did not go out whole
        self.status_queue.clear()
        self.status_words = 0
        self.pending_credit = {}
        for queue in self.queues:
            for packet in queue:
                if packet.left is None:
                    packet.fate = "reset"
        self._reset_main_state()
        self.main_in_reset = True
        self.main_reset_end = cycle + length + 2
        self.ingress_ready_from = None
        fall = ds_cycle_at(cycle) + self.timing.between(0, 8)
        # A record taken at the clk_ds edge of the reset's own cycle moved before the reset began, but this step
        # handles it after the reset has cleared the grant queue, so the window opens one clk_ds cycle earlier
        # and it is discarded as the queue's records are (interface specification, section Resets)
        self.grant_discard = (ds_cycle_at(cycle) - 1, fall)
        self.grant_blocks.append([fall, None])

    def _main_reset_end(self, cycle):
        self.main_in_reset = False
        self.main_reset_end = None
        self.segment = Segment(cycle, 0, XGS_PON, self.next_segment_beat)
        self.next_segment_beat += 1 << 30
        self.timeline.append((cycle, 0, XGS_PON))
        self.ingress_ready_from = cycle + 1
        if not self.ds_in_reset:
            self._grant_unblock(ds_cycle_at(cycle) + self.timing.delay("grant_ready"))

    def _grant_unblock(self, ds_cycle):
        for block in self.grant_blocks:
            if block[1] is None:
                block[1] = max(ds_cycle, block[0])

    def _grant_ready(self, handshake):
        for start, until in self.grant_blocks:
            if handshake >= start and (until is None or handshake < until):
                return False
        return True

    def _ds_reset(self, cycle, ds_cycle, length):
        self.ds_in_reset = True
        # gnt_ready is a flop behind the reset synchronizer, so it falls at the third edge that samples the
        # pin low; a record that moves before that is discarded
        fall = ds_cycle + self.timing.between(0, 3)
        self.grant_discard = (ds_cycle, fall)
        self.grant_blocks.append([fall, None])
        self.schedule(cycle + self.timing.delay("grant_clear"), self._grant_clear, keep=True)
        end = ds_cycle + length + 2
        self.schedule(ds_edge_cycle(end), self._ds_reset_end, end, keep=True)

    def _grant_clear(self, cycle):
        for record in self.grant_queue:
            record.fate = "reset"
        self.grant_queue.clear()

    def _ds_reset_end(self, cycle, ds_cycle):
        self.ds_in_reset = False
        self.grant_seen_count = 0
        if not self.main_in_reset:
            self._grant_unblock(ds_cycle + self.timing.delay("grant_ready"))

    def _cut_outputs(self, cycle, cause):
        for burst in list(self.in_flight):
            for key in burst.beat_keys:
                beat = self.beats.get(key)
                if beat is None:
                    continue
                if beat["cycle"] >= cycle:
                    del self.beats[key]
                elif beat["cycle"] == cycle - 1:
                    self.hazard(cycle, "a %s lands in the cycle after a beat" % cause)
            if any(port == cycle - 1 for _, port in burst.enable):
                self.hazard(cycle, "a %s lands in the cycle after an enabled beat" % cause)
            burst.enable = [(time, port) for time, port in burst.enable if port < cycle]
            burst.cut = cycle
        self.in_flight = []

    def _scan_mode(self, cycle):
        self.scan_from = cycle
        for burst in self.bursts.values():
            burst.enable = [(time, port) for time, port in burst.enable if port < cycle]
            if any(self.beats[key]["cycle"] >= cycle - 1 for key in burst.beat_keys if key in self.beats):
                self._burst_optional(burst, cycle)

    def _burst_optional(self, burst, cycle):
        for key in burst.beat_keys:
            beat = self.beats.get(key)
            if beat is not None and beat["cycle"] >= cycle - 1:
                beat["optional"] = True
        burst.optional_report = True

    def hazard(self, cycle, message):
        self.hazards.append("cycle %d: %s" % (cycle, message))

    # Line time and frames
    def line_time(self, cycle):
        return self.segment.time_of(self.segment.beat_at(cycle))

    def _frame_sync(self, cycle, frame):
        if self.main_in_reset or self.segment is None:
            return
        segment = self.segment
        if not segment.is_beat_cycle(cycle):
            self.hazard(cycle, "frame sync off the beat phase")
            beat = segment.beat_at(cycle) + 1
        else:
            beat = segment.beat_at(cycle)
        time = segment.time_of(beat)
        mode = segment.mode
        changed = False
        if self.pending_mode is not None:
            changed = changed or self.pending_mode != mode
            mode = self.pending_mode
        if self.pending_preset is not None:
            time = self.pending_preset
            changed = True
        if changed or beat != segment.beat_at(cycle):
            for burst in self.in_flight:
                if burst.last_beat_cycle >= cycle:
                    self.hazard(cycle, "the line time changes under burst %d" % burst.number)
            if any(not allocation.released for allocation in self.table):
                self.hazard(cycle, "the line time changes with allocations staged")
            self.segment = Segment(cycle, time, mode, beat)
            self.timeline.append((cycle, time, mode))
        self.pending_mode = None
        self.pending_preset = None
        self.frame_table[frame] = time

    # Grant port, on clk_ds
    def _grant_port(self, cycle):
        first = ds_cycle_at(cycle)
        edge = first
        while ds_edge_cycle(edge) == cycle:
            self._grant_edge(cycle, edge)
            edge += 1

    def _grant_edge(self, cycle, edge):
        handshake = edge - 1
        if not self.grant_offers:
            return
        record = self.grant_offers[0]
        if record.offer > handshake:
            return
        if not self._grant_ready(handshake) or self.grant_seen_count >= GRANT_QUEUE_DEPTH:
            return
        self.grant_offers.popleft()
        record.moved = cycle
        if self.grant_discard is not None and self.grant_discard[0] <= handshake < self.grant_discard[1]:
            record.fate = "reset"
            return
        record.fate = "queued"
        record.visible = cycle + self.timing.delay("grant_cross")
        self.grant_queue.append(record)
        self.grant_seen_count += 1

    def _grant_room(self, cycle):
        if self.grant_seen_count > 0:
            self.grant_seen_count -= 1

    def _entries_free(self, cycle):
        held = 0
        for allocation in self.table:
            if allocation.free_at is None or allocation.free_at > cycle:
                held += 1
        return LOOKAHEAD_DEPTH - held

    def _stage(self, cycle):
        self.table = [a for a in self.table if a.free_at is None or a.free_at > cycle]
        if not self.grant_queue:
            return
        record = self.grant_queue[0]
        if record.stage_at is None:
            if record.visible <= cycle and cycle > self.last_stage and self._entries_free(cycle) > 0:
                record.stage_at = cycle + self.timing.delay("grant_stage")
        if record.stage_at is not None and record.stage_at <= cycle:
            self.grant_queue.popleft()
            self.last_stage = cycle
            self.schedule(cycle + self.timing.delay("grant_room"), self._grant_room, keep=True)
            self._stage_record(cycle, record)

    def _stage_record(self, cycle, record):
        frame_time = self.frame_table.get(record.frame)
        if frame_time is None:
            record.fate = "error 3"
            self.post_error(cycle, ERROR_FRAME_UNKNOWN, record.alloc_id, ("grant", record.index))
            return
        eqd = self.registers[REG_EQD]
        start = (frame_time + record.start_time + eqd) & MASK24
        record.start = start
        if signed24(start - PREPARATION_LANES - self.line_time(cycle)) <= 0:
            record.fate = "error 4"
            self.post_error(cycle, ERROR_LATE, record.alloc_id, ("grant", record.index))
            return
        profile = record.profile
        copy = {
            "preamble": self.registers[reg_preamble(profile)],
            "preamble_words": self.registers[reg_preamble_words(profile)],
            "delimiter": self.registers[reg_delimiter_high(profile)] << 32 | self.registers[reg_delimiter_low(profile)],
            "laser": self.registers[reg_laser(profile)],
        }
        allocation = Allocation(record, start, self.segment.mode, copy, eqd)
        space = data_words(record.grant_size, allocation.mode) - overhead_words(record.ploamu, record.dbru)
        allocation.small = space < 0
        record.fate = "staged"
        self.table.append(allocation)

    # Release and burst assembly
    def _release(self, cycle, beat):
        time = self.segment.time_of(beat)
        waiting = [a for a in self.table if not a.released]
        waiting.sort(key=lambda a: signed24(a.start - time))
        for allocation in waiting:
            if signed24(allocation.start - PREPARATION_LANES - time) > 0:
                break
            self._release_one(cycle, beat, time, allocation)

    def _release_one(self, cycle, beat, time, allocation):
        allocation.released = True
        record = allocation.record
        offset = (allocation.start - time) & MASK24
        first_beat = beat + offset // LANES_PER_BEAT
        position = offset % LANES_PER_BEAT

        # Check the overlap first, so that a grant both too small and overlapping gets error 7
        if self.last_burst_end is not None and first_beat <= self.last_burst_end:
            record.fate = "error 7"
            allocation.free_at = cycle + self.timing.delay("overlap_free")
            self.post_error(cycle, ERROR_OVERLAP, record.alloc_id, ("grant", record.index))
            return

        # Discard a grant too small for its burst, which frees its entry and is not the burst before
        if allocation.small:
            record.fate = "error 5"
            allocation.free_at = cycle + self.timing.delay("overlap_free")
            self.post_error(cycle, ERROR_TOO_SMALL, record.alloc_id, ("grant", record.index))
            return
        # A quiet packet's descriptor is written by the first burst release after the packet was taken
        for queue in self.queues:
            for packet in queue:
                if (packet.quiet and packet.descriptor is None and packet.taken < cycle
                        and (self.last_burst_release is None or self.last_burst_release < packet.taken)):
                    self._descriptor(packet.taken, packet)
        record.fate = "sent"
        self.last_burst_release = cycle

        # Copies taken at release
        registers = self.registers
        onu_id = registers[REG_ONU_ID]
        ploam = [registers[reg_ploam(index)] for index in range(12)]
        seed = registers[REG_SEED_HIGH] << 32 | registers[REG_SEED_LOW]
        queue = None
        for index in range(8):
            match = registers[reg_queue_alloc_id(index)]
            if match & 0x8000 and match & 0x3FFF == record.alloc_id:
                queue = index
                break

        # Fragmenter
        mode = allocation.mode
        space = data_words(record.grant_size, mode) - overhead_words(record.ploamu, record.dbru)
        occupancy = 0
        eligible = []
        if queue is not None:
            eligible = [p for p in self.queues[queue] if p.descriptor is not None and p.descriptor < cycle and not p.gone]
            occupancy = (self.written[queue] - self.sent[queue]) & MASK24
        frames, pad, finished = fragment(space, eligible, mode)
        if queue is not None:
            self.sent[queue] = (self.sent[queue] + sum(ceil_div(f.length, 4) for f in frames if f.packet is not None)) & MASK24

        burst = Burst(allocation)
        burst.queue = queue
        burst.frames = frames
        burst.optional_report = False
        lanes, first_lane, last_lane = burst_lanes(
            record.grant_size, mode, allocation.profile, onu_id, record.ploamu, record.dbru,
            ploam, occupancy, seed, frames, pad)
        burst.seed = seed
        burst.onu_id = onu_id
        burst.occupancy = occupancy
        last_beat = first_beat + (position + len(lanes) - 1) // LANES_PER_BEAT
        self.last_burst_end = last_beat
        segment = self.segment
        beat_count = last_beat - first_beat + 1
        for index in range(beat_count):
            lane_base = LANES_PER_BEAT * index - position
            value = 0
            for lane in range(LANES_PER_BEAT):
                stream = lane_base + lane
                if 0 <= stream < len(lanes):
                    value |= lanes[stream] << (16 * (2 - lane))
            first = first_lane - lane_base if 0 <= first_lane - lane_base < 3 else None
            last = last_lane - lane_base if 0 <= last_lane - lane_base < 3 else None
            beat_time = segment.time_of(first_beat + index)
            key = (burst.number, beat_time)
            self.beats[key] = {
                "time": beat_time,
                "data": value,
                "first": first,
                "last": last,
                "burst": burst.number,
                "cycle": segment.cycle_of(first_beat + index) + PHY_LATENCY,
                "optional": self.scan_from is not None,
            }
            burst.beat_keys.append(key)
        burst.first_time = segment.time_of(first_beat)
        burst.first_cycle = segment.cycle_of(first_beat) + PHY_LATENCY
        burst.last_beat_cycle = segment.cycle_of(last_beat)
        port_end = burst.last_beat_cycle + PHY_LATENCY
        self.read_busy_until = max(self.read_busy_until or 0, port_end + QUIET_READ)
        lead = allocation.profile["laser"] & 0xF
        lag = allocation.profile["laser"] >> 4 & 0xF
        if first_beat - lead < segment.beat:
            self.hazard(cycle, "burst enable of burst %d starts before the line time segment" % burst.number)
        if self.scan_from is None:
            burst.enable = [
                (segment.time_of(index), segment.cycle_of(index) + PHY_LATENCY)
                for index in range(first_beat - lead, last_beat + lag + 1)
            ]
        burst.figures = (allocation.start, burst.first_time)
        # A burst that reads the buffer reports its first read, which follows the pipeline and comes in a
        # later cycle than the release, so the model gives the earliest line time it can have
        reads = any(frame.packet is not None for frame in frames)
        read_time = (time + LANES_PER_BEAT * (mode == G50_PON)) & MASK24 if reads else time
        burst.report = StatusRecord(("report", burst.number), [
            STATUS_REPORT << 28 | record.alloc_id << 14 | len(frames),
            allocation.start,
            read_time,
            position << 24 | burst.first_time,
            beat_count,
        ], bounds=(2,) if reads else ())
        # Reports follow the order of their bursts, so a report is ranked by its burst's release
        burst.report.event = cycle
        burst.release_cycle = cycle
        self.bursts[burst.number] = burst
        self.in_flight.append(burst)
        allocation.free_at = segment.cycle_of(first_beat) + self.timing.delay("entry_free")
        # The burst holds the pipeline until its burst enable has ended at the port
        enable_end = burst.enable[-1][1] if burst.enable else port_end
        burst.pipeline_end = max(port_end, enable_end) + self.timing.delay("pipeline_end")
        report_cycle = max(self.timing.between(cycle + 1, port_end + 16), self.last_report + 1)
        self.last_report = report_cycle
        self.schedule(report_cycle, self._post_report, burst)
        self.schedule(burst.pipeline_end, self._burst_done, burst)
        for packet in finished:
            self.schedule(self.timing.between(cycle, port_end + 16), self._packet_leave, packet)

    def _post_report(self, cycle, burst):
        if self.scan_from is not None and cycle >= self.scan_from:
            burst.optional_report = True
        burst.report.optional = burst.optional_report
        self.post(cycle, burst.report)

    def _burst_done(self, cycle, burst):
        if burst in self.in_flight:
            self.in_flight.remove(burst)

    def _packet_leave(self, cycle, packet):
        packet.left = cycle
        packet.fate = "sent"
        self.queues[packet.queue].remove(packet)
        self.credits.append((packet.queue, packet.words, cycle, packet.index))
        queue = packet.queue
        self.pending_credit[queue] = self.pending_credit.get(queue, 0) + packet.words

    # Ingress and configuration
    def _ingress(self, cycle):
        if self.ingress_ready_from is None or cycle < self.ingress_ready_from or self.command_waiting:
            return
        if not self.ingress_offers or self.ingress_offers[0][0] > cycle:
            return
        # The stall is drawn in every cycle, so that a quiet ingress leaves the random corners' draws as
        # they were
        quiet = self._ingress_quiet(cycle)
        if self.timing.ingress_stall(cycle) and not quiet:
            return
        offer, payload, index = self.ingress_offers.popleft()
        self.last_ingress_beat = cycle
        data, keep, last, dest, user = split_beat(payload)
        current = self.current
        if current is None:
            current = self._packet_start(cycle, dest, user, index)
            current["quiet"] = quiet
            self.current = current
        current["beats"] += 1
        current["last_index"] = index
        if current["kind"] == "config":
            if keep == 0xFF:
                self._command_arrive(cycle, data)
            else:
                self.post_error(cycle, ERROR_BAD_FORMAT, 15, ("ingress", index))
        elif current["kind"] == "data" and not current["dropped"]:
            self._data_beat(cycle, current, data, keep, last)
        if last:
            if current["kind"] == "data" and not current["dropped"]:
                self._packet_accept(cycle, current)
            self.current = None

    def _ingress_drain(self, cycle):
        if self.ingress_drain_until is None or cycle >= self.ingress_drain_until:
            return
        if self.ingress_offers and self.ingress_offers[0][0] <= cycle:
            self.ingress_offers.popleft()

    def _ingress_quiet(self, cycle):
        # A packet that began at a quiet ingress goes on one beat a cycle while no burst reads the buffer
        if self.read_busy_until is not None and cycle <= self.read_busy_until:
            return False
        if self.current is not None:
            return bool(self.current.get("quiet"))
        return self.last_ingress_beat is None or cycle - self.last_ingress_beat > QUIET_INGRESS

    def _packet_start(self, cycle, dest, user, index):
        packet = {"kind": "data", "dest": dest, "port": user, "data": bytearray(), "dropped": False,
                  "beats": 0, "first_index": index}
        if dest == 15:
            packet["kind"] = "config"
            return packet
        if 8 <= dest <= 14:
            packet["kind"] = "drop"
            self.post_error(cycle, ERROR_BAD_QUEUE, dest, ("ingress", index))
            self._record_packet(packet, "error 1")
            return packet
        buffer_size = self.registers[reg_buffer_window(dest)] >> 16 & 0x3FF
        ring_size = self.registers[reg_ring_window(dest)] >> 16 & 0x1FF
        if buffer_size == 0 or ring_size == 0 or len(self.queues[dest]) >= ring_size:
            packet["kind"] = "drop"
            self.post_error(cycle, ERROR_NO_ROOM, dest, ("ingress", index))
            self._record_packet(packet, "error 2")
        return packet

    def _record_packet(self, packet, fate):
        record = Packet(len(self.packets), packet["dest"] & 7, packet["port"], packet["data"])
        record.fate = fate
        record.first_index = packet["first_index"]
        self.packets.append(record)
        return record

    def _data_beat(self, cycle, packet, data, keep, last):
        queue = packet["dest"]
        if (not last and keep != 0xFF) or (last and keep not in VALID_LAST_KEEP):
            packet["dropped"] = True
            self.post_error(cycle, ERROR_BAD_FORMAT, queue, ("ingress", packet["first_index"]))
            self._record_packet(packet, "error 6")
            return
        count = bin(keep).count("1")
        packet["data"] += data.to_bytes(8, "little")[:count]
        size = self.registers[reg_buffer_window(queue)] >> 16 & 0x3FF
        used = sum(p.words for p in self.queues[queue])
        if len(packet["data"]) > 16383 or ceil_div(len(packet["data"]), 32) > size - used:
            packet["dropped"] = True
            self.post_error(cycle, ERROR_NO_ROOM, queue, ("ingress", packet["first_index"]))
            self._record_packet(packet, "error 2")

    def _packet_accept(self, cycle, packet):
        record = Packet(len(self.packets), packet["dest"], packet["port"], packet["data"])
        record.first_index = packet["first_index"]
        record.fate = "queued"
        self.packets.append(record)
        self.queues[record.queue].append(record)
        if packet.get("quiet") and packet["beats"] == 1:
            record.quiet = True
            record.taken = cycle
        self.schedule(cycle + self.timing.delay("descriptor"), self._descriptor, record)

    def _descriptor(self, cycle, packet):
        if packet.descriptor is not None:
            return
        packet.descriptor = cycle
        self.written[packet.queue] = (self.written[packet.queue] + ceil_div(len(packet.data), 4)) & MASK24

    def _command_arrive(self, cycle, command):
        earliest = cycle + self.timing.delay("decode")
        if self.commands:
            earliest = max(earliest, self.commands[-1]["decode"] + 1)
        self.commands.append({"command": command, "decode": earliest, "reply": None,
                              "index": self.command_index, "apply_first": self.timing.choice()})
        self.command_index += 1

    def _commands(self, cycle):
        self.command_waiting = False
        if not self.commands or self.commands[0]["decode"] > cycle:
            return
        entry = self.commands[0]
        if entry["reply"] is None and (self._room(2) or entry["apply_first"]):
            entry["reply"] = self._execute(cycle, entry)
        if not self._room(2):
            self.command_waiting = True
            return
        if entry["reply"] is None:
            entry["reply"] = self._execute(cycle, entry)
        self.commands.popleft()
        self.post(cycle, entry["reply"])

    def _execute(self, cycle, entry):
        command = entry["command"]
        opcode = command >> 56 & 0xFF
        tag = command >> 48 & 0xFF
        address = command >> 32 & 0xFFFF
        data = command & 0xFFFFFFFF
        status, value, no_compare = self._register_access(cycle, opcode, address, data)
        reply = StatusRecord(("reply", entry["index"]), [
            STATUS_REPLY << 28 | status << 24 | tag << 16 | address,
            value,
        ], no_compare=no_compare)
        reply.decoded = cycle
        return reply

    def _register_access(self, cycle, opcode, address, data):
        if address not in REGISTER_MAP:
            return (3 if opcode not in (1, 2) else 1), 0, ()
        registers = self.registers
        if opcode not in (1, 2):
            return 3, self._read(cycle, address), self._no_compare(address)
        if opcode == 1:
            return 0, self._read(cycle, address), self._no_compare(address)
        _, mask = REGISTER_MAP[address]
        status = 0
        if address == REG_ID:
            status = 1
        elif address == REG_MODE:
            new = data & 1
            if new != registers[REG_MODE]:
                if self._allocations_present(cycle):
                    status = 2
                else:
                    registers[REG_MODE] = new
                    self.pending_mode = new
                    self.frame_table = {}
        elif address == REG_LINE_TIME:
            if self._allocations_present(cycle):
                status = 2
            else:
                self.pending_preset = data & MASK24
                self.frame_table = {}
        elif address == REG_STATUS_DROPS:
            self.status_drops &= ~data & 0xFFFF
        elif address in [reg_buffer_window(q) for q in range(8)] + [reg_ring_window(q) for q in range(8)]:
            queue = (address & 0x1F) // 4
            size = data >> 16 & (0x3FF if address < 0x60 else 0x1FF)
            if size > (512 if address < 0x60 else 256):
                status = 1
            elif self._queue_busy(queue):
                status = 2
            else:
                registers[address] = data & mask
        elif address in [reg_preamble_words(p) for p in range(4)] and data & 0xFF == 0:
            status = 1
        else:
            registers[address] = data & mask
        return status, self._read(cycle, address), self._no_compare(address)

    def _no_compare(self, address):
        return (1,) if address == REG_LINE_TIME else ()

    def _read(self, cycle, address):
        if address == REG_LINE_TIME:
            return self.line_time(cycle) if self.segment is not None else 0
        if address == REG_STATUS_DROPS:
            return self.status_drops
        return self.registers[address]

    def _queue_busy(self, queue):
        if self.queues[queue]:
            return True
        current = self.current
        return current is not None and current["kind"] == "data" and current["dest"] == queue

    def _allocations_present(self, cycle):
        if self.grant_queue:
            return True
        if any(a.free_at is None or a.free_at > cycle for a in self.table):
            return True
        return any(burst.pipeline_end > cycle for burst in self.in_flight)

    # Status stream
    def post_error(self, cycle, code, information, key):
        record = StatusRecord(("error", key), [STATUS_ERROR << 28 | code << 24 | information & 0xFFFF])
        post_cycle = max(cycle + self.timing.delay("error_post"), self.last_error + 1)
        self.last_error = post_cycle
        self.schedule(post_cycle, self.post, record)

    def _room(self, words):
        return self.timing.status_capacity() - self.status_words >= words

    def post(self, cycle, record):
        if record.kind in (STATUS_REPORT, STATUS_ERROR) and not self._room(len(record.words)):
            self.status_drops = min(self.status_drops + 1, 0xFFFF)
            record.dropped = cycle
            return
        record.posted = cycle
        self.status_records.append(record)
        self.status_queue.append(record)
        self.status_words += len(record.words)

    def _status(self, cycle):
        for queue in sorted(self.pending_credit):
            if self._room(1):
                words = self.pending_credit.pop(queue)
                record = StatusRecord(("credit word", cycle, queue), [STATUS_CREDIT << 28 | queue << 24 | words])
                record.posted = cycle
                self.status_queue.append(record)
                self.status_words += 1
        if not self.status_ready or not self.status_queue:
            return
        record = self.status_queue[0]
        if record.posted >= cycle:
            return
        record.out.append(cycle)
        self.status_words -= 1
        if len(record.out) == len(record.words):
            self.status_queue.popleft()


    # Outcome of the run
    def outcome(self):
        end = self.end
        if end is None:
            raise Hazard("the stimulus has no end record")
        if self.grant_offers or self.grant_queue or self.table or self.ingress_offers or self.commands:
            self.hazard(end, "grants, packets or commands are still waiting at the end")
        if any(burst.pipeline_end >= end for burst in self.in_flight):
            self.hazard(end, "a burst is still in flight at the end")
        if self.pending_credit or self.status_queue:
            self.hazard(end, "status words are still queued at the end")
        beats = {}
        for key, beat in self.beats.items():
            if beat["cycle"] >= end:
                self.hazard(end, "burst %d has a beat after the end" % beat["burst"])
                continue
            beats[key] = beat
        enables = {}
        figures = {}
        for number, burst in self.bursts.items():
            if burst.enable:
                enables[number] = {
                    "from": burst.enable[0][0], "to": burst.enable[-1][0],
                    "cycle": burst.enable[0][1], "optional": False,
                }
            if burst.beat_keys and burst.beat_keys[0] in self.beats:
                figures[number] = {
                    "start": burst.figures[0], "first": burst.figures[1],
                    "cycle": burst.first_cycle, "optional": burst.optional_report,
                }
        status = {STATUS_REPLY: [], STATUS_REPORT: [], STATUS_ERROR: []}
        for record in self.status_records:
            if record.kind == STATUS_CREDIT:
                continue
            if len(record.out) != len(record.words):
                continue
            status[record.kind].append({
                "key": record.key, "words": record.words, "no_compare": record.no_compare, "bounds": record.bounds,
                "cycle": record.out[0], "optional": record.optional,
                "event": record.out[0] if record.event is None else record.event,
            })
        credits = {}
        for queue, words, _, _ in self.credits:
            credits[queue] = credits.get(queue, 0) + words
        return {
            "beats": beats, "enables": enables, "figures": figures, "status": status,
            "credits": credits, "credit_list": list(self.credits), "timeline": list(self.timeline),
            "hazards": list(self.hazards), "end": end,
        }


def merge_outcomes(outcomes, names):
    """Join the outcomes of several timing corners into one expectation."""
    problems = []
    for name, outcome in zip(names, outcomes):
        for hazard in outcome["hazards"]:
            problems.append("%s: %s" % (name, hazard))
    reference = outcomes[0]
    for name, outcome in zip(names[1:], outcomes[1:]):
        if outcome["timeline"] != reference["timeline"]:
            problems.append("%s: line time timeline differs" % name)
        if outcome["credits"] != reference["credits"]:
            problems.append("%s: credit totals differ (%s against %s)" % (name, outcome["credits"], reference["credits"]))
        if outcome["end"] != reference["end"]:
            problems.append("%s: end differs" % name)

    def union(field, compare):
        merged = {}
        for name, outcome in zip(names, outcomes):
            for key, item in outcome[field].items():
                if key not in merged:
                    merged[key] = dict(item)
                    merged[key]["count"] = 0
                elif any(merged[key][part] != item[part] for part in compare):
                    problems.append("%s: %s %s differs between corners" % (name, field, key))
                merged[key]["count"] += 1
                merged[key]["optional"] = merged[key]["optional"] or item["optional"]
        for item in merged.values():
            if item["count"] != len(outcomes):
                item["optional"] = True
        return merged

    beats = union("beats", ("time", "data", "first", "last", "burst", "cycle"))
    enables = union("enables", ("from", "to", "cycle"))
    figures = union("figures", ("start", "first", "cycle"))

    status = {}
    for kind in (STATUS_REPLY, STATUS_REPORT, STATUS_ERROR):
        merged = {}
        cycles = {}
        events = {}
        for name, outcome in zip(names, outcomes):
            for item in outcome["status"][kind]:
                key = item["key"]
                compared = [word for index, word in enumerate(item["words"]) if index not in item["no_compare"]]
                if key not in merged:
                    merged[key] = dict(item)
                    merged[key]["compared"] = compared
                    merged[key]["count"] = 0
                    cycles[key] = []
                    events[key] = []
                elif merged[key]["compared"] != compared:
                    problems.append("%s: status record %s differs between corners" % (name, key))
                merged[key]["count"] += 1
                merged[key]["optional"] = merged[key]["optional"] or item["optional"]
                cycles[key].append(item["cycle"])
                events[key].append(item["event"])

        # Rank records by their events, since records that only some corners post have no common cycle
        order = sorted(merged, key=lambda key: (min(events[key]), min(cycles[key]), sum(cycles[key]) / len(cycles[key])))
        position = {key: index for index, key in enumerate(order)}
        for name, outcome in zip(names, outcomes):
            sequence = [position[item["key"]] for item in outcome["status"][kind]]
            if sequence != sorted(sequence):
                problems.append("%s: order of status kind %d differs between corners" % (name, kind))
        # Keep the file order of the records the same as their rank
        latest = None
        for key in order:
            item = merged[key]
            if item["count"] != len(outcomes):
                item["optional"] = True
            item["cycle"] = min(cycles[key]) if latest is None else max(latest, min(cycles[key]))
            latest = item["cycle"]
        status[kind] = [merged[key] for key in order]
    if problems:
        raise Hazard("\n".join(problems))
    return {
        "beats": beats, "enables": enables, "figures": figures, "status": status,
        "credit_list": reference["credit_list"], "timeline": reference["timeline"], "end": reference["end"],
    }


def line_epoch(timeline, cycle):
    # Count the timeline entries before the one in force in this cycle
    epoch = -1
    for start, _, _ in timeline:
        if start > cycle:
            break
        epoch += 1
    if epoch < 0:
        raise Hazard("cycle %d has no line time" % cycle)
    return epoch


def report_epoch(merged, item):
    # Epoch of the burst's first beat, or the one in which the report leaves where no beat reached the port
    figure = merged["figures"].get(item["key"][1])
    if figure is None:
        return line_epoch(merged["timeline"], item["cycle"])
    return line_epoch(merged["timeline"], figure["cycle"] - PHY_LATENCY)


def expectation_records(merged):
    """Expectation records as (cycle, order, time field, kind, optional, payload)."""
    records = []
    for beat in merged["beats"].values():
        epoch = line_epoch(merged["timeline"], beat["cycle"] - PHY_LATENCY)
        payload = beat["data"] | beat["burst"] << 54 | epoch << 70
        if beat["first"] is not None:
            payload |= 1 << 48 | beat["first"] << 49
        if beat["last"] is not None:
            payload |= 1 << 51 | beat["last"] << 52
        records.append((beat["cycle"], (1,), beat["time"], EXPECT_BEAT, beat["optional"], payload))
    for number, enable in merged["enables"].items():
        epoch = line_epoch(merged["timeline"], enable["cycle"] - PHY_LATENCY)
        records.append((enable["cycle"], (0,), enable["from"], EXPECT_ENABLE, enable["optional"],
                        enable["to"] | number << 24 | epoch << 40))
    for number, figure in merged["figures"].items():
        records.append((figure["cycle"], (2,), figure["first"], EXPECT_FIGURES, figure["optional"],
                        figure["start"] | figure["first"] << 24 | number << 48))
    for kind in (STATUS_REPLY, STATUS_REPORT, STATUS_ERROR):
        for sequence, item in enumerate(merged["status"][kind]):
            for index, word in enumerate(item["words"]):
                payload = word | int(index == len(item["words"]) - 1) << 32
                if index in item["no_compare"]:
                    payload |= 1 << 33
                if index in item["bounds"]:
                    payload |= 1 << 34
                if kind == STATUS_REPORT and index == 3:
                    payload |= report_epoch(merged, item) << 70
                records.append((item["cycle"], (3, kind, sequence, index), 0, EXPECT_STATUS, item["optional"], payload))
    for sequence, (queue, words, cycle, _) in enumerate(merged["credit_list"]):
        records.append((cycle, (3, STATUS_CREDIT, sequence, 0), 0, EXPECT_STATUS, False,
                        STATUS_CREDIT << 28 | queue << 24 | words | 1 << 32))
    for cycle, time, mode in merged["timeline"]:
        records.append((cycle, (-1,), time, EXPECT_TIMELINE, False, cycle | mode << 32))
    records.sort(key=lambda record: (record[0], record[1]))
    records.append((merged["end"], (9,), 0, EXPECT_END, False, 0))
    return records


def ds_edge_cycle(edge):
    # clk_ds runs at three quarters of clk_main, both starting half a period after time 0.
    return (8 * edge + 1) // 6


def ds_cycle_at(cycle):
    # First clk_ds cycle whose rising edge is at or after clk_main edge n
    return -(-(6 * cycle - 1) // 8)


# Fragmenter
class XgemFrame:
    def __init__(self, length, port, last, payload, packet=None, offset=0):
        self.length = length
        self.port = port
        self.last = last
        self.payload = bytes(payload)
        self.packet = packet
        self.offset = offset


# Read path budget in 50G-PON mode: a data frame's successor can follow READ_LOOP_LANES + 3 lanes per buffer
# read after it, and the shortest idle frame is IDLE_DEBT_LANES (interface specification, section XGEM frames)
READ_LOOP_LANES = 27
IDLE_DEBT_LANES = 4


def frame_reads(consumed, words):
    position = consumed // 4 % 8
    return (position + words - 1) // 8 + 1


def read_debt(debt, consumed, words):
    return max(0, debt + READ_LOOP_LANES + 3 * frame_reads(consumed, words) - 2 * (words + 2))


def fragment(space, packets, mode):
    frames = []
    finished = []
    queue = list(packets)
    debt = 0
    while space >= 3 and queue:
        # Send the read debt as idle fill
        if mode == G50_PON and debt >= IDLE_DEBT_LANES:
            words = min(ceil_div(debt, 2), space)
            frames.append(XgemFrame(4 * (words - 2), 0xFFFF, 1, bytes(4 * (words - 2))))
            space -= words
            debt = 0
            continue

        packet = queue[0]
        consumed = packet.consumed
        remaining = len(packet.data) - consumed
        if 2 + ceil_div(remaining, 4) <= space:
            frames.append(XgemFrame(remaining, packet.port, 1, packet.data[consumed:], packet, consumed))
            words = ceil_div(remaining, 4)
            space -= 2 + words
            packet.consumed = len(packet.data)
            packet.gone = True
            finished.append(packet)
            queue.pop(0)
        else:
            words = space - 2
            frames.append(XgemFrame(4 * words, packet.port, 0, packet.data[consumed:consumed + 4 * words],
                                    packet, consumed))
            packet.consumed += 4 * words
            space = 0
        if mode == G50_PON:
            debt = read_debt(debt, consumed, words)
    while space >= 2:
        words = min(space - 2, 4095)
        frames.append(XgemFrame(4 * words, 0xFFFF, 1, bytes(4 * words)))
        space -= 2 + words
    return frames, space == 1, finished


def xgem_header(length, port, last):
    return with_hec(length << 50 | port << 32 | last << 13)


def burst_header(onu_id, ploamu, dbru):
    return with_hec(onu_id << 54 | ploamu << 53 | dbru << 52)


def dbru_word(occupancy):
    occupancy = min(occupancy, MASK24)
    return occupancy << 8 | crc8(occupancy, 24)


def burst_data_words(onu_id, ploamu, dbru, ploam, occupancy, frames, pad):
    header = burst_header(onu_id, ploamu, dbru)
    words = [header >> 32, header & 0xFFFFFFFF]
    if ploamu:
        words += list(ploam)
    if dbru:
        words.append(dbru_word(occupancy))
    for frame in frames:
        header = xgem_header(frame.length, frame.port, frame.last)
        words += [header >> 32, header & 0xFFFFFFFF]
        words += bytes_to_words(frame.payload)
    if pad:
        words.append(0)
    trailer = 0
    for word in words:
        trailer ^= word
    words.append(trailer)
    return words


def coded_region(grant_size, mode, data, seed):
    block, fec = code_blocks(mode)
    region = []
    position = 0
    while position < len(data):
        chunk = data[position:position + block]
        region += chunk
        if mode == XGS_PON:
            parity = rs_parity(words_to_bytes(chunk))
            region += bytes_to_words(parity)
        else:
            region += [0] * fec
        position += block
    region += [0] * (grant_size - len(region))
    if mode == XGS_PON:
        bits = 32 * len(region)
        value = int.from_bytes(words_to_bytes(region), "big") ^ scrambler_sequence(seed, bits)
        region = bytes_to_words(value.to_bytes(4 * len(region), "big"))
    return region


def burst_lanes(grant_size, mode, profile, onu_id, ploamu, dbru, ploam, occupancy, seed, frames, pad):
    data = burst_data_words(onu_id, ploamu, dbru, ploam, occupancy, frames, pad)
    if len(data) != data_words(grant_size, mode):
        raise AssertionError("data part holds %d words, expected %d" % (len(data), data_words(grant_size, mode)))
    region = coded_region(grant_size, mode, data, seed)
    words = [profile["preamble"]] * profile["preamble_words"]
    words += [profile["delimiter"] >> 32, profile["delimiter"] & 0xFFFFFFFF]
    first = 2 * len(words)
    words += region
    lanes = []
    for word in words:
        lanes += [word >> 16, word & 0xFFFF]
    return lanes, first, len(lanes) - 1
