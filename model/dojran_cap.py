import heapq
import ipaddress
import math
import struct
from collections import deque
from dataclasses import dataclass, field

LANES = 8
RING_WORDS = 512
WORD_BYTES = 32
BUCKETS = 2048
HEADER_BYTES = 8
MIN_FRAME = 60
MAX_FRAME = 9216
MAX_STORED = HEADER_BYTES + MAX_FRAME
REQUEST_LANE_CYCLES = 24
# rising lane edges from a byte's lane cycle until its word is with the core side, and from a packet's first
# half-word until its request mark is
TAKE_LANE_EDGES = 4
MARK_LANE_EDGES = 27
FLOW_BYTES = 46
LANE_CYCLE_NS = 2.0
CORE_CYCLE_NS = 0.941
PARSE_BYTES = 96
CONFIG_ETHERTYPE = 0x88B5
VLAN_TPIDS = (0x8100, 0x88A8)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTO_TCP = 6
PROTO_UDP = 17
ID_VALUE = 0x44434150
RESPONSE_SLOTS = 8
WALK_LIMIT_RESET = 1024

STATE_CLOSED = 1
STATE_ABORTED = 2

END_NULL = 0
END_LAPPED = 1
END_MISMATCH = 2
END_LIMIT = 3
END_NO_BUCKET = 4

RECORD_TRIGGER_START = 0x01
RECORD_PACKET = 0x02
RECORD_TRIGGER_END = 0x03
RECORD_READ_RESPONSE = 0x04

OP_WRITE = 0x01
OP_READ = 0x02

LANE_REGISTERS = {
    0x00: "LANE_STATUS",
    0x04: "PKT_STORED",
    0x08: "PKT_DISCARDED",
    0x0C: "PKT_ABORTED",
    0x10: "CFG_PACKETS",
    0x14: "LANE_SCRATCH",
    0x18: "WPTR_ADDR",
    0x1C: "WPTR_LAP",
}
TOP_REGISTERS = {
    0x0800: "ID",
    0x0804: "WALK_LIMIT",
    0x0808: "STATUS",
    0x080C: "TRIG_COUNT",
    0x0810: "EXPORT_PACKETS",
    0x0814: "CFG_READ_DROPS",
    0x0818: "TOP_SCRATCH",
}

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


# crc-32c and five-tuple

def crc32c(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def mapped_address(address):
    address = ipaddress.ip_address(address)
    if address.version == 4:
        return (0xFFFF << 32) | int(address)
    return int(address)


def make_tuple(source, destination, source_port, destination_port, protocol):
    return ((mapped_address(source) << 168) | (mapped_address(destination) << 40)
            | (source_port << 24) | (destination_port << 8) | protocol)


def tuple_bytes(five_tuple):
    return five_tuple.to_bytes(37, "big")


def flow_hash(five_tuple):
    return crc32c(tuple_bytes(five_tuple))


def bucket_index(hash_value):
    return hash_value & 0x7FF


def bucket_bank(hash_value):
    return hash_value & 0x7


def bucket_address(hash_value):
    return (hash_value >> 3) & 0xFF


def bucket_tag(hash_value):
    return (hash_value >> 11) & 0x1FFFF


# packet builders

def mac_bytes(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ethernet(payload, ethertype, destination="02:00:00:00:00:01",
             source="02:00:00:00:00:02", vlans=()):
    header = mac_bytes(destination) + mac_bytes(source)
    for tpid, vid in vlans:
        header += struct.pack(">HH", tpid, vid & 0xFFF)
    return header + struct.pack(">H", ethertype) + payload


def checksum16(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(source, destination, protocol, payload, options=b"", fragment_offset=0,
         more_fragments=False, identification=0, ttl=64):
    if len(options) % 4:
        raise ValueError("ipv4 options must fill whole words")
    ihl = 5 + len(options) // 4
    flags = (0x2000 if more_fragments else 0) | (fragment_offset & 0x1FFF)
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, 0, 4 * ihl + len(payload),
                         identification, flags, ttl, protocol, 0,
                         ipaddress.IPv4Address(source).packed,
                         ipaddress.IPv4Address(destination).packed) + options
    header = header[:10] + struct.pack(">H", checksum16(header)) + header[12:]
    return header + payload


def ipv6(source, destination, next_header, payload, hop_limit=64):
    return struct.pack(">IHBB16s16s", 6 << 28, len(payload), next_header, hop_limit,
                       ipaddress.IPv6Address(source).packed,
                       ipaddress.IPv6Address(destination).packed) + payload


def tcp(source_port, destination_port, payload=b"", sequence=0):
    return struct.pack(">HHIIBBHHH", source_port, destination_port, sequence, 0,
                       5 << 4, 0x18, 0xFFFF, 0, 0) + payload


def udp(source_port, destination_port, payload=b""):
    return struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload


def config_body(operation, tag, address, data=0):
    return struct.pack(">BBHI", operation, tag, address, data)


def pad_frame(frame, length=MIN_FRAME):
    return frame + bytes(max(0, length - len(frame)))


def lane_bytes(timestamp, frame, wire_len=None):
    if wire_len is None:
        wire_len = len(frame)
    data = (timestamp & 0xFFFFFFFFFFFF).to_bytes(6, "big") + struct.pack(">H", wire_len & 0xFFFF) + frame
    if len(data) % 2:
        data += b"\0"
    return data


def flow_packet(timestamp, source, destination, source_port, destination_port,
                protocol=PROTO_UDP, length=MIN_FRAME, vlans=(), options=b"",
                fragment_offset=0):
    transport = (udp if protocol == PROTO_UDP else tcp)(source_port, destination_port)
    if ipaddress.ip_address(source).version == 4:
        network = ipv4(source, destination, protocol, transport, options=options,
                       fragment_offset=fragment_offset)
        frame = ethernet(network, ETHERTYPE_IPV4, vlans=vlans)
    else:
        frame = ethernet(ipv6(source, destination, protocol, transport), ETHERTYPE_IPV6, vlans=vlans)
    return lane_bytes(timestamp, pad_frame(frame, length))


def config_packet(timestamp, operation, tag, address, data=0, vlans=()):
    frame = pad_frame(ethernet(config_body(operation, tag, address, data), CONFIG_ETHERTYPE, vlans=vlans))
    return lane_bytes(timestamp, frame)


def halfwords(data):
    return [(data[i] << 8) | data[i + 1] for i in range(0, len(data), 2)]


# parser

def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


@dataclass
class Parsed:
    config: bytes = None
    five_tuple: int = None


def parse(data):
    window = data[:PARSE_BYTES]
    offset = HEADER_BYTES + 12
    if len(window) < offset + 2:
        return Parsed()
    ethertype = be16(window, offset)
    offset += 2
    for _ in range(2):
        if ethertype not in VLAN_TPIDS:
            break
        if len(window) < offset + 4:
            return Parsed()
        ethertype = be16(window, offset + 2)
        offset += 4

    if ethertype == CONFIG_ETHERTYPE:
        if len(window) < offset + 8:
            return Parsed()
        return Parsed(config=bytes(window[offset:offset + 8]))

    if ethertype == ETHERTYPE_IPV4:
        if len(window) < offset + 20:
            return Parsed()
        ihl = window[offset] & 0xF
        if ihl < 5 or be16(window, offset + 6) & 0x1FFF:
            return Parsed()
        protocol = window[offset + 9]
        source = (0xFFFF << 32) | int.from_bytes(window[offset + 12:offset + 16], "big")
        destination = (0xFFFF << 32) | int.from_bytes(window[offset + 16:offset + 20], "big")
        transport = offset + 4 * ihl
    elif ethertype == ETHERTYPE_IPV6:
        if len(window) < offset + 40:
            return Parsed()
        protocol = window[offset + 6]
        source = int.from_bytes(window[offset + 8:offset + 24], "big")
        destination = int.from_bytes(window[offset + 24:offset + 40], "big")
        transport = offset + 40
    else:
        return Parsed()

    if protocol not in (PROTO_TCP, PROTO_UDP) or len(window) < transport + 4:
        return Parsed()
    ports = int.from_bytes(window[transport:transport + 4], "big")
    return Parsed(five_tuple=(source << 168) | (destination << 40) | (ports << 8) | protocol)


def check_length(data):
    if len(data) < HEADER_BYTES:
        return False, 0
    wire_len = be16(data, 6)
    good = MIN_FRAME <= wire_len <= MAX_FRAME and len(data) // 2 == math.ceil((HEADER_BYTES + wire_len) / 2)
    return good, wire_len


# descriptor and records

def descriptor_word(state, flow, lane, address, lap, hash_value, back_pointer,
                    timestamp, wire_len, stored_bytes):
    word = RECORD_PACKET | (state << 8) | (int(flow) << 10) | (lane << 11) | (address << 14)
    word |= (lap & 0xFFFFFFFFFFFF) << 23
    word |= (hash_value if flow else 0) << 71
    if back_pointer is not None:
        bp_lane, bp_address, bp_lap = back_pointer
        word |= (1 << 103) | (bp_lane << 104) | (bp_address << 107) | ((bp_lap & 0xFFFFFFFFFFFF) << 116)
    word |= (timestamp & 0xFFFFFFFFFFFF) << 164
    word |= (wire_len & 0xFFFF) << 212
    word |= (stored_bytes & 0x3FFF) << 228
    return word


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_descriptor(word):
    return {
        "type": bits(word, 0, 8),
        "state": bits(word, 8, 2),
        "flow": bits(word, 10, 1),
        "lane": bits(word, 11, 3),
        "address": bits(word, 14, 9),
        "lap": bits(word, 23, 48),
        "hash": bits(word, 71, 32),
        "bp_valid": bits(word, 103, 1),
        "bp_lane": bits(word, 104, 3),
        "bp_address": bits(word, 107, 9),
        "bp_lap": bits(word, 116, 48),
        "timestamp": bits(word, 164, 48),
        "wire_len": bits(word, 212, 16),
        "stored_bytes": bits(word, 228, 14),
    }


def word_from_bytes(chunk):
    return int.from_bytes(bytes(chunk).ljust(WORD_BYTES, b"\0"), "little")


@dataclass
class Word:
    data: int
    keep: int
    last: bool


FULL_KEEP = MASK32


def trigger_start_record(number, hash_value, five_tuple):
    first = RECORD_TRIGGER_START | ((number & 0xFFFF) << 8) | (hash_value << 32) | ((five_tuple >> 256) << 64)
    return [Word(first, FULL_KEEP, False), Word(five_tuple & ((1 << 256) - 1), FULL_KEEP, True)]


def trigger_end_record(number, exported, open_passed, aborted_passed, reason):
    word = (RECORD_TRIGGER_END | ((number & 0xFFFF) << 8) | ((exported & 0xFFFF) << 24)
            | ((open_passed & 0xFFFF) << 40) | ((aborted_passed & 0xFFFF) << 56) | (reason << 72))
    return [Word(word, FULL_KEEP, True)]


def read_response_record(lane, missing, tag, address, data, drops):
    word = (RECORD_READ_RESPONSE | (lane << 8) | (int(missing) << 11) | (tag << 16)
            | (address << 32) | ((data & MASK32) << 48) | ((drops & 0xFFFF) << 80))
    return [Word(word, FULL_KEEP, True)]


# lane and packet state

@dataclass
class Packet:
    lane: int
    start: float
    data: bytes
    request_time: float = None
    close_time: float = None
    wire_len: int = 0
    well_formed: bool = False
    stored: bytes = b""
    parsed: Parsed = None
    position: int = None
    hash_value: int = None
    back_pointer: tuple = None
    linked: bool = False
    closed: bool = False
    discarded: bool = False
    alone: bool = False
    cut: bool = False
    overwritten: dict = field(default_factory=dict)

    def lane_edge(self, byte_count):
        return self.start + LANE_CYCLE_NS * (math.ceil(byte_count / 4) - 1)

    def taken_time(self, k):
        return self.lane_edge(min(k * WORD_BYTES, len(self.data))) + LANE_CYCLE_NS * TAKE_LANE_EDGES

    @property
    def mark_edge(self):
        return self.start + LANE_CYCLE_NS * MARK_LANE_EDGES

    @property
    def complete_edge(self):
        edge = self.lane_edge(len(self.data)) + LANE_CYCLE_NS * TAKE_LANE_EDGES
        if FLOW_BYTES <= len(self.data) < PARSE_BYTES and self.parsed.config is None:
            edge = max(edge, self.mark_edge)
        return edge

    @property
    def end_time(self):
        return self.start + len(self.data) / 2.0

    @property
    def data_words(self):
        return math.ceil(len(self.stored) / WORD_BYTES)

    @property
    def has_flow(self):
        return self.parsed.five_tuple is not None and self.parsed.config is None


@dataclass
class Lane:
    index: int
    wptr: int = 0
    next_position: int = 0
    busy_until: float = float("-inf")
    words: list = field(default_factory=lambda: [(None, 0)] * RING_WORDS)
    open_packet: Packet = None
    packets: list = field(default_factory=list)
    stopped_at: float = None
    held: list = field(default_factory=list)
    stored: int = 0
    discarded: int = 0
    aborted: int = 0
    config_packets: int = 0
    scratch: int = 0

    @property
    def lap(self):
        return self.wptr >> 9


@dataclass
class Bucket:
    tag: int
    lane: int
    address: int
    lap2: int


@dataclass
class Walk:
    number: int
    hash_value: int
    records: list
    exported: int
    open_passed: int
    aborted_passed: int
    reason: int
    packets: list

    @property
    def words(self):
        return [word for record in self.records for word in record]


EVENT_ORDER = {"reserve": 0, "word": 1, "request": 2, "close": 3}


class DojranCap:
    def __init__(self, ready_time=0.0, read_step=CORE_CYCLE_NS):
        self.ready_time = ready_time
        self.read_step = read_step
        self.lanes = [Lane(i) for i in range(LANES)]
        self.buckets = [None] * BUCKETS
        self.events = []
        self.sequence = 0
        self.now = float("-inf")
        self.trig_count = 0
        self.export_packets = 0
        self.cfg_read_drops = 0
        self.walk_limit = WALK_LIMIT_RESET
        self.top_scratch = 0
        self.responses = deque()
        self.walks = []

    # events

    def schedule(self, time, kind, *arguments):
        heapq.heappush(self.events, (time, EVENT_ORDER[kind], self.sequence, kind, arguments))
        self.sequence += 1

    def advance(self, time):
        if time < self.now:
            raise ModelError("time runs backwards: %s after %s" % (time, self.now))
        while self.events and self.events[0][0] <= time:
            event_time, _, _, kind, arguments = heapq.heappop(self.events)
            self.now = event_time
            getattr(self, "do_" + kind)(*arguments)
        self.now = time

    def add_packet(self, lane, start, data, request_time=None, close_time=None):
        if start < self.now:
            raise ModelError("packet starts in the past")
        if len(data) % 2:
            raise ModelError("a lane packet lasts whole half-words")
        state = self.lanes[lane]
        if start < state.busy_until + LANE_CYCLE_NS:
            raise ModelError("lane %d: packet starts before the previous one ended" % lane)
        packet = Packet(lane, start, bytes(data))
        packet.well_formed, packet.wire_len = check_length(packet.data)
        stored_length = HEADER_BYTES + packet.wire_len if packet.well_formed else min(len(packet.data), MAX_STORED)
        packet.stored = packet.data[:stored_length]
        packet.parsed = parse(packet.data)
        state.busy_until = packet.end_time

        if start < self.ready_time:
            packet.discarded = True
            state.discarded = (state.discarded + 1) & MASK32
            return packet

        if packet.parsed.config is not None:
            packet.close_time = packet.end_time if close_time is None else close_time
            self.schedule(packet.close_time, "close", packet)
            return packet

        packet.request_time = start + REQUEST_LANE_CYCLES * LANE_CYCLE_NS if request_time is None else request_time
        if close_time is None:
            close_time = max(packet.end_time, packet.request_time if packet.has_flow else start)
        if packet.has_flow and close_time < packet.request_time:
            raise ModelError("a descriptor is written only after its back-pointer")
        packet.close_time = close_time
        packet.position = state.next_position
        state.next_position += 1 + packet.data_words
        state.packets.append(packet)
        self.schedule(start, "reserve", packet)
        for k in range(1, packet.data_words + 1):
            arrived = min(k * WORD_BYTES, len(packet.stored))
            self.schedule(start + LANE_CYCLE_NS * math.ceil(arrived / 4), "word", packet, k)
        if packet.has_flow:
            self.schedule(packet.request_time, "request", packet)
        self.schedule(close_time, "close", packet)
        return packet

    def do_reserve(self, packet):
        lane = self.lanes[packet.lane]
        lane.wptr = max(lane.wptr, packet.position + 1)

    def do_word(self, packet, k):
        lane = self.lanes[packet.lane]
        position = packet.position + k
        chunk = packet.stored[(k - 1) * WORD_BYTES:k * WORD_BYTES]
        packet.overwritten[k] = lane.words[position % RING_WORDS]
        lane.words[position % RING_WORDS] = (position, word_from_bytes(chunk))
        lane.wptr = max(lane.wptr, position + 1)

    def do_request(self, packet):
        lane = self.lanes[packet.lane]
        if lane.open_packet is not None:
            raise ModelError("lane %d: a second packet opened before the first was written" % packet.lane)
        packet.hash_value = flow_hash(packet.parsed.five_tuple)
        index = bucket_index(packet.hash_value)
        old = self.buckets[index]
        if old is not None and old.tag == bucket_tag(packet.hash_value):
            packet.back_pointer = (old.lane, old.address, self.expand(old.lane, old.lap2))
        lap = packet.position >> 9
        self.buckets[index] = Bucket(bucket_tag(packet.hash_value), packet.lane, packet.position % RING_WORDS, lap & 3)
        packet.linked = True
        lane.open_packet = packet

    def do_close(self, packet):
        lane = self.lanes[packet.lane]
        if packet.parsed.config is not None:
            if packet.well_formed:
                lane.config_packets = (lane.config_packets + 1) & MASK32
                self.config_access(packet.lane, packet.parsed.config)
            return
        state = STATE_CLOSED if packet.well_formed else STATE_ABORTED
        header = packet.stored + bytes(max(0, HEADER_BYTES - len(packet.stored)))
        timestamp = int.from_bytes(header[0:6], "big")
        wire_len = be16(header, 6)
        if packet.alone:
            timestamp = wire_len = 0
        word = descriptor_word(state, packet.linked, packet.lane, packet.position % RING_WORDS,
                               packet.position >> 9, packet.hash_value or 0, packet.back_pointer,
                               timestamp, wire_len, len(packet.stored))
        lane.words[packet.position % RING_WORDS] = (packet.position, word)
        lane.wptr = max(lane.wptr, packet.position + 1 + packet.data_words)
        packet.closed = True
        packet.overwritten = {}
        lane.packets = [other for other in lane.packets if other is not packet]
        if lane.open_packet is packet:
            lane.open_packet = None
        lane.stored = (lane.stored + 1) & MASK32
        if state == STATE_ABORTED:
            lane.aborted = (lane.aborted + 1) & MASK32

    # lane clock and lane reset

    def stop_clock(self, lane, time):
        # whatever needs a later lane edge waits for run_clock
        if time < self.now:
            raise ModelError("time runs backwards: %s after %s" % (time, self.now))
        state = self.lanes[lane]
        if state.stopped_at is not None:
            raise ModelError("lane %d: clock already stopped" % lane)
        state.stopped_at = time
        kept = []
        for event in self.events:
            event_time, order, sequence, kind, arguments = event
            packet = arguments[0] if arguments else None
            if not isinstance(packet, Packet) or packet.lane != lane:
                kept.append(event)
                continue
            edge = {"close": packet.complete_edge, "request": packet.mark_edge}.get(kind, event_time)
            if edge > time:
                state.held.append((max(edge, event_time) - time, order, sequence, kind, arguments))
            else:
                kept.append(event)
        self.events = kept
        heapq.heapify(self.events)
        self.advance(time)

    def run_clock(self, lane, time):
        self.advance(time)
        state = self.lanes[lane]
        if state.stopped_at is None:
            raise ModelError("lane %d: clock not stopped" % lane)
        for remaining, order, sequence, kind, arguments in sorted(state.held, key=lambda event: event[3] != "request"):
            packet = arguments[0]
            if kind == "request":
                packet.request_time = time + remaining
            elif kind == "close":
                packet.close_time = time + remaining
                if packet.has_flow and packet.request_time is not None:
                    packet.close_time = max(packet.close_time, packet.request_time)
            event_time = packet.close_time if kind == "close" else time + remaining
            heapq.heappush(self.events, (event_time, order, sequence, kind, arguments))
        state.held = []
        state.stopped_at = None

    def lane_reset(self, lane, time):
        # a packet keeps the words that reached the core side before the reset, or before its clock stopped,
        # and its flow only if its request had left
        # the lane registers keep their counts, so a reset never steps or loses a discard or drop count,
        # with the lane clock running or stopped at any edge around it
        state = self.lanes[lane]
        cutoff = time if state.stopped_at is None else state.stopped_at
        if any(packet.start > time for packet in state.packets):
            raise ModelError("lane %d: packet added beyond a lane reset" % lane)

        def drop(events, packets, kinds):
            return [event for event in events if not (event[4] and id(event[4][0]) in packets and event[3] in kinds)]

        unfinished = {id(packet) for packet in state.packets
                      if not packet.closed and packet.taken_time(packet.data_words) > cutoff}
        self.events = drop(self.events, unfinished, ("close", "word"))
        heapq.heapify(self.events)
        self.advance(time)

        cut = [packet for packet in state.packets if not packet.closed]
        ids = {id(packet) for packet in cut}
        self.events = drop(self.events, ids, ("close", "word", "request"))
        heapq.heapify(self.events)
        state.held = []
        state.packets = []
        if not cut:
            return

        position = cut[0].position
        for packet in cut:
            for k, previous in packet.overwritten.items():
                state.words[(packet.position + k) % RING_WORDS] = previous
            packet.overwritten = {}
        for packet in cut:
            kept = sum(1 for k in range(1, packet.data_words + 1) if packet.taken_time(k) <= cutoff)
            if kept < packet.data_words:
                packet.stored = packet.stored[:kept * WORD_BYTES]
                packet.well_formed = False
            if kept == 0:
                packet.alone = True
                packet.linked = False
            if not packet.linked:
                packet.hash_value = None
                packet.back_pointer = None
            packet.cut = True
            packet.position = position
            for k in range(1, packet.data_words + 1):
                self.do_word(packet, k)
            position += 1 + packet.data_words
            self.do_close(packet)
        state.next_position = position
        state.wptr = position

    # flow table

    def expand(self, lane, lap2):
        lap = self.lanes[lane].lap
        return lap - ((lap - lap2) & 3)

    def lapped(self, lane, position):
        wptr = self.lanes[lane].wptr
        return position >= wptr or wptr - position > RING_WORDS

    def scrub(self, time, indices=None):
        self.advance(time)
        cleared = 0
        for index in range(BUCKETS) if indices is None else indices:
            bucket = self.buckets[index]
            if bucket is None:
                continue
            position = (self.expand(bucket.lane, bucket.lap2) << 9) | bucket.address
            if self.lanes[bucket.lane].wptr - position >= RING_WORDS:
                self.buckets[index] = None
                cleared += 1
        return cleared

    def lookup(self, hash_value):
        bucket = self.buckets[bucket_index(hash_value)]
        if bucket is None or bucket.tag != bucket_tag(hash_value):
            return None
        return bucket.lane, bucket.address, self.expand(bucket.lane, bucket.lap2)

    # walker

    def read_word(self, lane, position):
        stored_position, word = self.lanes[lane].words[position % RING_WORDS]
        return word if stored_position == position else None

    def trigger(self, time, hash_value, five_tuple=0):
        self.advance(time)
        self.trig_count = (self.trig_count + 1) & MASK32
        number = self.trig_count & 0xFFFF
        records = [trigger_start_record(number, hash_value, five_tuple)]
        exported = open_passed = aborted_passed = 0
        packets = []
        clock = time
        link = self.lookup(hash_value)
        reason = END_NO_BUCKET if link is None else None
        limit = self.walk_limit & 0xFFFF

        while reason is None:
            if link is None:
                reason = END_NULL
                break
            if limit and exported >= limit:
                reason = END_LIMIT
                break
            lane, address, lap = link
            position = (lap << 9) | address
            open_packet = self.lanes[lane].open_packet
            if open_packet is not None and open_packet.position == position:
                if open_packet.hash_value != hash_value:
                    reason = END_MISMATCH
                    break
                open_passed += 1
                link = open_packet.back_pointer
                continue

            clock += self.read_step
            self.advance(clock)
            word = self.read_word(lane, position)
            if self.lapped(lane, position):
                reason = END_LAPPED
                break
            if word is None:
                reason = END_MISMATCH
                break
            descriptor = decode_descriptor(word)
            if (descriptor["type"] != RECORD_PACKET or descriptor["state"] not in (STATE_CLOSED, STATE_ABORTED)
                    or not descriptor["flow"] or descriptor["lane"] != lane
                    or descriptor["address"] != address or descriptor["lap"] != lap
                    or descriptor["hash"] != hash_value):
                reason = END_MISMATCH
                break
            next_link = None
            if descriptor["bp_valid"]:
                next_link = (descriptor["bp_lane"], descriptor["bp_address"], descriptor["bp_lap"])
            if descriptor["state"] == STATE_ABORTED:
                aborted_passed += 1
                link = next_link
                continue

            record = [Word(word, FULL_KEEP, False)]
            stored_bytes = descriptor["stored_bytes"]
            count = math.ceil(stored_bytes / WORD_BYTES)
            for k in range(1, count + 1):
                clock += self.read_step
                self.advance(clock)
                data = self.read_word(lane, position + k)
                valid = min(WORD_BYTES, stored_bytes - (k - 1) * WORD_BYTES)
                keep = (1 << valid) - 1
                if data is None or self.lapped(lane, position + k):
                    data, keep = 0, 0
                record.append(Word(data, keep, False))
            record[-1].last = True
            records.append(record)
            packets.append((lane, address, lap))
            exported += 1
            self.export_packets = (self.export_packets + 1) & MASK32
            link = next_link

        records.append(trigger_end_record(number, exported, open_passed, aborted_passed, reason))
        walk = Walk(number, hash_value, records, exported, open_passed, aborted_passed, reason, packets)
        self.walks.append(walk)
        return walk

    # configuration

    def read_register(self, address):
        if address % 4 == 0 and address < 0x0100 * LANES and address % 0x0100 in LANE_REGISTERS:
            lane = self.lanes[address >> 8]
            name = LANE_REGISTERS[address % 0x0100]
            value = {
                "LANE_STATUS": 3,
                "PKT_STORED": lane.stored,
                "PKT_DISCARDED": lane.discarded,
                "PKT_ABORTED": lane.aborted,
                "CFG_PACKETS": lane.config_packets,
                "LANE_SCRATCH": lane.scratch,
                "WPTR_ADDR": lane.wptr & 0x1FF,
                "WPTR_LAP": lane.lap & MASK32,
            }[name]
            return value, False
        if address in TOP_REGISTERS:
            value = {
                "ID": ID_VALUE,
                "WALK_LIMIT": self.walk_limit,
                "STATUS": int(self.now >= self.ready_time),
                "TRIG_COUNT": self.trig_count,
                "EXPORT_PACKETS": self.export_packets,
                "CFG_READ_DROPS": self.cfg_read_drops,
                "TOP_SCRATCH": self.top_scratch,
            }[TOP_REGISTERS[address]]
            return value, False
        return 0, True

    def write_register(self, address, data):
        if address % 4 == 0 and address < 0x0100 * LANES and address % 0x0100 == 0x14:
            self.lanes[address >> 8].scratch = data & MASK32
        elif address == 0x0804:
            self.walk_limit = data & 0xFFFF
        elif address == 0x0818:
            self.top_scratch = data & MASK32

    def config_access(self, lane, body):
        operation, tag, address, data = struct.unpack(">BBHI", body)
        if operation == OP_WRITE:
            self.write_register(address, data)
        elif operation == OP_READ:
            if len(self.responses) >= RESPONSE_SLOTS:
                self.cfg_read_drops = (self.cfg_read_drops + 1) & MASK32
                return
            value, missing = self.read_register(address)
            self.responses.append(read_response_record(lane, missing, tag, address, value, self.cfg_read_drops))

    def take_responses(self, time, count=None):
        self.advance(time)
        taken = []
        while self.responses and (count is None or len(taken) < count):
            taken.append(self.responses.popleft())
        return taken


def record_type(record):
    return record[0].data & 0xFF


def decode_trigger_end(word):
    return {
        "type": bits(word, 0, 8),
        "number": bits(word, 8, 16),
        "exported": bits(word, 24, 16),
        "open_passed": bits(word, 40, 16),
        "aborted_passed": bits(word, 56, 16),
        "reason": bits(word, 72, 3),
    }


def decode_read_response(word):
    return {
        "type": bits(word, 0, 8),
        "lane": bits(word, 8, 3),
        "missing": bits(word, 11, 1),
        "tag": bits(word, 16, 8),
        "address": bits(word, 32, 16),
        "data": bits(word, 48, 32),
        "drops": bits(word, 80, 16),
    }
