#!/usr/bin/env python3
# Lane bench streams and expected events

import os
import random
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, root)

from model.analyzer import LaneConfig, parse_lane  # noqa: E402
from model.events import EL_PCM_ALIGNMENT_ZERO_BIT, SYNTAX_TRUNCATED  # noqa: E402
from model.h264_gen import H264Generator  # noqa: E402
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


def expected(lane, data, picture_offset):
    bench_words = [Word(int.from_bytes(data[i:i + 4].ljust(4, b"\x00"), "big"), len(data[i:i + 4]))
                   for i in range(0, len(data), 4)]
    mb_bits_limit, level_limit = LIMITS[lane]
    config = LaneConfig(mpeg2=lane in MPEG2_LANES, mb_bits_limit=mb_bits_limit, level_limit=level_limit)
    events, _ = parse_lane(lane, bench_words, config)
    return [(event.code, (event.picture + picture_offset) % (1 << 20), event.mb, event.detail)
            for event in events]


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

    # Listed miss: cut a slice after the second last sample of its first I_PCM macroblock
    # The NAL unit's last byte ends a word together with the first zero of the next
    # start code, and the next word waits 60 cycles. The window shows that zero early,
    # and the parser reads it as the missing sample.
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


if __name__ == "__main__":
    main()
