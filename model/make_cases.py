# Test-case writer

import argparse
import os
import random
import sys

from . import lanes as lanes_module
from .analyzer import LaneConfig, Legality, buffer_model, lane_bytes, parse_lane
from .events import *
from .bits import BitReader, BitWriter, add_emulation_prevention, split_segments
from .h264_gen import H264Generator, Planted, nal_unit
from .h264_parser import H264Parser
from .mpeg2_gen import Mpeg2Generator
from .lanes import H264_END, MPEG2_END, h264_bytes, pack_words, write_case

CASES_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
DTS_STEP = 3600
DTS_AHEAD = 1 << 24


class LaneBuild:
    """One lane of a case: its words, configuration and planted faults."""

    def __init__(self, lane, config, words, planted, note):
        self.lane = lane
        self.config = config
        self.words = words
        self.planted = planted
        self.note = note
        self.counts = (0, 0)


def future_dts(config, count, rng):
    start = (config.time_offset + DTS_AHEAD + rng.randrange(1 << 20)) % (1 << 33)
    return [(start + DTS_STEP * index) % (1 << 33) for index in range(count)]


def h264_streams_lane(lane, streams, config=None, short_rate=0.0):
    """An H.264 lane that carries streams one after another.

    streams is a list of (seed, pictures, faults, generator options). Each
    stream ends with an end-of-stream NAL unit, and the next one starts with
    its own SPS, PPS and IDR picture.
    """
    rng = random.Random(streams[0][0] * 7919 + lane)
    config = config or LaneConfig(time_offset=rng.randrange(1 << 33))
    data = []
    planted = []
    for seed, pictures, faults, options in streams:
        generator = H264Generator(seed, **options)
        units = h264_bytes(generator.access_units(pictures, faults), rng)
        units[-1] += H264_END
        data += units
        planted += generator.planted
    words = pack_words(data, future_dts(config, len(data), rng), rng, short_rate)
    return LaneBuild(lane, config, words, planted, None), data


def h264_lane(lane, seed, pictures, faults=None, config=None, short_rate=0.0, **options):
    return h264_streams_lane(lane, [(seed, pictures, faults, options)], config, short_rate)


def check_planted(build, events):
    """Every planted fault must give exactly one event, and nothing else may."""
    parser_events = [event for event in events if event.source == 0]
    found = [(event.code, event.detail) for event in parser_events]
    wanted = [(fault.code, fault.detail) for fault in build.planted]
    if found != wanted:
        raise AssertionError(f"lane {build.lane}: planted {build.planted} but found {parser_events}")
    for fault, event in zip(build.planted, parser_events):
        if fault.mb != NO_MB and fault.mb != event.mb:
            raise AssertionError(f"lane {build.lane}: {fault} reported at mb {event.mb}")


def expected_events(builds, check=True):
    events = []
    for build in builds:
        parsed, legality = parse_lane(build.lane, build.words, build.config)
        if check:
            check_planted(build, parsed)
        build.counts = (legality.mb_count, legality.picture)
        events += parsed
        events += buffer_model(build.lane, build.words, build.config)
    return events


def gap_after_ends(words, mpeg2, codes):
    """Sets flag bit 1 on the word after the one that holds the last byte of each
    segment whose start code value is in codes, and returns how many were set."""
    data = lane_bytes(words)
    word_of_byte = []
    for index, word in enumerate(words):
        word_of_byte += [index] * word.size
    prefixes = []
    position = data.find(b"\x00\x00\x01")
    while position >= 0:
        prefixes.append(position)
        position = data.find(b"\x00\x00\x01", position + 3)
    count = 0
    for start, following in zip(prefixes, prefixes[1:] + [len(data)]):
        code = data[start + 3] if mpeg2 else data[start + 3] & 31
        if code not in codes:
            continue
        last = following - 1
        while not mpeg2 and data[last] == 0:
            last -= 1
        word = word_of_byte[last]
        if word + 1 < len(words) and not words[word + 1].flags & lanes_module.FLAG_DRAIN:
            words[word + 1].flags |= lanes_module.FLAG_DRAIN
            count += 1
    return count


def h264_ends(build):
    """Kinds of slice ends and PPS ends that one H.264 lane carries."""
    parser = H264Parser(build.lane, Legality(build.lane, build.config, []))
    for segment in split_segments(lane_bytes(build.words)):
        parser.segment(segment)
    names = {0: "P", 1: "B", 2: "I"}
    found = set()
    for kind, mbaff, skipped in parser.slice_ends:
        found.add(f"{names[kind]}{' MBAFF' if mbaff else ''}{' skip' if skipped else ''}")
    found |= {"PPS optional" if optional else "PPS" for optional in parser.pps_ends}
    return found


def set_dts(words, values):
    """Gives the access units of a lane new DTS values, in order."""
    index = 0
    for word in words:
        if word.dts_valid:
            word.dts = values[index] % (1 << 33)
            index += 1


def unit_starts(words):
    return [index for index, word in enumerate(words) if word.dts_valid]


def lane_events(lane, words, config):
    """Parser and buffer-model events and counts of one enabled period of a lane."""
    parsed, legality = parse_lane(lane, words, config)
    buffered = buffer_model(lane, words, config)
    return parsed, buffered, (legality.mb_count, legality.picture)


def describe_lane(build, text):
    return f"Lane {build.lane}: {text} {len(build.words)} words."


def case_workload(root):
    print("case workload")
    builds = []
    notes = []
    high = (16, 3, {2: {"element": "mb_qp_delta", "value": 30}},
            dict(profile=100, width=11, height=9, mode="frame"))
    main = (12, 3, {1: {"element": "coeff_token_vlc"}}, dict(profile=77, width=8, height=6, mode="frame"))
    build, _ = h264_streams_lane(0, [high, main])
    builds.append(build)
    notes.append(describe_lane(build, "two H.264 streams one after the other, each ending in an "
                               "end-of-stream NAL unit. First High profile QCIF frames with 8x8 "
                               "transforms, scaling lists in the SPS and PPS, and an I, B, P picture "
                               "order, mb_qp_delta out of range in picture 2. Then Main profile 128x96 "
                               "frames in I, B, P order, a coeff_token without a matching codeword in "
                               "the B picture."))
    build, _ = h264_lane(1, 13, 4, None, profile=100, width=8, height=6, mode="mbaff")
    builds.append(build)
    notes.append(describe_lane(build, "H.264 High profile MBAFF frames, legal."))
    faults = {2: {"element": "dct_vlc"}}
    build, _ = mpeg2_lane(2, 14, 4, faults, width=10, height=6, progressive=False, field_pictures=True)
    builds.append(build)
    notes.append(describe_lane(build, "MPEG-2 Main profile interlaced field pictures with I, P and B "
                               "pictures, a DCT coefficient without a matching codeword in picture 2."))
    text = ("Sustained workload on all three lanes with the input always offered. Every DTS "
            "lies 2^24 ticks or more ahead of the lane's time, so the buffer model reports nothing.\n"
            + "\n".join(notes))
    write_builds(root, "workload", builds, text)


def mpeg2_lane(lane, seed, pictures, faults=None, config=None, short_rate=0.0, **options):
    rng = random.Random(seed * 7919 + lane)
    config = config or LaneConfig(mpeg2=True, time_offset=rng.randrange(1 << 33))
    generator = Mpeg2Generator(seed, **options)
    units = generator.access_units(pictures, faults)
    units[-1] += MPEG2_END
    words = pack_words(units, future_dts(config, len(units), rng), rng, short_rate)
    return LaneBuild(lane, config, words, generator.planted, generator), units


class SpanReader(BitReader):
    """Bit reader that keeps the kind, bit span and element of every read."""

    last = None

    def __init__(self, data, zero_extend=False):
        super().__init__(data, zero_extend)
        self.spans = []
        SpanReader.last = self

    def u(self, count, element):
        start = self.pos
        value = super().u(count, element)
        self.spans.append(("u", start, self.pos, element))
        return value

    def ue(self, element):
        start = self.pos
        value = super().ue(element)
        self.spans.append(("ue", start, self.pos, element))
        return value

    def se(self, element):
        start = self.pos
        value = super().se(element)
        self.spans[-1] = ("se", start, self.pos, element)
        return value


class H264FaultLane:
    """Builds an H.264 lane picture by picture, with extra NAL units between pictures."""

    def __init__(self, lane, seed, config=None, **options):
        self.lane = lane
        self.rng = random.Random(seed + 100 * lane)
        self.config = config or LaneConfig(time_offset=self.rng.randrange(1 << 33))
        self.generator = H264Generator(seed, **options)
        self.units = []
        self.planted = []
        self.notes = []
        self.seen = 0

    def take_planted(self):
        self.planted += self.generator.planted[self.seen:]
        self.seen = len(self.generator.planted)

    def picture(self, fault=None, kind=None, note=None):
        self.take_planted()
        mark = len(self.units)
        self.units += self.generator.next_picture(fault, kind)

        # Drop a picture that found no place for its fault and code the next one instead
        for _ in range(4):
            if fault is None or fault.get("done") or fault.get("element") is None:
                break
            self.units = self.units[:mark] + self.generator.next_picture(fault, kind)
        if fault is not None and not fault.get("done") and fault.get("element") not in (None,):
            raise AssertionError(f"lane {self.lane}: fault {fault} was not planted")
        self.take_planted()
        if note:
            self.notes.append(note)

    def next_stream(self, seed, **options):
        """Ends the stream with an end-of-stream NAL unit and starts another one."""
        self.take_planted()
        if self.units:
            self.units[-1].append(b"\x0b")
        limits = dict(level_limit=self.config.level_limit, mb_bits_limit=self.config.mb_bits_limit)
        self.generator = H264Generator(seed, **dict(limits, **options))
        self.seen = 0

    def extra(self, nals, code=None, detail=None, note=None):
        self.units.append(list(nals))
        self.take_planted()
        if code is not None:
            self.planted.append(Planted(code, detail, NO_MB, note or ""))
        if note:
            self.notes.append(note)

    def cut_picture(self, kind, read, element, note):
        """Codes pictures until one has a read (u, ue or se) that reports element and
        crosses a byte boundary, and ends that slice at the boundary, so it gives
        SYNTAX_TRUNCATED with that element."""
        for _ in range(6):
            self.take_planted()
            mark = len(self.units)
            self.units += self.generator.next_picture(None, kind)
            self.take_planted()

            # Parse the lane so far and note the bit span of every read of the new picture
            parser = H264Parser(self.lane, Legality(self.lane, self.config, []))
            parser.reader = SpanReader
            candidates = []
            for unit_index, unit in enumerate(self.units):
                for nal_index, nal in enumerate(unit):
                    parser.segment(nal)
                    if unit_index < mark or nal[0] & 31 not in (1, 5):
                        continue
                    text = SpanReader.last.text
                    for read_kind, start, end, found in SpanReader.last.spans:
                        if read_kind != read or found != element:
                            continue
                        for boundary in range(start + 1, end):
                            if boundary % 8 == 0 and "1" in text[boundary - 8:boundary]:
                                candidates.append((unit_index, nal_index, text[:boundary]))
            if not candidates:
                continue

            # Cut one slice of the picture
            unit_index, nal_index, text = self.rng.choice(candidates)
            writer = BitWriter()
            writer.bits(text)
            unit = self.units[unit_index]
            unit[nal_index] = bytes([unit[nal_index][0]]) + add_emulation_prevention(writer.to_bytes())[0]
            self.planted.append(Planted(SYNTAX_TRUNCATED, element, NO_MB, note))
            self.notes.append(note)
            return
        raise AssertionError(f"lane {self.lane}: no {read} read of element {element:#04x} to cut")

    def special_slice(self, first_mb, slice_type, pps_id, nal_type=1):
        writer = BitWriter()
        writer.ue(first_mb)
        writer.ue(slice_type)
        writer.ue(pps_id)
        writer.u(self.rng.getrandbits(16) | 0x8000, 16)
        writer.trailing()
        return nal_unit(nal_type, 2, writer)[0]

    def partitioned_picture(self, note):
        """Codes a P picture of three slices and sends its first slice as a data partition A."""
        self.take_planted()
        slices = self.generator.slices
        self.generator.slices = (3, 3)
        nals = self.generator.next_picture(kind="P")[0]
        self.generator.slices = slices
        if len(nals) < 2 or any(nal[0] & 31 != 1 for nal in nals):
            raise AssertionError(f"lane {self.lane}: no picture of type 1 slices to partition")
        nals[0] = bytes([(nals[0][0] & 0xE0) | 2]) + nals[0][1:]
        self.units.append(nals)

        # Drop what the generator planted in the picture, whose slices the lane skips
        self.seen = len(self.generator.planted)
        self.planted.append(Planted(UNSUPPORTED, UNS_PARTITIONING, NO_MB, note))
        self.notes.append(note)

    def build(self):
        data = h264_bytes(self.units, self.rng)
        data[-1] += H264_END
        words = pack_words(data, future_dts(self.config, len(data), self.rng), self.rng)
        return LaneBuild(self.lane, self.config, words, self.planted, self.generator)


H264_LIMITS = dict(level_limit=14, mb_bits_limit=3200)


def h264_parameter_faults(lane, seed):
    """Parameter-set faults on spare ids, unsupported streams and missing parameter sets."""
    lane.next_stream(seed, profile=100, width=6, height=4, mode="frame", slices=(1, 2))
    generator = lane.generator
    lane.picture()
    lane.extra([generator.pps_nal(forbidden=1)], SYNTAX_MARKER, EL_FORBIDDEN_ZERO_BIT, "forbidden_zero_bit set")
    sps_faults = [
        ({"sps_id": 32}, EL_SPS_ID, "seq_parameter_set_id 32"),
        ({"sps_id": 5, "chroma_format_idc": 4, "cut": "chroma_format_idc"}, EL_CHROMA_FORMAT_IDC, "chroma_format_idc 4"),
        ({"sps_id": 5, "bit_depth_luma": 7, "cut": "bit_depth_luma"}, EL_BIT_DEPTH_MINUS8, "bit_depth_luma_minus8 7"),
        ({"sps_id": 5, "log2_max_frame_num": 13, "cut": "log2_max_frame_num"}, EL_LOG2_MAX_FRAME_NUM, "log2_max_frame_num_minus4 13"),
        ({"sps_id": 5, "poc_type": 3, "cut": "poc_type"}, EL_POC_TYPE, "pic_order_cnt_type 3"),
        ({"sps_id": 5, "poc_type": 0, "log2_max_poc_lsb": 13, "cut": "log2_max_poc_lsb"}, EL_LOG2_MAX_POC_LSB, "log2_max_pic_order_cnt_lsb_minus4 13"),
        ({"sps_id": 5, "poc_type": 1, "cycle": 256, "cut": "cycle"}, EL_NUM_REF_FRAMES_IN_CYCLE, "num_ref_frames_in_pic_order_cnt_cycle 256"),
        ({"sps_id": 5, "max_refs": 17, "cut": "max_refs"}, EL_MAX_NUM_REF_FRAMES, "max_num_ref_frames 17"),
        ({"sps_id": 5, "delta_scale": 128}, EL_DELTA_SCALE, "delta_scale 128"),
    ]
    for values, element, note in sps_faults:
        lane.extra([generator.sps_nal(overrides=values)], SYNTAX_RANGE, element, f"SPS {note}")
    lane.extra([generator.sps_nal(overrides={"sps_id": 6, "width": 100, "truncate_in_width": True})],
               note="SPS that ends inside pic_width_in_mbs_minus1 (TRUNCATED)")
    lane.picture()
    pps_faults = [
        ({"pps_id": 256}, SYNTAX_RANGE, EL_PPS_ID, "pic_parameter_set_id 256"),
        ({"pps_id": 9, "sps_id": 32}, SYNTAX_RANGE, EL_PPS_SPS_ID, "seq_parameter_set_id 32"),
        ({"pps_id": 9, "slice_groups": 8, "cut": "slice_groups"}, SYNTAX_RANGE, EL_NUM_SLICE_GROUPS, "num_slice_groups_minus1 8"),
        ({"pps_id": 9, "num_ref_idx": 32, "cut": "num_ref_idx"}, SYNTAX_RANGE, EL_NUM_REF_IDX_DEFAULT, "num_ref_idx_l0_default_active_minus1 32"),
        ({"pps_id": 9, "weighted_bipred": 3, "cut": "weighted_bipred"}, SYNTAX_RANGE, EL_WEIGHTED_BIPRED_IDC, "weighted_bipred_idc 3"),
        ({"pps_id": 9, "init_qp": 26, "cut": "init_qp"}, SYNTAX_RANGE, EL_PIC_INIT_QP, "pic_init_qp_minus26 26"),
        ({"pps_id": 9, "init_qs": -27, "cut": "init_qs"}, SYNTAX_RANGE, EL_PIC_INIT_QS, "pic_init_qs_minus26 -27"),
        ({"pps_id": 9, "chroma_qp_offset": 13, "cut": "chroma_qp_offset"}, SYNTAX_RANGE, EL_CHROMA_QP_OFFSET, "chroma_qp_index_offset 13"),
        ({"pps_id": 9, "second_chroma_qp_offset": -13, "cut": "second_chroma_qp_offset"}, SYNTAX_RANGE, EL_SECOND_CHROMA_QP_OFFSET, "second_chroma_qp_index_offset -13"),
        ({"pps_id": 9, "trailing": True}, SYNTAX_MARKER, EL_RBSP_TRAILING_BITS, "two extra one bits before rbsp_trailing_bits"),
        ({"pps_id": 9, "slice_groups": 1, "weighted_bipred": 3, "cut": "weighted_bipred"}, SYNTAX_RANGE,
         EL_WEIGHTED_BIPRED_IDC, "with two slice groups and weighted_bipred_idc 3 after its slice group map"),
        ({"pps_id": 9, "slice_groups": 3, "map_type": 2, "init_qp": 26, "cut": "init_qp"}, SYNTAX_RANGE,
         EL_PIC_INIT_QP, "with slice_group_map_type 2 and pic_init_qp_minus26 26"),
        ({"pps_id": 9, "slice_groups": 2, "map_type": 4, "chroma_qp_offset": 13, "cut": "chroma_qp_offset"},
         SYNTAX_RANGE, EL_CHROMA_QP_OFFSET, "with slice_group_map_type 4 and chroma_qp_index_offset 13"),
        ({"pps_id": 9, "slice_groups": 5, "map_type": 6, "num_ref_idx": 32, "cut": "num_ref_idx"}, SYNTAX_RANGE,
         EL_NUM_REF_IDX_DEFAULT, "with slice_group_map_type 6 and num_ref_idx_l0_default_active_minus1 32"),
    ]
    for values, code, element, note in pps_faults:
        lane.extra([generator.pps_nal(overrides=values)], code, element, f"PPS {note}")
    lane.extra([generator.pps_nal(overrides={"pps_id": 10, "cabac": 1}), lane.special_slice(0, 7, 10)],
               UNSUPPORTED, UNS_CABAC, "picture whose PPS sets entropy_coding_mode_flag (UNSUPPORTED 1)")
    lane.extra([generator.pps_nal(overrides={"pps_id": 11, "slice_groups": 1}), lane.special_slice(0, 7, 11)],
               UNSUPPORTED, UNS_SLICE_GROUPS, "picture whose PPS has two slice groups (UNSUPPORTED 2)")
    lane.picture()
    lane.extra([lane.special_slice(2, 0, 0, nal_type=2), lane.special_slice(2, 0, 0, nal_type=3),
                lane.special_slice(2, 0, 0, nal_type=4)],
               UNSUPPORTED, UNS_PARTITIONING, "data partitions A, B and C after a picture's slices (UNSUPPORTED 3)")
    lane.partitioned_picture("picture of three slices whose first is a data partition A at macroblock 0 "
                             "(UNSUPPORTED 3)")
    lane.picture()
    special_sps = [
        (12, {"profile_idc": 122, "chroma_format_idc": 2}, UNS_CHROMA_FORMAT, "4:2:2 (UNSUPPORTED 4)"),
        (13, {"profile_idc": 110, "bit_depth_luma": 2}, UNS_BIT_DEPTH, "10-bit luma (UNSUPPORTED 5)"),
        (14, {"profile_idc": 88}, UNS_PROFILE, "Extended profile (UNSUPPORTED 6)"),
        (15, {"width": 121}, UNS_PICTURE_SIZE, "121 macroblocks wide (UNSUPPORTED 8)"),
    ]
    for number, values, reason, note in special_sps:
        values = dict(values, sps_id=number)
        lane.extra([generator.sps_nal(overrides=values), generator.pps_nal(overrides={"pps_id": number, "sps_id": number}),
                    lane.special_slice(0, 7, number)], UNSUPPORTED, reason, f"picture on an SPS with {note}")
    lane.extra([lane.special_slice(0, 3, 0)], UNSUPPORTED, UNS_PROFILE, "SP slice (UNSUPPORTED 6)")
    lane.extra([generator.pps_nal(overrides={"pps_id": 200})], UNSUPPORTED, UNS_ID_BEYOND,
               "PPS id 200, beyond the lane's slice of the store (UNSUPPORTED 7)")
    lane.extra([lane.special_slice(0, 7, 200)], note="a slice on PPS 200, skipped without an event")
    lane.extra([lane.special_slice(0, 7, 20)], note="a slice on PPS 20 before any PPS 20, skipped without an event")
    lane.extra([generator.pps_nal(overrides={"pps_id": 20, "init_qp": 26, "cut": "init_qp"})], SYNTAX_RANGE,
               EL_PIC_INIT_QP, "PPS 20 with pic_init_qp_minus26 26")
    lane.extra([lane.special_slice(0, 7, 20)], MISSING_PS, 20, "slice on PPS 20, which arrived with a fault (MISSING_PS 20)")
    lane.extra([generator.pps_nal(overrides={"pps_id": 21, "sps_id": 22}), lane.special_slice(0, 7, 21)],
               note="a slice on PPS 21 whose SPS 22 never arrived, skipped without an event")
    lane.extra([generator.sps_nal(overrides={"sps_id": 22, "max_refs": 17, "cut": "max_refs"})], SYNTAX_RANGE,
               EL_MAX_NUM_REF_FRAMES, "SPS 22 with max_num_ref_frames 17")
    lane.extra([lane.special_slice(0, 7, 21)], MISSING_PS, MISSING_SPS_BASE + 22,
               "slice on PPS 21 whose SPS 22 arrived with a fault (MISSING_PS 131094)")
    lane.picture()
    lane.extra([generator.sps_nal(overrides={"sps_id": 7, "poc_type": 1, "cycle": 255})],
               note="a legal SPS with num_ref_frames_in_pic_order_cnt_cycle 255 on spare id 7")
    lane.extra([generator.pps_nal(overrides={"pps_id": 30, "every_list": True})],
               note="a legal PPS with transform_8x8_mode_flag and all eight scaling lists present on spare id 30")


def h264_legality_faults(lane, seed):
    """Legality faults and the Main-profile level_prefix limit."""
    lane.next_stream(seed, profile=77, width=6, height=4, mode="frame", slices=(2, 3), bframes=False)
    lane.picture()
    lane.picture({"element": "level_prefix", "value": 16}, kind="I", note="level_prefix 16 in the Main profile")
    lane.picture({"element": "coef_range", "value": 1500}, kind="I", note="level 1500 against LEVEL_LIMIT 14 (COEF_RANGE)")
    lane.picture({"element": "total_zeros_range"}, kind="I", note="total_zeros above maxNumCoeff minus TotalCoeff (RUN_RANGE)")
    lane.picture({"element": "run_before_range"}, kind="I", note="run_before above zerosLeft (RUN_RANGE)")
    lane.picture({"element": "coef_and_run", "value": 1500}, kind="I",
                 note="level 1500 and a run_before above zerosLeft in one block (COEF_RANGE, then RUN_RANGE)")
    lane.picture(kind="P")
    duplicate = lane.units[-1][-1]
    first = lane.generator.slice_starts[-1]
    last_coded = lane.generator.mb_log[-1][0]
    lane.extra([duplicate], MB_ADDRESS, last_coded,
               "the last slice of the picture sent again (MB_ADDRESS)")
    lane.planted[-1].mb = first
    lane.picture()


def h264_header_faults(lane, seed):
    """Slice header faults, always in the last slice of a picture of two or more slices."""
    lane.next_stream(seed, profile=77, width=6, height=4, mode="frame", slices=(2, 3))
    generator = lane.generator
    generator.pps.weighted_pred = 1
    generator.pps.weighted_bipred = 1
    generator.pps.deblocking_control = 1
    generator.pps.redundant_pic_cnt = 0
    generator.pps.num_ref_idx = [2, 2]
    header_faults = [
        ("idr_pic_id", 65536, "I", "idr_pic_id 65536"),
        ("first_mb_in_slice", 24, "I", "first_mb_in_slice 24 in a 24-macroblock picture"),
        ("slice_type", 10, "P", "slice_type 10"),
        ("pps_id", 256, "P", "pic_parameter_set_id 256"),
        ("num_ref_idx_active", 16, "P", "num_ref_idx_l0_active_minus1 16 in a frame"),
        ("mod_idc", 4, "P", "modification_of_pic_nums_idc 4"),
        ("luma_denom", 8, "P", "luma_log2_weight_denom 8"),
        ("chroma_denom", 8, "P", "chroma_log2_weight_denom 8"),
        ("weight", 200, "P", "luma weight 200"),
        ("mmco", 7, "P", "memory_management_control_operation 7"),
        ("slice_qp_delta", 40, "P", "slice_qp_delta 40"),
        ("deblocking_idc", 3, "P", "disable_deblocking_filter_idc 3"),
        ("alpha", 7, "P", "slice_alpha_c0_offset_div2 7"),
        ("beta", -7, "P", "slice_beta_offset_div2 -7"),
    ]
    for element, value, kind, note in header_faults:
        lane.picture({"element": element, "value": value, "last_slice": True, "only_one_slice": True},
                     kind=kind, note=note)


def h264_macroblock_faults(lane, seed):
    """Macroblock layer and residual faults, one in each fault picture."""
    lane.next_stream(seed, profile=100, width=6, height=4, mode="frame", slices=(1, 2))
    generator = lane.generator
    generator.sps.max_refs = 4
    generator.pps.num_ref_idx = [3, 3]
    for _ in range(2):
        lane.picture(kind="P")
    mb_faults = [
        ({"element": "skip_run"}, "P", "mb_skip_run beyond the picture"),
        ({"element": "mb_type", "value": 26}, "I", "mb_type 26 in an I slice"),
        ({"element": "sub_mb_type", "value": 4}, "P", "sub_mb_type 4 in a P slice"),
        ({"element": "sub_mb_type", "value": 13}, "B", "sub_mb_type 13 in a B slice"),
        ({"element": "ref_idx"}, "P", "ref_idx_l0 above num_ref_idx_l0_active_minus1"),
        ({"element": "cbp", "value": 48}, "P", "coded_block_pattern codeNum 48"),
        ({"element": "mb_qp_delta", "value": 26}, "P", "mb_qp_delta 26"),
        ({"element": "mb_qp_delta_vlc"}, "P", "mb_qp_delta with 32 leading zero bits (VLC)"),
        ({"element": "chroma_pred_mode", "value": 4}, "I", "intra_chroma_pred_mode 4"),
        ({"element": "pcm_alignment"}, "I", "pcm_alignment_zero_bit 1"),
        ({"element": "coeff_token_vlc"}, "I", "coeff_token without a matching codeword"),
        ({"element": "coeff_token_range"}, "I", "coeff_token with TotalCoeff 16 in an AC block"),
        ({"element": "level_prefix", "value": 18}, "I", "level_prefix 18 in the High profile"),
        ({"element": "run_before_vlc"}, "I", "run_before without a matching codeword"),
        ({"element": "total_zeros_vlc"}, "I", "total_zeros without a matching codeword (TotalCoeff 1, nine zero bits)"),
        ({"element": "slice_end", "last_slice": True}, "P", "data after the last macroblock of the picture"),
        ({"element": "truncate"}, "I", "slice that ends inside a coeff_token (TRUNCATED)"),
        ({"element": "truncate_before_token"}, "I",
         "slice that ends at a byte boundary ahead of a coeff_token after a coded block (TRUNCATED)"),
        ({"element": "no_stop_bit"}, "P",
         "P slice without rbsp_stop_one_bit, only alignment zeros after its last macroblock (TRUNCATED)"),
        ({"element": "pcm_truncate"}, "I", "slice that ends inside the last I_PCM sample word (TRUNCATED 0x51)"),
    ]
    for fault, kind, note in mb_faults:
        lane.picture(dict(fault), kind=kind, note=note)

    # Truncations inside elements that report the id of a neighbouring element
    cuts = [
        ("P", "u", EL_SLICE_PPS_ID, "slice that ends inside frame_num (TRUNCATED 0x32)"),
        ("I", "u", EL_MB_TYPE, "slice that ends inside an intra prediction mode (TRUNCATED 0x49)"),
        ("P", "se", EL_REF_IDX, "slice that ends inside an mvd_l0 (TRUNCATED 0x4B)"),
        ("I", "u", EL_LEVEL_PREFIX, "slice that ends inside trailing-one signs or a level_suffix (TRUNCATED 0x53)"),
    ]
    for kind, read, element, note in cuts:
        lane.cut_picture(kind, read, element, note)


def h264_mbaff_pictures(lane, seed):
    """Legal MBAFF frames with field macroblock pairs and I_PCM macroblocks."""
    lane.next_stream(seed, profile=100, width=4, height=4, mode="mbaff", slices=(1, 2), pcm_rate=0.15)
    lane.picture(note="legal MBAFF frames with I_PCM macroblocks")
    lane.picture(kind="P")
    lane.picture(kind="B")


def h264_counted_lists(lane, seed):
    """Legal parameter sets whose lists have counts that the parser loads: a picture order count
    cycle of 100 entries and PPS scaling lists of six and of eight, each with pictures on it."""
    options = dict(profile=100, width=4, height=3, mode="frame", slices=(1, 2), bframes=False)
    lane.next_stream(seed, **options)
    generator = lane.generator
    generator.sps.poc_type = 1
    generator.sps.cycle = 100
    lane.picture(note="pictures on an SPS with pic_order_cnt_type 1 and a 100-entry cycle")
    lane.picture(kind="P")

    # Eight PPS lists after an SPS with twelve lists of its own
    lane.next_stream(seed + 1, **options)
    generator = lane.generator
    generator.sps.scaling = False
    generator.pps.transform_8x8 = 1
    generator.pps.scaling = True
    lane.extra([generator.sps_nal(overrides={"sps_id": 9, "profile_idc": 244, "chroma_format_idc": 3,
                                     "every_list": True})],
               note="a 4:4:4 SPS with all twelve scaling lists on spare id 9")
    lane.picture(note="pictures on a PPS with transform_8x8_mode_flag and its eight scaling list flags")
    lane.picture(kind="P")

    # Six PPS lists after an SPS with eight
    lane.next_stream(seed + 2, **options)
    generator = lane.generator
    generator.sps.scaling = True
    generator.pps.transform_8x8 = 0
    generator.pps.scaling = True
    lane.picture(note="pictures on an SPS with scaling lists and a PPS without transform_8x8_mode_flag "
                      "with its six scaling list flags")
    lane.picture(kind="P")


def h264_large_levels(lane, seed):
    """Levels above LEVEL_LIMIT with level_prefix 14 at every suffixLength above 0, and escapes."""
    lane.next_stream(seed, profile=100, width=3, height=2, mode="frame", slices=(1, 2), bframes=False)
    for suffix_length in range(1, 7):
        lane.picture({"element": "large_level", "prefix": 14, "suffix_length": suffix_length}, kind="I",
                     note=f"level_prefix 14 at suffixLength {suffix_length} (COEF_RANGE)")
    for prefix, suffix_length in ((15, 0), (15, 2), (16, 0), (17, 5)):
        lane.picture({"element": "large_level", "prefix": prefix, "suffix_length": suffix_length}, kind="I",
                     note=f"level_prefix {prefix} at suffixLength {suffix_length} (COEF_RANGE)")


def case_faults_h264(root):
    print("case faults_h264")
    builds = []
    text = []
    groups = [h264_parameter_faults, h264_legality_faults, h264_header_faults, h264_macroblock_faults,
              h264_mbaff_pictures, h264_counted_lists, h264_large_levels]
    for number in range(lanes_module.LANES):
        seed = 31 + 10 * number
        config = LaneConfig(time_offset=random.Random(seed).randrange(1 << 33), **H264_LIMITS)
        lane = H264FaultLane(number, seed, config=config)
        for group in groups[number:] + groups[:number]:
            group(lane, seed + groups.index(group) + 1)
        builds.append(lane.build())
        text.append(f"Lane {number}: " + "; ".join(lane.notes) + ".")

    write_builds(root, "faults_h264", builds,
                 "Every lane carries one planted fault for each row of the H.264 checks table and each "
                 "unsupported reason, in seven groups that follow one another as separate streams, each "
                 "ending in an end-of-stream NAL unit: parameter sets (High, 6x4 frames, faults on spare "
                 "ids, one picture for each unsupported reason, missing parameter sets, and legal spare "
                 "parameter sets with a 255-entry picture order count cycle and with all eight PPS scaling "
                 "lists), legality (Main, 6x4 frames of two or three slices), slice headers (Main, 6x4 "
                 "frames, weighted prediction and deblocking control, a fault in the last slice), "
                 "macroblock layer and residual faults (High, 6x4 frames), legal MBAFF frames with "
                 "I_PCM macroblocks, and legal High 4x3 pictures on parameter sets with counted lists "
                 "(a 100-entry picture order count cycle, eight PPS scaling list flags after a 4:4:4 SPS "
                 "with twelve, and six PPS scaling list flags after an SPS with eight), and levels above the "
                 "limit (High, 3x2 I frames, one level in each picture, coded with level_prefix 14 at "
                 "suffixLength 1 to 6, and with the escapes level_prefix 15, 16 and 17). The lanes take the "
                 "groups in a lane-dependent order from different seeds. Each lane has LEVEL_LIMIT 14 and "
                 "MB_BITS_LIMIT 3200 (above any I_PCM macroblock), and every generator keeps its legal "
                 "macroblocks within them, so every larger level is planted and is the largest of its "
                 "macroblock. MB_BITS is planted in the "
                 "latency and backpressure runs instead. Every fault is the first detectable condition of its "
                 "NAL unit, and the rest of that NAL unit is random. DTS values lie far ahead of the "
                 "lane's time.\n" + "\n".join(text))


class Mpeg2FaultLane:
    """Builds an MPEG-2 lane access unit by access unit."""

    def __init__(self, lane, seed, config=None, **options):
        self.lane = lane
        self.rng = random.Random(seed + 100 * lane)
        self.config = config or LaneConfig(mpeg2=True, time_offset=self.rng.randrange(1 << 33))
        self.generator = Mpeg2Generator(seed, **options) if options else None
        self.cbp_seen = set()
        self.increments_seen = set()
        self.units = []
        self.planted = []
        self.notes = []
        self.seen = 0
        self.temporal = 0

    def take_planted(self):
        if self.generator is not None:
            self.planted += self.generator.planted[self.seen:]
            self.seen = len(self.generator.planted)

    def next_generator(self, seed, **options):
        """Continues the lane with a new generator that sweeps coded_block_pattern."""
        self.take_planted()
        self.fold_coverage()
        self.generator = Mpeg2Generator(seed, **dict(MPEG2_LIMITS, **options))
        self.generator.cbp_sweep = True
        self.seen = 0

    def fold_coverage(self):
        if self.generator is not None:
            self.cbp_seen |= self.generator.cbp_seen
            self.increments_seen |= self.generator.increments_seen

    def coverage(self):
        """Checks that every coded_block_pattern and increment codeword was written."""
        self.fold_coverage()
        self.generator.cbp_seen = set()
        self.generator.increments_seen = set()
        missing_cbp = set(range(1, 64)) - self.cbp_seen
        missing_increment = set(range(1, 36)) - self.increments_seen
        if missing_cbp or missing_increment:
            raise AssertionError(f"lane {self.lane}: coded_block_pattern {sorted(missing_cbp)} and "
                                 f"increments {sorted(missing_increment)} never written")
        return "Every coded_block_pattern value and increment from 1 to 35 appears."

    def picture(self, kind=2, fault=None, note=None, prefix=b"", extension=True):
        generator = self.generator
        self.take_planted()
        self.temporal += 1
        self.units.append(prefix + generator.picture(kind, self.temporal, 3, fault, extension))
        if fault is not None and not fault.get("done"):
            raise AssertionError(f"lane {self.lane}: fault {fault} was not planted")
        self.take_planted()
        if note:
            self.notes.append(note)

    def extra(self, data, code=None, detail=None, note=None, mb=NO_MB):
        self.take_planted()
        self.units.append(bytes(data))
        if code is not None:
            self.planted.append(Planted(code, detail, mb, note or ""))
        if note:
            self.notes.append(note)

    def build(self):
        self.units[-1] += MPEG2_END
        words = pack_words(self.units, future_dts(self.config, len(self.units), self.rng), self.rng)
        return LaneBuild(self.lane, self.config, words, self.planted, self.generator)


def slice_segment(row_code, bits):
    writer = BitWriter()
    writer.bits(bits)
    return b"\x00\x00\x01" + bytes([row_code]) + writer.to_bytes()


MPEG2_LIMITS = dict(level_limit=1000, mb_bits_limit=1500)


def mpeg2_header_faults(lane, seed):
    """Headers, missing headers and unsupported streams; must open the lane."""
    lane.next_generator(seed, width=6, height=4)
    generator = lane.generator
    lane.picture(1, note="an I picture before any sequence header, skipped without an event")
    good = generator.sequence_header()
    lane.picture(1, prefix=good + generator.group_header())
    header_faults = [
        ({"horizontal_size": 0}, SYNTAX_RANGE, EL_M2_HORIZONTAL_SIZE, "horizontal_size_value 0"),
        ({"vertical_size": 0}, SYNTAX_RANGE, EL_M2_VERTICAL_SIZE, "vertical_size_value 0"),
        ({"aspect": 0}, SYNTAX_RANGE, EL_M2_ASPECT_RATIO, "aspect_ratio_information 0"),
        ({"aspect": 5}, SYNTAX_RANGE, EL_M2_ASPECT_RATIO, "aspect_ratio_information 5"),
        ({"frame_rate": 0}, SYNTAX_RANGE, EL_M2_FRAME_RATE_CODE, "frame_rate_code 0"),
        ({"frame_rate": 9}, SYNTAX_RANGE, EL_M2_FRAME_RATE_CODE, "frame_rate_code 9"),
        ({"marker": 0}, SYNTAX_MARKER, EL_M2_MARKER_BIT, "marker_bit 0"),
    ]
    for values, code, element, note in header_faults:
        bad = generator.sequence_header(dict(values, no_extension=True))
        lane.extra(bad + good, code, element, f"sequence header with {note}, then a good one")
        lane.picture(2)
    bad = generator.sequence_header({"horizontal_size": 0, "no_extension": True})
    lane.extra(bad, SYNTAX_RANGE, EL_M2_HORIZONTAL_SIZE, "sequence header with horizontal_size_value 0 alone")
    lane.picture(2, note="a P picture after it (MISSING_PS 0)")
    lane.planted.append(Planted(MISSING_PS, 0, NO_MB, "picture after a faulty sequence header"))
    cut = bytes([0, 0, 1, 0xB3, (generator.width * 16) >> 4])
    lane.extra(cut + good, SYNTAX_TRUNCATED, EL_M2_HORIZONTAL_SIZE,
               "sequence header that ends inside horizontal_size_value (TRUNCATED), then a good one")
    lane.picture(2)
    state = generator.new_picture(2, 3)
    state.f_code = [[3, 3], [3, 3]]
    lane.extra(generator.picture_header(1, 40, {"picture_coding_type": 0}) + generator.picture_extension(state),
               SYNTAX_RANGE, EL_M2_PICTURE_CODING_TYPE, "picture_coding_type 0 in a picture without slices")
    state = generator.new_picture(2, 3)
    lane.extra(generator.picture_header(2, 41) + generator.picture_extension(state, {"f_code": 0}),
               SYNTAX_RANGE, EL_M2_F_CODE, "f_code 0 in a picture without slices")
    state = generator.new_picture(1, 3)
    state.f_code = [[15, 15], [15, 15]]
    lane.extra(generator.picture_header(1, 42) + generator.picture_extension(state, {"picture_structure": 0}),
               SYNTAX_RANGE, EL_M2_PICTURE_STRUCTURE, "picture_structure 0 in a picture without slices")
    lane.picture(1, extension=False, note="a picture without a picture coding extension (MISSING_PS 1)")
    lane.planted.append(Planted(MISSING_PS, 1, NO_MB, "no picture coding extension"))
    unsupported = [
        ({"chroma": 2}, UNS_CHROMA_FORMAT, "4:2:2 sequence extension (UNSUPPORTED 4)"),
        ({"profile": 0x14}, UNS_PROFILE, "High profile sequence extension (UNSUPPORTED 6)"),
        ({"horizontal_size": 1936}, UNS_PICTURE_SIZE, "horizontal_size_value 1936 (UNSUPPORTED 8)"),
    ]
    for values, reason, note in unsupported:
        lane.picture(1, prefix=generator.sequence_header(values), note=f"an I picture after a {note}")
        lane.planted.append(Planted(UNSUPPORTED, reason, NO_MB, note))
    lane.picture(1, prefix=generator.sequence_header({"no_extension": True}), extension=False,
                 note="an MPEG-1 sequence header and picture, without extensions (UNSUPPORTED 6)")
    lane.planted.append(Planted(UNSUPPORTED, UNS_PROFILE, NO_MB, "MPEG-1"))
    lane.picture(1, prefix=good)
    lane.picture(2)


def mpeg2_slice_faults(lane, seed):
    """One slice or macroblock fault in each picture."""
    lane.next_generator(seed, width=6, height=4)
    generator = lane.generator
    lane.picture(1, prefix=generator.sequence_header())
    rows = generator.mb_rows_frame
    slice_faults = [
        (1, {"element": "quantiser_scale_code", "value": 0}, "quantiser_scale_code 0 in a slice header"),
        (2, {"element": "increment_vlc"}, "first macroblock_address_increment without a matching codeword"),
        (2, {"element": "macroblock_type_vlc"}, "macroblock_type without a matching codeword"),
        (2, {"element": "mb_quantiser", "value": 0}, "quantiser_scale_code 0 in a macroblock"),
        (2, {"element": "motion_code_vlc"}, "motion_code without a matching codeword"),
        (2, {"element": "cbp_vlc"}, "coded_block_pattern without a matching codeword"),
        (1, {"element": "dct_vlc"}, "DCT coefficient without a matching codeword"),
        (1, {"element": "escape_level", "value": 0}, "escape level 0"),
        (2, {"element": "escape_level", "value": 2048}, "escape level -2048"),
        (1, {"element": "slice_end"}, "bits after the last macroblock that start no macroblock (slice end)"),
    ]
    for kind, fault, note in slice_faults:
        lane.picture(kind, fault, note=note)
    lane.picture(2)
    lane.units[-1] += slice_segment(rows + 1, "00101" + "0" + "1" + "1" * 10)
    lane.planted.append(Planted(SYNTAX_RANGE, EL_M2_SLICE_VERTICAL_POS, NO_MB, "slice row"))
    lane.notes.append("a slice with slice_vertical_position one above the picture's rows")
    lane.picture(2)
    lane.units[-1] += slice_segment(rows, "00101" + "0" + "00001001" + "1" + "1" * 10)
    lane.planted.append(Planted(SYNTAX_RANGE, EL_M2_MB_ADDRESS_INCREMENT, NO_MB, "increment"))
    lane.notes.append("a slice in the last row whose first address increment passes the end of the picture")
    lane.picture(2)


def mpeg2_legality_faults(lane, seed):
    """Legality faults against LEVEL_LIMIT 1000 and MB_BITS_LIMIT 1500."""
    lane.next_generator(seed, width=6, height=4)
    generator = lane.generator
    lane.picture(1, prefix=generator.sequence_header())
    lane.picture(1, {"element": "coef_range", "value": 1500}, note="level 1500 against LEVEL_LIMIT 1000 (COEF_RANGE)")
    lane.picture(2, {"element": "coef_range", "value": 1001, "negative": True},
                 note="escape level -1001, one above LEVEL_LIMIT (COEF_RANGE)")
    lane.picture(2, {"element": "coef_range", "value": 1129, "negative": True},
                 note="escape level -1129 (COEF_RANGE)")
    lane.picture(2, {"element": "run_range"}, note="a run that carries the coefficient index past 63 (RUN_RANGE)")
    lane.picture(1, {"element": "mb_bits", "limit": 1500}, note="a macroblock above MB_BITS_LIMIT 1500 (MB_BITS)")
    lane.picture(2)
    lane.units[-1] += generator.slices[0]
    lane.planted.append(Planted(MB_ADDRESS, generator.last_coded, 0, "repeated first slice"))
    lane.notes.append("the first slice of the picture sent again after its last slice (MB_ADDRESS)")
    lane.picture(2)


def mpeg2_increment_sweep(lane, seed):
    """A wide P picture with every macroblock_address_increment, escapes included."""
    lane.next_generator(seed, width=36, height=19)
    generator = lane.generator
    generator.layout = generator.increment_layout(35)
    lane.picture(2, prefix=generator.sequence_header(),
                 note=("a 576x304 P picture without a reference, whose skipped macroblocks give every "
                       "macroblock_address_increment from 1 to 35 (34 and 35 with an escape), and a "
                       "slice that starts in column 34"))
    generator.layout = None


def mpeg2_extension_faults(lane, seed):
    """Picture coding extensions with composite display fields, cut ones and a second one."""
    lane.next_generator(seed, width=6, height=4)
    generator = lane.generator
    lane.picture(1, prefix=generator.sequence_header())

    # Insert the extensions between the picture header and the slices
    def picture(extensions, planted, note):
        lane.take_planted()
        lane.temporal += 1
        unit = generator.picture(2, lane.temporal, 3, None, extension=False)
        split = len(generator.picture_header(2, lane.temporal))
        inserted = b"".join(generator.picture_extension(generator.picture_state, values) for values in extensions)
        lane.extra(unit[:split] + inserted + unit[split:], note=note)
        lane.planted += [Planted(code, detail, NO_MB, note) for code, detail in planted]

    composite = 0xDB6DB
    picture([{"composite_display": composite}], [], "a P picture whose coding extension carries composite "
            "display fields")
    picture([{"composite_display": composite, "cut": 48}], [(SYNTAX_TRUNCATED, EL_M2_EXTENSION)],
            "a P picture whose coding extension ends inside its composite display fields, then its slices "
            "(TRUNCATED 0x96, the slices are parsed)")
    picture([{"composite_display": composite, "cut": 32}],
            [(SYNTAX_TRUNCATED, EL_M2_EXTENSION), (MISSING_PS, 1)],
            "a P picture whose coding extension ends before composite_display_flag (TRUNCATED 0x96, "
            "then MISSING_PS 1)")
    picture([{}, {"f_code": 0}], [(SYNTAX_RANGE, EL_M2_F_CODE)],
            "a P picture with a second coding extension with f_code 0 (the slices are parsed)")
    lane.picture(2)


def case_faults_mpeg2(root):
    print("case faults_mpeg2")
    builds = []
    text = []
    for number in range(lanes_module.LANES):
        seed = 41 + 10 * number
        config = LaneConfig(mpeg2=True, time_offset=random.Random(seed).randrange(1 << 33), **MPEG2_LIMITS)
        lane = Mpeg2FaultLane(number, seed, config=config)
        mpeg2_header_faults(lane, seed)
        groups = [mpeg2_slice_faults, mpeg2_legality_faults, mpeg2_increment_sweep]
        for group in groups[number % 3:] + groups[:number % 3]:
            group(lane, seed + groups.index(group) + 1)
        mpeg2_extension_faults(lane, seed + 4)
        seen = lane.coverage()
        builds.append(lane.build())
        text.append(f"Lane {number}: " + "; ".join(lane.notes) + f". {seen}")

    write_builds(root, "faults_mpeg2", builds,
                 "Every lane carries every planted fault of the MPEG-2 checks table, each MPEG-2 "
                 "unsupported reason, and every macroblock_address_increment and coded_block_pattern "
                 "codeword (coded_block_pattern values run through 1 to 63 in turn). The lanes take "
                 "the same groups in turn from different seeds: headers first, then slice and "
                 "macroblock faults, legality faults and the increment picture in a lane-dependent "
                 "order, and picture coding extensions last. Each lane has LEVEL_LIMIT 1000 and "
                 "MB_BITS_LIMIT 1500, and every generator keeps its legal macroblocks within them. "
                 "dct_dc_size and dmvector have complete code tables, so no codeword can fail to "
                 "match and those rows are not planted. DTS values lie far ahead of the lane's "
                 "time.\n" + "\n".join(text))


def standard_lanes(seed, faulty=True):
    """Three lanes of legal streams (three H.264 streams, one MPEG-2) with a few faults."""
    builds = []
    notes = []
    fault = {"element": "mb_qp_delta", "value": -27} if faulty else None
    frames = (seed, 3, {1: fault} if fault else None, dict(profile=100, width=8, height=6, mode="frame"))
    fields = (seed + 2, 2, None, dict(profile=77, width=8, height=6, mode="field"))
    build, _ = h264_streams_lane(0, [frames, fields])
    builds.append(build)
    notes.append(describe_lane(build, "H.264 High frames" + (" with mb_qp_delta -27 in picture 1" if fault else "")
                               + ", then after an end-of-stream NAL unit legal H.264 Main field pictures."))
    fault = {"element": "cbp", "value": 50} if faulty else None
    build, _ = h264_lane(1, seed + 1, 3, {2: fault} if fault else None, profile=100, width=8, height=6, mode="mbaff")
    builds.append(build)
    notes.append(describe_lane(build, "H.264 High MBAFF frames" + (", coded_block_pattern codeNum 50 in picture 2." if fault else ".")))
    fault = {"element": "escape_level", "value": 0} if faulty else None
    build, _ = mpeg2_lane(2, seed + 3, 4, {1: fault} if fault else None, width=8, height=6)
    builds.append(build)
    notes.append(describe_lane(build, "MPEG-2 Main progressive frames" + (", escape level 0 in picture 1." if fault else ".")))
    return builds, notes


def write_builds(root, name, builds, text, events=None, marks=None, rearm=None):
    events = expected_events(builds) if events is None else events
    counts = {b.lane: b.counts for b in builds}
    write_case(os.path.join(root, name), {b.lane: b.words for b in builds},
               {b.lane: b.config for b in builds}, events, text, counts, marks=marks, rearm=rearm)
    print(f"  {sum(len(b.words) for b in builds)} words, {len(events)} events")
    for build in builds:
        print(f"  lane {build.lane}: {len(build.words)} words, MB_COUNT {build.counts[0]}, "
              f"PICTURE_COUNT {build.counts[1]}")


RESET_TEXTS = {
    "reset_core": ("The bench asserts rst_n alone in mid-traffic, then sends config.reg again and "
                   "restarts every lane from word 0; only events after the release are compared."),
    "reset_ring": "The bench asserts ring_rst_n alone in mid-traffic; the lanes run on.",
    "reset_stc": ("The bench asserts stc_rst_n alone when every lane waits at its first word with "
                  "flag bit 2, and adds one TIME_BASE event (S = 1) for each enabled lane itself. "
                  "No buffer event of lanes 1 and 2 may come until the bench writes the new TIME_OFFSET "
                  "of rearm.reg at the second such word, and from then on the buffer model checks as "
                  "usual. The rearm.reg line of lane 0 ends in 1, so the bench also writes its "
                  "TIME_OFFSET_LOW within 15 stc_clk cycles after the restart has reached the core, "
                  "and lane 0 checks its access units from the first after the hold on."),
}


def case_reset(root, name):
    print(f"case {name}")
    seed = 50 + 10 * list(RESET_TEXTS).index(name)
    builds, notes = standard_lanes(seed)
    if name == "reset_core":
        case_reset_core(root, seed, builds, notes)
        return
    if name == "reset_stc":
        case_reset_stc(root, builds, notes)
        return
    gaps = gap_after_ends(builds[2].words, True, set(range(0x01, 0xB0)))
    notes[2] += (f" The word after the one that holds the last byte of every slice has flag bit 1 "
                 f"({gaps} words), so the lane sees each slice's last bits for 51 cycles before the "
                 "next start code.")
    write_builds(root, name, builds, RESET_TEXTS[name] + "\n" + "\n".join(notes))


def mid_stream_words(units, config, rng):
    """Words of a stream part whose first word waits for the bench (flag bit 2)."""
    words = pack_words(units, future_dts(config, len(units), rng), rng)
    words[0].flags |= lanes_module.FLAG_HOLD
    return words


def checked_planted(lane, planted, parsed):
    found = [(event.code, event.detail) for event in parsed]
    wanted = [(fault.code, fault.detail) for fault in planted]
    if found != wanted:
        raise AssertionError(f"lane {lane}: planted {planted} but found {parsed}")


def case_reset_core(root, seed, builds, notes):
    """rst_n, then a new program on lane 0 and a lane disabled in mid-traffic."""
    events = []
    marks = {}
    rng = random.Random(seed)

    # Send program A on lane 0 before the reset, then programs B and C from mid-stream
    lane0 = builds[0]
    for word in lane0.words:
        word.flags |= lanes_module.FLAG_PRELUDE
    parts = []
    for number, (offset, options) in enumerate(((5, dict(profile=77, width=6, height=4, mode="frame")),
                                                (6, dict(profile=100, width=6, height=4, mode="mbaff")))):
        generator = H264Generator(seed + offset, **options)
        units = generator.access_units(6, {4: {"element": "mb_qp_delta", "value": 30}})
        sets = [generator.sps_nal(), generator.pps_nal()]
        units = units[2 - number:3] + [sets + units[3]] + units[4:]
        data = h264_bytes(units, rng)
        data[-1] += H264_END
        words = mid_stream_words(data, lane0.config, rng)
        parsed, buffered, counts = lane_events(0, words, lane0.config)
        checked_planted(0, generator.planted, parsed)
        if buffered:
            raise AssertionError(f"lane 0: buffer events {buffered}")
        parts.append((words, parsed, counts))
    lane0.words += parts[0][0] + parts[1][0]
    events += parts[0][1] + parts[1][1]
    marks[0] = (len(parts[0][1]), 0)
    lane0.counts = parts[1][2]
    notes[0] += (" All of these words carry flag bit 4 and are sent only before the reset. After them "
                 "comes program B, Main 96x64 frames from its third picture on, whose first picture "
                 "refers to PPS 0 before B sends its SPS and PPS again, with mb_qp_delta 30 in a "
                 "later picture. Its first word has flag bit 2, which the bench releases after the "
                 "reset. Then program C, High 96x64 MBAFF frames from its second picture on, whose "
                 "first two pictures refer to PPS 0 in the same way, and whose first word has flag bit 2 and is released after lane 0 has been disabled "
                 "and enabled again.")

    # Keep lane 1 as in every reset run
    parsed, buffered, counts = lane_events(1, builds[1].words, builds[1].config)
    checked_planted(1, builds[1].planted, parsed)
    events += parsed + buffered
    builds[1].counts = counts

    # Give lane 2 small limits, then a program from mid-slice after its enable
    lane2 = builds[2]
    lane2.config.mb_bits_limit = 300
    parsed, buffered, _ = lane_events(2, lane2.words, lane2.config)
    if buffered:
        raise AssertionError(f"lane 2: buffer events {buffered}")
    events += parsed
    marks[2] = (len(parsed), 0)
    generator = Mpeg2Generator(seed + 7, width=8, height=6)
    units = generator.access_units(5)
    units = [units[1][len(units[1]) // 2:], units[2], generator.sequence_header() + units[3],
             units[4] + MPEG2_END]
    words = mid_stream_words(units, lane2.config, rng)
    parsed, buffered, counts = lane_events(2, words, lane2.config)
    if buffered:
        raise AssertionError(f"lane 2: buffer events {buffered}")
    events += parsed
    lane2.words += words
    lane2.counts = counts
    notes[2] += (" MB_BITS_LIMIT 300, so that many macroblocks give MB_BITS. The bench disables the "
                 "lane in mid-traffic while it is back-pressured and offers the rest of these words "
                 "to the disabled lane. Then comes a second MPEG-2 stream that starts in the middle of "
                 "a picture, with two pictures before its sequence header. Its first word has flag "
                 "bit 2 and is released when the lane is enabled again.")
    text = (RESET_TEXTS["reset_core"] + " expect.evt holds the events after the release. The line "
            "with source 3 of lanes 0 and 2 gives how many of their events belong to the part before "
            "the disable.\n" + "\n".join(notes))
    write_builds(root, "reset_core", builds, text, events, marks=marks)


EARLY_REARM_LANE = 0


def case_reset_stc(root, builds, notes):
    """A time-base restart between two holds, and new offsets after the second."""
    events = []
    rearm = {}
    for build in builds:
        parsed, _, counts = lane_events(build.lane, build.words, build.config)
        checked_planted(build.lane, build.planted, parsed)
        events += parsed
        build.counts = counts

        # Split the access units into the parts before the restart, before the rewrite and after
        starts = unit_starts(build.words)
        before = max(1, round(0.4 * len(starts)))
        between = max(1, round(0.3 * len(starts)))
        if before + between >= len(starts):
            raise AssertionError(f"lane {build.lane}: too few access units")
        old = build.config.time_offset
        dts = [old + (1 << 24) + DTS_STEP * index for index in range(before)]
        dts += [old + (1 << 32) + (1 << 23) + DTS_STEP * index for index in range(len(starts) - before)]
        set_dts(build.words, dts)
        build.words[starts[before]].flags |= lanes_module.FLAG_HOLD
        build.words[starts[before + between]].flags |= lanes_module.FLAG_HOLD
        if buffer_model(build.lane, build.words[:starts[before]], build.config):
            raise AssertionError(f"lane {build.lane}: buffer events before the restart")

        # Re-arm lane 0 right after the restart with its old offset
        # Every later access unit of lane 0 is then due at once. The last part of the other lanes is
        # checked against their new offsets below.
        if build.lane == EARLY_REARM_LANE:
            rearm[build.lane] = (old, 1)
            events += buffer_model(build.lane, build.words[starts[before]:], LaneConfig(time_offset=old),
                                   index=before, previous_dts=build.words[starts[before - 1]].dts)
            notes[build.lane] += (f" Access units 1 to {before} have DTS 2^24 ticks ahead of the lane's "
                                  "time. The bench writes TIME_OFFSET_LOW with the unchanged offset within "
                                  "15 stc_clk cycles after the restart, so the later access units, which "
                                  "have DTS 2^32 + 2^23 ticks ahead, about 2^32 ticks behind, each give "
                                  "BUFFER_UNDERFLOW. The offset that the bench writes again at the second "
                                  "word with flag bit 2 is the same.")
            continue
        new = (dts[before + between] + (1 << 24)) % (1 << 33)
        rearm[build.lane] = (new, 0)
        events += buffer_model(build.lane, build.words[starts[before]:starts[before + between]], build.config,
                               index=before, previous_dts=build.words[starts[before - 1]].dts, suspended=True)
        events += buffer_model(build.lane, build.words[starts[before + between]:], LaneConfig(time_offset=new),
                               index=before + between,
                               previous_dts=build.words[starts[before + between - 1]].dts)
        notes[build.lane] += (f" Access units 1 to {before} have DTS 2^24 ticks ahead of the lane's time. "
                              f"The next {between}, from a word with flag bit 2 that the bench releases "
                              "after the restart, have DTS 2^32 + 2^23 ticks ahead, which is about "
                              "2^32 ticks behind, so every one of them is due at once under the old "
                              f"offset. The last {len(starts) - before - between}, from a second word "
                              "with flag bit 2 that the bench releases after writing TIME_OFFSET "
                              "from rearm.reg, lie 2^24 ticks behind the new offset and each give "
                              "BUFFER_UNDERFLOW.")
    write_builds(root, "reset_stc", builds, RESET_TEXTS["reset_stc"] + "\n" + "\n".join(notes), events,
                 rearm=rearm)


def case_latency(root):
    print("case latency")
    rng = random.Random(61)
    config = LaneConfig(time_offset=rng.randrange(1 << 33), mb_bits_limit=400, level_limit=2047)
    generator = H264Generator(61, profile=77, width=6, height=4, mode="frame", mb_bits_limit=400,
                              bframes=False, pcm_rate=0.0, slices=(1, 1))
    units = []
    marks = []
    for picture in range(8):
        fault = {"element": "mb_bits"} if picture > 0 else None
        new = generator.next_picture(fault, kind="P" if picture else None)
        for unit in new:
            for nal_index, offset in generator.unit_marks:
                marks.append((len(units), nal_index, offset))
            units.append(unit)

    # Make the first last sample that allows it a zero byte, alone in its word
    # The start-code stage holds a zero that ends a word until the next word
    # shows whether it is a trailing zero, and the next word comes 51 cycles later.
    zero_mark = None
    for unit, nal_index, offset in marks:
        nal = units[unit][nal_index]
        after = nal[offset + 1:offset + 3]
        if nal[offset - 1] != 0 and len(after) == 2 and after[0] > 3 and zero_mark is None:
            patched = bytearray(nal)
            patched[offset] = 0
            units[unit][nal_index] = bytes(patched)
            zero_mark = (unit, nal_index, offset)
    if zero_mark is None:
        raise AssertionError("latency lane 0 has no last PCM sample that can be a zero byte")
    offsets = []
    data = h264_bytes(units, rng, offsets)
    data[-1] += H264_END
    probes = {(unit, offsets[unit][nal_index] + offset) for unit, nal_index, offset in marks}
    unit, nal_index, offset = zero_mark
    waits = {(unit, offsets[unit][nal_index] + offset + 1)}
    words = pack_words(data, future_dts(config, len(data), rng), rng, 0.0, probes, breaks=waits)
    build = LaneBuild(0, config, words, generator.planted, generator)
    text = ("Lane 0 carries H.264 Main profile P pictures with MB_BITS_LIMIT 400. Each picture after "
            "the first holds one I_PCM macroblock of about 3,090 bits, which violates the limit. "
            "The byte holding the last bit of each such macroblock (its last PCM sample) starts a "
            "word with flag bits 0 and 1, so the bench drains the lane first and measures the "
            "latency from that word's acceptance. In the first such picture the last sample is a "
            "zero byte, sent as a word of one byte, and the next word has flag bit 1, so the zero is "
            f"the last byte that the lane has for 51 cycles. {len(probes)} probe words, {len(words)} words.")

    # MPEG-2 slices whose last macroblock ends in a zero byte ahead of the next start code
    config = LaneConfig(mpeg2=True, time_offset=rng.randrange(1 << 33), mb_bits_limit=1, level_limit=2047)
    generator = Mpeg2Generator(62, width=11, height=9, progressive=True, bframes=False)
    units = generator.access_units(6)
    units[-1] += MPEG2_END
    probes = set()
    waits = set()
    for index, unit in enumerate(units):
        position = unit.find(b"\x00\x00\x01")
        while position >= 0:
            following = unit.find(b"\x00\x00\x01", position + 3)
            if 0x01 <= unit[position + 3] <= 0xAF and following > position + 4 and unit[following - 1] == 0:
                probes.add((index, following - 1))
                waits.add((index, following))
            position = following
    mpeg2_words = pack_words(units, future_dts(config, len(units), rng), rng, 0.0, probes, breaks=waits)
    mpeg2_words[0].flags |= lanes_module.FLAG_SYNC
    mpeg2_build = LaneBuild(1, config, mpeg2_words, generator.planted, generator)
    text += ("\nLane 1 starts once lane 0 has ended (flag bit 3) and carries MPEG-2 I and P pictures with "
             "MB_BITS_LIMIT 1, so that every macroblock violates the limit. Each slice whose last byte "
             "is a zero, in which its last macroblock ends, has that byte as a probe word (flag bits 0 "
             "and 1) and the next start code in a word with flag bit 1, so the byte is the last one the "
             "lane has for at least 51 cycles. "
             f"{len(probes)} probe words, {len(mpeg2_words)} words.")
    if len(probes) < 3:
        raise AssertionError(f"latency lane 1 has only {len(probes)} slice ends in a zero byte")
    events = expected_events([build]) + expected_events([mpeg2_build], check=False)
    write_builds(root, "latency", [build, mpeg2_build], text, events)


def case_ring(root):
    print("case ring")
    configs = {}
    for lane in range(lanes_module.LANES):
        configs[lane] = LaneConfig(mpeg2=lane % 2 == 1, time_offset=0x1_2345_6789 + lane,
                                   buffer_size=0xA5A5_0000 + lane, mb_bits_limit=0x1234 + lane,
                                   level_limit=0x1_5A5A - lane)
        configs[lane].enabled = False
    writes = lanes_module.register_writes(configs)
    write_case(os.path.join(root, "ring"), {}, configs, [],
               "Register access only, with no stream. config.reg writes a distinct value to every "
               "read-write lane register and leaves LANE_ENABLE at 0; the bench then reads every "
               "register back, checks the reset values after a reset, and accesses an unused address. "
               "counts.reg expects MB_COUNT and PICTURE_COUNT 0 on every lane.",
               {}, writes)


def case_backpressure(root):
    print("case backpressure")
    builds = []
    notes = []
    options = dict(profile=100, width=8, height=6, mode="frame")
    lane_streams = {0: [(70, 3, None, options)], 1: [(71, 2, None, options), (72, 2, None, options)]}
    for lane in range(3):
        rng = random.Random(70 + lane)
        config = LaneConfig(mpeg2=lane == 2, time_offset=rng.randrange(1 << 33), mb_bits_limit=16, level_limit=1)
        if lane == 2:
            build, _ = mpeg2_lane(lane, 73, 3, None, config=config, width=8, height=6)
            kind = "an MPEG-2 legal stream"
        else:
            build, _ = h264_streams_lane(lane, lane_streams[lane], config=config)
            kind = "one H.264 High legal stream" if lane == 0 else "two H.264 High legal streams one after the other"
        builds.append(build)
        notes.append(describe_lane(build, kind + " with MB_BITS_LIMIT 16 and LEVEL_LIMIT 1."))
    for build in builds:
        build.words[unit_starts(build.words)[1]].flags |= lanes_module.FLAG_DRAIN | lanes_module.FLAG_SYNC
    events = expected_events(builds, check=False)
    text = ("Legal streams on every lane with limits so small that almost every coded macroblock "
            f"gives MB_BITS and many give COEF_RANGE: {len(events)} events in total. The bench holds "
            "ev_ready low so that the queue overflows and computes the EVENTS_LOST count itself. "
            "The first word of each lane's second access unit has flag bits 1 and 3, so every lane "
            "is drained and then starts that picture in the same cycle, and the lanes' faulty "
            "macroblocks finish close together while the queue is nearly empty.\n"
            + "\n".join(notes))
    write_builds(root, "backpressure", builds, text, events)


def case_reset_queue(root):
    print("case reset_queue")
    rng = random.Random(90)
    config = LaneConfig(time_offset=rng.randrange(1 << 33), mb_bits_limit=16, level_limit=1)
    options = dict(profile=100, width=4, height=4, mode="frame")
    build, _ = h264_streams_lane(0, [(90, 1, None, options)], config=config)
    events = expected_events([build], check=False)
    text = ("One H.264 High picture of 4x4 macroblocks on lane 0 with MB_BITS_LIMIT 16 and LEVEL_LIMIT 1, "
            f"which gives {len(events)} events, all in one class. The bench first asserts rst_n at "
            "consecutive cycles of a fill with ev_ready low, counted from the first event at the port. "
            "It then holds ev_ready low until the queue holds every event, drains a few of them and "
            "asserts rst_n, several times. After each reset it sends config.reg again and restarts the "
            "lane from word 0. No event may come before the restart, the events that the next pass "
            "takes are compared, and the last pass drains the queue to the end.\n"
            + describe_lane(build, "one H.264 High legal stream."))
    write_builds(root, "reset_queue", [build], text, events)


def case_reset_overflow(root):
    print("case reset_overflow")
    builds = []
    notes = []
    options = dict(profile=100, width=8, height=6, mode="frame")
    for lane, pictures in enumerate((2, 1, 1)):
        rng = random.Random(95 + lane)
        config = LaneConfig(mpeg2=lane == 2, time_offset=rng.randrange(1 << 33), mb_bits_limit=16, level_limit=1)
        if lane == 2:
            build, _ = mpeg2_lane(lane, 95 + lane, pictures, None, config=config, width=8, height=6)
            kind = "an MPEG-2 legal stream"
        else:
            build, _ = h264_streams_lane(lane, [(95 + lane, pictures, None, options)], config=config)
            kind = "one H.264 High legal stream"
        builds.append(build)
        count = "one picture" if pictures == 1 else "two pictures"
        notes.append(describe_lane(build, f"{kind}, {count} of 8x6 macroblocks."))
    events = expected_events(builds, check=False)
    text = ("Legal streams on every lane with MB_BITS_LIMIT 16 and LEVEL_LIMIT 1, which give "
            f"{len(events)} events, more than the queue holds. The bench holds ev_ready low, lets the "
            "queue overflow and asserts rst_n while the lanes run on into the full queue. It then sends "
            "config.reg again, restarts every lane from word 0 with ev_ready low, and computes the "
            "EVENTS_LOST count of the second overflow itself.\n"
            + "\n".join(notes))
    write_builds(root, "reset_overflow", builds, text, events)


def case_review(root):
    print("case review")
    builds = []
    notes = []
    lane = H264FaultLane(0, 81, config=LaneConfig(time_offset=0x0_0000_0000), profile=77, width=11,
                         height=6, mode="frame", skip_rate=0.85, bframes=False)
    generator = lane.generator
    for _ in range(5):
        lane.picture()
    lane.extra([generator.pps_nal(overrides={"pps_id": 130})], UNSUPPORTED, UNS_ID_BEYOND, "PPS id 130")
    skipped = lane.special_slice(0, 7, 130)
    lane.extra([skipped], note="slice on PPS 130")
    lane.picture()
    lane.picture()

    # End the lane on the same skipped slice, which counts a picture but gives no record
    lane.extra([skipped], note="slice on PPS 130 at the end")
    build = lane.build()
    builds.append(build)
    notes.append(describe_lane(build, "(findings 2, 1 and 6) H.264 P pictures, 11 macroblocks wide, "
                               "with skip runs across picture rows followed by coded macroblocks. "
                               "TIME_OFFSET 0 and DTS from about 0x0_0100_0000. After five pictures "
                               "a PPS of id 130, beyond the lane's slice of the store (UNSUPPORTED 7 "
                               "once), a slice that refers to it (skipped without an event), two "
                               "more legal pictures and, last, the same slice again, which counts "
                               "for PICTURE_COUNT without giving a record."))
    config = LaneConfig(time_offset=0x1_3F00_0000)
    mbaff = (82, 5, None, dict(profile=100, width=8, height=6, mode="mbaff", skip_rate=0.6, intra_rate=0.5,
                               nxn_rate=0.0, bframes=False))
    rows = (84, 5, None, dict(profile=77, width=11, height=6, mode="frame", skip_rate=0.85, bframes=False))
    bidirectional = (86, 6, None, dict(profile=77, width=6, height=4, mode="frame", skip_rate=0.5))
    large_frame = (87, 2, None, dict(profile=77, width=32, height=17, mode="frame", skip_rate=0.95,
                                     coefficient_density=0.1, nxn_rate=0.0, bframes=False))
    large_mbaff = (88, 2, None, dict(profile=100, width=32, height=18, mode="mbaff", skip_rate=0.95,
                                     coefficient_density=0.1, nxn_rate=0.0, bframes=False))
    build, _ = h264_streams_lane(1, [mbaff, rows, bidirectional, large_frame, large_mbaff], config=config)
    gaps = gap_after_ends(build.words, False, {1, 5, 8})
    ends = h264_ends(build)
    wanted = {"I", "P", "P skip", "B", "B skip", "P MBAFF", "P MBAFF skip", "PPS", "PPS optional"}
    if not wanted <= ends:
        raise AssertionError(f"review lane 1 lacks the NAL unit ends {sorted(wanted - ends)}")
    builds.append(build)
    notes.append(describe_lane(build, "(findings 3, 2, 1 and 20) H.264 MBAFF P pictures in which most coded "
                               "macroblocks are I_16x16 and follow skip runs, then after an end-of-stream "
                               "NAL unit P pictures 11 macroblocks wide with skip runs across picture rows "
                               "followed by coded macroblocks, as on lane 0, then Main profile 96x64 "
                               "frames with B pictures, then (finding 26) an I and a P picture of 32x17 "
                               "macroblocks in frame coding and of 32x18 in MBAFF coding, whose P "
                               "pictures have skip runs across rows followed by coded macroblocks at "
                               "addresses up to 575. TIME_OFFSET 0x1_3F00_0000 "
                               "and DTS from about 0x1_4000_0000, far from lane 0. The word after the one "
                               f"that holds the last byte of every slice and PPS has flag bit 1 ({gaps} "
                               "words), so the lane sees each NAL unit's trailing bits for 51 cycles "
                               "before the next start code. Slice ends: " + ", ".join(sorted(ends)) + "."))
    rng = random.Random(83)
    config = LaneConfig(time_offset=rng.randrange(1 << 33))
    build, data = h264_lane(2, 83, 2, None, config=config, profile=77, width=4, height=3, mode="frame",
                            short_rate=0.4, pcm_rate=0.04, pcm_zero=True, bframes=False)
    for word in build.words:
        word.flags |= lanes_module.FLAG_DRAIN
    emulation = sum(unit.count(b"\x00\x00\x03") for unit in data)
    short = sum(1 for word in build.words if word.size < 4)
    builds.append(build)
    notes.append(describe_lane(build, f"(finding 5) H.264 with {short} short words and {emulation} "
                               "emulation-prevention bytes (I_PCM samples of zero). Every word has flag "
                               "bit 1, and the lane is paced: the bench offers one word every 51 cycles."))
    write_builds(root, "review", builds, "Design-review cases.\n" + "\n".join(notes))


def case_buffer(root):
    print("case buffer")
    builds = []
    notes = []

    def h264_units(seed, pictures, width=6, height=4):
        generator = H264Generator(seed, profile=77, width=width, height=height, mode="frame", bframes=False)
        units = generator.access_units(pictures)
        data = h264_bytes(units, random.Random(seed))
        data[-1] += H264_END
        return data

    data = h264_units(91, 5)
    offset = 0x1_0000_0000
    config = LaneConfig(time_offset=offset)
    dts = [(offset - (1 << 24) + DTS_STEP * index) % (1 << 33) for index in range(len(data))]
    words = pack_words(data, dts)
    for word in words:
        if word.dts_valid:
            word.flags |= lanes_module.FLAG_DRAIN
    small = h264_units(95, 66, width=2, height=2)
    words += pack_words(small, [(offset + (1 << 24) + DTS_STEP * index) % (1 << 33) for index in range(len(small))])
    config.buffer_size = 8 * sum(len(unit) for unit in small[:40])
    builds.append(LaneBuild(0, config, words, [], None))
    notes.append(f"Lane 0: {len(data)} access units whose DTS lie 2^24 ticks behind the lane's time, "
                 "so each is due at once (BUFFER_UNDERFLOW for every access unit). Each access unit's "
                 f"first word has flag bit 1. Then {len(small)} small access units with DTS 2^24 ticks "
                 "ahead, so nothing more is due, and access unit 66 of them finds 65 pending, one more "
                 "than the ring holds (BUFFER_RANGE once, and the model starts again from it). "
                 f"BUFFER_SIZE is {config.buffer_size} bits, the first 40 small access units, so the "
                 "bucket passes it in the 41st and stays above it until the restart (BUFFER_OVERFLOW "
                 "once).")
    small = h264_units(96, 50, width=2, height=2)
    data = h264_units(92, 5)
    small_bits = 8 * sum(len(unit) for unit in small)
    size = small_bits + 4 * sum(len(unit) for unit in data)
    config = LaneConfig(time_offset=(1 << 32) - (1 << 24) - 20 * DTS_STEP, buffer_size=size)
    start = config.time_offset + (1 << 24)
    words = pack_words(small + data, [start + DTS_STEP * index for index in range(len(small) + len(data))])
    builds.append(LaneBuild(1, config, words, [], None))
    notes.append(f"Lane 1: {len(small)} small access units ({small_bits} bits), as a legal stream with a "
                 "2 s buffer delay at 25 pictures a second holds, then "
                 f"{len(data)} larger ones, with DTS far ahead so that nothing leaves, and BUFFER_SIZE "
                 f"{size} bits. The 50 pending access units fit the ring and give no event. The bucket "
                 "passes BUFFER_SIZE in the larger access units (BUFFER_OVERFLOW once). TIME_OFFSET is "
                 "2^32 minus 2^24 minus 72000 and the DTS lie 2^24 ticks ahead and rise by 3600, so they "
                 "cross 2^32 at access unit 21 while the earlier ones still wait.")
    data = h264_units(94, 34, width=2, height=2)
    config = LaneConfig(time_offset=(1 << 33) - (1 << 24) - 4 * DTS_STEP,
                        buffer_size=8 * sum(len(unit) for unit in data[:20]))
    start = (config.time_offset + (1 << 24)) % (1 << 33)
    steps = [0, 3600, 1800, 5400, 5400, 9000]
    steps += [steps[-1] + DTS_STEP * index for index in range(1, len(data) - len(steps) + 1)]
    words = pack_words(data, [(start + step) % (1 << 33) for step in steps])
    builds.append(LaneBuild(2, config, words, [], None))
    notes.append("Lane 2: 34 small access units. Their DTS offsets start 0, 3600, 1800, 5400, 5400 "
                 "and 9000 ticks, so access units 3 and 5 give DTS_ORDER, and then rise by 3600. "
                 "TIME_OFFSET is 2^33 minus 2^24 minus 14400, so the first DTS lies 2^24 ticks ahead and "
                 "the DTS wrap at 2^33 from access unit 6 on, while the earlier ones still wait. Nothing "
                 "is due, and the 34 access units fit the ring. BUFFER_SIZE is "
                 f"{config.buffer_size} bits, the first 20 access units, so the bucket passes it in "
                 "access unit 21 and stays above it to the end (BUFFER_OVERFLOW once).")
    write_builds(root, "buffer", builds, "Buffer-model faults; the streams themselves are legal.\n" + "\n".join(notes))


def case_switch(root):
    """Programs that a switch of LANE_CONFIG to the other standard and back splits."""
    print("case switch")
    rng = random.Random(71)
    builds = []
    notes = []
    events = []
    marks = {}
    programs = {
        0: (False, H264Generator(71, profile=77, width=2, height=1, mode="frame", bframes=False,
                                 skip_rate=0.0)),
        1: (True, Mpeg2Generator(72, width=4, height=2, bframes=False)),
        2: (False, H264Generator(73, profile=77, width=2, height=1, mode="frame", bframes=False,
                                 skip_rate=0.0, sps_id=5, pps_id=3)),
    }
    for lane, (mpeg2, generator) in programs.items():
        config = LaneConfig(mpeg2=mpeg2, time_offset=rng.randrange(1 << 33), mb_bits_limit=1)
        units = generator.access_units(3)
        if mpeg2:
            units[-1] += MPEG2_END
        else:
            units = h264_bytes(units, rng)
            units[-1] += H264_END
        dts = future_dts(config, len(units), rng)
        head = pack_words(units[:1], dts[:1], rng)
        tail = pack_words(units[1:], dts[1:], rng)
        tail[0].flags |= lanes_module.FLAG_HOLD
        words = head + tail

        # Count the tail's pictures from 1, because the switch clears the picture count
        head_events, head_legality = parse_lane(lane, head, config)
        parsed, legality = parse_lane(lane, words, config)
        if [event.line() for event in parsed[:len(head_events)]] != [event.line() for event in head_events]:
            raise AssertionError(f"switch lane {lane}: the head's events differ in the whole program")
        for event in parsed[len(head_events):]:
            event.picture = (event.picture - head_legality.picture) % (1 << 20)
        tail_events = parsed[len(head_events):]
        if not head_events or not tail_events or any(event.code != MB_BITS for event in parsed):
            raise AssertionError(f"switch lane {lane}: events {parsed}")
        if buffer_model(lane, words, config):
            raise AssertionError(f"switch lane {lane}: buffer events")
        events += parsed
        marks[lane] = (len(head_events), 0)
        build = LaneBuild(lane, config, words, [], None)
        build.counts = (legality.mb_count, legality.picture - head_legality.picture)
        builds.append(build)
        kind = "MPEG-2 4x2 macroblocks, a sequence header and extension" if mpeg2 else (
            f"H.264 Main 2x1 macroblocks, SPS {generator.sps.id} and PPS {generator.pps.id}")
        notes.append(describe_lane(build, f"{kind} and one picture ({len(head_events)} MB_BITS events), "
                                   f"then two pictures without parameter sets ({len(tail_events)} "
                                   "MB_BITS events), whose first word has flag bit 2. MB_BITS_LIMIT 1."))
    text = ("The bench holds every lane at its first word with flag bit 2 until the events before it have "
            "come, writes each lane's LANE_CONFIG to the other standard, waits 200 cycles, writes it "
            "back and releases the words. The pictures after the switch must use the parameter sets "
            "from before it, and PICTURE_COUNT counts them from 1. The line with source 3 of each lane "
            "gives how many of its events come before the switch.\n" + "\n".join(notes))
    write_builds(root, "switch", builds, text, events, marks=marks)


# Steps of the size case: lane, size below the fullness (0 for none), size that holds it, delay
SIZE_SWEEP = [(0, 0, 8040, delay) for delay in list(range(10, 101, 10)) + [700]] + \
             [(0, 0, 8064, delay) for delay in range(0, 61, 5)] + \
             [(1, 0, 8040, 10), (2, 0, 8064, 0)] + \
             [(lane, 8016, 8072, 20) for lane in range(3)]


# Steps of the size_window case, a listed miss
# The steps below the fullness wait 10 cycles here, so that after the buffer case the write of
# 8072 bits on lane 0 meets the lane's service between its load of the size and its commit.
SIZE_WINDOW_SWEEP = SIZE_SWEEP[:-3] + [(lane, 8016, 8072, 10) for lane in range(3)]


def size_word():
    """One held word of four bytes without a start."""
    word = pack_words([b"\xff" * 4], [0])[0]
    word.dts_valid = 0
    word.dts = 0
    word.flags = lanes_module.FLAG_HOLD
    return word


def write_size_case(root, name, sweep, text):
    """Writes a case of BUFFER_SIZE steps after overflows, one line of sweep.reg a step."""
    print(f"case {name}")
    config = LaneConfig(time_offset=0, buffer_size=8000)
    unit = b"\xff" * 1005
    dts = 1 << 32
    words = {lane: [] for lane in range(3)}
    events = []
    for lane, below, _, _ in sweep:
        part = pack_words([unit], [dts])
        part[0].flags |= lanes_module.FLAG_HOLD
        part += [size_word() for _ in range(2 if below else 1)]
        found = buffer_model(lane, part, config)
        if len(found) != 1 or found[0].code != BUFFER_OVERFLOW or found[0].detail != 1:
            raise AssertionError(f"size: lane {lane}: the access unit gives {found}")
        if parse_lane(lane, part, config)[0]:
            raise AssertionError(f"size: lane {lane}: the bytes give parser events")
        if below and 8 * (len(unit) + 4) <= below:
            raise AssertionError(f"size: lane {lane}: {below} bits hold the fullness")
        words[lane] += part
        events += [found[0], found[0]]
    builds = [LaneBuild(lane, config, words[lane], [], None) for lane in range(3)]
    path = os.path.join(root, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "sweep.reg"), "w") as out:
        out.write(f"{len(sweep)}\n")
        for lane, below, size, delay in sweep:
            out.write(f"{lane} {below:08X} {size:08X} {delay}\n")
    write_builds(root, name, builds, text, events)


def case_size(root):
    """BUFFER_SIZE raised after an overflow on every lane, to or below the fullness."""
    text = ("BUFFER_SIZE raised after BUFFER_OVERFLOW, to the fullness or above and passed by one word, "
            "or first below the fullness. Lanes 0 to 2 have TIME_OFFSET 0 and BUFFER_SIZE 8000 bits "
            "and carry access units of 1,005 bytes (0xFF, no start code) with DTS 2^32, each followed "
            "by one or two words of four bytes, every one with flag bit 2. Each line of sweep.reg "
            "(lane, size below the fullness or 0, size, delay) is one step on its lane. The bench "
            "releases the access unit and waits for its BUFFER_OVERFLOW 1, then waits 300 cycles. "
            "With a size below the fullness it writes BUFFER_SIZE with it, releases a word the delay "
            "in cycles after the write's response and waits 300 cycles, during which no event may "
            "come. It then writes BUFFER_SIZE with the size, releases a word the delay after the "
            "write's response, which must give a second BUFFER_OVERFLOW 1, disables and enables the "
            "lane and writes BUFFER_SIZE 8000 again. Lane 0 takes sizes 8040 (the fullness) with "
            "delays 10 to 100 in steps of 10 and 700, and 8064 with delays 0 to 60 in steps of 5. "
            "Lane 1 takes 8040 with delay 10 and lane 2 8064 with delay 0. Then every lane takes 8016 "
            "(three bytes below the fullness) and 8072 (the fullness after one more word), with "
            "delay 20.")
    write_size_case(root, "size", SIZE_SWEEP, text)


def case_size_window(root):
    """The size case with the write of 8072 bits on lane 0 inside a service of the lane."""
    text = ("The size case with delay 10 instead of 20 in the steps below the fullness. Run right "
            "after the buffer case (run buffer+size_window+size), the write of 8072 bits on lane 0 "
            "lands in the cycle in which the lane's service loads BUFFER_SIZE for its compare, so "
            "the service compares the fullness with the 8016 bits that the write replaces. The size "
            "must still give exactly one second BUFFER_OVERFLOW 1, for the word that passes it.")
    write_size_case(root, "size_window", SIZE_WINDOW_SWEEP, text)


def split_access_units(data, mpeg2):
    """Cuts a byte stream at the start of each coded picture."""
    starts = [0]
    in_picture = False
    i = data.find(b"\x00\x00\x01")
    while 0 <= i < len(data) - 4:
        begin = i - 1 if i > 0 and data[i - 1] == 0 else i
        code = data[i + 3]
        if mpeg2:
            opens = code in (0xB3, 0xB8, 0x00)
            picture = code == 0x00
        else:
            nal_type = code & 31
            picture = nal_type in (1, 5)
            opens = nal_type in (6, 7, 8, 9) or (picture and data[i + 4] & 0x80)
        if opens and in_picture:
            starts.append(begin)
            in_picture = False
        in_picture = in_picture or picture
        i = data.find(b"\x00\x00\x01", i + 3)
    return [data[a:b] for a, b in zip(starts, starts[1:] + [len(data)])]


def case_real(root, streams=None):
    print("case real")
    if streams is None:
        raise SystemExit("real: run sh model/encode_real.sh, which encodes the streams and writes this case")
    lane_files = [(["x264_progressive.264"], False), (["x264_interlaced.264"], False),
                  (["mpeg2_progressive.m2v", "mpeg2_interlaced.m2v"], True)]
    builds = []
    notes = []
    for lane, (names, mpeg2) in enumerate(lane_files):
        units = []
        parts = []
        for name in names:
            with open(os.path.join(streams, name), "rb") as stream:
                data = stream.read()
            stream_units = split_access_units(data, mpeg2)
            stream_units[-1] += MPEG2_END if mpeg2 else H264_END
            parts.append(f"{name} ({len(stream_units)} access units)")
            units += stream_units
        rng = random.Random(100 + lane)
        config = LaneConfig(mpeg2=mpeg2, time_offset=rng.randrange(1 << 33))
        words = pack_words(units, future_dts(config, len(units), rng))
        builds.append(LaneBuild(lane, config, words, [], None))
        notes.append(f"Lane {lane}: {', then '.join(parts)}, {len(words)} words.")
    events = expected_events(builds)
    if events:
        raise AssertionError(f"real streams give events: {events}")
    write_builds(root, "real", builds,
                 "Streams of real encoders from a 160x96 test pattern (made by model/encode_real.sh): "
                 "x264 --no-cabac progressive and interlaced (MBAFF, --tff), and ffmpeg's mpeg2video "
                 "encoder with I, P and B pictures, progressive and interlaced. Lane 2 carries the two MPEG-2 "
                 "streams one after the other, each ending in a sequence end code. No events are expected.\n"
                 + "\n".join(notes), events)


CASES = {
    "workload": case_workload,
    "faults_h264": case_faults_h264,
    "faults_mpeg2": case_faults_mpeg2,
    "latency": case_latency,
    "reset_core": lambda root: case_reset(root, "reset_core"),
    "reset_ring": lambda root: case_reset(root, "reset_ring"),
    "reset_stc": lambda root: case_reset(root, "reset_stc"),
    "ring": case_ring,
    "backpressure": case_backpressure,
    "reset_queue": case_reset_queue,
    "reset_overflow": case_reset_overflow,
    "review": case_review,
    "buffer": case_buffer,
    "switch": case_switch,
    "size": case_size,
    "size_window": case_size_window,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the test cases under tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--root", default=CASES_ROOT, help="folder of the cases")
    parser.add_argument("--streams", help="folder of the real-encoder streams (for the real case)")
    arguments = parser.parse_args(argv)
    names = arguments.cases or list(CASES)
    for name in names:
        if name == "real":
            case_real(arguments.root, arguments.streams)
            continue
        if name not in CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 1
        CASES[name](arguments.root)
    if not arguments.cases:
        print("the real case is written by model/encode_real.sh")
    print(f"{len(names)} cases written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
