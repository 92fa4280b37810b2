# Expected events of a lane from its words and its configuration

from .bits import split_segments
from .events import *
from .h264_parser import H264Parser
from .lanes import LANES
from .mpeg2_parser import Mpeg2Parser

SOURCE_PARSER = 0
SOURCE_BUFFER = 1
SOURCE_BLOCK = 2

TIME_MODULUS = 1 << 33
TIME_HALF = 1 << 32
TIME_MARGIN = 1 << 20

# Ring entry limits of the bucket store (DTS step and bytes of an access unit)
RING_STEP_LIMIT = 1 << 13
RING_SIZE_LIMIT = 1 << 19


class LaneConfig:
    def __init__(self, mpeg2=False, time_offset=0, buffer_size=0xFFFFFFFF,
                 mb_bits_limit=3200, level_limit=2047):
        self.mpeg2 = mpeg2
        self.time_offset = time_offset
        self.buffer_size = buffer_size
        self.mb_bits_limit = mb_bits_limit
        self.level_limit = level_limit


class Event:
    def __init__(self, source, lane, code, picture, mb, detail):
        self.source = source
        self.lane = lane
        self.code = code
        self.picture = picture
        self.mb = mb
        self.detail = detail

    def words(self):
        first = (1 << 31) | (self.lane << 28) | (self.code << 20) | (self.picture & 0xFFFFF)
        second = ((self.mb & 0x1FFF) << 18) | (self.detail & 0x3FFFF)
        return first, second

    def line(self):
        first, second = self.words()
        return f"{self.source} {self.lane} {first:08X} {second:08X}"

    def __repr__(self):
        return (f"Event(S{self.source} L{self.lane} code {self.code:#04x} pic {self.picture} "
                f"mb {self.mb} detail {self.detail:#x})")


class Legality:
    """Picture count, macroblock order and the per-macroblock limits of one lane."""

    def __init__(self, lane, config, events):
        self.lane = lane
        self.config = config
        self.events = events
        self.picture = 0
        self.last_coded = None
        self.mb_count = 0

    def emit(self, code, mb, detail):
        self.events.append(Event(SOURCE_PARSER, self.lane, code, self.picture, mb, detail))

    def parser_event(self, code, mb, detail):
        self.emit(code, mb, detail)
        if mb == NO_MB:
            self.last_coded = None

    def new_picture(self):
        self.picture = (self.picture + 1) % (1 << 20)
        self.last_coded = None

    def slice_record(self, first_address):
        if self.last_coded is not None and first_address <= self.last_coded:
            self.emit(MB_ADDRESS, first_address, self.last_coded)
            self.last_coded = None

    def mb_record(self, address, bits, max_level, run_fault):
        self.mb_count += 1
        if max_level > self.config.level_limit:
            self.emit(COEF_RANGE, address, min(max_level, 0x1FFFF))
        if run_fault:
            self.emit(RUN_RANGE, address, 0)
        if bits > self.config.mb_bits_limit:
            self.emit(MB_BITS, address, min(bits, 65535))
        self.last_coded = address


def lane_bytes(words):
    data = bytearray()
    for word in words:
        data += word.data.to_bytes(4, "big")[:word.size]
    return bytes(data)


def parse_lane(lane, words, config, lanes=LANES):
    """Returns the parser and legality events (S = 0) of one lane."""
    events = []
    legality = Legality(lane, config, events)
    if config.mpeg2:
        parser = Mpeg2Parser(lane, legality)
    else:
        parser = H264Parser(lane, legality, lanes)
    for segment in split_segments(lane_bytes(words), keep_zeros=config.mpeg2):
        parser.segment(segment)
    return events, legality


def buffer_model(lane, words, config, lanes=LANES, index=0, previous_dts=None, suspended=False):
    """Returns the buffer-model events (S = 1) of one lane.

    The lane's time is taken as TIME_OFFSET, which holds while every DTS lies
    more than 2^20 ticks away from it, and other streams are refused. Starts
    are taken to be far enough apart that none is folded into another.

    A part of a lane's words after a time-base restart starts with the index
    and the DTS of the access unit before it, since the order check runs on
    across the restart. A suspended part only counts and orders its starts.
    """
    events = []
    ring_entries = 32 if lanes == 5 else 64
    time = config.time_offset % TIME_MODULUS
    fullness = 0
    overflowing = False
    pending = []
    tail_dts = None
    first_index = index

    def due(dts):
        distance = (time - dts) % TIME_MODULUS
        if min(distance, TIME_MODULUS - distance) <= TIME_MARGIN:
            raise ValueError(f"lane {lane}: DTS {dts:#x} within the timing margin")
        return distance < TIME_HALF

    def emit(code, detail):
        events.append(Event(SOURCE_BUFFER, lane, code, 0, NO_MB, detail))

    for word in words:
        if word.dts_valid:
            index += 1
            if previous_dts is not None:
                step = (word.dts - previous_dts) % TIME_MODULUS
                if step == 0 or step >= TIME_HALF:
                    emit(DTS_ORDER, index)
            previous_dts = word.dts
            if suspended:
                continue
            # Access units leave in ring order, each under the largest DTS up to it.
            while pending and due(pending[0][1]):
                fullness -= pending.pop(0)[2]
            beyond = False
            if pending:
                step = (word.dts - tail_dts) % TIME_MODULUS
                if step >= TIME_HALF:
                    step = 0
                beyond = (len(pending) > ring_entries or step >= RING_STEP_LIMIT
                          or pending[-1][2] >= 8 * RING_SIZE_LIMIT)
                tail_dts = (tail_dts + step) % TIME_MODULUS
            if beyond:
                pending = []
                fullness = 0
                overflowing = False
            if not pending:
                tail_dts = word.dts
            pending.append([index, tail_dts, 0])
            if due(word.dts):
                emit(BUFFER_UNDERFLOW, index)
            if beyond:
                emit(BUFFER_RANGE, index)
        if index == first_index or suspended:
            continue
        bits = 8 * word.size
        fullness += bits
        pending[-1][2] += bits
        too_full = fullness > config.buffer_size
        if too_full and not overflowing:
            emit(BUFFER_OVERFLOW, index)
        overflowing = too_full
    return events


def analyze(lane_words, configs, lanes=LANES):
    """Returns the expected events of every lane as a list of Event in class order."""
    result = []
    for lane, words in sorted(lane_words.items()):
        config = configs[lane]
        parsed, _ = parse_lane(lane, words, config, lanes)
        result += parsed
        result += buffer_model(lane, words, config, lanes)
    return result
