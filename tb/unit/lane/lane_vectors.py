#!/usr/bin/env python3
# Lane bench streams and expected events

import os
import random
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, root)

from model.analyzer import LaneConfig, parse_lane  # noqa: E402
from model.bits import BitWriter  # noqa: E402
from model.events import (EL_PCM_ALIGNMENT_ZERO_BIT, EL_SECOND_CHROMA_QP_OFFSET, EL_SLICE_PPS_ID,  # noqa: E402
                          NO_MB, SYNTAX_TRUNCATED)
from model.h264_gen import H264Generator, nal_unit  # noqa: E402
from model.lanes import H264_END, MPEG2_END, Word, h264_bytes  # noqa: E402
from model.mpeg2_gen import Mpeg2Generator  # noqa: E402

# Lane limits, as the bench writes them
LIMITS = {
    0: (3200, 0),
    1: (3200, 0),
    2: (0, 0),
}
MPEG2_LANES = {1}


def words_of(data, rng):
    words = []
    position = 0
    while position < len(data):
        size = min(len(data) - position, 4 if rng.random() < 0.8 else rng.randint(1, 4))
        chunk = data[position:position + size]
        words.append(Word(int.from_bytes(chunk.ljust(4, b"\x00"), "big"), size))
        position += size
    return words


def model_events(lane, data, picture_offset, mpeg2):
    """Returns the model's events of one program, its picture count and its coded macroblocks."""
    bench_words = [Word(int.from_bytes(data[i:i + 4].ljust(4, b"\x00"), "big"), len(data[i:i + 4]))
                   for i in range(0, len(data), 4)]
    mb_bits_limit, level_limit = LIMITS[lane]
    config = LaneConfig(mpeg2=mpeg2, mb_bits_limit=mb_bits_limit, level_limit=level_limit)
    events, legality = parse_lane(lane, bench_words, config)
    return ([(event.code, (event.picture + picture_offset) % (1 << 20), event.mb, event.detail)
             for event in events], legality.picture, legality.mb_count)


def expected(lane, data, picture_offset, mpeg2=None):
    if mpeg2 is None:
        mpeg2 = lane in MPEG2_LANES
    return model_events(lane, data, picture_offset, mpeg2)[0]


def tail_bytes(rng):
    return bytes(rng.randint(0x20, 0xFF) for _ in range(rng.randint(5, 40)))


def h264_program(seed, pictures, **options):
    generator = H264Generator(seed, **options)
    units = h264_bytes(generator.access_units(pictures), random.Random(seed))
    units[-1] += H264_END
    return units


def mpeg2_program(seed, pictures, **options):
    generator = Mpeg2Generator(seed, **options)
    units = generator.access_units(pictures)
    units[-1] += MPEG2_END
    return units


def segment_cut(data, segment, rng, payload=None):
    """Returns a byte offset inside the given start-code segment, after its value byte.

    payload gives the number of bytes kept after the value byte, else it is random.
    """
    starts = [i for i in range(len(data) - 3) if data[i:i + 3] == b"\x00\x00\x01"]
    if payload is not None:
        return starts[segment] + 4 + payload
    return rng.randint(starts[segment] + 5, starts[segment + 1] - 2)


def redundant_slice(generator, pps_id):
    """A P slice with first_mb_in_slice 0 and redundant_pic_cnt 1, cut after that field."""
    sps = generator.sps
    pps = generator.pps
    writer = BitWriter()
    writer.ue(0)
    writer.ue(5)
    writer.ue(pps_id)
    writer.u(generator.frame_num, sps.log2_max_frame_num)
    if sps.poc_type == 0:
        writer.u((4 * generator.picture_index) % (1 << sps.log2_max_poc_lsb), sps.log2_max_poc_lsb)
        if pps.bottom_field_poc:
            writer.se(0)
    writer.ue(1)
    writer.u(generator.rng.getrandbits(16) | 0x8000, 16)
    writer.trailing()
    return nal_unit(1, 0, writer)[0]


def plain_slice(pps_id, rng):
    """The first fields of an I slice with first_mb_in_slice 0, then random bits."""
    writer = BitWriter()
    writer.ue(0)
    writer.ue(7)
    writer.ue(pps_id)
    writer.u(rng.getrandbits(16) | 0x8000, 16)
    writer.trailing()
    return nal_unit(1, 2, writer)[0]


def skipped_first_slices(seed, width, height):
    """Pictures whose first slice is skipped without an event, each after a picture of coded macroblocks.

    PPS 2 is the stream's own. The first slices refer to PPS 9, which never
    arrives, to PPS 200, beyond the lane's slice of the store, to PPS 5, whose
    SPS 7 never arrives, and to PPS 2 as a redundant slice.
    """
    generator = H264Generator(seed, profile=77, width=width, height=height, bframes=False, slices=(2, 3),
                              skip_rate=0.0, pcm_rate=0.0, pps_id=2)
    generator.pps.redundant_pic_cnt = True
    units = generator.access_units(1)
    units[0].append(generator.pps_nal(overrides={"pps_id": 5, "sps_id": 7}))
    rng = random.Random(seed)
    for pps_id in (9, 200, 5, None):
        first = plain_slice(pps_id, rng) if pps_id is not None else redundant_slice(generator, 2)
        picture = generator.next_picture()[0]
        units.append([first] + picture[1:])
        units += generator.next_picture()
    units = h264_bytes(units, random.Random(seed))
    units[-1] += H264_END
    return units


def full_words(data, cuts=()):
    """Four-byte words, with a new word at each offset in cuts."""
    words = []
    position = 0
    while position < len(data):
        size = min([4, len(data) - position] + [cut - position for cut in cuts if cut > position])
        words.append(Word(int.from_bytes(data[position:position + size].ljust(4, b"\x00"), "big"), size))
        position += size
    return words


def write_stream(folder, name, data, events, rng, words=None, waits=None):
    """Writes the words (four-byte words of data if given none) and the expected events.

    waits maps a word index to the cycles that the word waits after the last one was taken.
    """
    words = words or words_of(data, rng)
    waits = waits or {}
    with open(os.path.join(folder, name + ".vec"), "w") as out:
        out.write(f"{len(words)}\n")
        for index, word in enumerate(words):
            out.write(f"{word.data:08X} {word.size - 1} {waits.get(index, 0)}\n")
    with open(os.path.join(folder, name + ".evt"), "w") as out:
        out.write(f"{len(events)}\n")
        for code, picture, mb, detail in events:
            out.write(f"{code:02X} {picture:05X} {mb:04X} {detail:05X}\n")
    print(f"lane_vectors: {name}: {len(words)} words, {len(events)} events")


def write_paused(folder, name, parts, ends, rng):
    """Writes start-code segments in four-byte words, where each segment named in ends closes a word
    with the first zero of the next start code, and the word after it waits 60 cycles."""
    data = b"".join(parts) + H264_END
    stops = []
    position = 0
    for index, part in enumerate(parts):
        position += len(part)
        if index in ends:
            stops.append(position + 1)
    words = full_words(data, stops)
    starts = {0}
    for word in words:
        starts.add(max(starts) + word.size)
    offsets = sorted(starts)
    waits = {offsets.index(stop): 60 for stop in stops}
    write_stream(folder, name, data, expected(0, data, 0), rng, words=words, waits=waits)
    return data


def write_header_cut(folder, name, head, tail, waits, detail, rng):
    """Writes head in four-byte words and then the words in tail, where waits maps an index in tail to its wait.

    The model's last event must be SYNTAX_TRUNCATED outside slice data with the given element.
    """
    data = head + b"".join(tail)
    words = full_words(head) + [Word(int.from_bytes(part.ljust(4, b"\x00"), "big"), len(part)) for part in tail]
    first = len(words) - len(tail)
    events = expected(0, data, 0)
    if not events or (events[-1][0], events[-1][2], events[-1][3]) != (SYNTAX_TRUNCATED, NO_MB, detail):
        sys.exit(f"lane_vectors: {name}: the model does not end with SYNTAX_TRUNCATED {detail:#x}")

    # Hold the first word for 300 cycles, while the enable sweeps the lane's slice of the store
    # The sweep holds back the lane's first set write. Without the hold the
    # parser is still behind the sets when the pause starts, and the shown
    # zero is withdrawn before the cut element reaches it.
    cycles = {0: 300}
    cycles.update({first + index: wait for index, wait in waits.items()})
    write_stream(folder, name, data, events, rng, words=words, waits=cycles)


def write_counts(folder, name, pictures, macroblocks):
    with open(os.path.join(folder, name + ".cnt"), "w") as out:
        out.write(f"{pictures} {macroblocks}\n")
    print(f"lane_vectors: {name}: PICTURE_COUNT {pictures}, MB_COUNT {macroblocks}")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(5)

    # first programs
    first = {
        0: h264_program(11, 6, profile=77, width=6, height=4, bframes=False),
        1: mpeg2_program(21, 5, width=11, height=9),
        2: h264_program(31, 10, profile=100, width=5, height=4),
    }

    # second programs, of another size, so that the first program's sets misparse them
    second = {
        0: h264_program(12, 5, profile=100, width=8, height=3),
        1: mpeg2_program(22, 5, width=8, height=6),
        2: h264_program(32, 5, profile=77, width=7, height=5, bframes=False),
    }

    for lane in range(3):
        data = b"".join(first[lane])
        write_stream(folder, f"lane{lane}_a", data, expected(lane, data, 0), rng)

        # Send the second access unit ahead of the program, before any set
        # The lane must skip that picture without an event, so the expected events are the model's
        # for the program alone, with the picture count one higher.
        units = second[lane]
        program = b"".join(units)
        early = units[1]
        if lane in MPEG2_LANES:
            early = early.removesuffix(MPEG2_END)
        data = tail_bytes(rng) + early + program
        write_stream(folder, f"lane{lane}_b", data, expected(lane, program, 1), rng)

    # Programs after a switch of LANE_CONFIG with a segment of the other standard open
    # Lanes 0 and 2 start in MPEG-2 and are cut inside the sequence header, in
    # the middle of vertical_size_value, or inside its extension. Lane 1 starts
    # in H.264 and is cut inside the PPS. No picture is counted before the switch.
    heads = {
        0: (b"".join(mpeg2_program(41, 2, width=11, height=9)), 0, 2),
        1: (b"".join(h264_program(42, 2, profile=77, width=6, height=4, bframes=False)), 1, None),
        2: (b"".join(mpeg2_program(43, 2, width=8, height=6)), 1, None),
    }
    tails = {
        0: h264_program(44, 4, profile=100, width=5, height=4),
        1: mpeg2_program(45, 4, width=11, height=9),
        2: h264_program(46, 4, profile=77, width=6, height=4, bframes=False),
    }
    for lane in range(3):
        head, segment, payload = heads[lane]
        cut = segment_cut(head, segment, rng, payload)
        write_stream(folder, f"lane{lane}_switch_head", head[:cut], [], rng)
        data = b"".join(tails[lane])
        write_stream(folder, f"lane{lane}_switch_tail", data, expected(lane, data, 0), rng)

    # Programs of one standard, the other and the first again, with switches of LANE_CONFIG between them
    # Lane 0 starts in MPEG-2 and lane 1 in H.264. Each switch of the standard
    # clears the picture count, so every program counts its pictures from 1,
    # while MB_COUNT adds up over the three programs.
    counted = {
        0: (True, [mpeg2_program(47, 2, width=8, height=6),
                   h264_program(48, 3, profile=77, width=5, height=3),
                   mpeg2_program(55, 2, width=11, height=9)]),
        1: (False, [h264_program(49, 2, profile=77, width=6, height=4, bframes=False),
                    mpeg2_program(50, 3, width=8, height=6),
                    h264_program(56, 2, profile=100, width=5, height=4)]),
    }
    for lane, (mpeg2, programs) in counted.items():
        macroblocks = 0
        for part, units in zip("abc", programs):
            data = b"".join(units)
            events, pictures, coded = model_events(lane, data, 0, mpeg2)
            macroblocks += coded
            write_stream(folder, f"lane{lane}_count_{part}", data, events, rng)
            write_counts(folder, f"lane{lane}_count_{part}", pictures, macroblocks)
            mpeg2 = not mpeg2

    # An H.264 program split by a switch to MPEG-2 and back
    # Lane 2 gets the parameter sets and the first picture, is switched to
    # MPEG-2 and back without a word, and gets the rest of the program, whose
    # slices still refer to the parameter sets from before the switch. The
    # switch clears the picture count, so the rest counts its pictures from 1.
    units = h264_program(51, 4, profile=77, width=6, height=4, bframes=False)
    head = units[0]
    program = b"".join(units)
    events = expected(2, program, 0)
    head_events, head_pictures, _ = model_events(2, head, 0, False)
    tail_events = [(code, (picture - head_pictures) % (1 << 20), mb, detail)
                   for code, picture, mb, detail in events[len(head_events):]]
    write_stream(folder, "lane2_sets_head", head, head_events, rng)
    write_stream(folder, "lane2_sets_tail", program[len(head):], tail_events, rng)

    # Pictures whose first slice is skipped without an event, on the H.264 lanes
    for lane, (seed, width, height) in {0: (53, 4, 2), 2: (54, 5, 3)}.items():
        data = b"".join(skipped_first_slices(seed, width, height))
        write_stream(folder, f"lane{lane}_skipped", data, expected(lane, data, 0), rng)

    # Put an empty picture start code at each byte of a word, followed at once by the next picture
    # Zero stuffing at the end of the first picture's last slice sets the byte.
    units = mpeg2_program(41, 3, width=4, height=3)
    for phase in range(4):
        stuffing = b"\x00" * ((phase - len(units[0])) % 4)
        data = units[0] + stuffing + b"\x00\x00\x01\x00" + b"".join(units[1:])
        events = expected(1, data, 0)
        if not any(code == SYNTAX_TRUNCATED and detail == 0 for code, _, _, detail in events):
            sys.exit(f"lane_vectors: empty picture at byte {phase}: the model gives no SYNTAX_TRUNCATED 0")
        write_stream(folder, f"lane1_empty{phase}", data, events, rng, words=full_words(data))

    # Cut a slice after the second last sample of its first I_PCM macroblock
    # The NAL unit's last byte ends a word together with the first zero of the next
    # start code, and the next word waits 60 cycles. The window shows that zero early,
    # the parser completes the macroblock with it, and the truncation names the sample.
    generator = H264Generator(43, profile=77, width=2, height=1, mode="frame", bframes=False, slices=(1, 1))
    cut = generator.next_picture({"element": "pcm_truncate"}, kind="I")
    rest = generator.next_picture(None, kind="P")
    offsets = []
    units = h264_bytes(cut + rest, None, offsets)
    end = offsets[0][-1] + len(cut[0][-1])
    data = b"".join(units) + H264_END
    words = full_words(data, (end + 1,))
    events = expected(0, data, 0)
    if (SYNTAX_TRUNCATED, 1, 0, EL_PCM_ALIGNMENT_ZERO_BIT) not in events or data[end] != 0:
        sys.exit("lane_vectors: the cut slice does not end as planned")
    waits = {index: 60 for index in range(len(words)) if sum(word.size for word in words[:index]) == end + 1}
    write_stream(folder, "lane0_cut", data, events, rng, words=words, waits=waits)

    # Cut an SPS, a PPS and slices at every byte, each paused behind the next start code's first zero
    generator = H264Generator(57, profile=77, width=3, height=2, mode="frame", bframes=False, slices=(1, 1),
                              pcm_rate=0.0)
    sets = generator.access_units(1)[0]
    sps, pps, idr = sets[0], sets[1], sets[2]
    p_slice = generator.next_picture(None, kind="P")[0][0]
    picture = generator.next_picture(None, kind="P")[0]
    brief = [b"\x00\x00\x01\x67\x4d\x40", b"\x00\x00\x01" + sps, b"\x00\x00\x01" + pps]
    cuts = {
        "sps": ([], sps, [sps, pps]),
        "pps": ([sps], pps, [pps]),
        "idr": ([sps, pps], idr, [idr]),
        "p": ([sps, pps, idr], p_slice, [p_slice]),
    }
    write_paused(folder, "lane0_paused_brief", brief, [0], rng)
    for name, (head, unit, tail) in cuts.items():
        parts = [b"\x00\x00\x01" + nal for nal in head]
        ends = []
        for length in range(2, len(unit)):
            if unit[length - 1] != 0:
                parts.append(b"\x00\x00\x01" + unit[:length])
                ends.append(len(parts) - 1)
        parts += [b"\x00\x00\x01" + nal for nal in tail + picture]
        write_paused(folder, f"lane0_paused_{name}", parts, ends, rng)

    # Cut header units with the input paused behind the next start code's first zero
    # The zero is shown to the parser during the pause, but outside slice data
    # it must not complete an element, so each unit ends in the element it was cut in.
    start = b"\x00\x00\x01"
    generator = H264Generator(57, profile=77, width=3, height=2, mode="frame", bframes=False, slices=(1, 1),
                              pcm_rate=0.0, pps_id=2)
    sps = start + generator.sps_nal()
    sets = sps + start + generator.pps_nal()
    faulty = start + generator.pps_nal(overrides={"pps_id": 1, "init_qp": 40})
    resume = [b"\x00\x01\x0c\xff", b"\xff\x80"]

    # Stop a P slice inside pic_parameter_set_id, whose bits 01 would read as PPS 1 with the zero
    slice_words = {
        "lane0_header_slice": (sets, [start + b"\x01", b"\x99\x00"]),
        "lane0_header_slice_shifted": (sets + b"\x00", [b"\x00\x01\x01\x99", b"\x00"]),
        "lane0_header_slice_faulty": (sets + faulty, [start + b"\x01", b"\x99\x00"]),
    }
    for name, (head, tail) in slice_words.items():
        write_header_cut(folder, name, head, tail + resume, {len(tail): 60}, EL_SLICE_PPS_ID, rng)

    # Check that the whole PPS parses without an event under this SPS
    cut_pps = bytes.fromhex("68C8D806A089F1")
    if expected(0, sps + start + cut_pps + b"\x40" + start + b"\x0c\xff\xff\x80", 0):
        sys.exit("lane_vectors: the PPS of the header cuts does not parse under its SPS")

    # Stop a PPS inside second_chroma_qp_index_offset, after 300 idle cycles on the decoded SPS
    pps_words = {
        "lane0_header_pps": [start + cut_pps[:1], cut_pps[1:5], cut_pps[5:] + b"\x00"],
        "lane0_header_pps_split": [start + cut_pps[:1], cut_pps[1:5], cut_pps[5:], b"\x00"],
    }
    for name, tail in pps_words.items():
        write_header_cut(folder, name, sps, tail + resume, {0: 300, len(tail): 60}, EL_SECOND_CHROMA_QP_OFFSET,
                         rng)


if __name__ == "__main__":
    main()
