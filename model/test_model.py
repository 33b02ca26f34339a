# Reference model tests

import random
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_vectors  # noqa: E402
from joaquinite_model import (  # noqa: E402
    OPCODE_CLOSE, OPCODE_MODE, OPCODE_STATUS, OUT_DATA, OUT_STATUS, TYPE_CONFIG, TYPE_DATA,
    Beat, Context, Engine, bucket_of, config_beat, message_beats,
)

ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"


# Independent reading of the output


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def bit(self):
        if self.position >= 8 * len(self.data):
            raise ValueError("stream truncated")
        value = self.data[self.position >> 3] >> (self.position & 7) & 1
        self.position += 1
        return value

    def bits(self, width):
        return sum(self.bit() << index for index in range(width))

    def huffman(self, width):
        value = 0
        for _ in range(width):
            value = value << 1 | self.bit()
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def at_end(self):
        return self.position >= 8 * len(self.data)


LENGTHS = [(3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0), (9, 0), (10, 0), (11, 1), (13, 1),
           (15, 1), (17, 1), (19, 2), (23, 2), (27, 2), (31, 2), (35, 3), (43, 3), (51, 3),
           (59, 3), (67, 4), (83, 4), (99, 4), (115, 4), (131, 5), (163, 5), (195, 5), (227, 5),
           (258, 0)]


def distance_table():
    table = []
    base = 1
    for code in range(30):
        extra = max(0, code // 2 - 1)
        table.append((base, extra))
        base += 1 << extra
    return table


DISTANCES = distance_table()


def fixed_symbol(reader):
    value = reader.huffman(7)
    if value <= 23:
        return 256 + value
    value = value << 1 | reader.bit()
    if 0x30 <= value <= 0xBF:
        return value - 0x30
    if 0xC0 <= value <= 0xC7:
        return 280 + value - 0xC0
    value = value << 1 | reader.bit()
    return 144 + value - 0x190


def parse_streams(data):
    # Returns every stream as (tokens, finished); only fixed and stored blocks are accepted, and
    # the last stream may stop at any block boundary
    reader = BitReader(data)
    streams = []
    tokens = []
    while not reader.at_end():
        final = reader.bit()
        block_type = reader.bits(2)
        if block_type == 0:
            reader.align()
            length = reader.bits(16)
            if reader.bits(16) != length ^ 0xFFFF:
                raise ValueError("stored block length check")
            for _ in range(length):
                tokens.append(("literal", reader.bits(8)))
        elif block_type == 1:
            while True:
                symbol = fixed_symbol(reader)
                if symbol < 256:
                    tokens.append(("literal", symbol))
                elif symbol == 256:
                    break
                else:
                    base, extra = LENGTHS[symbol - 257]
                    length = base + reader.bits(extra)
                    base, extra = DISTANCES[reader.huffman(5)]
                    tokens.append(("match", length, base + reader.bits(extra)))
        else:
            raise ValueError(f"block type {block_type}")
        if final:
            reader.align()
            streams.append((tokens, True))
            tokens = []
    streams.append((tokens, False))
    return streams


def inflate_streams(data):
    streams = []
    while True:
        decoder = zlib.decompressobj(-15)
        streams.append(decoder.decompress(data))
        if not decoder.eof:
            return streams
        data = decoder.unused_data
        if not data:
            streams.append(b"")
            return streams


def common_prefix(data, source, here, limit):
    count = 0
    while count < limit and data[source + count] == data[here + count]:
        count += 1
    return count


# Session: drives the engine and keeps each flow's input as the rule sees it


class StreamRecord:
    def __init__(self):
        self.data = bytearray()
        self.literal_only = bytearray()
        self.segment_ends = []
        self.history_starts = [0]
        self.flushed = 0
        self.closed = False


class FlowRecord:
    def __init__(self):
        self.streams = [StreamRecord()]
        self.ends = []
        self.chunks = []
        self.replies = []

    @property
    def stream(self):
        return self.streams[-1]

    def add(self, payload, last, literal_only):
        self.stream.data += payload
        self.stream.literal_only += bytes([literal_only]) * len(payload)
        if last:
            self.end_segment(flush=True)
            self.ends.append(("message", len(self.streams) - 1, len(self.stream.data)))

    def end_segment(self, flush=False):
        stream = self.stream
        if stream.data and (not stream.segment_ends or stream.segment_ends[-1] != len(stream.data)):
            stream.segment_ends.append(len(stream.data))
        if flush:
            stream.flushed = len(stream.data)

    def retire(self):
        self.stream.history_starts.append(len(self.stream.data))

    def close(self):
        self.end_segment(flush=True)
        self.ends.append(("close", len(self.streams) - 1, len(self.stream.data)))
        self.stream.closed = True
        self.streams.append(StreamRecord())


class Session:
    def __init__(self):
        self.engine = Engine()
        self.eras = [defaultdict(FlowRecord)]
        self.phases = [defaultdict(list)]
        self.modes = {}

    @property
    def flows(self):
        return self.eras[-1]

    def send(self, beat):
        mark = len(self.engine.log)
        self.engine.offer(beat)
        self.follow_log(mark)
        record = self.flows[beat.flow]
        if beat.in_type == TYPE_DATA:
            count = beat.in_bytes if beat.last and 1 <= beat.in_bytes <= 16 else 16
            record.add(beat.data[:count], beat.last, self.modes.get(beat.flow, False))
        elif beat.in_type == TYPE_CONFIG:
            opcode = beat.data[0]
            if opcode == OPCODE_CLOSE:
                record.close()
            elif opcode in (OPCODE_STATUS, OPCODE_MODE):
                record.end_segment()
            if opcode == OPCODE_MODE:
                self.modes[beat.flow] = bool(beat.data[1] & 1)
        self.collect()

    def message(self, flow, payload):
        for beat in message_beats(flow, payload):
            self.send(beat)

    def config(self, flow, opcode, argument=0):
        self.send(config_beat(flow, opcode, argument))

    def follow_log(self, mark):
        for event in self.engine.log[mark:]:
            if event[0] == "evict":
                self.flows[event[1]].end_segment(flush=True)
            elif event[0] == "bind":
                self.flows[event[1]].retire()

    def collect(self):
        for chunk in self.engine.take_output():
            record = self.flows[chunk.flow]
            (record.chunks if chunk.out_type == OUT_DATA else record.replies).append(chunk)
            queue = self.phases[-1][(chunk.flow, chunk.out_type)]
            queue += [(byte, chunk.last and index == len(chunk.data) - 1) for index, byte in enumerate(chunk.data)]

    def bist(self):
        mark = len(self.engine.log)
        self.engine.bist()
        self.follow_log(mark)
        for record in self.flows.values():
            record.end_segment(flush=True)
            record.retire()
        self.modes.clear()
        self.collect()
        self.phases.append(defaultdict(list))

    def core_reset(self):
        self.engine.core_reset()
        self.collect()
        self.eras.append(defaultdict(FlowRecord))
        self.phases.append(defaultdict(list))
        self.modes.clear()

    def reset_during_bist(self):
        mark = len(self.engine.log)
        self.engine.reset_during_bist()
        self.follow_log(mark)
        self.collect()
        self.eras.append(defaultdict(FlowRecord))
        self.phases.append(defaultdict(list))
        self.modes.clear()

    def output(self, flow):
        return b"".join(chunk.data for chunk in self.flows[flow].chunks)


# Checks; each returns a list of problems so that a test can also show it failing


def check_round_trip(record, data):
    problems = []
    try:
        decoded = inflate_streams(data)
    except zlib.error as error:
        return [f"zlib: {error}"]
    expected = [stream for stream in record.streams if stream.closed or stream.data]
    for index, stream in enumerate(expected):
        got = decoded[index] if index < len(decoded) else b""
        want = bytes(stream.data if stream.closed else stream.data[:stream.flushed])
        if got != want:
            problems.append(f"stream {index}: {len(got)} bytes decoded, {len(want)} expected, differ")
    return problems


def check_arrival(record, chunks):
    problems = []
    ends = list(record.ends)
    decoder = zlib.decompressobj(-15)
    decoded = b""
    for chunk in chunks:
        try:
            decoded += decoder.decompress(chunk.data)
        except zlib.error as error:
            return problems + [f"zlib: {error}"]
        if not chunk.last:
            continue
        if not ends:
            problems.append("out_last with no message end or CLOSE")
            continue
        kind, stream_index, offset = ends.pop(0)
        want = bytes(record.streams[stream_index].data[:offset])
        if decoded != want:
            problems.append(f"{kind} end of stream {stream_index}: output does not decode on arrival")
        if kind == "close":
            if not decoder.eof or decoder.unused_data:
                problems.append(f"close of stream {stream_index}: stream not finished at out_last")
            decoder = zlib.decompressobj(-15)
            decoded = b""
    if ends:
        problems.append(f"{len(ends)} message ends without out_last")
    return problems


def check_tokens(record, data):
    problems = []
    try:
        streams = parse_streams(data)
    except ValueError as error:
        return [f"parse: {error}"]
    for index, (tokens, _) in enumerate(streams):
        if index >= len(record.streams):
            if tokens:
                problems.append("output beyond the recorded streams")
            continue
        stream = record.streams[index]
        position = 0
        for token in tokens:
            if position >= len(stream.data):
                problems.append(f"stream {index}: more output than input")
                break
            if token[0] == "literal":
                if token[1] != stream.data[position]:
                    problems.append(f"stream {index} position {position}: wrong literal")
                position += 1
                continue
            _, length, distance = token
            start = max(point for point in stream.history_starts if point <= position)
            end = min(point for point in stream.segment_ends + [len(stream.data)] if point > position)
            where = f"stream {index} position {position}"
            if stream.literal_only[position]:
                problems.append(f"{where}: match in literal-only mode")
            if not 47 <= distance <= min(4095, position - start):
                problems.append(f"{where}: distance {distance} outside 47 .. history {position - start}")
            elif length != common_prefix(stream.data, position - distance, position, min(258, end - position)):
                problems.append(f"{where}: length {length} is not the longest allowed")
            position += length
    return problems


def check_flow(record):
    data = b"".join(chunk.data for chunk in record.chunks)
    return check_round_trip(record, data) + check_arrival(record, record.chunks) + check_tokens(record, data)


def check_session(session):
    problems = []
    for era, flows in enumerate(session.eras):
        for flow, record in flows.items():
            problems += [f"era {era} flow {flow:#04x}: {problem}" for problem in check_flow(record)]
    return problems


def tokens_of(data):
    return [token for tokens, _ in parse_streams(data) for token in tokens]


def case(name):
    return (CASES / name).read_bytes()


def split_messages(data, sizes):
    messages = []
    index = 0
    while index < len(data):
        size = sizes[len(messages) % len(sizes)]
        messages.append(data[index:index + size])
        index += size
    return messages


CASE_FILES = sorted(path.name for path in CASES.iterdir() if path.suffix in (".txt", ".bin"))
LARGE_CASE_FILES = [name for name in CASE_FILES if (CASES / name).stat().st_size > 1000]


# Round trip of every case file


@pytest.mark.parametrize("name", CASE_FILES)
def test_case_round_trip_one_flow(name):
    session = Session()
    for message in split_messages(case(name), [1500, 1, 300, 17, 16, 3, 700]):
        session.message(0x05, message)
    session.config(0x05, OPCODE_CLOSE)
    assert check_session(session) == []
    assert inflate_streams(session.output(0x05))[0] == case(name)


@pytest.mark.parametrize("name", LARGE_CASE_FILES)
def test_case_round_trip_rotated_with_swaps(name):
    data = case(name)[:6000]
    session = Session()
    streams = []
    for flow in range(14):
        part = data[flow * len(data) // 14:(flow + 1) * len(data) // 14]
        beats = []
        for message in split_messages(part, [200, 33, 90]):
            beats += message_beats(0x40 + flow, message)
        streams.append(beats)
    for beat in gen_vectors.rotate(streams):
        session.send(beat)
    assert any(event[0] == "evict" for event in session.engine.log)
    assert check_session(session) == []


# Exact bytes against zlib where no match is possible


def zlib_fixed(message):
    compressor = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
    body = compressor.compress(message) + compressor.flush(zlib.Z_SYNC_FLUSH)
    return body, compressor.flush(zlib.Z_FINISH)


@pytest.mark.parametrize("name", ["message_one_byte.bin", "message_three_bytes.bin"])
def test_short_message_exact_bytes(name):
    message = case(name)
    session = Session()
    session.message(0x70, message)
    session.config(0x70, OPCODE_CLOSE)
    body, final = zlib_fixed(message)
    chunks = session.flows[0x70].chunks
    assert [(chunk.data, chunk.last) for chunk in chunks] == [(body, True), (final, True)]
    assert final == b"\x03\x00"


def test_exact_bytes_check_can_fail():
    session = Session()
    session.message(0x70, b"abc")
    body, _ = zlib_fixed(b"abd")
    assert session.flows[0x70].chunks[0].data != body


# Rule details


def test_bucket_formula():
    def field(value, high, low):
        return value >> low & ((1 << (high - low + 1)) - 1)

    for word in [b"abcd", b"\xff\xff\xff\xff", b"\x00\x00\x00\x80", b"Q\x00\x00\x00"]:
        t = int.from_bytes(word, "little")
        expected = field(t, 6, 0) ^ field(t, 13, 7) ^ field(t, 20, 14) ^ field(t, 27, 21) ^ field(t, 31, 28)
        assert bucket_of(*word) == expected
    assert bucket_of(*b"abcd") == 0x61 ^ 0x44 ^ 0x0D ^ 0x23 ^ 0x6


def unique(count, first=0):
    return bytes(range(first, first + count))


class Builder:
    # Fresh bytes take unused values, and each new four-byte sequence an unused bucket, so that no
    # other way steals the candidate that a test expects
    def __init__(self, seed):
        self.data = bytearray()
        self.buckets = set()
        self.random = random.Random(seed)

    def bucket_with(self, byte):
        if len(self.data) < 3:
            return None
        return bucket_of(*self.data[-3:], byte)

    def push(self, byte):
        bucket = self.bucket_with(byte)
        self.data.append(byte)
        if bucket is not None:
            self.buckets.add(bucket)

    def fresh(self, count):
        start = len(self.data)
        for _ in range(count):
            choices = [byte for byte in range(256) if byte not in self.data and self.bucket_with(byte) not in self.buckets]
            self.push(self.random.choice(choices))
        return bytes(self.data[start:])

    def copy(self, piece):
        for byte in piece:
            self.push(byte)
        return piece


def test_distance_below_47_is_not_searched():
    block = unique(46, 0x80)
    session = Session()
    session.message(1, block + block[:10])
    assert all(token[0] == "literal" for token in tokens_of(session.output(1)))


def test_distance_47_is_searched():
    block = unique(47, 0x80)
    session = Session()
    session.message(1, block + block[:10])
    tokens = tokens_of(session.output(1))
    assert tokens == [("literal", byte) for byte in block] + [("match", 10, 47)]


def test_match_stops_at_command_and_continues_after_it():
    block = Builder(1).fresh(60)
    session = Session()
    beats = message_beats(1, block + block)
    for index, beat in enumerate(beats):
        if index == 6:
            session.config(1, OPCODE_STATUS)
        session.send(beat)
    tokens = tokens_of(session.output(1))
    assert tokens[60:] == [("match", 36, 60), ("match", 24, 60)]
    assert check_session(session) == []


def test_match_does_not_cross_message_end():
    block = Builder(2).fresh(60)
    session = Session()
    session.message(1, block + block[:20])
    session.message(1, block[20:])
    tokens = tokens_of(session.output(1))
    assert tokens[60:] == [("match", 20, 60), ("match", 40, 60)]
    assert check_session(session) == []


def test_match_length_capped_at_258():
    block = Builder(3).fresh(60)
    session = Session()
    session.message(1, block * 6)
    tokens = tokens_of(session.output(1))
    assert tokens[60:] == [("match", 258, 60), ("match", 42, 60)]
    assert check_session(session) == []


def test_run_of_one_byte_finds_no_candidate():
    # Every position of a run lands in one bucket, so its four ways all lie closer than 47
    session = Session()
    session.message(1, bytes([0x55]) * 700)
    assert all(token[0] == "literal" for token in tokens_of(session.output(1)))


def test_spent_continuation_position_is_a_literal():
    # A match of exactly 16 ends where its continuation compare failed; that position had no compare of its own
    builder = Builder(4)
    tail = builder.fresh(8)
    builder.fresh(8)
    repeat = builder.fresh(16)
    builder.fresh(31)
    builder.copy(repeat)
    builder.copy(tail)
    ending = builder.fresh(2)
    session = Session()
    session.message(1, bytes(builder.data))
    tokens = tokens_of(session.output(1))
    assert tokens[63:] == [("match", 16, 47), ("literal", tail[0]), ("match", 7, 79),
                           ("literal", ending[0]), ("literal", ending[1])]
    assert check_session(session) == []


def test_farthest_distance():
    pattern = Builder(5).fresh(40)
    session = Session()
    session.message(1, pattern + bytes(4000) + pattern)
    assert tokens_of(session.output(1))[-1] == ("match", 40, 4040)

    # Beyond 4095 the stored position aliases to a distance of 4
    session = Session()
    session.message(1, pattern + bytes(4060) + pattern)
    assert tokens_of(session.output(1))[-40:] == [("literal", byte) for byte in pattern]
    assert check_session(session) == []


def test_repeated_blocks_stay_within_window():
    session = Session()
    for message in split_messages(case("repeated_block_distance_4100_16k.bin"), [1000]):
        session.message(1, message)
    distances = {token[2] for token in tokens_of(session.output(1)) if token[0] == "match"}
    assert max(distances, default=0) <= 4095
    assert check_session(session) == []


# Streams and commands


def test_close_then_same_content_starts_anew():
    message = case("text_english_words_64k.txt")[:900]
    session = Session()
    session.message(2, message)
    session.config(2, OPCODE_CLOSE)
    first = session.output(2)
    session.message(2, message)
    second = session.output(2)[len(first):]

    # Epochs retire the old ways, so the second stream equals the first one
    assert second == first[:-2]
    assert first[-2:] == b"\x03\x00"
    assert zlib.decompressobj(-15).decompress(second) == message
    assert check_session(session) == []


def test_close_mid_message():
    message = case("text_english_words_64k.txt")[:200]
    beats = message_beats(3, message)
    session = Session()
    for beat in beats[:6]:
        session.send(beat)
    session.config(3, OPCODE_CLOSE)
    for beat in beats[6:]:
        session.send(beat)
    session.config(3, OPCODE_STATUS)
    chunks = session.flows[3].chunks
    assert chunks[0].last and chunks[0].data.endswith(b"\x00\x00\xff\xff\x03\x00")
    decoded = inflate_streams(session.output(3))
    assert decoded[:2] == [message[:96], message[96:]]
    reply = session.flows[3].replies[0].data
    assert int.from_bytes(reply[4:8], "little") == len(message) - 96
    assert int.from_bytes(reply[8:10], "little") == 1
    assert check_session(session) == []


def test_close_of_unbound_flows():
    session = Session()
    session.config(9, OPCODE_CLOSE)
    assert [(chunk.data, chunk.last) for chunk in session.flows[9].chunks] == [(b"\x03\x00", True)]
    session.message(9, b"hello there")
    for flow in range(20, 32):
        session.message(flow, b"some other flow data")
    assert session.engine.context_of(9) is None
    session.config(9, OPCODE_CLOSE)
    session.message(9, b"hello again")
    decoded = inflate_streams(session.output(9))
    assert decoded == [b"", b"hello there", b"hello again"]
    assert check_session(session) == []


def status_of(session, flow):
    session.config(flow, OPCODE_STATUS)
    reply = session.flows[flow].replies[-1]
    assert reply.out_type == OUT_STATUS and reply.last and len(reply.data) == 16
    return reply.data


def test_status_fields():
    session = Session()
    assert status_of(session, 0x44) == bytes([2, 0x44, 0, 0xFF]) + bytes(12)
    session.message(0x40, b"x" * 40)
    session.message(0x41, b"y" * 5)
    session.message(0x41, b"z" * 33)
    reply = status_of(session, 0x41)
    assert reply == bytes([2, 0x41, 1, 1, 38, 0, 0, 0, 2, 0]) + bytes(6)

    # Counts include the beats of an open message
    session.send(message_beats(0x41, b"w" * 40)[0])
    assert status_of(session, 0x41)[4:10] == bytes([54, 0, 0, 0, 2, 0])

    # An evicted flow keeps its counts and mode
    session.config(0x40, OPCODE_MODE, 1)
    for flow in range(0x50, 0x5C):
        session.message(flow, b"filler")
    assert session.engine.context_of(0x40) is None
    assert status_of(session, 0x40) == bytes([2, 0x40, 2, 0xFF, 40, 0, 0, 0, 1, 0]) + bytes(6)

    # CLOSE clears the counts but not the mode
    session.config(0x40, OPCODE_CLOSE)
    assert status_of(session, 0x40) == bytes([2, 0x40, 2, 0xFF]) + bytes(12)
    session.message(0x40, b"abc")
    assert status_of(session, 0x40)[:10] == bytes([2, 0x40, 3, session.engine.bound[0x40], 3, 0, 0, 0, 1, 0])
    assert check_session(session) == []


def test_in_bytes_normalisation_and_ignored_fields():
    session = Session()
    payload = bytes(range(0x61, 0x71))
    session.send(Beat(6, TYPE_DATA, False, 3, payload))
    session.send(Beat(6, TYPE_DATA, True, 0, payload))
    session.send(Beat(6, TYPE_DATA, True, 25, payload))
    session.send(Beat(6, TYPE_CONFIG, True, 9, bytes([OPCODE_STATUS, 0xEE]) + payload[:14]))
    assert session.flows[6].replies[0].data[4:10] == bytes([48, 0, 0, 0, 2, 0])
    assert inflate_streams(session.output(6))[0] == payload * 3


def test_dropped_beats_have_no_effect():
    session = Session()
    session.message(7, b"first message of flow seven")
    before = session.engine.last_use[:]
    session.send(Beat(7, 2, True, 16, bytes(16)))
    session.send(Beat(7, 3, False, 16, bytes(16)))
    session.send(Beat(7, TYPE_CONFIG, False, 16, bytes([0]) + bytes(15)))
    session.send(Beat(7, TYPE_CONFIG, False, 16, bytes([4]) + bytes(15)))
    session.send(Beat(8, TYPE_CONFIG, False, 16, bytes([0xFF]) + bytes(15)))
    assert session.engine.last_use == before
    assert session.flows[7].chunks[-1].last and not session.flows[7].replies
    assert not session.flows[8].chunks and 8 not in session.engine.bound


def test_mode_literal_only():
    text = case("text_english_words_64k.txt")[:3000]
    session = Session()
    session.config(4, OPCODE_MODE, 1)
    session.message(4, text[:1500])
    session.message(4, text[:1500])
    assert all(token[0] == "literal" for token in tokens_of(session.output(4)))

    # Mode stays across CLOSE and eviction
    session.config(4, OPCODE_CLOSE)
    for flow in range(0x20, 0x2C):
        session.message(flow, b"filler message")
    session.message(4, text[:1500])
    assert all(token[0] == "literal" for token in tokens_of(session.output(4)))

    # Positions after MODE off match into history written in literal-only mode
    session.config(4, OPCODE_MODE, 0)
    mark = len(session.output(4))
    session.message(4, text[:1500])
    assert any(token[0] == "match" for token in tokens_of(session.output(4)[mark:]))
    assert check_session(session) == []


# Dispatcher


def test_binding_order_and_least_recently_used_victim():
    session = Session()
    for flow in range(12):
        session.message(0x10 + flow, b"bind me")
    assert [session.engine.bound[0x10 + flow] for flow in range(12)] == list(range(12))

    # STATUS of a bound flow counts as a use; a dropped beat does not
    session.config(0x10, OPCODE_STATUS)
    session.send(Beat(0x11, 2, False, 16, bytes(16)))
    session.message(0x30, b"new flow")
    assert session.engine.bound[0x30] == 1
    assert 0x11 not in session.engine.bound

    # The evicted flow comes back in the least recently used context
    session.message(0x11, b"back again")
    assert session.engine.bound[0x11] == 2
    assert check_session(session) == []


def test_epoch_wraps_after_fifteen_retirements():
    session = Session()
    epochs = []
    for index in range(19):
        session.message(0x60 + index % 2, case("text_english_words_64k.txt")[index * 48:index * 48 + 48])
        for flow in range(0x40, 0x4B):
            session.message(flow, b"keep busy")
        epochs.append(session.engine.contexts[0].epoch)
    binds = [event for event in session.engine.log if event[0] == "bind" and event[2] == 0]
    assert len(binds) >= 17
    assert epochs[:17] == list(range(1, 16)) + [1, 2]
    assert session.engine.contexts[0].stats["stale_equal_epoch"] > 0
    assert check_session(session) == []


def test_swaps_vectors_reach_stale_ways():
    session = Session()
    for item in gen_vectors.swaps(gen_vectors.Material(100 + list(gen_vectors.RUNS).index("swaps"))):
        session.send(item)
    stats = session.engine.stats()
    assert max(context.stats["binds"] for context in session.engine.contexts) >= 17
    assert stats["stale_candidates"] > 0 and stats["stale_matches"] > 0
    lanes = defaultdict(set)
    for event in session.engine.log:
        if event[0] == "bind":
            lanes[event[1]].add(event[2] // 4)
    assert any(len(found) > 1 for found in lanes.values())
    assert check_session(session) == []


# Resets and BIST


def test_bist_point_mid_stream():
    text = case("text_english_words_64k.txt")
    session = Session()
    streams = [message_beats(0x20 + flow, text[flow * 700:flow * 700 + 600]) for flow in range(3)]
    beats = gen_vectors.rotate(streams)
    session.config(0x21, OPCODE_MODE, 1)
    for beat in beats[:50]:
        session.send(beat)
    before = {flow: len(session.flows[flow].chunks) for flow in (0x20, 0x21, 0x22)}
    session.bist()

    # The drain closes each open block with a sync flush and no out_last
    for flow in (0x20, 0x21, 0x22):
        drained = session.flows[flow].chunks[before[flow]:]
        assert len(drained) == 1 and not drained[0].last and drained[0].data.endswith(b"\x00\x00\xff\xff")
    assert all(context.flow is None and context.epoch == 0 for context in session.engine.contexts)
    assert status_of(session, 0x21) == bytes([2, 0x21, 0, 0xFF]) + bytes(12)

    for beat in beats[50:]:
        session.send(beat)
    assert session.engine.bound[beats[50].flow] == 0
    for flow in range(3):
        assert inflate_streams(session.output(0x20 + flow))[0] == text[flow * 700:flow * 700 + 600]
    assert check_session(session) == []


def test_core_reset_point():
    text = case("text_english_words_64k.txt")
    session = Session()
    session.message(1, text[:500])
    session.send(message_beats(2, text[500:900])[0])
    session.config(1, OPCODE_MODE, 1)
    session.core_reset()
    after = [message_beats(2, text[900:1300]), message_beats(3, text[:500])]
    for beat in gen_vectors.rotate(after):
        session.send(beat)

    # After the reset the engine behaves as a new one
    fresh = Session()
    for beat in gen_vectors.rotate(after):
        fresh.send(beat)
    for flow in (2, 3):
        assert session.output(flow) == fresh.output(flow)
    assert session.engine.bound == {2: 0, 3: 1}
    assert check_session(session) == []


def test_reset_during_bist_drains_then_resets():
    session = Session()
    session.send(message_beats(1, b"x" * 100)[0])
    session.reset_during_bist()
    assert session.eras[0][1].chunks[-1].data.endswith(b"\x00\x00\xff\xff")
    assert session.engine.bound == {} and not session.engine.words


# The checks fail on bad output


def good_session():
    session = Session()
    text = case("text_english_words_64k.txt")
    for message in split_messages(text[:2000], [400, 300]):
        session.message(1, message)
    assert check_session(session) == []
    return session


def test_round_trip_check_reports_a_corrupted_byte():
    session = good_session()
    record = session.flows[1]
    data = bytearray(session.output(1))
    data[len(data) // 2] ^= 0x10
    assert check_round_trip(record, bytes(data)) != []


def test_arrival_check_reports_a_missing_out_last():
    session = good_session()
    record = session.flows[1]
    chunks = list(record.chunks)
    chunks[1] = type(chunks[1])(chunks[1].flow, chunks[1].out_type, chunks[1].data, False)
    assert check_arrival(record, chunks) != []


def test_token_check_reports_short_distances():
    session = good_session()
    record = session.flows[1]
    stream = bytes(record.streams[0].data)
    compressor = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
    data = compressor.compress(stream) + compressor.flush(zlib.Z_SYNC_FLUSH)
    problems = check_tokens(record, data)
    assert any("distance" in problem for problem in problems)


def test_token_check_reports_a_short_match():
    block = unique(60, 0x80)
    session = Session()
    session.message(1, block + block)
    context = Context(0, [])
    context.flow = 1
    for byte in block:
        context.put_literal(byte)
    context.put_match(50, 60)
    for byte in block[50:]:
        context.put_literal(byte)
    context.close_block()
    problems = check_tokens(session.flows[1], context.writer.take())
    assert any("longest" in problem for problem in problems)


# Bench vectors


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    return [int(line, 16) for line in lines[1:]]


def vector_session(name):
    session = Session()
    records = read_hex(VECTORS / f"{name}_in.hex")
    assert len(records) <= 16384 and records[-1] >> 156 == 15
    points = {1: session.core_reset, 2: session.bist, 3: session.reset_during_bist}
    for value in records[:-1]:
        kind = value >> 156
        if kind == 0:
            assert value >> 144 & 0xFFF == 0
            data = (value & ((1 << 128) - 1)).to_bytes(16, "little")
            session.send(Beat(value >> 136 & 0xFF, value >> 133 & 3, bool(value >> 135 & 1), value >> 128 & 0x1F, data))
        else:
            assert value & ((1 << 156) - 1) == 0
            points[kind]()
    return session


def expected_phases(name):
    phases = [defaultdict(list)]
    records = read_hex(VECTORS / f"{name}_out.hex")
    assert len(records) <= 131072 and records[-1] >> 28 == 15
    for value in records[:-1]:
        kind = value >> 28
        if kind == 1:
            phases.append(defaultdict(list))
            continue
        assert kind == 0 and value >> 26 & 3 == 0 and value >> 9 & 0x7F == 0
        phases[-1][(value >> 16 & 0xFF, value >> 24 & 3)].append((value & 0xFF, bool(value >> 8 & 1)))
    return phases


@pytest.mark.parametrize("name", list(gen_vectors.RUNS))
def test_vectors_follow_the_model(name):
    session = vector_session(name)
    assert [dict(phase) for phase in session.phases] == [dict(phase) for phase in expected_phases(name)]
    assert check_session(session) == []


def test_vector_check_reports_a_changed_byte(tmp_path, monkeypatch):
    for suffix in ("in", "out"):
        (tmp_path / f"short_message_{suffix}.hex").write_text((VECTORS / f"short_message_{suffix}.hex").read_text())
    lines = (tmp_path / "short_message_out.hex").read_text().splitlines()
    lines[3] = f"{int(lines[3], 16) ^ 1:08x}"
    (tmp_path / "short_message_out.hex").write_text("\n".join(lines) + "\n")
    monkeypatch.setattr(sys.modules[__name__], "VECTORS", tmp_path)
    session = vector_session("short_message")
    assert [dict(phase) for phase in session.phases] != [dict(phase) for phase in expected_phases("short_message")]


def test_vectors_are_current(tmp_path):
    for index, (name, build) in enumerate(gen_vectors.RUNS.items()):
        gen_vectors.write_run(name, build(gen_vectors.Material(100 + index)), tmp_path)
        for suffix in ("in", "out"):
            fresh = (tmp_path / f"{name}_{suffix}.hex").read_text()
            assert fresh == (VECTORS / f"{name}_{suffix}.hex").read_text(), f"{name}_{suffix}.hex is stale"


def test_vector_sizes():
    total = sum(path.stat().st_size for path in VECTORS.glob("*.hex"))
    assert total < 8 * 1024 * 1024
    assert len(list(VECTORS.glob("*_in.hex"))) == len(gen_vectors.RUNS)
