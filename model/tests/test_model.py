# Unit tests of the reference model

import os
import re
import unittest

from model import events, h264_tables, mpeg2_tables
from model.analyzer import LaneConfig, buffer_model, parse_lane
from model.bits import (BitReader, BitWriter, CodeTable, SyntaxFault, add_emulation_prevention,
                        remove_emulation_prevention, split_segments)
from model.h264_gen import H264Generator, nal_unit, write_level_code
from model.lanes import H264_END, MPEG2_END, Word, pack_words
from model.mpeg2_gen import Mpeg2Generator

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def round_trip(table):
    """Encodes every value of a table, decodes it again and returns the mismatches."""
    wrong = []
    for code, value in table.codes.items():
        text = table.encode(value)
        writer = BitWriter()
        writer.bits(text + "1" * 40)
        reader = BitReader(writer.to_bytes())
        if reader.vlc(table, 0) != value or reader.pos != len(text):
            wrong.append(value)
    return wrong


def all_tables():
    tables = {f"coeff_token nC {key}": table for key, table in h264_tables.COEFF_TOKEN.items()}
    tables.update({f"total_zeros {key}": table for key, table in h264_tables.TOTAL_ZEROS.items()})
    tables.update({f"total_zeros DC {key}": table for key, table in h264_tables.TOTAL_ZEROS_DC.items()})
    tables.update({f"run_before {key}": table for key, table in h264_tables.RUN_BEFORE.items()})
    for name in ("ADDRESS_INCREMENT", "MB_TYPE_I", "MB_TYPE_P", "MB_TYPE_B", "CODED_BLOCK_PATTERN",
                 "MOTION_CODE", "DMVECTOR", "DC_SIZE_LUMA", "DC_SIZE_CHROMA", "DCT_ZERO",
                 "DCT_ZERO_FIRST", "DCT_ONE"):
        tables[name] = getattr(mpeg2_tables, name)
    return tables


class CodeTables(unittest.TestCase):
    def test_round_trip_of_every_table(self):
        for name, table in all_tables().items():
            with self.subTest(table=name):
                self.assertTrue(table.prefix_free())
                self.assertEqual(round_trip(table), [])

    def test_round_trip_fails_on_a_swapped_code(self):
        table = CodeTable([("1", 0), ("01", 1), ("001", 2)])
        table.inverse[1], table.inverse[2] = table.inverse[2], table.inverse[1]
        self.assertEqual(sorted(round_trip(table)), [1, 2])

    def test_prefix_check_fails_on_a_bad_table(self):
        self.assertFalse(CodeTable([("1", 0), ("10", 1)]).prefix_free())

    def test_table_sizes(self):
        self.assertEqual(len(h264_tables.COEFF_TOKEN[0].codes), 62)
        self.assertEqual(len(h264_tables.COEFF_TOKEN[-1].codes), 14)
        self.assertEqual(len(mpeg2_tables.DCT_ZERO.codes), 113)
        self.assertEqual(len(mpeg2_tables.CODED_BLOCK_PATTERN.codes), 64)

    def test_coded_block_pattern_maps(self):
        self.assertEqual(sorted(h264_tables.CBP_INTRA), list(range(48)))
        self.assertEqual(sorted(h264_tables.CBP_INTER), list(range(48)))


class Bits(unittest.TestCase):
    def test_exp_golomb_round_trip(self):
        writer = BitWriter()
        values = [0, 1, 2, 3, 7, 8, 255, 65535, 1 << 20]
        for value in values:
            writer.ue(value)
            writer.se(-value)
        reader = BitReader(writer.to_bytes())
        for value in values:
            self.assertEqual(reader.ue(0), value)
            self.assertEqual(reader.se(0), -value)

    def test_exp_golomb_limits(self):
        writer = BitWriter()
        writer.bits("0" * 32 + "1" + "0" * 32)
        with self.assertRaises(SyntaxFault) as raised:
            BitReader(writer.to_bytes()).ue(0x4E)
        self.assertEqual(raised.exception.code, events.SYNTAX_VLC)
        with self.assertRaises(SyntaxFault) as raised:
            BitReader(b"\x00\x01").ue(0x4E)
        self.assertEqual(raised.exception.code, events.SYNTAX_TRUNCATED)

    def test_emulation_prevention_round_trip(self):
        rbsp = bytes([0, 0, 0, 0, 0, 1, 0, 0, 2, 0, 0, 3, 0, 0, 4, 0x25, 0, 0])
        payload, _ = add_emulation_prevention(rbsp)
        self.assertNotIn(b"\x00\x00\x00", payload)
        self.assertNotIn(b"\x00\x00\x01", payload)
        self.assertEqual(remove_emulation_prevention(payload), rbsp)

    def test_more_rbsp_data_needs_the_stop_bit_ahead(self):
        # A rest without rbsp_stop_one_bit is more data, so that its next element is truncated
        for rest, more in (("1000", False), ("1", False), ("", True), ("000", True), ("0001", True), ("1001", True)):
            with self.subTest(rest=rest):
                reader = BitReader(b"")
                reader.text, reader.end, reader.size = rest, len(rest), len(rest)
                self.assertEqual(reader.more_rbsp_data(), more)

    def test_segments(self):
        stream = b"\x12\x00\x00\x01\x67\x42\x00\x00\x00\x00\x01\x68\xce\x00\x00\x01\x0b"
        self.assertEqual(split_segments(stream), [b"\x67\x42", b"\x68\xce", b"\x0b"])


class Package(unittest.TestCase):
    def test_identifiers_match_the_rtl_package(self):
        with open(os.path.join(ROOT, "rtl", "vld_pkg.sv")) as source:
            text = source.read()
        found = 0
        for name, radix, value in re.findall(r"localparam logic \[\d+:0\] (\w+)\s*=\s*\d+'([hd])([0-9A-Fa-f]+);", text):
            base = 16 if radix == "h" else 10
            if name.startswith(("EV_", "EL_", "UNS_")):
                key = name[3:] if name.startswith("EV_") else name
                key = {"BUF_UNDERFLOW": "BUFFER_UNDERFLOW", "BUF_OVERFLOW": "BUFFER_OVERFLOW",
                       "BUF_RANGE": "BUFFER_RANGE"}.get(key, key)
                self.assertEqual(getattr(events, key), int(value, base), name)
                found += 1
        self.assertGreater(found, 80)


class Streams(unittest.TestCase):
    def analyse(self, units, mpeg2):
        words = pack_words(units, [0] * len(units))
        found, legality = parse_lane(0, words, LaneConfig(mpeg2=mpeg2))
        return found, legality

    def test_legal_h264_streams_give_no_event(self):
        for mode in ("frame", "field", "mbaff"):
            with self.subTest(mode=mode):
                generator = H264Generator(5, profile=100 if mode != "field" else 77, width=5, height=4, mode=mode)
                units = [b"".join(b"\x00\x00\x00\x01" + nal for nal in unit) for unit in generator.access_units(3)]
                units[-1] += H264_END
                found, legality = self.analyse(units, False)
                self.assertEqual(found, [])
                self.assertGreater(legality.mb_count, 20)

    def test_legal_mpeg2_stream_gives_no_event(self):
        units = Mpeg2Generator(5, width=6, height=4, progressive=False, field_pictures=True).access_units(3)
        units[-1] += MPEG2_END
        found, legality = self.analyse(units, True)
        self.assertEqual(found, [])
        self.assertGreater(legality.mb_count, 20)

    def test_counts_of_joined_h264_streams(self):
        data = []
        records = 0
        for seed, mode in ((7, "frame"), (8, "mbaff")):
            generator = H264Generator(seed, profile=100, width=5, height=4, mode=mode)
            units = []
            for _ in range(3):
                units += [b"".join(b"\x00\x00\x00\x01" + nal for nal in unit)
                          for unit in generator.next_picture()]
                records += len(generator.mb_log)
            units[-1] += H264_END
            data += units
        found, legality = self.analyse(data, False)
        self.assertEqual(found, [])
        self.assertEqual((legality.mb_count, legality.picture), (records, 6))

    def test_planted_fault_is_reported(self):
        generator = H264Generator(6, profile=77, width=5, height=4, mode="frame")
        units = generator.access_units(3, {1: {"element": "mb_qp_delta", "value": 30}})
        data = [b"".join(b"\x00\x00\x00\x01" + nal for nal in unit) for unit in units]
        data[-1] += H264_END
        found, _ = self.analyse(data, False)
        self.assertEqual([(event.code, event.detail, event.picture) for event in found],
                         [(events.SYNTAX_RANGE, events.EL_MB_QP_DELTA, 2)])

    def test_generator_keeps_every_macroblock(self):
        # Macroblocks above the generator's bit limit are kept after the last attempt
        generator = H264Generator(39, profile=100, width=8, height=6, mode="frame", intra_rate=0.0, pcm_rate=0.0,
                                  nxn_rate=0.0, skip_rate=0.0, coefficient_density=0.2, mb_bits_limit=40,
                                  bframes=False)
        units = []
        for _ in range(4):
            units += [b"".join(b"\x00\x00\x00\x01" + nal for nal in unit) for unit in generator.next_picture()]
            self.assertTrue(all(end > start for _, start, end in generator.mb_log))
        units[-1] += H264_END
        found, legality = self.analyse(units, False)
        self.assertEqual(found, [])
        self.assertEqual(legality.mb_count, 4 * 48)

    def test_slice_groups_are_read_to_the_end_of_the_pps(self):
        generator = H264Generator(9, profile=77, width=5, height=4, mode="frame")
        pps = generator.pps_nal(overrides={"pps_id": 3, "slice_groups": 2, "weighted_bipred": 3,
                                           "cut": "weighted_bipred"})
        found, _ = self.analyse([b"\x00\x00\x00\x01" + pps + H264_END], False)
        self.assertEqual([(event.code, event.detail) for event in found],
                         [(events.SYNTAX_RANGE, events.EL_WEIGHTED_BIPRED_IDC)])

    def test_large_levels_at_every_prefix_and_suffix_length(self):
        cases = [(14, length) for length in range(1, 7)] + [(15, 0), (15, 3), (16, 0), (16, 2), (17, 0), (17, 6)]
        for prefix, suffix_length in cases:
            with self.subTest(prefix=prefix, suffix_length=suffix_length):
                generator = H264Generator(11, profile=100, width=3, height=2, mode="frame", level_limit=14,
                                          bframes=False)
                fault = {"element": "large_level", "prefix": prefix, "suffix_length": suffix_length}
                units = generator.access_units(2, {1: fault})
                data = [b"".join(b"\x00\x00\x00\x01" + nal for nal in unit) for unit in units]
                data[-1] += H264_END
                words = pack_words(data, [0] * len(data))
                found, _ = parse_lane(0, words, LaneConfig(level_limit=14))
                wanted = [(planted.code, planted.detail) for planted in generator.planted]
                self.assertEqual([(event.code, event.detail) for event in found], wanted)
                self.assertEqual(len(wanted), 1)
                self.assertGreater(wanted[0][1], 14)

    def test_level_codes_take_the_escape_prefixes(self):
        for code, suffix_length, prefix in ((29, 0, 14), (30, 0, 15), (30 + 4095, 0, 15), (30 + 4096, 0, 16),
                                            (30 + 12288, 0, 17), (60, 2, 15), (59, 2, 14),
                                            (60 + 12288 + 16383, 2, 17)):
            with self.subTest(code=code, suffix_length=suffix_length):
                writer = BitWriter()
                write_level_code(writer, code, suffix_length)
                self.assertEqual(writer.text().index("1"), prefix)
        with self.assertRaises(ValueError):
            write_level_code(BitWriter(), 30 + 12288 + 16384, 0)

    def test_slices_before_the_parameter_sets_give_no_event(self):
        generator = H264Generator(9, profile=77, width=5, height=4, mode="frame", bframes=False)
        units = [b"".join(b"\x00\x00\x00\x01" + nal for nal in unit) for unit in generator.access_units(4)]
        units[-1] += H264_END
        sets = b"".join(b"\x00\x00\x00\x01" + nal for nal in (generator.sps_nal(), generator.pps_nal()))

        # Start in mid-stream, then send the sets again before the last picture
        middle = units[1:3]
        stream = middle + [sets + units[3]]
        found, legality = self.analyse(stream, False)
        self.assertEqual(found, [])
        self.assertEqual(legality.picture, 3)
        self.assertEqual(legality.mb_count, len(generator.mb_log))

        # A PPS that arrived with a fault is missing, not unknown
        broken = generator.pps_nal(overrides={"init_qp": 26, "cut": "init_qp"})
        found, _ = self.analyse([b"\x00\x00\x00\x01" + broken] + middle, False)
        self.assertEqual([(event.code, event.detail) for event in found],
                         [(events.SYNTAX_RANGE, events.EL_PIC_INIT_QP), (events.MISSING_PS, 0),
                          (events.MISSING_PS, 0)])

    def test_mpeg2_pictures_before_the_sequence_header_give_no_event(self):
        generator = Mpeg2Generator(9, width=6, height=4)
        units = generator.access_units(3)
        units[-1] += MPEG2_END
        header = generator.sequence_header()
        found, legality = self.analyse([units[1], header + units[2]], True)
        self.assertEqual(found, [])
        self.assertEqual(legality.picture, 2)
        self.assertGreater(legality.mb_count, 0)

        # A sequence header with a fault leaves the next picture without one
        broken = generator.sequence_header({"horizontal_size": 0, "no_extension": True})
        found, _ = self.analyse([broken + units[1]], True)
        self.assertEqual([(event.code, event.detail) for event in found],
                         [(events.SYNTAX_RANGE, events.EL_M2_HORIZONTAL_SIZE), (events.MISSING_PS, 0)])

    def mpeg2_picture_with_extensions(self, extensions):
        """An I picture whose header is followed by picture coding extensions, one for each
        dict of extensions, then its slices. Returns the lane's events and macroblock count."""
        generator = Mpeg2Generator(12, width=6, height=4)
        header = generator.sequence_header()
        picture = generator.picture(1, 0, 3, None, extension=False)
        state = generator.picture_state
        split = len(generator.picture_header(1, 0))
        inserted = b"".join(generator.picture_extension(state, values) for values in extensions)
        stream = header + picture[:split] + inserted + picture[split:] + MPEG2_END
        found, legality = self.analyse([stream], True)
        return [(event.code, event.detail) for event in found], legality.mb_count

    def test_mpeg2_coding_extension_holds_from_its_composite_display_flag(self):
        composite = 0xDB6DB
        whole, count = self.mpeg2_picture_with_extensions([{"composite_display": composite}])
        self.assertEqual(whole, [])
        self.assertEqual(count, 24)

        # Cut inside the composite display fields, which follow the flag (bit 34)
        for cut in (40, 48):
            with self.subTest(cut=cut):
                found, cut_count = self.mpeg2_picture_with_extensions(
                    [{"composite_display": composite, "cut": cut}])
                self.assertEqual(found, [(events.SYNTAX_TRUNCATED, events.EL_M2_EXTENSION)])
                self.assertEqual(cut_count, count)

        # Cut before the flag
        found, cut_count = self.mpeg2_picture_with_extensions([{"composite_display": composite, "cut": 32}])
        self.assertEqual(found, [(events.SYNTAX_TRUNCATED, events.EL_M2_EXTENSION), (events.MISSING_PS, 1)])
        self.assertEqual(cut_count, 0)

    def test_mpeg2_fault_in_a_further_extension_keeps_the_coding_extension(self):
        found, count = self.mpeg2_picture_with_extensions([{}, {"f_code": 0}])
        self.assertEqual(found, [(events.SYNTAX_RANGE, events.EL_M2_F_CODE)])
        self.assertEqual(count, 24)

        found, count = self.mpeg2_picture_with_extensions([{}, {"cut": 16}])
        self.assertEqual(found, [(events.SYNTAX_TRUNCATED, events.EL_M2_F_CODE)])
        self.assertEqual(count, 24)


class BufferModel(unittest.TestCase):
    def units(self, *dts_values):
        words = []
        for dts in dts_values:
            words += [Word(0, 4, 1, dts), Word(0, 4)]
        return words

    def found(self, result):
        return [(event.code, event.detail) for event in result]

    def test_order_check_runs_on_across_a_restart(self):
        config = LaneConfig(time_offset=1000)
        result = buffer_model(0, self.units(5000000, 5003600), config, index=7, previous_dts=5000000)
        self.assertEqual(self.found(result), [(events.DTS_ORDER, 8)])

    def test_suspended_part_only_orders_its_starts(self):
        config = LaneConfig(time_offset=1 << 32, buffer_size=8)
        result = buffer_model(0, self.units(2000, 1000, 3000), config, index=2, previous_dts=1500,
                              suspended=True)
        self.assertEqual(self.found(result), [(events.DTS_ORDER, 4)])


class TruncationIds(unittest.TestCase):
    """A NAL unit that ends inside an element without an id of its own reports
    the id that the truncation table gives for that element."""

    def parameter_sets(self, frame_bits):
        sps = BitWriter()
        sps.u(77, 8)
        sps.u(30, 16)
        sps.ue(0)
        sps.ue(frame_bits - 4)
        sps.ue(2)
        sps.ue(1)
        sps.flag(0)
        sps.ue(1)
        sps.ue(0)
        sps.bits("110")
        sps.flag(0)
        sps.trailing()
        pps = BitWriter()
        for value in (0, 0):
            pps.ue(value)
        pps.bits("00")
        for value in (0, 0, 0):
            pps.ue(value)
        pps.bits("000")
        for value in (0, 0, 0):
            pps.se(value)
        pps.bits("000")
        pps.trailing()
        return [nal_unit(7, 3, sps)[0], nal_unit(8, 3, pps)[0]]

    def slice_header(self, writer, frame_bits, kind):
        writer.ue(0)
        writer.ue({"I": 7, "P": 5}[kind])
        writer.ue(0)
        writer.u((1 << frame_bits) - 1, frame_bits)
        if kind == "I":
            writer.ue(0)
            writer.u(0, 2)
        else:
            writer.bits("000")
        writer.se(0)

    def cut_inside(self, writer, start, end):
        """Returns the slice payload cut at a byte boundary inside bits start to end,
        with a one in its last byte, or None when no boundary fits."""
        text = writer.text()
        for boundary in range(end - 1, start, -1):
            if boundary % 8 == 0 and "1" in text[boundary - 8:boundary]:
                whole = BitWriter()
                whole.bits(text[:boundary])
                return add_emulation_prevention(whole.to_bytes())[0]
        return None

    def truncated(self, build):
        """Builds a stream with build(writer, frame_bits), which writes a slice and returns its
        NAL header and the bit span of the element to cut, and returns the lane's events."""
        for frame_bits in range(4, 17):
            writer = BitWriter()
            header, start, end = build(writer, frame_bits)
            payload = self.cut_inside(writer, start, end)
            if payload is None:
                continue
            nals = self.parameter_sets(frame_bits)
            if header != 0x65:
                idr = BitWriter()
                self.slice_header(idr, frame_bits, "I")
                idr.ue(25)
                while not idr.byte_aligned():
                    idr.flag(0)
                for _ in range(384):
                    idr.u(0x80, 8)
                idr.trailing()
                nals.append(nal_unit(5, 3, idr)[0])
            nals.append(bytes([header]) + payload)
            stream = b"".join(b"\x00\x00\x00\x01" + nal for nal in nals) + H264_END
            found, _ = parse_lane(0, pack_words([stream], [0]), LaneConfig())
            return [(event.code, event.detail) for event in found]
        self.fail("no frame_num length gives a cut inside the element")

    def assert_truncated(self, build, element):
        self.assertEqual(self.truncated(build), [(events.SYNTAX_TRUNCATED, element)])

    def test_constraint_flags_and_level(self):
        stream = b"\x00\x00\x00\x01\x67\x4d\xc0" + H264_END
        found, _ = parse_lane(0, pack_words([stream], [0]), LaneConfig())
        self.assertEqual([(event.code, event.detail) for event in found],
                         [(events.SYNTAX_TRUNCATED, events.EL_PROFILE_IDC)])

    def test_frame_num(self):
        def build(writer, frame_bits):
            writer.ue(0)
            writer.ue(7)
            writer.ue(0)
            start = writer.length
            writer.u((1 << frame_bits) - 1, frame_bits)
            return 0x65, start, writer.length
        self.assert_truncated(build, events.EL_SLICE_PPS_ID)

    def test_pcm_samples(self):
        def build(writer, frame_bits):
            self.slice_header(writer, frame_bits, "I")
            writer.ue(25)
            while not writer.byte_aligned():
                writer.flag(0)
            start = writer.length
            for _ in range(384):
                writer.u(0x81, 8)
            return 0x65, start, writer.length
        self.assert_truncated(build, events.EL_PCM_ALIGNMENT_ZERO_BIT)

    def test_intra_prediction_mode(self):
        def build(writer, frame_bits):
            self.slice_header(writer, frame_bits, "I")
            writer.ue(0)
            writer.bits("1" * (frame_bits - 4))
            start = writer.length
            writer.bits("0111")
            return 0x65, start, writer.length
        self.assert_truncated(build, events.EL_MB_TYPE)

    def test_trailing_ones_signs(self):
        def build(writer, frame_bits):
            self.slice_header(writer, frame_bits, "I")
            writer.ue(1)
            writer.ue(0)
            writer.se(0)
            writer.bits(h264_tables.coeff_token_table(0).encode((3, 3)))
            start = writer.length
            writer.bits("101")
            return 0x65, start, writer.length
        self.assert_truncated(build, events.EL_LEVEL_PREFIX)

    def test_motion_vector_difference(self):
        def build(writer, frame_bits):
            self.slice_header(writer, frame_bits, "P")
            writer.ue(0)
            writer.ue(0)
            writer.se(5)
            start = writer.length
            writer.se(-300)
            return 0x41, start, writer.length
        self.assert_truncated(build, events.EL_REF_IDX)


class DataPartitions(unittest.TestCase):
    """Partition A is read to first_mb_in_slice like a slice header, and B and C are
    skipped without an event."""

    def setUp(self):
        self.generator = H264Generator(12, profile=77, width=3, height=3, mode="frame", slices=(3, 3),
                                       bframes=False)
        self.coded = 0

    def picture(self, kind="P", parsed=True):
        nals = list(self.generator.next_picture(kind=kind)[0])
        if parsed:
            self.coded += len(self.generator.mb_log)
        return nals

    def header_only(self, nal_type, first_value, slice_type=5):
        writer = BitWriter()
        writer.ue(first_value)
        writer.ue(slice_type)
        writer.ue(0)
        writer.u(0xA5, 8)
        writer.trailing()
        return nal_unit(nal_type, 2, writer)[0]

    def partitioned_picture(self):
        nals = self.picture(parsed=False)
        self.assertGreater(len(nals), 1)
        nals[0] = bytes([(nals[0][0] & 0xE0) | 2]) + nals[0][1:]
        return nals

    def analyse(self, pictures):
        units = [b"".join(b"\x00\x00\x00\x01" + nal for nal in nals) for nals in pictures]
        units[-1] += H264_END
        found, legality = parse_lane(0, pack_words(units, [0] * len(units)), LaneConfig())
        return [(event.code, event.detail, event.picture) for event in found], legality

    def test_partition_a_that_starts_a_picture_counts_it(self):
        first = self.picture("I")
        partitioned = self.partitioned_picture()
        last = self.picture()
        found, legality = self.analyse([first, partitioned, last])
        print(f"partition A at macroblock 0: {found}, picture count {legality.picture}")
        self.assertEqual(found, [(events.UNSUPPORTED, events.UNS_PARTITIONING, 2)])
        self.assertEqual((legality.picture, legality.mb_count), (3, self.coded))

    def test_partition_a_after_an_unsupported_picture(self):
        first = self.picture("I")
        special = [self.header_only(1, 0, slice_type=3), self.header_only(2, 3)]
        partitioned = self.partitioned_picture()
        last = self.picture()
        found, legality = self.analyse([first, special, partitioned, last])
        print(f"partition A after an SP picture: {found}, picture count {legality.picture}")
        self.assertEqual(found, [(events.UNSUPPORTED, events.UNS_PROFILE, 2),
                                 (events.UNSUPPORTED, events.UNS_PARTITIONING, 3)])
        self.assertEqual((legality.picture, legality.mb_count), (4, self.coded))

    def test_partition_a_cut_inside_first_mb_in_slice(self):
        first = self.picture("I")
        found, legality = self.analyse([first, [b"\x22\x00\x80"]])
        self.assertEqual(found, [(events.SYNTAX_TRUNCATED, events.EL_FIRST_MB_IN_SLICE, 1)])
        self.assertEqual(legality.picture, 1)

    def test_partitions_b_and_c_give_no_event(self):
        first = self.picture("I")

        # Write slice_id 0 first, which a parser that took it for first_mb_in_slice would count
        partitions = [self.header_only(3, 0), self.header_only(4, 0)]
        partitioned = self.partitioned_picture()
        partitioned[1:1] = partitions
        last = self.picture()
        found, legality = self.analyse([first, partitions, partitioned, last])
        print(f"partitions B and C alone and after partition A: {found}, picture count {legality.picture}")
        self.assertEqual(found, [(events.UNSUPPORTED, events.UNS_PARTITIONING, 2)])
        self.assertEqual((legality.picture, legality.mb_count), (3, self.coded))


if __name__ == "__main__":
    unittest.main()
