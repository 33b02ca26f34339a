# Joaquinite-CMP reference model

from collections import Counter
from dataclasses import dataclass

CONTEXTS_PER_LANE = 4
NUM_LANES = 3
BUCKETS = 128
WAYS = 4
WINDOW = 4096
MAX_HISTORY = 4095
MIN_DISTANCE = 47
MAX_MATCH = 258
LOOKAHEAD = 16
BEAT_BYTES = 16

TYPE_DATA = 0
TYPE_CONFIG = 1

OPCODE_CLOSE = 1
OPCODE_STATUS = 2
OPCODE_MODE = 3

OUT_DATA = 0
OUT_STATUS = 1

END_OF_BLOCK = 256
SYNC_FLUSH_TAIL = b"\x00\x00\xff\xff"

# Length and distance codes (RFC 1951, section 3.2.5)
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]


@dataclass
class Beat:
    flow: int
    in_type: int
    last: bool
    in_bytes: int
    data: bytes


@dataclass
class OutputChunk:
    flow: int
    out_type: int
    data: bytes
    last: bool


@dataclass
class FlowWord:
    input_bytes: int = 0
    messages: int = 0
    literal_only: bool = False


def message_beats(flow, payload):
    beats = []
    for start in range(0, len(payload), BEAT_BYTES):
        chunk = payload[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(payload)
        beats.append(Beat(flow, TYPE_DATA, last, len(chunk), chunk.ljust(BEAT_BYTES, b"\x00")))
    return beats


def config_beat(flow, opcode, argument=0):
    data = bytes([opcode, argument]).ljust(BEAT_BYTES, b"\x00")
    return Beat(flow, TYPE_CONFIG, False, 0, data)


def beat_byte_count(beat):
    if beat.last and 1 <= beat.in_bytes <= BEAT_BYTES:
        return beat.in_bytes
    return BEAT_BYTES


def bucket_of(b0, b1, b2, b3):
    t = b0 | b1 << 8 | b2 << 16 | b3 << 24
    return (t ^ t >> 7 ^ t >> 14 ^ t >> 21 ^ t >> 28) & (BUCKETS - 1)


def literal_length_code(symbol):
    if symbol < 144:
        return 0x30 + symbol, 8
    if symbol < 256:
        return 0x190 + symbol - 144, 9
    if symbol < 280:
        return symbol - 256, 7
    return 0xC0 + symbol - 280, 8


def code_index(base_table, value):
    index = 0
    while index + 1 < len(base_table) and base_table[index + 1] <= value:
        index += 1
    return index


def common_prefix(buffer, source, here, limit):
    count = 0
    while count < limit and buffer[source + count] == buffer[here + count]:
        count += 1
    return count


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0
        self.data = bytearray()

    def bits(self, value, width):
        self.value |= value << self.count
        self.count += width
        while self.count >= 8:
            self.data.append(self.value & 0xFF)
            self.value >>= 8
            self.count -= 8

    def code(self, code, width):
        # Huffman codes are packed starting from their most significant bit
        reversed_code = int(format(code, f"0{width}b")[::-1], 2)
        self.bits(reversed_code, width)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def raw(self, data):
        assert self.count == 0, "raw bytes need a byte boundary"
        self.data += data

    def take(self):
        whole = bytes(self.data)
        self.data.clear()
        return whole


class Context:
    def __init__(self, index, output):
        self.index = index
        self.output = output
        self.stats = Counter()
        self.initialise()

    def initialise(self):
        self.flow = None
        self.epoch = 0
        self.pos = 0
        self.hist = 0
        self.literal_only = False
        self.generation = 0
        self.table = [[(0, 0, 0)] * WAYS for _ in range(BUCKETS)]
        self.history = bytearray()
        self.segment = bytearray()
        self.block_open = False
        self.writer = BitWriter()

    # Commands

    def bind(self, flow, literal_only):
        self.retire()
        self.flow = flow
        self.literal_only = literal_only
        self.stats["binds"] += 1

    def data(self, payload, last):
        self.segment += payload
        if last:
            self.end_segment()
            self.close_block()
            self.emit(last=True)

    def evict(self):
        self.end_segment()
        self.close_block()
        self.emit(last=False)
        self.flow = None

    def close(self):
        self.end_segment()
        self.close_block()
        self.final_block()
        self.emit(last=True)
        self.retire()

    def status(self, reply):
        self.end_segment()
        self.output.append(OutputChunk(self.flow, OUT_STATUS, reply, True))

    def mode(self, literal_only):
        self.end_segment()
        self.literal_only = literal_only

    # History

    def retire(self):
        self.pos = 0
        self.hist = 0
        self.epoch = self.epoch % 15 + 1
        self.history.clear()
        self.generation += 1

    def lookup_and_insert(self, segment, index):
        window = segment[index:index + 4].ljust(4, b"\x00")
        bucket = bucket_of(*window)
        row = self.table[bucket]
        candidate = None
        candidate_stale = False
        for position, epoch, generation in row:
            distance = (self.pos - position) % WINDOW
            valid = epoch == self.epoch and MIN_DISTANCE <= distance <= self.hist
            stale = epoch == self.epoch and generation != self.generation
            self.stats["stale_equal_epoch"] += stale
            if valid and candidate is None and not self.literal_only:
                candidate = distance
                candidate_stale = stale
                self.stats["candidates"] += 1
                self.stats["stale_candidates"] += stale

        # The third field records the binding that wrote the way, for statistics only
        self.table[bucket] = [(self.pos, self.epoch, self.generation)] + row[:WAYS - 1]
        return candidate, candidate_stale

    # Segment processing

    def end_segment(self):
        if not self.segment:
            return
        segment = bytes(self.segment)
        self.segment.clear()
        tail = bytes(self.history[-MAX_HISTORY:])
        buffer = tail + segment
        base = len(tail)
        size = len(segment)

        match_start = 0
        match_length = 0
        match_distance = 0
        running = False
        next_continuation = -1

        for index in range(size):
            candidate, candidate_stale = self.lookup_and_insert(segment, index)
            limit = min(LOOKAHEAD, size - index)
            here = base + index
            self.stats["positions"] += 1

            # Continuation of a running match
            if running and index == next_continuation:
                match_length += common_prefix(buffer, here - match_distance, here, limit)
                full = match_length == index - match_start + LOOKAHEAD
                if full and match_length < MAX_MATCH and index + LOOKAHEAD < size:
                    next_continuation = index + LOOKAHEAD
                else:
                    running = False
                    match_length = min(match_length, MAX_MATCH)
                    self.put_match(match_length, match_distance)

                # This position spent its compare on the continuation, so it has no candidate of its own
                if index >= match_start + match_length:
                    self.stats["spent_literals"] += 1
                    self.put_literal(segment[index])

            # Covered by a match
            elif index < match_start + match_length:
                pass

            # New match or literal
            else:
                length = 0
                if candidate is not None:
                    length = common_prefix(buffer, here - candidate, here, limit)
                if length >= 3:
                    self.stats["stale_matches"] += candidate_stale
                    match_start = index
                    match_length = length
                    match_distance = candidate
                    if length == LOOKAHEAD and index + LOOKAHEAD < size:
                        running = True
                        next_continuation = index + LOOKAHEAD
                    else:
                        self.put_match(length, candidate)
                else:
                    self.put_literal(segment[index])

            self.pos = (self.pos + 1) % WINDOW
            self.hist = min(self.hist + 1, MAX_HISTORY)

        self.history += segment
        if len(self.history) > 2 * WINDOW:
            del self.history[:-WINDOW]

    # Deflate output

    def open_block(self):
        if not self.block_open:
            self.writer.bits(0, 1)
            self.writer.bits(1, 2)
            self.block_open = True

    def put_literal(self, byte):
        self.open_block()
        self.writer.code(*literal_length_code(byte))
        self.stats["literals"] += 1

    def put_match(self, length, distance):
        self.open_block()
        index = code_index(LENGTH_BASE, length)
        self.writer.code(*literal_length_code(257 + index))
        self.writer.bits(length - LENGTH_BASE[index], LENGTH_EXTRA[index])
        index = code_index(DISTANCE_BASE, distance)
        self.writer.code(index, 5)
        self.writer.bits(distance - DISTANCE_BASE[index], DISTANCE_EXTRA[index])
        self.stats["matches"] += 1
        self.stats["matched_bytes"] += length

    def close_block(self):
        if not self.block_open:
            return
        self.writer.code(*literal_length_code(END_OF_BLOCK))
        self.writer.bits(0, 3)
        self.writer.align()
        self.writer.raw(SYNC_FLUSH_TAIL)
        self.block_open = False

    def final_block(self):
        self.writer.bits(1, 1)
        self.writer.bits(1, 2)
        self.writer.code(*literal_length_code(END_OF_BLOCK))
        self.writer.align()

    def emit(self, last):
        data = self.writer.take()
        assert data or not last, "out_last needs at least one byte"
        if data:
            self.output.append(OutputChunk(self.flow, OUT_DATA, data, last))


class Engine:
    def __init__(self, num_lanes=NUM_LANES):
        self.output = []
        self.log = []
        self.contexts = [Context(index, self.output) for index in range(CONTEXTS_PER_LANE * num_lanes)]
        self.initialise()

    def initialise(self):
        for context in self.contexts:
            context.initialise()
        self.words = {}
        self.bound = {}
        self.ever_bound = [False] * len(self.contexts)
        self.last_use = [0] * len(self.contexts)
        self.use_count = 0

    # Points of the bench

    def core_reset(self):
        self.log.append(("reset",))
        self.initialise()

    def bist(self):
        self.drain()
        self.log.append(("bist",))
        self.initialise()

    def reset_during_bist(self):
        # The drain may or may not finish before the reset lands; the model completes it
        self.drain()
        self.log.append(("reset",))
        self.initialise()

    def drain(self):
        for context in self.contexts:
            if context.flow is not None:
                self.log.append(("evict", context.flow, context.index))
                context.evict()

    # Dispatcher

    def offer(self, beat):
        if beat.in_type == TYPE_DATA:
            self.data_beat(beat)
        elif beat.in_type == TYPE_CONFIG:
            self.config_beat(beat)

    def word(self, flow):
        return self.words.setdefault(flow, FlowWord())

    def touch(self, context):
        self.use_count += 1
        self.last_use[context.index] = self.use_count

    def context_of(self, flow):
        index = self.bound.get(flow)
        return None if index is None else self.contexts[index]

    def victim(self):
        for index, ever in enumerate(self.ever_bound):
            if not ever:
                return index
        return min(range(len(self.contexts)), key=lambda index: self.last_use[index])

    def bind(self, flow):
        context = self.contexts[self.victim()]
        if context.flow is not None:
            self.log.append(("evict", context.flow, context.index))
            del self.bound[context.flow]
            context.evict()
        self.ever_bound[context.index] = True
        self.bound[flow] = context.index
        self.log.append(("bind", flow, context.index))
        context.bind(flow, self.word(flow).literal_only)
        return context

    def data_beat(self, beat):
        count = beat_byte_count(beat)
        context = self.context_of(beat.flow) or self.bind(beat.flow)
        word = self.word(beat.flow)
        word.input_bytes = (word.input_bytes + count) & 0xFFFFFFFF
        if beat.last:
            word.messages = (word.messages + 1) & 0xFFFF
        self.touch(context)
        context.data(bytes(beat.data[:count]), beat.last)

    def config_beat(self, beat):
        opcode = beat.data[0]
        flow = beat.flow
        context = self.context_of(flow)
        if opcode == OPCODE_CLOSE:
            self.log.append(("close", flow))
            if context is None:
                self.output.append(OutputChunk(flow, OUT_DATA, b"\x03\x00", True))
            else:
                self.touch(context)
                context.close()
            word = self.word(flow)
            word.input_bytes = 0
            word.messages = 0
        elif opcode == OPCODE_STATUS:
            reply = self.status_reply(flow)
            if context is None:
                self.output.append(OutputChunk(flow, OUT_STATUS, reply, True))
            else:
                self.touch(context)
                context.status(reply)
        elif opcode == OPCODE_MODE:
            literal_only = bool(beat.data[1] & 1)
            self.log.append(("mode", flow))
            self.word(flow).literal_only = literal_only
            if context is not None:
                self.touch(context)
                context.mode(literal_only)

    def status_reply(self, flow):
        word = self.word(flow)
        index = self.bound.get(flow)
        flags = (index is not None) | word.literal_only << 1
        reply = bytes([0x02, flow, flags, 0xFF if index is None else index])
        reply += word.input_bytes.to_bytes(4, "little")
        reply += word.messages.to_bytes(2, "little")
        return reply + bytes(6)

    def take_output(self):
        chunks = list(self.output)
        self.output.clear()
        return chunks

    def stats(self):
        total = Counter()
        for context in self.contexts:
            total.update(context.stats)
        return total
